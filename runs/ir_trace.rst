Static drop, sign-off model against ours
========================================

The core supply enters through six pad pairs (sg13g2_IOPadVdd and sg13g2_IOPadVss), one on each of
the east and west sides and two on each of the north and south sides. Each pad cell carries the core supply on
rails near its inner edge, and these rails run through every cell of the pad ring. Straps on
TopMetal2 join the rails to the core ring on the east and west sides only, where the ring is on
TopMetal1. On the north and south sides no strap reaches the pads, so their current runs along the
pad ring's rails to the east and west straps.

On the earlier layout the sign-off's drop check read 0.73% at full-search power and our
``make ir-scaled`` read 1.650% VDD and 1.367% VSS at 1.25 times that power. Per unit of current ours
read about 1.8 times as much. We traced the difference on the routed ECO layout (build/flow/8_eco)
with the full-search window of ``make power-ratio``.

The two models
--------------

=====================  ==================================  ==================================  ==================================
Term                   sign-off ``ir``                     our check, before                   our check, now
=====================  ==================================  ==================================  ==================================
standard cells         52.877 mW                           53.231 mW                           53.231 mW
macros                 1.503 mW                            1.488 mW                            1.488 mW
pads                   0.160 mW, left out                  0.161 mW, left out                  0.161 mW, left out
window                 full search, from its own           full search,                        full search,
                       simulation of the workload          build/power/search_window.vcd       build/power/search_window.vcd
scale                  1.0                                 1.25                                1.25
current into the grid  45.32 mA                            102.60 mA in step 1 (57.00 set,     57.00 mA
                                                           45.60 added by the grid tool)
feed                   the six bond pads of each net,      one 70 um source at the centre of   core-side supply pins of the six
                       TopMetal2 pins                      each bond pad (TopMetal2)           pad cells of each net
resistances            kit LEF                             kit LEF                             kit LEF
supply, corner         1.2 V, typical                      1.2 V, typical                      1.2 V, typical
worst drop VDD         8.45 mV (0.704%)                    19.10 mV (1.592%)                   10.59 mV (0.883%)
worst drop VSS         7.13 mV (0.595%)                    16.20 mV (1.350%)                   8.87 mV (0.739%)
worst place VDD        clkbuf_leaf_49__00603_              FILLER_318_2124                     FILLER_318_2124
                       (1392.94, 1568.21)                  (1384.32, 1568.70)                  (1384.32, 1568.70)
worst place VSS        rebuffer5164 (1589.87, 1594.91)     FILLER_325_2515 (1570.56, 1595.16)  FILLER_325_2515 (1570.56, 1595.16)
=====================  ==================================  ==================================  ==================================

The sign-off figures come from
``signoff run signoff/badalona_acq.toml --only ir --out build/signoff/ir_trace -j 4``
(``PASS ir 2 of 2 items passed, 274 s``). The "before" figures are the committed check run on this
layout, and the "now" figures are ``make ir-scaled``. Both places of our check lie on filler pins of
the rails beside the sign-off's cells, 8.6 um and 19.3 um away.

One term at a time
------------------

We ran a copy of our check that takes each term as a setting, in build/ir_trace, and changed one
term per step. The current is the sum through the pad straps, which every model's current must
cross between the pad ring and the core ring.

