Closure paths of the routed block
=================================

The specification (Timing budgets) asks for the NCO phase accumulate and
every lane's accumulate, reload included, to close in one cycle with no
timing exception. Sign-off gives only the worst slack per mode and corner, so
we time the routed block again and report the paths behind those figures.

``make closure-paths`` runs ``scripts/closure_paths.tcl`` once per mode
(func, shift) and corner (SS, TT, FF), one corner per timer session, because
corners loaded together mix their delays. Each session reads the routed DEF,
the kit's libraries for its corner, the SRAMs' typical views, the mode's SDC
and the corner's SPEF, with the clocks propagated and OCV analysis, as
sign-off does. The clock gates' clock-to-output arc loses its ``when``
condition, as in the libraries that sign-off reads. The session writes the
worst 300 setup and hold endpoints, the exceptions as written and as the
timer holds them, and for each loop group its worst path, the path from its
own registers and the reload path. ``scripts/closure_summary.py`` then checks
and tables them. It fails on a missing report or section, a path it cannot
parse, a loop group that matches no register, a loop path not timed over
exactly one cycle in the clock's own group, a loaded driver without
parasitics, a worst slack more than 2 ps from sign-off's, or a sign-off
report of another layout.

Runs
----

Each run reads copies of a sign-off run's layout, SPEF and report, kept
under ``build/closure/`` because the next sign-off run empties its folder.
Run C is the layout that last passed sign-off, and the tables below are its
own unless they say otherwise.

=====  ============================================  ==========================================
Run    Layout                                        Parasitics and figures
=====  ============================================  ==========================================
A      signoff-l6-4, routed at 2e8597b               sign-off run signoff-l6-4 (PASS)
       (``final.def`` sha256 ed18032a875c7aeb)
B      rebuilt with the egress change of 6638824     sign-off run signoff-l6-5
       (``final.def`` sha256 358e7df24223d90a)       (FAIL on scan enable slew only)
C      B rerouted with the scan enable slew repair   sign-off run signoff-l6-6
       of 1c15bb5 (``final.def`` sha256              (PASS)
       c0947d992c8937d3)
=====  ============================================  ==========================================

Run C was made with::

    make closure-paths CLOSURE_OUT=build/closure/signoff-c \
        CLOSURE_DEF=build/closure/signoff-c/layout/final.def \
        CLOSURE_SPEF_DIR=build/closure/signoff-c/parasitics \
        CLOSURE_SIGNOFF=build/closure/signoff-c/report.json

and runs A and B the same way on ``build/closure/signoff-l6-4`` and
``build/closure/signoff-rebuild``. Without these variables the target reads
``build/flow/lanes6/final.def`` and the folder of the last sign-off run.

Every worst slack equals sign-off's to 0.1 ps.

=====  ======  =========  ========  =========  ========  =========  ========
Mode   Corner  Setup A    Hold A    Setup B    Hold B    Setup C    Hold C
=====  ======  =========  ========  =========  ========  =========  ========
func   SS      47.6       20.7      43.2       25.3      43.2       25.3
func   TT      216.4      13.4      196.6      15.5      196.9      16.0
func   FF      264.8      6.6       246.8      3.3       247.2      4.0
shift  SS      5,651.4    20.7      5,627.6    25.3      5,627.3    25.3
shift  TT      5,754.8    13.4      5,731.8    15.5      5,732.1    16.0
shift  FF      5,805.2    6.6       5,786.4    3.3       5,786.8    4.0
=====  ======  =========  ========  =========  ========  =========  ========

All figures are in ps. The 65 (run A: 76) drivers without parasitics are
unused full-adder outputs with no load.

The one-cycle loops
-------------------

Each mode holds one exception, the case analysis on ``scan_en`` (0 in func,
1 in shift), both in the SDC and in what the timer writes back. There is no
false path, multicycle path, max or min delay, disabled arc or clock group.
The case analysis only fixes the SE pins of the scan flops, which selects
the D input of the loop registers in func. Every loop path below launches at
0 and is captured at 904.2 ps (setup) or at 0 (hold) in the path group
``clk_core``, so it is timed over exactly one cycle.

