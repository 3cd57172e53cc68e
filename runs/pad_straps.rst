Pad straps, release 1.1
=======================

Release 1.0 joined the core ring to the pad ring with the grid builder's straps on the east and
west sides only. The builder draws no strap where a pad faces a ring side on TopMetal2, so the four
core pad pairs on the north and south sides fed the core along the I/O cells' supply rails, and
their current crowded into the east and west strap groups. The east and west VDD pads had no strap
of their own either, since the builder's straps on those sides land on the rails beside them. The
drop passed, but only because the rails carried the current.

Release 1.1 is a metal-only ECO on the release 1.0 routed database. ``eco/pad_straps.tcl`` runs on a
copy of ``build/flow/8_eco.odb`` and finds the core supply pads, their core-side pins and the ring
segments by query. Every pad without a strap of its own gets one from its pin straight to its ring,
within its own width. VSS straps pass under the VDD ring on TopMetal1 and rise into the VSS ring
through TopVia2. The sizing is derived in the plan's power grid section. The GDS with seal ring and
fill is streamed from the ECO database by the same recipe as release 1.0's. The RTL, constraints and
flow scripts of release 1.0 did not change.

Straps drawn
------------

From ``build/eco_straps/pad_straps.log`` (``make pad-straps``). The position is along the pad row in
um, and the length runs from the ring's inner edge to the end of the pin.

=================  =====  ====  =====  ===================  ======  ========================  ============
pad                side   net   width  position             length  path                      TopVia2 cuts
=================  =====  ====  =====  ===================  ======  ========================  ============
u_pad_vdd_north_0  north  VDD   20     732.00 to 752.00     62.98   TopMetal2                 0
u_pad_vdd_north_1  north  VDD   20     1656.00 to 1676.00   62.98   TopMetal2                 0
u_pad_vdd_south_0  south  VDD   20     655.48 to 675.48     63.38   TopMetal2                 0
u_pad_vdd_south_1  south  VDD   20     1753.48 to 1773.48   63.38   TopMetal2                 0
u_pad_vdd_east_0   east   VDD   20     821.00 to 841.00     62.98   TopMetal2 onto TopMetal1  50
u_pad_vdd_west_0   west   VDD   20     786.00 to 806.00     63.38   TopMetal2 onto TopMetal1  50
u_pad_vss_north_0  north  VSS   20     886.00 to 906.00     58.48   TopMetal2 and TopMetal1,  200
                                                                    TopMetal1 under VDD
u_pad_vss_north_1  north  VSS   20     1825.28 to 1845.28   58.48   as above                  200
u_pad_vss_south_0  south  VSS   20     770.00 to 790.00     58.88   as above                  200
u_pad_vss_south_1  south  VSS   20     1900.88 to 1920.88   58.88   as above                  200
u_pad_vss_east_0   east   VSS   -      -                    -       builder's strap kept      -
u_pad_vss_west_0   west   VSS   -      -                    -       builder's strap kept      -
=================  =====  ====  =====  ===================  ======  ========================  ============

``make pad-straps-check`` then finds every one of the twelve pads joined to its own ring within its
own width (20 um straps, 13.33 um for the east and west VSS pads), and fails on release 1.0 with ten
pads that reach their ring only through the rails (``make pad-straps-check-fails``).

Frozen design
-------------

The sign-off's frozen check compares the ECO's DEF with release 1.0's::

   PASS  frozen       19 of 19 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The two rerouted nets are VDD and VSS. Ports, netlist, logic, clock tree, placement, base layers,
pins, pin order, outline, Metal1 to Metal5, Via1 to Via4 and TopVia1 show no change. ``make gds-frozen``
compares the two GDS files cell by cell and layer by layer::

   GDS-FROZEN PASS: 330 cells and 2116 cell layers compared, every layer but 126, 133, 134 unchanged

so the fill below TopMetal1 is that of release 1.0. With no layer free, the same pair fails on the
straps, three new via cells and the redone fill, 29 TopMetal1 and 90 TopMetal2 fill shapes
(``make gds-frozen-fails``).

Before and after
----------------

