Hold correlation and the ECO stage
==================================

The second whole run closed fast-corner hold only after the flow's hold margin was raised from
0.1 to 0.2 ns, which cost about 47,000 um2 of delay cells. We first found why the flow and the
sign-off read hold at the SRAM pins so differently, then moved the last repair onto the routed
wires in an ECO stage, and set the margin at the clock tree from the correlation.

Correlation
-----------

``make hold-correlation`` reads fast-corner func hold at the sign-off's closest ends on the
routed layout, once for each way the flow can time it, and compares each with the sign-off.
On the layout of the second run (flow of commit 7bd15f9), over the 18 closest SRAM pins and the
6 closest flop ends:

==========================================  =============  ==================  ==================
Timing of the routed layout                 worst end      SRAM pins, minus    flops, minus
                                            (A_ADDR[8])    sign-off            sign-off
==========================================  =============  ==================  ==================
sign-off                                    +0.047 ns      -                   -
sign-off SPEF, fast corner alone            +0.047 ns      0.000               0.000
sign-off SPEF, both corners and all modes   +0.047 ns      0.000               0.000
placement estimate (as at the clock tree)   +0.220 ns      +0.061 to +0.173    +0.038 to +0.096
router's extraction                         +0.075 ns      +0.001 to +0.052    -0.008 to +0.016
router's extraction, capacitance x 0.88     +0.042 ns      -0.017 to +0.016    -0.013 to +0.016
==========================================  =============  ==================  ==================

- Several corners in one session change nothing here, since the design has no generated clock.
- The estimate that the clock tree and global-route repairs use is the cause. It reads the SRAM
  clock pin 0.07 ns late (0.966 against 0.896 ns) and the data 0.22 ns late, so hold looks
  0.11 ns better on average at the SRAM pins and 0.05 ns better at flops.
- The sign-off reads the slow and fast corners with the capacitance scaled by 1.12 and 0.88
  (the C_UNIT of its SPEF files) and the resistance as extracted. The router's extraction with the
  same scale is within 17 ps of the sign-off at every end above.
- The router's extraction cannot serve the ECO as the flow runs it, though. With the Liberty views
  read before it, it gives each bond pad net about 1.8 pF, most of it at the pad cell's pad pin,
  where the sign-off's extraction gives none. Run before any Liberty is read, as the hand-off views
  are made, the same nets come to 0.023 pF (``runs/handoff_views.rst``). With the 1.8 pF, a
  scan_in pad read 2.47 ns where the
  sign-off reads 0.79 ns, and func setup at the slow corner read -1.03 ns on a path that the
  sign-off reads at +2.42 ns. The ECO stage therefore takes OpenROAD's extraction, run from the
  DEF as the sign-off runs it, and reads it at each corner with the same capacitance scale. Its
  SPEF equals the sign-off's typical file, and its slack equals the sign-off's to 2 ps in every
  mode and corner (``reports/eco_before.rpt`` on the second run's layout).

ECO stage
---------

``make eco`` (``flow/eco.tcl``) works on the routed database. It removes the fillers, repairs
setup with the flow's setup margin and hold with a margin of 0.05 ns, legalizes, routes the
changed nets incrementally (global, antennas, detailed), fills again and writes ``8_eco``, which
the GDS, the sign-off and the checks read. ``flow/eco_report.tcl`` times the written layout on its
own extraction. Hold at the clock tree and global route now aims at 0.1 ns, which covers the
estimate's error at flops and most of it at the SRAM pins, and the ECO stage fixes what is left.

Comparison
----------

Both layouts from the same RTL and floorplan, timed by the sign-off's slack check
(``build/signoff/new_timing`` for the new one) and measured by ``make hold-area`` and the
full-search window of ``make power-ratio``:

=================================  ==================  ==================
Figure                             margin 0.2 ns       margin 0.1 ns + ECO
=================================  ==================  ==================
fast-corner hold, sign-off         +0.047 ns           +0.107 ns
slow-corner hold, sign-off         +0.358 ns           +0.327 ns
func setup, slow corner            +0.981 ns           +0.966 ns
hold buffers, share of cell area   6.72%               1.92%
standard-cell area                 907,040 um2         862,936 um2
full-search cell power             54.13 mW            53.33 mW
hold ends before the ECO           -                   -0.006 ns (6 ends)
hold buffers added by the ECO      -                   418
=================================  ==================  ==================

We keep the new layout: it is better on every figure but setup, which gave up 15 ps of its
0.97 ns. Following each chain of hold cells in the routed netlists to its loads (a one-off count,
not a committed check), 5,066 of the 6,312 hold cells of the 0.2 ns layout lie on nets that reach
a flop's scan input, 1,681 of them on nets that reach nothing else, and only 24 on nets that end at
SRAM pins alone. The margin mostly padded flop-to-flop scan paths, whose estimate errs by no more
than 0.1 ns.

Not checked: the ECO stage's margin was not tried lower than 0.05 ns.