The groups are the 32 flops of ``u_derotator.phase`` and, in each lane, the
30 flops of ``sum_i`` and the 30 of ``sum_q``, reached at their D pins. The
reload paths start at the registers that select the reload value
(``u_sample_reader.x_first`` for the NCO, ``product_first`` in each lane) or
carry it (``u_derotator.start_phase``). Slacks in ps, setup at SS and hold at
FF, both in func.

=======  ========  ========  ========  ========  ========  ========
Group    Setup C   Reload    Hold C    Reload    Setup A   Hold A
                   setup C             hold C
=======  ========  ========  ========  ========  ========  ========
NCO      75.9      423.7     44.3      44.3      59.5      45.1
lane 0   87.3      310.3     36.3      79.8      101.0     37.5
lane 1   107.1     393.4     42.0      82.1      191.4     32.5
lane 2   105.5     341.9     30.2      56.0      103.7     39.5
lane 3   99.2      274.0     26.9      70.6      115.8     38.5
lane 4   111.7     363.9     36.4      77.2      110.8     36.8
lane 5   81.9      354.7     37.8      79.8      109.7     39.6
=======  ========  ========  ========  ========  ========  ========

Run B is within 1 ps of run C in every cell of this table. In run C the
worst setup path into the sums starts at the product register in lanes 1 to
5 and at a sum bit in lane 0. The loop from the sums alone is at most 13 ps
better. The worst paths of each group in run C, setup at SS and hold at FF,
with their cells in order (the lane's and the derotator's prefix left
out)::

    NCO     setup phase[0] -> phase[31]: OR2 INV FA FA FA OA22 OA331 OA331 FA FA FA FA FA INV FA
                        MAJ XNOR2 AO32 AO32
    NCO     hold  start_phase[27] -> phase[27]: OA331 INV
    lane 0  setup sum_q[11] -> sum_q[13]: OA22 OA331 OA332 INV AO332 INV OA331 AOI21 FA FA FA INV
                        AO331 INV INV OA332 OAI21
    lane 0  hold  sum_q[6] -> sum_q[6]: OAI21
    lane 1  setup product_i[9] -> sum_i[16]: AO32 OA331 OA222 OA222 OA331 AOI21 FA FA FA AO331 INV
                        INV OA331 INV AO32
    lane 1  hold  sum_i[13] -> sum_i[13]: OAI21
    lane 2  setup product_i[9] -> sum_i[17]: AO32 OA331 OA222 OA332 OA331 AOI21 FA FA FA INV OA331
                        INV INV AO221 AO32
    lane 2  hold  sum_q[0] -> sum_q[0]: OAI22
    lane 3  setup product_q[0] -> sum_q[12]: NOR2 FA FA FA AO32 AOI21 FA FA FA FA FA FA INV AO221
                        AO32
    lane 3  hold  sum_i[3] -> sum_i[3]: OAI21
    lane 4  setup product_q[6] -> sum_q[24]: INV OA22 OA331 AO331 NAND2 OR3 AO32 AO21 FA INV FA FA
                        FA FA FA INV AO332
    lane 4  hold  sum_q[10] -> sum_q[10]: OAI21
    lane 5  setup product_q[0] -> sum_q[24]: INV AND2 FA FA FA OAI21 NAND2 AO32 AO21 FA INV FA FA
                        FA FA FA INV AO332
    lane 5  hold  sum_i[3] -> sum_i[3]: OAI21

