# Sundance-TFE, one flat block: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2

# clk_core, functional
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

# clk_core, scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ingress from the channelizer, adjacent
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# NCO and delay updates to the demodulator, across the cluster
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# records and replies to the L1 controller
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# reset, scan and clock in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0 }

# one user's DMRS symbol
[[goal]]
figure = "bench_user_cycles"
max = 560

# 64 users within one symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 39456

# outline fixed at RTL freeze: core 225.342 x 149.040 um, die 227.502 x 151.200 um
[[goal]]
figure = "die_area_um2"
max = 34400
