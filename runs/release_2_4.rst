Releases 2.4 and 1.4
====================

Releases 2.4 (16 lanes, banked FFT, flip point) and 1.4 (8 lanes) are releases 2.3 and 1.3 with the
two core rings 5 um apart where they run on TopMetal2. Everything below ran in the working tree at 8
threads: the layouts from commit 14dd3c7, the check and its failing case from commit b815d67, and
the layouts of releases 2.3 and 1.3 rebuilt from commit 16a9c8a in the same tree before the change.
``make signoff`` as a whole was not run on a fresh clone.

The fault
---------

The core rings are 10 um wide, VDD outside and VSS inside, on TopMetal2 along the north and south
sides. In releases 2.3 and 1.3 they ran 4 um apart over 1,878.64 um on each of those sides (the DEF
of the strapped layout, south side)::

   NEW TopMetal2 10000 + SHAPE RING ( 334880 339880 ) ( 2235520 339880 )     VDD, y 334.88 to 344.88 um
   NEW TopMetal2 10000 + SHAPE RING ( 348880 353880 ) ( 2221520 353880 )     VSS, y 348.88 to 358.88 um

The kit's recommended rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a run of
more than 50 um. The sign-off's deck run does not count the recommended rules. On the rebuilt
strapped GDS of both releases our deck (``scripts/tm2_wide_space.drc``) marks both gaps, each from
either side::

   TM2.bR: 4 (TopMetal2 space beside a line wider than 5.0 um over a run of more than 50.0 um is 5.0 um)
     edge-pair: (345.88,344.88;2224.52,344.88)/(2221.52,348.88;348.88,348.88)
     edge-pair: (2221.52,348.88;348.88,348.88)/(345.88,344.88;2224.52,344.88)
     edge-pair: (348.88,2221.52;2221.52,2221.52)/(2224.52,2225.52;345.88,2225.52)
     edge-pair: (2224.52,2225.52;345.88,2225.52)/(348.88,2221.52;2221.52,2221.52)

The markers are centred on x 1285.2 um at y 346.88 and 2223.52 um. The kit's own deck, run by its
``run_drc.py`` on the TopMetal2 table in its default deep mode, gave no TM2.bR marker on either GDS.
The same deck in its tiling mode gave 16 on release 1.3's GDS, each over the part of a gap that one
tile holds, from either side. The deck measures the space from every TopMetal2 edge to the wide
parts of TopMetal2 with KLayout's shielding on, and a line's own edge lies on the edge of its wide
part, so two wide lines side by side shield each other. Two 10 um lines 4 um apart within one tile
give no marker in either mode, while a 10 um line with a narrower one 4 um beside it gives one.
Tiles cut long lines and uncover the edges. Our deck is the same measure with shielding off, and
marks the pair of wide lines.

The change
----------

``flow/settings.tcl`` gives the ring's spacing per layer, ``{5.0 4.0}`` for TopMetal2 and TopMetal1
in the order that ``flow/pdn.tcl`` lists the ring's layers. TopMetal1 has no such rule, so the east
and west sides stay 4 um apart. The outer ring's north and south segments move 1 um towards the pads,
which leaves 13.88 um between the ring and the pad cells. South side after the change::

   NEW TopMetal2 10000 + SHAPE RING ( 334880 338880 ) ( 2235520 338880 )     VDD, y 333.88 to 343.88 um
   NEW TopMetal1 10000 + SHAPE RING ( 339880 333880 ) ( 339880 2236520 )     VDD, west side

Both grades were laid out again from the floorplan with the same scripts. Against the rebuilt releases
2.3 and 1.3:

- 16 lanes: the ECO DEF's ``COMPONENTS`` and ``NETS`` are equal byte for byte, so cells, placement
  and signal wires are release 2.3's; only ``SPECIALNETS`` differ.
