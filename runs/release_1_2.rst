Release 1.2
===========

Release 1.2 keeps the layout of release 1.1 (``pad_straps.rst``). It adds the kit's extra DRC rules
to the release configuration, the core clock check on both edges with the pad's duty-cycle distortion,
and Liberty views of the shift and capture modes whose arcs are never more optimistic than flat timing.
We cloned the repository at commit 65efab9 into an empty folder outside the working tree, made an
empty ``build/`` there, and ran ``make signoff`` with an empty ``HOME`` and a bare environment
(``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone), as a new user would. It rebuilt
release 1.0, drew the straps, wrote and read back the views, and ran both sign-offs and every own check
in 6,089 s (101 minutes) on this machine, with 8 threads for the flow and the sign-offs::

   HANDOFF PASS: 22 views, 52 pads, 32 signal ports
   PINOUT PASS: 52 pads written to doc/pinout.rst
   BUDGETS PASS: 9 views, 31 ports, 822 timed rows, worst view - flat +0.000 ns, ring_in input setup func slow_1p08V_125C
   CLOCK-TREE PASS
   GATING PASS
   SCAN-SHIFT PASS: 8 chains returned 256 bits each after their lengths
   RESET-X PASS: controls known from the end of reset through 400 core cycles
   POWER-RATIO PASS: capture 8.5% (limit 25%), armed idle 5.5% (limit 15%)
   SRAM-IDLE PASS: no enable high and no clock edge on the 10 macros in 400.0 us
   IR-SCALED PASS: VDD and VSS within 2.0% at 1.25 times full-search power
   HOLD-AREA PASS: hold buffers take 1.60% of the standard-cell area
   PAD-STRAPS PASS: each of the 12 core supply pads reaches its own core ring through a strap of its own
   GDS-FROZEN PASS: 330 cells and 2116 cell layers compared, every layer but 126, 133, 134 unchanged
   SIGNOFF OPEN badalona_acq (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN badalona_acq_straps (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   BOARD RULE: core_clk must have a transition of at most 3.50 ns at the pad (10 to 90%)
   CLOCK-TREE PASS

``make straps-unbonded`` passed each of its six cases, ``make handoff-compare`` listed the views as in
``doc/integration.rst``, and ``make clock-tree-edge-fails``, the last step, failed as it must with its
two lines. Outside the project's folder the sign-off finds no locked limits, so its lock check reads
not applicable there. In the working tree it passes for both configurations, and CI's ``.ci/run`` on a
clean clone of 65efab9 with the locked limits beside it passed in 450 s.

The drc check of the release configuration ran the 863 rules of the main and extra decks in 2,521 s,
against 1,030 s for the 591 main rules under release 1.0's configuration in the same run. The deck is
the longest check of the release configuration, which is why the fresh-clone run took 101 minutes
against 88 for release 1.1.

Against the README
------------------

- The synthesized netlist, release 1.0's routed DEF and the release DEF are byte for byte those of the
  working tree, and ``doc/pinout.rst`` was written again unchanged.
- Every figure of both sign-off reports equals the working tree's runs apart from the bench's
  simulation time, so ``runs/signoff.csv`` needed no new record, and the record check passed for
  each configuration. Setup is +0.800 ns (func, slow), shift and capture +1.792 ns, hold +0.319 ns
  slow and +0.109 ns fast, and the sign-off's drop 0.43%.
- The clock report of ``make clock-tree-signoff``, the read-back tables of ``make handoff-budgets``, the
  drop reports of both releases, the unbonded cases and the strap currents are byte for byte those of
  the working tree, whose figures the README and ``doc/integration.rst`` give: 0.339 ns rising and
  0.316 ns falling skew, 2.727 ns insertion, 0.611 ns distortion at the pad, 3.691 ns least pulse
  margin, and the 3.5 ns board rule.

No figure of the README differed, so nothing was corrected.

After ``make signoff`` we ran the failing cases of the views in the clone
(``make handoff-fails handoff-budgets-fails``, 72 s). Each failed where it should::

   HANDOFF FAIL: missing view: build/handoff_probe/cases/mode_missing/badalona_acq_capture_fast_1p32V_m40C.lib
   HANDOFF FAIL: badalona_acq_capture_slow_1p08V_125C.lib: library badalona_acq_shift_slow_1p08V_125C, not badalona_acq_capture_slow_1p08V_125C of capture mode
   BUDGETS FAIL: capture_trigger input setup func slow_1p08V_125C: view optimistic by 1.188 ns

Release bars
------------

Later we ran ``signoff run signoff/badalona_acq_straps.toml --release`` once on the release layout, from
a checkout of commit c66a8d6 beside the project's lock, with the build of the fresh-clone run above
(25 minutes at ``-j 8``). It ends::

   FAIL  mutants      1 of 2 items passed, 1041 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1112 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          25 of 25 items passed, 1491 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL badalona_acq_straps (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The release bars allow nothing open, so the mutants row (25 of 30 caught over all modules, 26 needed)
fails the run, as it did for release 1.0. The control-logic draw passed. Every other check passed with
the same figures as the run above (setup +0.800 ns, hold +0.109 ns, 54.54 mW). Note that under
``--release`` the sign-off leaves the kit's extra rules out of a design of over 10,000 cells whatever
``[decks] extra_rules`` says, so this run's DRC is the main deck alone. The extra rules' pass on this
layout comes from the configuration run above. The same five survivors (3, 11, 21, 28 and 31) and the
two control survivors (91 and 99) were reported.

Not run: the extra rules under release 1.0's configuration, the drop with two pad pairs unbonded, and
LVS of the netlist with supplies.
