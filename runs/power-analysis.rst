Power by unit, register bank and clock-tree level
=================================================

This record shows where the block's power goes at the workload before any
clock gate is added to the register banks, at both lane counts. The figures
come from the sign-off runs tfe-lanes6 and tfe-lanes8 of release 1.1
(``build/signoff/tfe-lanes6`` and ``build/signoff/tfe-lanes8``, verdict PASS,
routed DEF sha256 d953f6b9 and 87846704), at the power check's corner (SS) with
the activity of the gate-level workload run (test=workload, 483,581 cycles of
clk_core at 1105.92 MHz). The tables are printed by ``make power-analysis``
and ``make power-analysis LANES=8`` (``scripts/power_analysis.py``,
``scripts/register_banks.tcl``, ``mk/power_analysis.mk``), which also write
every bank to ``build/power-analysis/lanesN/banks.tsv``.

The SRAMs take 42.74 mW, three quarters of the block. Of the remaining
15.14 mW at LANES 6, 8.58 mW is the clock pins of the flops and 3.24 mW the
leaf buffers of the clock tree that drive them, together 78 % of it. The
flops' data part (D, Q and scan pins) is 0.92 mW and all combinational logic
1.72 mW. At LANES 8 the same split gives 8.76 mW and 3.40 mW of 15.91 mW
(76 %). The registers cost their clock, not their data, and most of it is
spent in units that are clocked in every cycle and load rarely.

How the figures are made
------------------------