A few lines of the full reports (``func-SS/paths.rpt`` and
``func-FF/paths.rpt``)::

    NCO, setup SS, slack 75.9
      100.7847  333.2525 v u_derotator.phase[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       37.4933  370.7458 v _068996_/Y (OR2x2_ASAP7_75t_L)
       26.7490  413.8589 v _079017_/CON (FAx1_ASAP7_75t_L)
       ...      8 more full adders, OA22, two OA331, an inverter and a MAJ
       20.9696  945.9594 ^ _094191_/Y (XNOR2xp5_ASAP7_75t_L)
       30.2978  976.2572 ^ _096743_/Y (AO32x1_ASAP7_75t_L)
       27.4903 1003.7476 ^ _096779_/Y (AO32x1_ASAP7_75t_L)
        0.0312 1003.7787 ^ u_derotator.phase[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

    Lane 5, setup SS, slack 81.9
      101.3726  339.5612 v g_lane[5].u_lane.product_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       25.2273  418.6725 v _066125_/CON (FAx1_ASAP7_75t_L)
       ...      7 more full adders and 5 other cells of the add
       21.6391  930.9724 v _090079_/Y (INVxp33_ASAP7_75t_L)
       62.5837  993.5562 v _090106_/Y (AO332x1_ASAP7_75t_R)
        0.0318  993.5879 v g_lane[5].u_lane.sum_q[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

    NCO reload, setup SS, slack 423.7
      125.4123  360.1342 ^ u_sample_reader.x_first$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
      100.5183  460.6525 ^ rebuffer769/Y (BUFx4_ASAP7_75t_R)
       71.9575  532.6100 v _068987_/Y (INVx3_ASAP7_75t_R)
       73.6886  606.2985 v _090748_/Y (AO32x1_ASAP7_75t_R)
       51.4827  657.7812 v _090749_/Y (AO32x1_ASAP7_75t_R)
        0.0598  657.8411 v u_derotator.phase[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

    Lane 3, hold FF, slack 26.9
       33.3213  168.3304 ^ g_lane[3].u_lane.sum_i[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        8.2442  176.5746 v _096669_/Y (OAI21xp5_ASAP7_75t_L)
        0.0486  176.6232 v g_lane[3].u_lane.sum_i[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

The ``$_DFFE_PP_`` suffix is synthesis's cell type and is left out of the
tables below.

Five worst endpoints, run C
---------------------------

Setup, in ps:

========  =======  ==========================================  ================================================  ===================  =====================
Run       Slack    Endpoint                                    Start point                                       Unit                 Kind
========  =======  ==========================================  ================================================  ===================  =====================
func SS   43.2     u_derotator.product_ic[18]/D                u_derotator.cosine[2]                             tfe_derotator        derotator products
func SS   43.5     u_derotator.product_qc[18]/D                u_derotator.cosine[2]                             tfe_derotator        derotator products
func SS   44.7     u_derotator.product_qc[27]/D                u_derotator.cosine[2]                             tfe_derotator        derotator products
func SS   45.6     u_derotator.product_ic[22]/D                u_derotator.cosine[2]                             tfe_derotator        derotator products
func SS   46.6     g_interpolator[1].u_interpolator.z_i[13]/D  g_interpolator[1].u_interpolator.product_i[3][2]  tfe_interpolator[1]  interpolator products
func TT   196.9    u_egress.upd_data[35]/D                     upd_ready                                         tfe_egress           port
func TT   209.7    u_egress.upd_read_ptr[3]/D                  upd_ready                                         tfe_egress           port
func TT   215.8    u_egress.upd_data[25]/D                     upd_ready                                         tfe_egress           port
func TT   216.1    u_egress.upd_data[18]/D                     upd_ready                                         tfe_egress           port
func TT   216.1    u_egress.upd_data[22]/D                     upd_ready                                         tfe_egress           port
func FF   247.2    u_egress.upd_data[35]/D                     upd_ready                                         tfe_egress           port
func FF   256.7    u_egress.upd_read_ptr[3]/D                  upd_ready                                         tfe_egress           port
func FF   261.0    u_egress.upd_data[22]/D                     upd_ready                                         tfe_egress           port
func FF   261.2    u_egress.upd_data[25]/D                     upd_ready                                         tfe_egress           port
func FF   261.3    u_egress.upd_data[29]/D                     upd_ready                                         tfe_egress           port
shift SS  5,627.3  u_egress.res_read_ptr[3]/D                  m_axis_tready                                     tfe_egress           port
shift SS  5,634.2  u_egress.res_read_ptr[2]/D                  m_axis_tready                                     tfe_egress           port
shift SS  5,645.5  u_egress.upd_data[35]/D                     upd_ready                                         tfe_egress           port
shift SS  5,650.4  u_egress.m_axis_tdata[9]/D                  m_axis_tready                                     tfe_egress           port
shift SS  5,653.0  u_egress.res_read_ptr[4]/D                  m_axis_tready                                     tfe_egress           port
shift TT  5,732.1  u_egress.res_read_ptr[3]/D                  m_axis_tready                                     tfe_egress           port
shift TT  5,736.5  u_egress.res_read_ptr[2]/D                  m_axis_tready                                     tfe_egress           port
shift TT  5,742.7  u_egress.upd_data[35]/D                     upd_ready                                         tfe_egress           port
shift TT  5,742.9  u_egress.m_axis_tdata[9]/D                  m_axis_tready                                     tfe_egress           port
shift TT  5,745.2  u_egress.m_axis_tdata[13]/D                 m_axis_tready                                     tfe_egress           port
shift FF  5,786.8  u_egress.res_read_ptr[3]/D                  m_axis_tready                                     tfe_egress           port
shift FF  5,789.8  u_egress.res_read_ptr[2]/D                  m_axis_tready                                     tfe_egress           port
shift FF  5,791.7  u_egress.m_axis_tdata[9]/D                  m_axis_tready                                     tfe_egress           port
shift FF  5,793.0  u_egress.upd_data[35]/D                     upd_ready                                         tfe_egress           port
shift FF  5,793.7  u_egress.m_axis_tdata[13]/D                 m_axis_tready                                     tfe_egress           port
========  =======  ==========================================  ================================================  ===================  =====================

Hold, in ps. The shift mode gives the same five endpoints with the same
slacks at every corner, because each of them is a scan or SRAM write path
that the case analysis does not touch (the SI pins keep their hold check in
func).

========  =====  ===================================  ================================  =====================  ==============
Corner    Slack  Endpoint                             Start point                       Unit                   Kind
========  =====  ===================================  ================================  =====================  ==============
SS        25.3   u_scheduler.longest_job[0]/SI        u_scheduler.job_cycles[1]         tfe_scheduler          scan
SS        27.5   u_scheduler.pending_start[1]/SI      u_scheduler.capture_cycles[1][0]  tfe_scheduler          scan
SS        27.8   u_loop_filter.setup_slot[15]/SI      u_loop_filter.work_slot[287]      tfe_loop_filter        scan
SS        28.2   u_scheduler.job_cycles[4]/SI         u_scheduler.job_cycles[2]         tfe_scheduler          scan
SS        28.6   u_scheduler.longest_job[6]/SI        u_scheduler.job_cycles[6]         tfe_scheduler          scan
TT        16.0   u_discriminator.z_i[29]/SI           scan_in[7]                        tfe_discriminator      scan from port
TT        16.0   u_scheduler.longest_job[0]/SI        u_scheduler.job_cycles[1]         tfe_scheduler          scan
TT        17.2   u_derotator.x3[25]/SI                u_derotator.cosine[0]             tfe_derotator          scan
TT        17.4   u_discriminator.late[22]/SI          u_discriminator.late[19]          tfe_discriminator      scan
TT        17.7   u_discriminator.state[3]/SI          u_discriminator.state[2]          tfe_discriminator      scan
FF        4.0    u_discriminator.z_i[29]/SI           scan_in[7]                        tfe_discriminator      scan from port
FF        5.9    u_replica.u_rep3.u_macro/wd_in[109]  u_replica.write_data[109]         SRAM u_replica.u_rep3  SRAM write
FF        6.2    u_replica.u_rep3.u_macro/wd_in[60]   u_replica.write_data[60]          SRAM u_replica.u_rep3  SRAM write
FF        6.7    u_replica.u_rep3.u_macro/wd_in[61]   u_replica.write_data[61]          SRAM u_replica.u_rep3  SRAM write
FF        7.3    u_replica.u_rep3.u_macro/wd_in[22]   u_replica.write_data[22]          SRAM u_replica.u_rep3  SRAM write
========  =====  ===================================  ================================  =====================  ==============

Run A's lists are in ``build/closure/signoff-l6-4/summary.rst`` and run B's
in ``build/closure/signoff-rebuild/summary.rst``. Run B's lists hold the same
kinds of path as run C's, mostly the same endpoints, within 1.1 ps. In run A
the func SS setup list was led by the interpolators' products (47.6 ps in
``g_interpolator[3]``) with one lane multiply (57.1 ps), and the hold lists
held scan hops and, at FF, one SRAM write (``u_replica.u_rep0``, 7.2 ps).

What limits the block
---------------------

At SS the block is limited by the multiplies that register their product
inside one unit, not by the loops or the long hops. Among the 300 worst func
endpoints of run C, the worst path of each kind is:

=====================  =====  ==============================================
Kind                   Slack  Endpoint
=====================  =====  ==============================================
derotator products     43.2   ``u_derotator.product_ic[18]``
interpolator products  46.6   ``g_interpolator[1].u_interpolator.z_i[13]``
other (discriminator)  51.0   ``u_discriminator.z_q[34]``
lane multiply          54.9   ``g_lane[0].u_lane.product_q[17]``
NCO phase              75.9   ``u_derotator.phase[31]``
lane accumulate        81.9   ``g_lane[5].u_lane.sum_q[24]``
=====================  =====  ==============================================

The SRAM reads, the sample broadcast and the replica mux do not appear among
them, so each of those has more than 85 ps. The derotator path runs from
``cosine[2]`` through 21 cells, SLVT in the first five, then LVT full adders
and carry cells with a few SLVT among them, and an RVT XNOR into an RVT flop
(SDFHx2) whose setup time is 34.2 ps. Its clock costs 7.7 ps net (launch
232.9 ps late, capture 198.3 ps early, 26.8 ps given back by reconvergence).
At TT and FF, and in shift, the worst paths are the ready inputs to the
egress load enables (``upd_ready`` with 450 ps outside the block, and in
shift ``m_axis_tready`` with 4 ns outside in a 10 ns period).

To gain margin at SS we would try, in this order: SLVT for the carry chains
and the capture flops of the derotator and interpolator products, within the
25% cap; a placement region that keeps each multiplier next to its product
registers; and a later clock at the product registers, where the next stage
has room. None of these was tried here.

Hold margin
-----------

The worst hold path of run C (4.0 ps at FF, both modes) runs from the port
``scan_in[7]`` through the input buffer ``input3639`` (HB1xp67, SLVT) and
the hold buffer ``hold7172`` (HB2xp67, RVT) to the SI pin of
``u_discriminator.z_i[29]``, the first flop of a scan chain. It is a port
and scan path. The port's minimum input delay of 0 counts from the mean
clock arrival (135.6 ps), while this flop sees the clock at 159.8 ps. The
path needs 40.9 ps of delay after the port and the two buffers give it
44.8 ps. The next four are write data into ``u_replica.u_rep3`` at 5.9 to
7.3 ps, internal paths whose margin rests on the SRAM's typical-only view and
is an estimate. Run B had the same path first, at 3.3 ps.

In run A the worst hold path (6.6 ps at FF) was internal, a scan hop with no
cell between ``u_state_port.prefetch_word[218]`` (QN) and the SI pin of
``u_loop_filter.work_slot[103]``.

Failing inputs
--------------

``make closure-paths-fails`` runs the target on broken inputs, and each case
fails for its own reason (run C; runs A and B gave the same messages):

================  =====================================================================
Case              Message
================  =====================================================================
lane_stem         loop lane0 matched no register (``CLOSURE_LANE_STEM=u_lane.total``)
no_spef           cannot read ``build/closure/signoff-c/broken/none/SS.spef``
cut               setup, path 1: cannot parse the path (slack missing)
unsectioned       section hold missing
slack_off         func SS setup: 43.2 ps here, 48.2 ps in sign-off
other_layout      sign-off read another layout
================  =====================================================================

Not checked
-----------

- The loop rows cover the D pins only. Scan hops into the loop registers
  are counted with the scan paths.
- Paths that touch an SRAM rest on typical-only views, so their slacks are
  estimates. The three corners share one set of RC rules.
- Recovery, removal and clock-gating checks were enabled and enter the worst
  slacks, but none of them appears in the lists. Pulse width, slew,
  capacitance and fanout were not looked at.
- Run B is not a signed-off layout (its sign-off failed on slew at 11 scan
  enable pins of ``u_derotator.x1``). Its report names the hash of run C's
  ``final.def``, which the flow wrote while that sign-off ran, so the summary
  compares our layout with the copy that sign-off timed (``layout/final.def``
  beside the report) where there is one.
- The parasitic check cannot tell apart two layouts with the same cell and
  net names. Run C's DEF read with run B's SPEF annotated every loaded
  driver. Only the comparison with the layout that sign-off timed catches
  such a pair.
- Whether the next stage after the product registers has room for a later
  clock was not checked.
