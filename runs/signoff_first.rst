First whole sign-off run
========================

The routed design (``build/flow/7_route.def``) and its merged GDS (``build/flow/8_final.gds``)
went through one whole sign-off run with 8 cores, in 28 minutes. The GDS holds the kit's cells,
pads, bond pads and SRAMs, the kit's seal ring, the kit's metal fill and an Activ and GatPoly
fill of our own (``flow/fill.py``). The decks ran without the extra rules, as at a release.

Verdict
-------

::

   SIGNOFF FAIL badalona_acq (not signed off): 24 passed; failed: mutants, crossings, routing, drc, slack, record; not applicable: frozen, rebuilt, levels, faults

Everything else passed, LVS among it::

   PASS  equiv        6 of 6 items passed, 108 s
   PASS  bench        17 of 17 items passed, 117 s
   PASS  clocks       21 of 21 items passed, 594 s
   PASS  ir           2 of 2 items passed, 709 s
   PASS  rtl          7 of 7 items passed, 969 s
   PASS  lvs          25 of 25 items passed, 1659 s

=================================  ==================  =========================
Figure                             measured            limit
=================================  ==================  =========================
setup slack, func, slow corner     +0.966 ns           0
hold slack, fast corner            -0.006 ns           0
hold slack, slow corner            +0.173 ns           0
IR drop                            0.10% (1.25 mV)     1.6%
power, full-search workload        6.80 mW             -
pass spacing (bench)               4,096 cycles        4,096
router violations                  0                   0
DRC markers                        24                  0
cell area                          0.860 mm2           -
utilization                        57.4%               -
synthesized cells                  35,387              60,000
=================================  ==================  =========================

The misses
----------

Each stands in ``signoff/pending`` with its figure, but for the two mended since.

- **crossings**: the register that holds the capture enable before it crosses into the
  sample domain had no entry::

     fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_capture.arm_send (core_clk) to u_core.u_capture.u_sync_arm.stage1 (sample_clk)

  It is a two-stage synchronizer, and the configuration now lists it. A run of the crossings
  check alone then passed 13 of 13 items, so it is not pending.
- **slack**: one hold end at the fast corner, the same in every mode::

     fail hold/func/fast_1p32V_m40C: -0.005798 ns (at least 0), u_core.u_mbist.op_address[0][0]$_DFF_PN0_/Q to u_core.u_capture.u_cap0.u_macro/A_BIST_ADDR[0]; 1 of 17223 endpoints miss

  The flow read +0.10 ns there. It repairs hold on one extraction for both corners, and that
  extraction reads the clock about 0.5 ns faster than the sign-off parasitics at the slow
  corner (``runs/clock_tree.rst``). A hold round on the sign-off parasitics of each corner
  is the next step.
- **drc** (mended after the run, below): the local density of Metal2 to Metal5 in 800 x 800 um
  windows over the core::

     fail rule/M3Fil.h: 7 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'

  The global densities pass (Activ 40.07%, GatPoly 16.56%, Metal2 35.95%, Metal3 43.07%).
  In the window from 800 to 1600 um we read 17.8% of Metal2, 16.6% of Metal3, 19.0% of
  Metal4 and 22.6% of Metal5. The kit's metal fill keeps 1.5 to 2 um from every wire in
  1 um squares, which leaves little in the routed logic.
- **routing**: ``top_layer`` counts the 32 signal ports, whose pins are the bond pads on
  TopMetal2. No signal wire lies above Metal5 (0 um on TopMetal1 and TopMetal2). The row
  was marked as a fault of the check, which it was not: the check counts ports, as its help
  says, and the limit misstated the specification for a padded die. The limit now bounds
  the signal wire on TopMetal1 and TopMetal2 by two goals instead.
- **mutants**: 25 of 30 caught (83.3%, 85% needed). The survivors are the testbench's to
  catch.
- **record**: ``runs/signoff.csv`` has no row yet. The next whole run writes it with
  ``--record``.

The kit's Activ and GatPoly fill was tried first and stopped by hand after 7 minutes, at
23 GB, with no end in sight. Its metal fill took 4 minutes. Insertion delay and skew over
every core clock sink, on the sign-off parasitics, are 2.53 ns and 0.30 ns at worst (limits
3.5 and 0.6), and 92.6% of the flops sit behind a clock gate.

After the run: metal fill over the core
---------------------------------------

The kit's metal fill stays outside the core, and Metal2 to Metal5 over the standard cells now
take a fill of our own (``flow/metal_fill.py``): squares of 2 um where they fit and of 1 um in
the room left, 0.45 um from wires, pins and each other. In the window from 800 to 1600 um:

==========  ==============  ==============
Layer       kit fill        own fill
==========  ==============  ==============
Metal2      17.8%           31.9%
Metal3      16.6%           33.8%
Metal4      19.0%           44.1%
Metal5      22.6%           48.8%
==========  ==============  ==============

The DRC check alone, run again on the new GDS, passed::

   PASS  drc          3 of 3 items passed, 718 s

The global densities stay within their limits (Metal2 41.16%, Metal3 48.96%, Metal4 53.18%,
Metal5 51.33%, against 35% to 60%), so the drc rows are not pending. LVS alone on the same
GDS passed too (25 of 25 items), so the fill shorts no net.

Not run
-------

The decks' extra rules, the stricter antenna deck, and the project's scan
shift and reset simulations on the routed netlist were not run. After the fill change only
drc and lvs were run again; the other checks read the routed DEF, which did not change.
