Power grid stacks from M5 to M8
===============================

The grid has straps on M5 and M6 over the whole core and M8 and M9 straps that
carry the supply in from the M9 pins. M6 and M8 both run east-west, so M6
never crosses an M8 strap, and the way up from the core grid to M8 has to be a
stack of vias from M5 through M6 and M7.

The first grid (run pdn-l8-before, on the LANES 8 scan database of commit
9a9dd71) paired the M5 straps 72 nm apart, put each M8 strap over an M6 strap
of its own net, and gave each SRAM its own M5 and M6 straps. pdngen built no
stack at all from M5 to M8::

    542 violation type: Obstructed - core - M5 -> M8
    336 violation type: Obstructed - sram - M5 -> M8
    [WARNING PSM-9098] Cut off from the main part of net VDD: 7 part(s) with 4426 cell and 6 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

A stack at an M8 strap ran into the M6 strap beneath it, and the landing of a
stack on a 120 nm M5 strap reached the strap of the other net 72 nm away. The
SRAM grids ended at their own outline, so nothing joined them to the core grid.

The fix puts the M8 straps midway between M6 straps, spaces the M5 straps of
the two nets evenly over the 4.32 um pitch, and lets the core's M5 and M6
straps run across the SRAMs, with an SRAM grid that only adds the vias from
the M4 supply pins up to M5 (``flow/pdn.tcl``). Run pdn-l8-1 of the same
commit builds every via and passes the connectivity check.

==========================  =============  ==========
Figure                      pdn-l8-before  pdn-l8-1
==========================  =============  ==========
Failed M5 to M8 stacks      878            0
Parts of VDD, of VSS        7, 7           1, 1
check_power_grid            fails          passes
==========================  =============  ==========

Not yet checked: static IR drop and the DRC deck's via spacing on the stacks.
