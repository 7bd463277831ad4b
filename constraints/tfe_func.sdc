# tfe functional mode (times in ps, loads in fF)

# clk_core
# The 1,228.8 MHz grade. CLOCK_PERIOD = 904.2 times a layout at the 1105.92 MHz
# grade's clock.
set clock_period 813.8
if {[info exists ::env(CLOCK_PERIOD)]} { set clock_period $::env(CLOCK_PERIOD) }
create_clock -name clk_core -period $clock_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable is held low in functional mode, so the scan muxes and the test
# enables of the clock gates stay out of every functional path.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {s_axis_tready scan_out[*]}]
set_load 10 [get_ports {upd_data[*] upd_valid m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Ingress from the channelizer
# The beat register is behind its clock gate, so the layout repairs hold on
# these ports against inputs 10 ps early (flow/corners.tcl).
set_input_delay {*}$outside -max 360 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Updates to the demodulator
# upd_ready loads the port register and pops its FIFO in the same cycle, as
# valid/ready needs, so the whole input budget lies on that enable path.
set_input_delay {*}$outside -max 450 [get_ports upd_ready]
set_input_delay {*}$outside -min 0 [get_ports upd_ready]
set_output_delay {*}$outside -max 450 [get_ports {upd_data[*] upd_valid}]
set_output_delay {*}$outside -min 0 [get_ports {upd_data[*] upd_valid}]

# Records to the L1 controller
# m_axis_tready drives the port register's load enable in the same way.
set_input_delay {*}$outside -max 405 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 405 [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]

# Reset and scan
# The chains' first flops are behind bank clock gates, so the layout repairs
# hold on scan_in as on the ingress ports. The reset reaches a free-running
# register and takes no such margin.
set_input_delay {*}$outside -max 360 [get_ports {rst_core_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_core_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 405 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