- 8 lanes: the placed DEF's ``COMPONENTS`` are equal. From routing on the layout differs: 6 antenna
  diodes against 5, and the ECO stage's hold buffers (``dlygate4sd3`` 486 against 488,
  ``dlygate4sd2`` 187 against 179, ``dlygate4sd1`` 89 against 95).

The ECO stage's own report, on the sign-off's extraction::

   release 2.4  func_slow  setup   0.9188 ns  hold   0.3313 ns      (release 2.3: the same)
                func_fast  setup   4.0834 ns  hold   0.1078 ns
   release 1.4  func_slow  setup   0.9505 ns  hold   0.2929 ns      (release 1.3: 0.9601, 0.2975)
                func_fast  setup   3.9982 ns  hold   0.0964 ns      (release 1.3: 4.0227, 0.1076)

The check
---------

``make tm2-wide-space`` runs two decks on each GDS that a sign-off configuration of the grade reads,
the strapped GDS at both grades and, at 8 lanes, release 1.0's configuration's GDS too: the kit's
TopMetal2 table with its recommended rules in the kit's tiling mode (about 3 minutes at 4 threads),
and our deck (seconds). Each report must hold the rule's category, the log the lines that show the
recommended rules and the tiling mode on and the deck run to its end, and no marker. On release 2.4::

   DRC-RECOMMENDED PASS: no marker on 3 rules       kit's deck, build/lanes16_flip/straps/9_final.gds
   DRC-RECOMMENDED PASS: no marker on 1 rules       our deck, the same GDS

and on release 1.4 the same two lines for ``build/eco_straps/9_final.gds`` and for
``build/flow/8_final.gds``. ``make tm2-wide-space-fails`` (in CI) draws two 10 um lines 4 um apart
and a 10 um line with a 3 um one 4 um beside it, 200 um long (``tests/cases/tm2_wide_space.py``)::

   cell tm2_pairs: 4 rules, 1 markers                 kit's deck: the wide and narrow pair
   cell tm2_pairs: 2 rules, 3 markers                 our deck: both pairs, the wide one from either side

The kit's other recommended rules
---------------------------------

``run_drc.py`` on the TopMetal2, pad, MIM and npn tables, deep mode, once on each strapped GDS of
releases 2.4 and 1.4: 699 markers, all of Pad.fR (the exit length of metal from a bond pad: M2 409,
M3 to M5 and TopMetal1 52 each, TopMetal2 82), every one between 143 and 147.4 um from the die's edge,
that is inside the kit's I/O cells where the kit's bond pads meet them. The sign-off notes the same
699 markers for its main deck and does not count them. No other recommended rule gave a marker.
This run is not part of ``make``.

Sign-off of release 2.4
-----------------------

``make LANES=16 FFT_BANKED=1 signoff-runs-lanes16``, the whole run first::

   PASS  lvs          25 of 25 items passed, 1976 s
   PASS  mutants      2 of 2 items passed, 2255 s
   PASS  drc          3 of 3 items passed, 3514 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS badalona_acq_lanes16_flip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure equals release 2.3's record: setup +0.919 ns, hold +0.108 ns, ``power_mw``
51.60, 38,486 synthesized cells, wire length 2,852,210 um. The DRC ran 863 rules with the kit's
extra rules; LVS compared 152,052 instances. The static drop is 0.297% VDD and 0.392% VSS (release
2.3: 0.391% VSS), coverage 98.1% of lines and 95.7% of branches, mutants 26 of 30 and 18 of 20.
On this run's parasitics the clock check and ``scan_en`` passed with release 2.3's figures (rise
2.745 ns, fall 3.316 ns, skew 0.298 and 0.294 ns; settle 2.889 ns and hold 1.112 ns against 10 and
2.5 ns), and so did their failing cases.

The ``--release`` run followed once, with the main DRC deck alone (591 rules; the kit's extra rules
are left out of a release of over 10,000 cells)::

   PASS  mutants      2 of 2 items passed, 1637 s
   PASS  lvs          25 of 25 items passed, 2006 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS badalona_acq_lanes16_flip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks of release 2.4