====  ========================================  =========  ==================  ==================
Step  Change                                    current    VDD                 VSS
====  ========================================  =========  ==================  ==================
1     before: Liberty and activity loaded       102.60 mA  19.13 mV (1.594%)   16.16 mV (1.347%)
2     no Liberty, powers from a table           57.00 mA   10.63 mV (0.886%)   8.98 mV (0.748%)
3     feed on the bond pad pins (sign-off's)    57.00 mA   10.63 mV (0.886%)   8.98 mV (0.748%)
4     feed on the core-side pad pins (now)      57.00 mA   10.59 mV (0.883%)   8.87 mV (0.739%)
5     scale 1.0                                 45.60 mA   8.47 mV (0.706%)    7.10 mV (0.592%)
6     the sign-off's instance powers            45.32 mA   8.42 mV (0.701%)    7.05 mV (0.588%)
7     bond pad feed again                       45.32 mA   8.45 mV (0.704%)    7.13 mV (0.595%)
8     step 4 with the database's resistances    57.00 mA   14.96 mV (1.247%)   13.40 mV (1.117%)
====  ========================================  =========  ==================  ==================

Step 7 reproduces the sign-off's figures exactly. In step 8 the straps carry 60.64 mA on VDD and
57.17 mA on VSS, more than the 57.00 mA that the feed pins deliver, because with those resistances
some current leaves the core ring and comes back through the pad ring. Step 1 differs from the committed check only in
leaving the pads' power unset, and reads 0.03 mV more on VDD and 0.04 mV less on VSS. Apart from the
scale, which the two limits allow for, only the Liberty views (step 2) and the resistances (step 8)
move the drop by more than 2%.

Cause
-----

The committed check loaded the typical Liberty views, the parasitics and the full-search dump, and
then set each instance's power. With timing views and activity loaded, the grid tool adds the power
that it computes itself to the power that is set, so the grid carried 1.25 + 1.0 times the
full-search current (102.60 mA against 57.00 mA). The ratio of the drops (19.13 / 10.63 = 1.80) is the
ratio of the currents. The check now reads no Liberty. The instance powers are written to a table by
``scripts/ir_power.tcl`` in a session of its own, and the check compares the current that leaves its
feed pins with the scaled power and refuses to judge when they differ by more than 1%. Run with the
Liberty views loaded again, the check stops with::

   POWER ERROR: VDD carries 102.73 mA into the grid, and the scaled power draws 57.00 mA

The 0.13 mA above step 1 matches the pads' own power, which is drawn in the pad ring and does not
cross the straps. A table with fewer rows than the layout has instances is also refused.

Feed
----

The grid tool takes every pad cell's supply pins as metal, so the pad ring's rails carry current in
every model. Our check now feeds each net at the core-side supply pins of its six pads. The narrow
strip where the bond pad meets the pad cell lies in the outer half of the cell and is left out. The
sign-off feeds the bond pads, and the grid tool then carries the current through the pad cell's pin
from that strip to the rails, which adds 0.03 mV on VDD and 0.08 mV on VSS at full-search power
(steps 6 and 7). The pad cell's
metal between bond pad and rails is in neither model, since the LEF shows only its pins. We keep the
feed on the core side, as the check is specified, and the sign-off's model is the more pessimistic of
the two by that margin.

Resistances
-----------

Both checks use the kit's LEF values. The flow's set_layer_rc values reach the database (8_eco.odb, as
the router reads it back) as sheet and via resistances, and they differ widely.

===========  ===============  ============  =================
Layer        kit LEF          database      kit typical
===========  ===============  ============  =================
Metal1       0.135 ohm/sq     1.367         0.110
Metal2       0.103 ohm/sq     0.507         0.088
Metal3       0.103 ohm/sq     0.309         0.088
Metal4       0.103 ohm/sq     0.126         0.088
Metal5       0.103 ohm/sq     0.137         0.088
TopMetal1    0.021 ohm/sq     0.021         0.018
TopMetal2    0.0145 ohm/sq    0.0145        0.011
Via1-Via4    20 ohm           2.0           9
TopVia1      4.0 ohm          0.4           2.2
TopVia2      2.2 ohm          0.22          1.1
===========  ===============  ============  =================

The kit's LEF values are the high-resistance corner of the kit's own extraction deck, whose typical
values are listed in the last column. The database's values are per-length fits for signal wires
from the platform's setRC.tcl, multiplied by each layer's minimum width. They put ten times the
sheet resistance on Metal1 and a tenth of the cut resistance on the vias, which no supply wire
has. We keep the kit's values. With the database's values the drop rises to 1.247% VDD and 1.117% VSS
(step 8), still within 2%.

The check on this layout
------------------------

From ``make ir-scaled``::

   power: full search 54.719 mW in 44381 instances without pads (pads 0.161 mW, left out), scaled by 1.25 to 68.399 mW, 57.00 mA at 1.20 V
   power: VDD worst drop 10.59 mV (0.883%) at FILLER_318_2124 (1384.3200, 1568.7000), limit 2.0%, 57.00 mA fed at u_pad_vdd_east_0, ...
   power: VSS worst drop 8.87 mV (0.739%) at FILLER_325_2515 (1570.5600, 1595.1600), limit 2.0%, 57.00 mA fed at u_pad_vss_east_0, ...
   IR-SCALED PASS: VDD and VSS within 2.0% at 1.25 times full-search power

The failing case used to feed the east pair alone. Under the new feed that pair holds the drop to
1.736% VDD and 1.477% VSS, so it no longer fails. ``make ir-scaled-fails`` now feeds the second
north pair alone, whose current must first run along the pad ring to the east or west straps, and
the check fails on both rails::

   IR-SCALED FAIL: VDD drops 2.629% at 1.25 times full-search power, above 2.0%
   IR-SCALED FAIL: VSS drops 2.492% at 1.25 times full-search power, above 2.0%

.. image:: ../doc/images/ir_vdd.png

The VDD drop at 1.25 times full-search power (``make ir-map``), with the VDD pads in black. The drop
is highest in the cell block between the four upper SRAMs, the farthest point from the east and
west straps, and lowest in the south-west corner. White areas hold no cell pins (SRAMs and the
space around the core).

Not checked
-----------

- The pad cells' own resistance between bond pad and rails, and the bond wires.
- Drop on the I/O supplies, dynamic drop and current density. The grid tool's current files are
  written but not judged.
- The idle and capture windows, which draw a tenth of full search or less.

For the hand-off
----------------

The static drop of the core supply was read by the sign-off at full-search power and by our check at
1.25 times that power, fed at the core-side supply pins of the six pad pairs. Both use the kit's
high-resistance layer values at 1.2 V.

====  ========================  =========================  ====================================
Rail  sign-off, full search     our check, 1.25x           worst place
====  ========================  =========================  ====================================
VDD   8.45 mV (0.704%), 1.6%    10.59 mV (0.883%), 2%      cell block between the upper SRAMs,
                                                           x 1384 to 1393 um, y 1568 um
VSS   7.13 mV (0.595%), 1.6%    8.87 mV (0.739%), 2%       same block, x 1571 to 1590 um,
                                                           y 1595 um
====  ========================  =========================  ====================================

Our check is the pessimistic one on both rails, because it loads 25% more current. At equal current
the sign-off reads slightly more (0.03 mV on VDD, 0.08 mV on VSS), as it also carries the current
across the pad cells from the bond pads. Against each check's own limit, VDD stands at 44% and VSS
at 37% in both.
