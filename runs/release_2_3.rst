Releases 2.3 and 1.3
====================

Releases 2.3 (16 lanes, banked FFT, flip point) and 1.3 (8 lanes) take the four RTL mends of
``doc/design_review.rst`` (D1 to D4). ``rtl/`` is shared by both grades, so both were laid out again
from synthesis with the same scripts. The banked grade is now built from the patched copies of the
sources (``build/flip_src``, ``eco/flip_rtl.patch``) by the flow itself, in place of release 2.2's
functional ECO on release 2.1's layout. Everything below ran in the working tree, at 8 threads, from
commit 928172e for the layouts (the RTL and scripts that the later commits leave as they are) with
the failing cases' figures of the later commits. ``make signoff`` as a whole was not run on a fresh
clone.

Layout
------

``make LANES=16 FFT_BANKED=1 eco`` and ``make eco`` reached the ECO stage in about 4 minutes each,
and the GDS and pad straps followed (``make -j2 gds pad-straps-gds``). Figures of the ECO stage's
own report, which times the sign-off's extraction::

   release 2.3  func_slow  setup   0.9188 ns  hold   0.3313 ns
                func_fast  setup   4.0834 ns  hold   0.1078 ns
   release 1.3  func_slow  setup   0.9601 ns  hold   0.2975 ns
                func_fast  setup   4.0227 ns  hold   0.1076 ns

Sign-off of release 2.3
-----------------------

``signoff run signoff/badalona_acq_lanes16_flip.toml --record`` on the strapped layout::

   PASS  mutants      2 of 2 items passed, 1879 s
   PASS  drc          3 of 3 items passed, 2945 s
   SIGNOFF PASS badalona_acq_lanes16_flip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It recorded its figures in ``signoff.csv``: setup +0.919 ns, hold +0.108 ns, ``power_mw`` 51.60,
38,486 synthesized cells, 59.9% utilization, coverage 98.1% of lines and 95.7% of branches, mutants
26 of 30 and 18 of 20. The ``--release`` run followed once, with the main DRC deck alone::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS badalona_acq_lanes16_flip: 30 passed; not applicable: frozen, rebuilt, levels, faults

A whole run on the layout before the epoch mend (D4), which was found while it ran, had passed every
check but ``record`` (setup +0.935 ns, hold +0.096 ns).

``make LANES=16 FFT_BANKED=1 checks-lanes16-lp`` then passed: views and read-back (816 rows, worst
+0.001 ns), pinout equal to ``doc/pinout.rst``, clock check on the flow's extraction, gating 92.8%,
scan shift, reset, power ratios 9.5% and 6.1%, SRAMs idle, hold buffers 1.57%, power units, pad
straps, frozen GDS layers, drop 0.369% and 0.482% (worst pair unbonded 0.491% and 0.556%), the power
target (49.605 mW within 57.6 mW) and its failing case, the stricter antenna deck with no marker, and
the fill checks below. On the closing run's parasitics ``clock-tree-signoff`` and
``scan-enable-arrival`` passed::

   insertion, rise  2.745 ns at u_core.u_capture.u_cap1.dout[57]$_DFFE_PN0P_/CLK, margin 0.755 ns
   insertion, fall  3.316 ns at u_core.u_ring.control[1]$_DFFE_PN0P_/CLK, margin 0.184 ns
   settle before the edge, every SCE pin: 2.889 ns slow, 1.435 ns fast, rule 10.0 ns
   hold after the edge, every SCE pin: 1.112 ns slow, 0.470 ns fast, rule 2.5 ns

Three failing cases carry figures of the layout, and failed on the new one until those were taken
from it: in the late-fall case the latch is now a core_clk sink in func mode too (3.718 ns, skew
0.677 ns), the ``scan_en`` tree reaches 138 clock gates, not 136, and the cut SCE pin's net loses its
parasitics, which the case's report now lists. The 8-lane grade's edge limit is 3.1 ns, since its new
falling edge (3.174 ns) passed 3.3 ns.

Metal fill
----------

``make timing-fill clock-tree-fill fill-fails`` on both strapped layouts (``fill_parasitics.rst``):

=====================================  ==================  ==================
figure, slow corner unless named       2.3, no fill / fill  1.3, no fill / fill
=====================================  ==================  ==================
setup, func                            +0.919 / +0.926     +0.960 / +0.976
setup, shift and capture               +2.347 / +2.134     +2.504 / +2.229
hold, fast, every mode                 +0.108 / +0.105     +0.108 / +0.108
core_clk insertion, rise               2.745 / 2.906       2.644 / 2.760
core_clk insertion, fall               3.316 / 3.450       3.174 / 3.313
=====================================  ==================  ==================

