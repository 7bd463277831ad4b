Result port controls in reset, and the rebuilt block
====================================================

``m_axis_tlast`` and ``m_axis_tuser`` came from the result FIFO word that the
port register loaded in every idle cycle, and reset does not clear the FIFO.
After a power-on reset both were therefore unknown while the result port was
idle. They are control outputs, so an integrator's simulation would see the
unknown spread wherever they are not qualified by ``m_axis_tvalid``. The
port register now clears both in reset and loads only a word that the FIFO
holds, so the three fields keep the last beat while the port idles (RTL
change after freeze, commit 6638824). ``make reset-sim`` judges both like
the valids, and ``make reset-sim-fails`` shows it failing on a netlist whose
``m_axis_tlast`` flop has lost its reset. The testbench also requires both to
be 0 after every reset until the first result beat.

The block was rebuilt from synthesis. The first whole sign-off of it
(signoff-l6-5) passed every check but electrical::

    FAIL  electrical   11 of 13 items passed, 367 s
            fail slew/func/SS: 11 pins over; worst u_derotator.x1[0]$_DFF_P_/SE 0.3932 ns (at most 0.32)

A hold buffer (``HB1xp67``) that repair had put on the scan enable tree drove
eight scan enable pins 40 um away. Both modes hold ``scan_en`` constant, so
the flow's timer gave those pins a default slew and repair never saw them.
With the case analysis lifted the same pins read 407 ps. The routing stage
now lifts it for one more ``repair_design`` after the timing repair, which
found two slew violations and resized four cells and added four buffers. The next run (elec-1, electrical and slack
only) and the whole run after it (signoff-l6-6, recorded in
``runs/signoff.csv``) passed.

Figures before and after (SRAM figures are estimates, typical views only):

=================================  ================  ================
Figure                             signoff-l6-2      signoff-l6-6
=================================  ================  ================
Verdict                            SIGNOFF PASS      SIGNOFF PASS
Setup func, SS / TT / FF           +47.6 / +216.4 /  +43.2 / +196.9 /
                                   +264.8 ps         +247.2 ps
Setup shift, SS                    +5,651.4 ps       +5,627.3 ps
Hold, SS / TT / FF                 +20.7 / +13.4 /   +25.3 / +16.0 /
                                   +6.6 ps           +4.0 ps
Synthesized cells                  53,831            53,588
Routed cells                       59,552            59,523
Cell area                          8,924.2 um2       8,919.8 um2
SLVT share                         5.7%              4.8%
Power, workload at SS              57.7 mW           57.7 mW
Static IR drop                     1.59%             1.36%
Clock insertion, SS / FF           246.0 / 156.2 ps  233.7 / 158.5 ps
Clock skew, SS / FF                21.4 / 15.4 ps    15.7 / 16.6 ps
Clock slew at TT (limit 60 ps)     43.3 ps           57.9 ps
Mutants caught, all / control      29 of 30 /        29 of 30 /
                                   16 of 20          16 of 20
Lines / branches covered           99.3% / 96.1%     99.3% / 96.1%
=================================  ================  ================

The worst hold path at FF is now a port path into a scan input, from
``scan_in[7]`` to the first flop of its chain (``u_discriminator.z_i[29]``,
SI), at +4.0 ps. The run record ``runs/closure-paths.rst`` lists the worst
paths by mode and corner. The clock slew at TT rose to 57.9 ps at
``u_ingress.beat_data[4]`` against its limit of 60 ps and was not worked on.

Not rerun here: the whole sign-off of the final layout from a clean checkout,
which the release record gives.
