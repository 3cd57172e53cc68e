Power grid bring-up
===================

The first grids were built on a development netlist of the core with the final pad ring and
macro placement, since the grid depends on the floorplan and not on the logic. Two faults
came up, and both hold for the real netlist, which was run through the same grid later.

Metal5 straps beside the rails
------------------------------

With 2.0 um horizontal Metal5 straps in the core, the grid builder left every rail within
about two rows of a strap without a stack to TopMetal1, and gave up on repairing these
channels. Centring the straps over a rail made no difference, nor did putting them between
two rails. The band that it left bare was 15.56 um high, which points at the wide-metal
spacing of a 2 um strap against the stack pads beside it. At 0.8 um the straps are narrow
enough, and every rail gets its stacks.

The straps now run between two rails (offset 20.39 um, pitch 75.6 um, 20 rows), so that no
strap lies over a rail of the other net.

No straps to the pads
---------------------

A core ring drawn on TopMetal2 alone got no straps to the supply pads, and the connectivity
check found the ring, the pads and the SRAMs cut off from the rest of the grid. With
TopMetal2 on the north and south sides and TopMetal1 on the east and west sides, the
straps to the pads are drawn on TopMetal2 and both nets check connected. This departs from
the plan, which puts the whole ring on TopMetal2.

The SRAM grids cross the Metal4 supply pins with 2.0 um Metal5 straps at a 12 um pitch and
join the TopMetal1 straps above. The pins of VDD! sit in the lowest 38.8 um of each macro,
so the pitch must stay well under that.

============================  =========================  ==========================
Grid                          Grid builder               Connectivity (VDD, VSS)
============================  =========================  ==========================
M5 2.0 um, ring TopMetal2     channels not repaired      not reached
no core M5, ring TopMetal2    built                      ring and SRAMs cut off
M5 0.8 um, ring TM2 and TM1   built                      connected, connected
============================  =========================  ==========================

The grid builder's messages are in ``tools/logs.rst``. IR drop has not been analysed yet,
so the strap widths are not yet sized against the 1.6% limit.