Both layouts pass every limit with grounded fill. The fill checks' tighter insertion limit was a fixed
3.3 ns, then 3.2 ns; the 8-lane layouts' falling edges without fill (3.297 ns before the epoch mend,
3.174 ns after it) passed them, so the limit is now taken 0.02 ns under the grade's own falling edge.

Release 2.2's layout against release 2.3's
------------------------------------------

===========================================  ====================  ====================
figure                                       2.2 (ECO on 2.1)      2.3 (laid out)
===========================================  ====================  ====================
setup, func, slow                            +0.757 ns             +0.919 ns
hold, fast                                   +0.106 ns             +0.108 ns
core_clk insertion, rise and fall            2.858, 3.357 ns       2.745, 3.316 ns
core_clk skew, rise and fall                 0.298, 0.293 ns       0.298, 0.294 ns
full-search standard-cell power              49.635 mW             49.605 mW
sign-off ``power_mw``                        51.67 mW              51.60 mW
drop at 1.25 times                           0.379%, 0.514%        0.369%, 0.482%
hold buffers                                 1.50%                 1.57%
``scan_en`` settle and hold                  3.154, 1.483 ns       2.889, 1.112 ns
scan chain lengths                           1,068 to 1,075        1,072 to 1,077
===========================================  ====================  ====================

Release 1.3
-----------

``make straps-signoff`` ran the 8-lane grade's whole sign-off under its release configuration
(``signoff/badalona_acq_straps.toml``) on the new strapped layout::

   OPEN  mutants      1 of 2 items passed, 1734 s
   PASS  drc          3 of 3 items passed, 2816 s
   FAIL  record       19 of 21 items passed, 0 s
           fail excepted_endpoints: 15692, recorded as 15680 (within 0.02)
           fail synth_cells: 35415, recorded as 34420 (within 688)
   SIGNOFF FAIL badalona_acq_straps (not signed off): 29 passed; failed: record; open: mutants; not applicable: rebuilt, levels, faults

Every other check passed: setup +0.960 ns, hold +0.108 ns, ``power_mw`` 54.45, drop 0.342% VDD and
0.471% VSS, 33,556 logic cells, 57.7% utilization, DRC with the kit's extra rules (863 rules) and
LVS clean, coverage 97.8% and 94.9%, mutants 25 of 30 (open, pending) and 18 of 20. The record
held release 1.2's figures. The mends and the new layout moved the synthesized cells by 2.9% and the
excepted endpoints by 12, so a run with ``--record`` followed, and the run with ``--record`` gave::

   OPEN  mutants      1 of 2 items passed, 1683 s
   PASS  drc          3 of 3 items passed, 2769 s
   SIGNOFF OPEN badalona_acq_straps (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

and wrote the new figures into ``signoff.csv``.

The 8-lane checks of ``make signoff`` passed on the same layout: views and read-back (804 rows, worst
+0.000 ns), pinout equal to ``doc/pinout.rst``, gating 92.6%, scan shift, reset, power ratios 8.8%
and 5.6%, SRAMs idle, hold buffers 1.82%, pad straps, frozen GDS layers, drop 0.426% and 0.583%
(worst pair unbonded 0.545% and 0.651%), and on the sign-off's parasitics the clock check (rise
2.644 ns, fall 3.174 ns, skew 0.429 and 0.351 ns), ``scan_en`` (8.633 and 1.239 ns against 10 and
2.5 ns) and their failing cases. The late-fall case takes ``scan_lockup_5_6`` on this layout, which
has no ``scan_lockup_2_4``, and the tighter ``scan_en`` rule is 8.5 and 1.0 ns, under the new needs.
Release 1.0's configuration (``signoff/badalona_acq.toml``) was not run on the new layout.

Faults met on the way
---------------------

- Two GDS streams side by side broke the seal ring: the kit's cell library writes its code to a
  fixed file under ``TMPDIR`` when it loads, and one stream removed it while the other read it. Each
  stream now gives the kit's scripts its own ``TMPDIR``.
- Run by KLayout, ``sys.exit`` with a message ends with status 0 and prints nothing, so the GDS
  scripts' faults would have passed. They now print and exit 1 (``metal_fill.py`` on a GDS without
  standard cells exits 1).

Not run
-------

- ``make signoff`` on a fresh clone, and release 1.0's sign-off configuration on the new 8-lane layout.
- LVS with supplies, the drop with two pairs unbonded, the drop in the capture and idle runs.
- The hand-off SPEF with the metal fill.