Power by unit. Each instance's power is taken from the sign-off's
``power/instances.tsv``. Flops and SRAMs belong to the unit of their instance
name. Combinational cells carry no unit in their names, so they go to the unit
with the most registers and SRAMs in their fan-out cone, or failing any, in
their fan-in cone. This is the cone walk of the area table (``make
unit-area``), run on the routed DEF of the sign-off run. A leaf buffer is
shared equally among its sinks and each share goes to the sink's unit. The
upper levels of the tree, the two unit clock gates and the SRAMs' own clock
buffers make the row "clock tree". The SRAM row is the sign-off's macro figure
(Liberty power plus the configuration's own figure per SRAM). The rebuilt
clock, register, logic and SRAM groups must match the power check's figures
within 1 %, or the script fails.

Clock pin and data part of a flop. For each flop master, the energy per clock
toggle is the median of internal power over CLK toggle rate among the flops
whose D, SI and QN never toggle in the workload (1,541 quiet SDFHx1 R flops at
LANES 6, all between 0.475 and 0.480 fJ). A flop's clock part is that energy
times its own CLK toggle rate, so flops behind the stream and post gates get
their gated rate. A few rare masters (42 flops at LANES 6) have no quiet flop,
and for those the least internal power per clock toggle among their flops is
used, which bounds the clock part from above.

Banks and their duty. A bank is a set of flops with one load condition in one
clock domain. The RTL is read with Yosys (read_slang, proc, memory -nomap,
memory_map, opt_dff) with the SRAMs and the clock-gate cell kept as
instances. Each $dffe, $sdffce and $sdffe cell gives its enable, and a
$sdffe's reset is added to the load condition because it loads the register
too. Every netlist flop is found among these cells by the register and bit in
its name, so every flop of the layout belongs to one bank or is known to hold
a constant. The enables are then made nets of their own, the word-level
netlist is written out and run in Verilator with the locked testbench
(unchanged, test=workload, seed 1, the plusargs of the sign-off's activity
run) and a counter bound into ``tfe`` that counts, on each bank's own clock,
the edges with the load condition true. The run passes the bench (483,581
cycles, no mismatch) at both lane counts. Duty is loads over the edges of the
bank's own clock, so it is a fraction of the domain's cycles, not of
clk_core's. As a check, no flop may toggle in more of the cycles than its
bank's duty in the sign-off activity, and none does.

Saving of a gate. For a bank with an enable, saving = (clock-pin power of its
flops + their share of the leaf buffers) x (1 - duty) - gate cost. The gate
cost is the power of the stream clock gate (u_stream_clock_gate.u_icg in the
same run), with its internal part scaled to the bank's own clock rate, plus
one more branch of the upper tree, taken as the upper levels' power divided by
the number of leaves (1.70 uW at LANES 6, 1.60 uW at LANES 8).

Power by unit
-------------

LANES 6 (run tfe-lanes6, 57.88 mW)::

    =============  =========  ===================  =====  ==========  ======  ======  =======
    Unit (mW)      Registers  of which clock pins  Logic  Clock tree   SRAMs   Total  Share %
    =============  =========  ===================  =====  ==========  ======  ======  =======
    ingress            0.527                0.524  0.010       0.189   0.000   0.726      1.3
    capture            0.823                0.807  0.016       0.302   0.000   1.141      2.0
    scheduler          0.748                0.717  0.026       0.257   0.000   1.031      1.8
    sample reader      0.173                0.144  0.037       0.068   0.000   0.278      0.5
    interpolators      1.016                0.626  0.433       0.236   0.000   1.686      2.9
    lanes              0.656                0.383  0.686       0.153   0.000   1.494      2.6
    derotator          0.403                0.289  0.348       0.133   0.000   0.884      1.5
    replica            0.818                0.792  0.027       0.290   0.000   1.134      2.0
    discriminator      0.641                0.620  0.101       0.228   0.000   0.970      1.7
    loop filter        0.701                0.691  0.018       0.273   0.000   0.991      1.7
    state port         1.243                1.238  0.012       0.464   0.000   1.719      3.0
    egress             1.754                1.748  0.012       0.643   0.000   2.408      4.2
    clock tree         0.000                0.000  0.000       0.669   0.000   0.669      1.2
    SRAMs              0.000                0.000  0.000       0.000  42.742  42.742     73.8
    other              0.004                0.003  0.000       0.001   0.000   0.005      0.0
    =============  =========  ===================  =====  ==========  ======  ======  =======
    total              9.507                8.583  1.724       3.907  42.742  57.880    100.0
    =============  =========  ===================  =====  ==========  ======  ======  =======

LANES 8 (run tfe-lanes8, 58.65 mW)::

    =============  =========  ===================  =====  ==========  ======  ======  =======
    Unit (mW)      Registers  of which clock pins  Logic  Clock tree   SRAMs   Total  Share %
    =============  =========  ===================  =====  ==========  ======  ======  =======
    ingress            0.532                0.527  0.012       0.191   0.000   0.735      1.3
    capture            0.822                0.806  0.018       0.305   0.000   1.145      2.0
    scheduler          0.730                0.703  0.029       0.259   0.000   1.018      1.7
    sample reader      0.172                0.144  0.037       0.074   0.000   0.284      0.5
    interpolators      1.029                0.629  0.431       0.256   0.000   1.716      2.9
    lanes              0.889                0.509  0.938       0.220   0.000   2.047      3.5
    derotator          0.418                0.293  0.353       0.142   0.000   0.914      1.6
    replica            0.822                0.796  0.025       0.292   0.000   1.138      1.9
    discriminator      0.701                0.676  0.123       0.264   0.000   1.088      1.9
    loop filter        0.705                0.693  0.022       0.280   0.000   1.007      1.7
    state port         1.240                1.235  0.014       0.470   0.000   1.724      2.9
    egress             1.753                1.747  0.013       0.644   0.000   2.410      4.1
    clock tree         0.000                0.000  0.000       0.680   0.000   0.680      1.2
    SRAMs              0.000                0.000  0.000       0.000  42.742  42.742     72.9
    other              0.002                0.002  0.000       0.001   0.000   0.003      0.0
    =============  =========  ===================  =====  ==========  ======  ======  =======
    total              9.815                8.761  2.016       4.078  42.742  58.652    100.0
    =============  =========  ===================  =====  ==========  ======  ======  =======

The interpolators and lanes are the only units with much logic power. The
state port and egress are the largest register units, and their registers are
almost all clock-pin power.

Clock tree by level
-------------------

Levels count from clk_core. The leaves are the buffers that drive flops. The
SRAM clock buffers and the two unit clock gates are shown apart.

LANES 6::

    ==================  =====  ===========  ============  ==========  ========
    Level               Cells  Internal mW  Switching mW  Leakage mW  Total mW
    ==================  =====  ===========  ============  ==========  ========
    level 0                 1        0.010         0.005       0.000     0.016
    level 1                 1        0.011         0.006       0.000     0.017
    level 2                 1        0.010         0.015       0.000     0.026
    level 3                 5        0.031         0.007       0.001     0.039
    level 4                 6        0.022         0.043       0.001     0.066
    level 5                21        0.129         0.198       0.006     0.333
    level 6                 7        0.024         0.027       0.003     0.054
    unit clock gates        2        0.003         0.001       0.000     0.004
    SRAM clock buffers      7        0.035         0.078       0.001     0.114
    leaves                391        1.028         2.151       0.059     3.238
    ==================  =====  ===========  ============  ==========  ========
    total                 442        1.303         2.532       0.071     3.907
    ==================  =====  ===========  ============  ==========  ========

LANES 8::

    ==================  =====  ===========  ============  ==========  ========
    Level               Cells  Internal mW  Switching mW  Leakage mW  Total mW
    ==================  =====  ===========  ============  ==========  ========
    level 0                 1        0.010         0.005       0.000     0.016
    level 1                 1        0.011         0.006       0.000     0.017
    level 2                 1        0.010         0.015       0.000     0.026
    level 3                 3        0.013         0.029       0.000     0.043
    level 4                15        0.105         0.133       0.004     0.242
    level 5                18        0.083         0.126       0.006     0.214
    unit clock gates        2        0.005         0.002       0.001     0.008
    SRAM clock buffers      7        0.035         0.078       0.001     0.114
    leaves                420        1.126         2.206       0.067     3.398
    ==================  =====  ===========  ============  ==========  ========
    total                 468        1.399         2.600       0.080     4.078
    ==================  =====  ===========  ============  ==========  ========

Leaves are 83 % of the tree at both lane counts, and most of their power is
the switching of the nets to the flops' clock pins.

Register banks
--------------

The first 40 banks by saving, with the total of all banks whose saving is
positive. "+N" after a name counts the further registers in the bank, and an
enable with no name of its own in the RTL is shown by the line that builds it.
Clocked mW is the clock-pin power of the bank's flops plus their leaf share.

LANES 6::

    ================================  ==========  =====  ================================================  ======  ========  ==========  =======  =========
    Bank                              Clock       Flops  Enable                                              Duty  Flops mW  Clocked mW  Gate mW  Saving mW
    ================================  ==========  =====  ================================================  ======  ========  ==========  =======  =========
    u_state_port.pending_wb_word +2   clk_core      264  u_state_port.wb_valid                             0.0008    0.2636      0.3625   0.0038     0.3584
    u_state_port.prefetch_word        clk_core      229  u_state_port.prefetch_reading                     0.0008    0.2272      0.3143   0.0038     0.3102
    u_loop_filter.work_slot +3        clk_post      338  u_loop_filter.stream_end                          0.0019    0.1456      0.1969   0.0020     0.1945
    u_ingress.rep_wr_data +2          clk_core      138  u_ingress.replica_word_end                        0.0021    0.1460      0.1967   0.0038     0.1924
    u_replica.write_data +2           clk_core      138  u_replica.rep_wr_valid                            0.0021    0.1460      0.1964   0.0038     0.1922
    u_loop_filter.setup_slot          clk_post      289  u_loop_filter.job_accept                          0.0019    0.1220      0.1699   0.0020     0.1676
    u_loop_filter.stream_slot         clk_post      289  u_loop_filter.stream_start                        0.0019    0.1220      0.1679   0.0020     0.1656
    u_ingress.cfg_freq +9             clk_core      120  u_ingress.packet_end                              0.0003    0.1223      0.1674   0.0038     0.1635
    u_loop_filter.wb_word +2          clk_post      264  u_loop_filter.issue                               0.0019    0.1098      0.1519   0.0020     0.1496
    u_ingress.replica_words           clk_core       96  u_ingress.replica_beat                            0.0085    0.1020      0.1369   0.0038     0.1319
    u_state_port.reply_value +6       clk_core       92  u_state_port.cfg_valid                            0.0003    0.0959      0.1317   0.0038     0.1278
    u_state_port.reply_data +1        clk_core       80  u_state_port.reply_valid                          0.0003    0.0837      0.1135   0.0038     0.1097
    u_scheduler.pending_freq +4       clk_core       77  u_scheduler.prach_valid                           0.0000    0.0776      0.1062   0.0038     0.1024
    u_scheduler.remaining             clk_core       64  derived at rtl/tfe_scheduler.sv:278               0.0008    0.0641      0.0883   0.0038     0.0843
    u_scheduler.candidates            clk_core       64  derived at rtl/tfe_scheduler.sv:278               0.0008    0.0641      0.0882   0.0038     0.0842
    u_egress.m_axis_tdata             clk_core       64  u_egress.res_pop                                  0.0007    0.0636      0.0865   0.0038     0.0826
    u_sample_reader.word              clk_stream    128  u_sample_reader.read_delay                        0.2504    0.0646      0.0793   0.0020     0.0575
    u_derotator.start_freq +2         clk_stream     96  u_derotator.stream_start                          0.0019    0.0391      0.0564   0.0020     0.0544
    u_capture.stamp +2                clk_core       35  u_capture.g_buffer[0].first                       0.0000    0.0361      0.0491   0.0038     0.0452
    u_capture.stamp +2                clk_core       35  u_capture.g_buffer[1].first                       0.0000    0.0361      0.0489   0.0038     0.0450
    u_scheduler.longest_job           clk_core       32  derived at rtl/tfe_scheduler.sv:415 | u_schedule  0.0000    0.0366      0.0483   0.0038     0.0445
    u_scheduler.longest_capture       clk_core       32  derived at rtl/tfe_scheduler.sv:460 | u_schedule  0.0000    0.0356      0.0471   0.0038     0.0433
    u_ingress.gains                   clk_core       32  derived at rtl/tfe_ingress.sv:222 | u_ingress.rs  0.0000    0.0338      0.0456   0.0038     0.0418
    u_ingress.word_one                clk_core       32  derived at rtl/tfe_ingress.sv:147                 0.0003    0.0324      0.0443   0.0038     0.0404
    u_capture.sample_count            clk_core       32  derived at rtl/tfe_capture.sv:35 | u_capture.rst  0.0137    0.0326      0.0444   0.0038     0.0400
    u_discriminator.div_remainder     clk_post       67  derived at rtl/tfe_discriminator.sv:159           0.0323    0.0327      0.0417   0.0020     0.0384
    u_discriminator.div_divisor       clk_post       67  u_discriminator.div_start                         0.0019    0.0296      0.0401   0.0020     0.0380
    u_loop_filter.rec_word            clk_post       64  derived at rtl/tfe_loop_filter.sv:385             0.0010    0.0267      0.0384   0.0020     0.0364
    u_loop_filter.upd_word            clk_post       64  derived at rtl/tfe_loop_filter.sv:385             0.0010    0.0268      0.0383   0.0020     0.0363
    u_discriminator.late              clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0010    0.0295      0.0370   0.0020     0.0350
    u_discriminator.early             clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0010    0.0283      0.0364   0.0020     0.0343
    u_discriminator.power             clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0154    0.0280      0.0360   0.0020     0.0335
    u_discriminator.best_power        clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0000    0.0261      0.0351   0.0020     0.0331
    u_discriminator.peak_power        clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0036    0.0264      0.0350   0.0020     0.0329
    u_discriminator.disc_prompt       clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0019    0.0243      0.0334   0.0020     0.0313
    u_loop_filter.prompt              clk_post       60  derived at rtl/tfe_loop_filter.sv:315             0.0019    0.0243      0.0333   0.0020     0.0313
    u_sample_reader.setup_h0 +5       clk_stream     39  u_sample_reader.job_accept                        0.0019    0.0164      0.0254   0.0020     0.0234
    u_ingress.header_fields +3        clk_core       18  u_ingress.header_beat                             0.0003    0.0179      0.0250   0.0038     0.0211
    u_loop_filter.gain_product        clk_post       34  derived at rtl/tfe_loop_filter.sv:177 | u_loop_f  0.0076    0.0176      0.0219   0.0020     0.0198
    u_discriminator.freq_numerator    clk_post       38  derived at rtl/tfe_discriminator.sv:461           0.0010    0.0157      0.0215   0.0020     0.0195
    ================================  ==========  =====  ================================================  ======  ========  ==========  =======  =========
    total of 105 banks with a saving               4993                                                              3.2402      4.4044   0.2711     4.0662
    ================================  ==========  =====  ================================================  ======  ========  ==========  =======  =========

LANES 8::

    ===============================  ==========  =====  ================================================  ======  ========  ==========  =======  =========
    Bank                             Clock       Flops  Enable                                              Duty  Flops mW  Clocked mW  Gate mW  Saving mW
    ===============================  ==========  =====  ================================================  ======  ========  ==========  =======  =========
    u_state_port.pending_wb_word +2  clk_core      264  u_state_port.wb_valid                             0.0008    0.2612      0.3629   0.0074     0.3552
    u_state_port.prefetch_word       clk_core      229  u_state_port.prefetch_reading                     0.0008    0.2272      0.3160   0.0074     0.3083
    u_loop_filter.work_slot +3       clk_post      338  u_loop_filter.stream_end                          0.0019    0.1489      0.2003   0.0044     0.1955
    u_ingress.rep_wr_data +2         clk_core      138  u_ingress.replica_word_end                        0.0021    0.1460      0.1963   0.0074     0.1885
    u_replica.write_data +2          clk_core      138  u_replica.rep_wr_valid                            0.0021    0.1460      0.1963   0.0074     0.1884
    u_loop_filter.setup_slot         clk_post      289  u_loop_filter.job_accept                          0.0019    0.1221      0.1713   0.0044     0.1666
    u_loop_filter.stream_slot        clk_post      289  u_loop_filter.stream_start                        0.0019    0.1221      0.1696   0.0044     0.1649
    u_ingress.cfg_freq +9            clk_core      120  u_ingress.packet_end                              0.0003    0.1225      0.1678   0.0074     0.1603
    u_loop_filter.wb_word +2         clk_post      264  u_loop_filter.issue                               0.0019    0.1098      0.1530   0.0044     0.1484
    u_ingress.replica_words          clk_core       96  u_ingress.replica_beat                            0.0085    0.1020      0.1368   0.0074     0.1282
    u_state_port.reply_value +6      clk_core       92  u_state_port.cfg_valid                            0.0003    0.0959      0.1317   0.0074     0.1242
    u_state_port.reply_data +1       clk_core       80  u_state_port.reply_valid                          0.0003    0.0837      0.1151   0.0074     0.1077
    u_scheduler.pending_freq +4      clk_core       77  u_scheduler.prach_valid                           0.0000    0.0777      0.1066   0.0074     0.0992
    u_scheduler.remaining            clk_core       64  derived at rtl/tfe_scheduler.sv:278               0.0008    0.0640      0.0873   0.0074     0.0798
    u_scheduler.candidates           clk_core       64  derived at rtl/tfe_scheduler.sv:278               0.0008    0.0640      0.0872   0.0074     0.0797
    u_egress.m_axis_tdata            clk_core       64  u_egress.res_pop                                  0.0007    0.0636      0.0863   0.0074     0.0788
    u_sample_reader.word             clk_stream    128  u_sample_reader.read_delay                        0.2503    0.0647      0.0816   0.0044     0.0568
    u_derotator.start_freq +2        clk_stream     96  u_derotator.stream_start                          0.0019    0.0392      0.0581   0.0044     0.0536
    u_capture.stamp +2               clk_core       35  u_capture.g_buffer[0].first                       0.0000    0.0358      0.0489   0.0074     0.0415
    u_capture.stamp +2               clk_core       35  u_capture.g_buffer[1].first                       0.0000    0.0358      0.0487   0.0074     0.0412
    u_scheduler.longest_job          clk_core       32  derived at rtl/tfe_scheduler.sv:415 | u_schedule  0.0000    0.0340      0.0461   0.0074     0.0387
    u_ingress.gains                  clk_core       32  derived at rtl/tfe_ingress.sv:222 | u_ingress.rs  0.0000    0.0339      0.0460   0.0074     0.0386
    u_scheduler.longest_capture      clk_core       32  derived at rtl/tfe_scheduler.sv:460 | u_schedule  0.0000    0.0335      0.0455   0.0074     0.0381
    u_ingress.word_one               clk_core       32  derived at rtl/tfe_ingress.sv:147                 0.0003    0.0324      0.0445   0.0074     0.0371
    u_capture.sample_count           clk_core       32  derived at rtl/tfe_capture.sv:35 | u_capture.rst  0.0137    0.0326      0.0446   0.0074     0.0365
    u_discriminator.div_divisor      clk_post       67  u_discriminator.div_start                         0.0019    0.0300      0.0406   0.0044     0.0362
    u_discriminator.div_remainder    clk_post       67  derived at rtl/tfe_discriminator.sv:159           0.0323    0.0311      0.0412   0.0044     0.0355
    u_loop_filter.upd_word           clk_post       64  derived at rtl/tfe_loop_filter.sv:385             0.0010    0.0268      0.0392   0.0044     0.0348
    u_loop_filter.rec_word           clk_post       64  derived at rtl/tfe_loop_filter.sv:385             0.0010    0.0268      0.0382   0.0044     0.0338
    u_discriminator.late             clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0009    0.0288      0.0370   0.0044     0.0326
    u_discriminator.early            clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0009    0.0281      0.0366   0.0044     0.0322
    u_discriminator.peak_power       clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0045    0.0277      0.0361   0.0044     0.0315
    u_discriminator.power            clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0192    0.0285      0.0366   0.0044     0.0315
    u_discriminator.best_power       clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0000    0.0261      0.0356   0.0044     0.0312
    u_discriminator.disc_prompt      clk_post       60  derived at rtl/tfe_discriminator.sv:461           0.0019    0.0244      0.0340   0.0044     0.0296
    u_loop_filter.prompt             clk_post       60  derived at rtl/tfe_loop_filter.sv:315             0.0019    0.0244      0.0338   0.0044     0.0293
    u_sample_reader.setup_h0 +5      clk_stream     39  u_sample_reader.job_accept                        0.0019    0.0165      0.0255   0.0044     0.0210
    u_discriminator.cordic_x         clk_post       36  derived at rtl/tfe_discriminator.sv:461           0.0161    0.0167      0.0223   0.0044     0.0176
    u_discriminator.z_i              clk_post       36  derived at rtl/tfe_discriminator.sv:461           0.0028    0.0166      0.0220   0.0044     0.0175
    u_ingress.header_fields +3       clk_core       18  u_ingress.header_beat                             0.0003    0.0179      0.0248   0.0074     0.0174
    ===============================  ==========  =====  ================================================  ======  ========  ==========  =======  =========
    total of 89 banks with a saving               4946                                                              3.2064      4.3860   0.4819     3.8391
    ===============================  ==========  =====  ================================================  ======  ========  ==========  =======  =========

============================  ============  ============
Figure                        LANES 6       LANES 8
============================  ============  ============
Power of the block            57.88 mW      58.65 mW
Outside the SRAMs             15.14 mW      15.91 mW
Flop clock pins and leaves    11.82 mW      12.16 mW
Banks with an enable          3,839         3,961
Banks with a saving           105           89
Flops in them                 4,993         4,946
Estimated saving              4.07 mW       3.84 mW
Share outside the SRAMs       27 %          24 %
============================  ============  ============

The largest savings are in the state port's write-back and prefetch words and
the replica's and ingress's write words, clocked in every cycle and loaded in
fewer than 1 % of them, and in the loop filter's slot and context registers
behind the post gate, which load once per job. Most of the banks are single
FIFO words or single bits whose gate would cost more than it saves. The
interpolators' and lanes' pipeline registers have no enable and load on every
edge of the stream clock, so only the unit gate serves them.

Approximations and what was not checked
---------------------------------------

- The saving assumes that the flops of a gated bank sit on leaves of their
  own, so that the leaf share scales with the duty like the clock pins. The
  cost counts one extra branch of the upper tree and no extra leaves.
- The gate cost comes from the stream gate of the same run. At LANES 8 that
  cell is an ICGx8DC (5.84 uW) against the ICGx2 of LANES 6 (2.14 uW), so the
  LANES 8 costs are high for a bank's own small gate, and its total saving is
  low by about 0.2 mW.
- Activity comes from a zero-delay simulation, as in the sign-off, so glitch
  power is left out. The duty comes from the RTL after Yosys's enable
  extraction, not from the netlist's own enable logic.
- 264 flops hold a constant in the RTL and stay in the layout (interpolator
  product bits, lane 0's delay select and the upper 48 bits of the state
  port's reply header). They are counted apart from the banks and are a case
  for removal rather than gating.
- No clock gate was added and no layout was rebuilt, so none of the savings
  has been seen in a power run.