From ``make signoff`` on a fresh clone of commit 40c1171 (``release_1_1.rst``). The drop is ours at
1.25 times full-search power, fed at the core-side pins of all six pairs, and the sign-off's at
full-search power, fed at the bond pads. Release 1.0's sign-off figures are those of its closing run,
and its drop on the clone's power table is ``make ir-scaled``.

=========================================  ==================  ==================
Figure                                     release 1.0         release 1.1
=========================================  ==================  ==================
drop VDD, ours (``make straps-ir``)        10.61 mV (0.884%)   5.22 mV (0.435%)
drop VSS, ours                             8.89 mV (0.741%)    6.38 mV (0.532%)
drop VDD, sign-off ``ir``                  8.45 mV (0.704%)    4.19 mV (0.35%)
drop VSS, sign-off ``ir``                  7.13 mV (0.595%)    5.16 mV (0.43%)
worst drop, one pair unbonded, ours        not run             0.595% (north_0)
VDD current outside the pads' own cells    100.0%              23.1%
VSS current outside the pads' own cells    86.1%               43.6%
pads with a strap of their own             2 of 12             12 of 12
DRC (kit's decks), LVS                     clean, clean        clean, clean
router violations, antennas                0, 0                0, 0
setup, hold slack (sign-off)               +0.800, +0.109 ns   +0.800, +0.109 ns
=========================================  ==================  ==================

The current in mA that each pad feeds at its pins, and the part of it that leaves the pad's cell
towards the core through the pad's own width (``make straps-currents``). The rest runs along the pad
ring's rails to the grid builder's straps over other pad cells on the east and west sides.

=========================  =======  =============  =======  =============
pad                        1.0 fed  1.0 own strap  1.1 fed  1.1 own strap
=========================  =======  =============  =======  =============
u_pad_vdd_east_0           20.85    0.00           8.14     2.67
u_pad_vdd_north_0          6.93     0.00           13.65    12.20
u_pad_vdd_north_1          6.89     0.00           18.28    16.52
u_pad_vdd_south_0          3.61     0.00           5.59     5.05
u_pad_vdd_south_1          3.09     0.00           6.56     6.03
u_pad_vdd_west_0           15.74    0.00           4.89     1.44
VDD other pad cells                 57.10                   13.21
VDD total                           57.10                   57.11
u_pad_vss_east_0           23.00    4.60           13.81    3.00
u_pad_vss_north_0          5.03     0.00           13.82    11.74
u_pad_vss_north_1          6.06     0.00           12.91    10.26
u_pad_vss_south_0          2.30     0.00           3.63     2.83
u_pad_vss_south_1          2.61     0.00           3.35     2.53
u_pad_vss_west_0           18.10    3.35           9.58     1.89
VSS other pad cells                 49.15                   24.96
VSS total                           57.10                   57.21
=========================  =======  =============  =======  =============

The grid tool writes unsigned currents, so the totals across the edge exceed the fed 57.10 mA by the
current that flows back out, at most 0.11 mA. With one pair unbonded (``make straps-unbonded``), the
largest strap current is 18.94 mA, at ``u_pad_vdd_north_1`` with north_0 unbonded, and every drop stays
at or below 0.595%. The table per case is in ``doc/power.rst``.

.. image:: ../doc/images/pad_straps.png

The inner half of the first north pair, VDD on the left and VSS on the right, on TopMetal1, TopVia2
and TopMetal2 only (``make picture-straps``).

Not changed or not checked
--------------------------

- The east and west sides keep the grid builder's straps over every pad cell, so part of the core
  current still crosses the pad ring's edge outside the supply pads' own cells (the share along the
  rails above). Each supply pad now has a direct path of its own, and the drop with any pair
  unbonded stays far within the limit.
- The three signal nets beside the new straps (the core-side inputs of the ``done``, ``scan_out[1]``
  and ``scan_out[2]`` pads) gain up to 0.53 fF of coupling in the hand-off SPEF, and their Liberty arcs
  move by at most 2.7 ps at the slow corner. The sign-off's slack and every other timing figure are
  unchanged.
- The stricter antenna deck, run on release 1.1's GDS in the working tree (``make antenna-strict``,
  13 minutes), gives 31 rules and 0 markers. The decks' extra rules were not run, as for release 1.0.
- The mutation score is the same as release 1.0's, because the RTL and the testbench did not change.