-------------------------

``make LANES=16 FFT_BANKED=1 checks-lanes16-lp`` passed: views and read-back (816 rows, worst
+0.001 ns), pinout equal to ``doc/pinout.rst``, gating 92.8%, scan shift through 8 chains, reset,
power ratios 9.5% and 6.1%, SRAMs idle, hold buffers 1.57%, power units, pad straps 12 of 12, frozen
GDS layers, the power target (49.605 mW within 57.6 mW) and its failing case, the stricter antenna
deck with no marker, ``tm2-wide-space``, and timing and the clock with the GDS's fill (setup +0.926
ns, fast hold +0.105 ns, rise 2.906 ns, fall 3.450 ns) with their failing cases. The drop at 1.25
times full-search power is 0.369% VDD and 0.483% VSS (release 2.3: 0.482%), and with one pair
unbonded at worst 0.492% VDD (north_1, release 2.3: 0.491%) and 0.556% VSS (east_0).

Release 1.4
-----------

``make straps-signoff`` ran the 8-lane grade's whole sign-off under its release configuration
(``signoff/badalona_acq_straps.toml``) on the new strapped layout::

   OPEN  mutants      1 of 2 items passed, 2304 s
   PASS  drc          3 of 3 items passed, 3662 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN badalona_acq_straps (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

The mutation score stays at 25 of 30 against 26 needed, with release 1.3's five survivors (3, 11,
21, 28, 30; pending row kept), and every other check passed: setup +0.951 ns and hold +0.096 ns
(release 1.3: +0.960 and +0.108 ns), ``power_mw`` 54.45, static drop 0.342% VDD and 0.473% VSS
(release 1.3: 0.471%), 33,556 logic cells, 57.7% utilization, DRC with the kit's extra rules (863
rules) and LVS clean, coverage 97.8% and 94.9%, control mutants 18 of 20. Every recorded figure
lies within the record of release 1.3's run.

The 8-lane checks of ``make signoff`` passed on the same layout: views and read-back (804 rows, worst
+0.001 ns), pinout equal to ``doc/pinout.rst``, gating 92.6%, scan shift, reset, power ratios 8.8%
and 5.6% (full search 53.247 mW in standard cells, 54.755 mW in all), SRAMs idle, hold buffers
1.82%, pad straps, frozen GDS layers, ``tm2-wide-space`` on both GDS, drop 0.426% and 0.584% (worst
pair unbonded 0.545% and 0.652%, north_0; release 1.3: 0.583% and 0.651%). On the sign-off's
parasitics the clock check passed (rise 2.619 ns, fall 3.171 ns, skew 0.412 and 0.348 ns; release
1.3: 2.644, 3.174, 0.429 and 0.351 ns), ``scan_en`` too (8.549 and 1.274 ns against 10 and 2.5 ns;
release 1.3: 8.633 and 1.239 ns), and timing and the clock with the GDS's fill (setup +0.967 ns,
fast hold +0.107 ns, rise 2.737 ns, fall 3.318 ns) with the fill checks' failing cases.

The late-fall failing case carries the layout's skew: on release 1.4 it is 0.870 ns, not release
1.3's 0.869 ns, so the case failed on its expected text until the figure was taken from the new
layout (``LATE_FALL_SKEW``); its insertion, 3.718 ns, did not change. The edge-limit and ``scan_en``
tight-rule cases passed unchanged. Release 1.0's configuration (``signoff/badalona_acq.toml``) was
not run on the new layout.

Not run
-------

- ``make signoff`` on a fresh clone. Release 1.0's configuration (``signoff/badalona_acq.toml``)
  keeps release 1.2's recorded figures; its record check would fail on the synthesized cells of the
  mended RTL (35,415 against 34,420 within 2%), which is read from the record, not run.
- LVS with supplies, the drop with two pairs unbonded, the drop in the capture and idle runs.
- The hand-off SPEF with the metal fill.
