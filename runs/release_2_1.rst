Release 2.1
===========

Release 2.1 is the 16-lane grade with banked delay lines in the FFT's first three stages and a
balanced ``scan_en`` tree (``lanes16_lp_trial.rst``, ``lanes16_lp_route.rst``). We cloned the
repository at commit 0e85928 into an empty folder outside the working tree and ran ``make signoff``
with no ``build/``, an empty ``HOME`` and a bare environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT``
and ``PYTHON_EXE`` alone). It ran the 8-lane chain of release 1.2 beside release 2.1's layout, views
and own checks, compared releases 1.2 and 2.0 with their released files, and then ran release 2.1's
whole sign-off, its clock tree and ``scan_en`` checks on that run's parasitics, and its ``--release``
run, with 8 threads for the flows and the sign-offs. It took 12,186 s
(203 minutes). Its verdicts and checks' last lines::

   release 2.1, beside the 8-lane chain:
   HANDOFF PASS: 22 views, 52 pads, 32 signal ports
   BUDGETS PASS: 9 views, 31 ports, 822 timed rows, worst view - flat +0.000 ns, ring_in input setup func slow_1p08V_125C
   CLOCK-TREE PASS
   GATING PASS
   SCAN-SHIFT PASS: 8 chains returned 256 bits each after their lengths
   RESET-X PASS: controls known from the end of reset through 400 core cycles
   POWER-RATIO PASS: capture 9.2% (limit 25%), armed idle 5.9% (limit 15%)
   SRAM-IDLE PASS: no enable high and no clock edge on the 10 macros in 400.0 us
   HOLD-AREA PASS: hold buffers take 1.51% of the standard-cell area
   PAD-STRAPS PASS: each of the 12 core supply pads reaches its own core ring through a strap of its own
   GDS-FROZEN PASS: 328 cells and 2092 cell layers compared, every layer but 126, 133, 134 unchanged
   IR-SCALED PASS: VDD and VSS within 2.0% at 1.25 times full-search power
   POWER-TARGET PASS: full-search standard-cell power 49.454 mW, within 57.6 mW
   ANTENNA-STRICT PASS: no marker
   build/lanes16/synth/synth.v: OK
   build/lanes16/7_route.def: OK
   build/lanes16/8_eco.def: OK
   build/lanes16/straps/9_straps.def: OK
   8 lanes:
   SIGNOFF OPEN badalona_acq (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN badalona_acq_straps (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   build/flow/synth/synth.v: OK
   build/flow/7_route.def: OK
   build/flow/8_eco.def: OK
   build/eco_straps/9_straps.def: OK
   release 2.1, sign-off runs:
   SIGNOFF PASS badalona_acq_lanes16_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   CLOCK-TREE PASS
   SCAN-ENABLE PASS
   SIGNOFF PASS badalona_acq_lanes16_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The last line is the ``--release`` run's. Each of the six unbonded cases passed, the power target's
failing case (40 mW), the pinout's failing case and the released files' failing case (release 2.1's
files against release 2.0's list) failed as they must, and ``make`` exited 0.

Against the working tree and the released files
-----------------------------------------------

- Release 2.1's synthesized netlist, its DEF after the ECO and its strapped DEF are byte for byte
  those of the working tree, from which the closing run of ``lanes16_lp_route.rst`` comes, and
  ``strmcmp`` finds no difference between the two strapped GDS files. The Liberty, netlist and LEF
  views and every report in ``build/handoff_lanes16_lp/reports/`` equal the working tree's.
- Releases 1.2 and 2.0 were rebuilt from the current RTL and scripts, and their synthesized netlists
  and their DEFs after routing, the ECO and the pad straps match ``released_1_2.sha256`` and
  ``released_2_0.sha256``.
- Both 8-lane sign-off runs gave every figure of release 2.0's fresh-clone run but the testbench's
  run time, and ended ``SIGNOFF OPEN`` on the mutants row alone.

Release 2.1's sign-off
----------------------

``signoff run signoff/badalona_acq_lanes16_lp.toml`` took 55 minutes at ``-j 8`` and ends::

   PASS  lvs          25 of 25 items passed, 1809 s
   PASS  mutants      2 of 2 items passed, 1874 s
   PASS  drc          3 of 3 items passed, 3302 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS badalona_acq_lanes16_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

No pending row names the configuration. drc ran the 863 rules of the main and extra decks with no
marker (the 699 markers inside the kit's bond pad and I/O cells stay uncounted, as before). The record
check found every figure within 2% of the closing run's row in ``runs/signoff.csv``: setup +0.846 ns
(func, slow), hold +0.106 ns (fast), ``power_mw`` 51.49 against the release's goal of 59.2 mW, 38,365
synthesized cells (36,226 logic cells), 2.81 m of wire, ``bench_search_cycles`` 524,288. Mutants
caught 26 of 30 and 18 of 20; two of the draw lay in the banked line (19 and 93) and both were
caught. The sign-off's drop is 0.303% on VDD and 0.415% on VSS. Outside the project's folder the
sign-off finds no locked limits, so lock reads not applicable in the clone; in the working tree it
passes (``lanes16_lp_route.rst``).

After it, ``make LANES=16 FFT_BANKED=1 clock-tree-signoff`` on this run's parasitics gave the figures
of the closing run: rise 2.858 ns (margin 0.642 ns) and fall 3.357 ns (margin 0.143 ns) of insertion,
skew 0.298 and 0.293 ns, in every mode at the slow corner. ``make LANES=16 FFT_BANKED=1
scan-enable-arrival`` passed the 8-lane rule of 10 ns and 2.5 ns::

   settle before the edge, every SCE pin: 3.125 ns slow, 1.496 ns fast, rule 10.0 ns
   hold after the edge, every SCE pin: 1.238 ns slow, 0.475 ns fast, rule 2.5 ns

Release bars
------------

``signoff run signoff/badalona_acq_lanes16_lp.toml --release`` ran once, last in the clone, in 29
minutes at ``-j 8``, and gave ``SIGNOFF PASS`` with 29 passed (lock, frozen, rebuilt, levels and
faults not applicable, as above). Every bar held with the figures of the whole run: setup +0.846 ns,
hold +0.106 ns, ``power_mw`` 51.49, drop 0.415%, coverage 97.8% of lines and 95.0% of branches,
mutants 26 of 30 (86.7%, 85% needed) and 18 of 20 (90%, 70% needed), record 21 of 21. The one
difference from the whole run is the deck::

   PASS  drc          3 of 3 items passed, 1309 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  lvs          25 of 25 items passed, 1763 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS badalona_acq_lanes16_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Under ``--release`` the sign-off ran the 591 rules of the main deck alone; the extra rules' pass on
this layout comes from the whole run above (863 rules).

Not run
-------

LVS of the netlist with supplies, the drop with two pad pairs unbonded, and the failing cases of the
clock, ``scan_en`` and views checks at release 2.1 (they ran at 8 lanes in the same ``make signoff``).
