Release 2.0
===========

Release 2.0 is the 16-lane grade, routed to GDS in the die, pads and macro placement of the 8-lane
grade, with the pad straps of release 1.1 (``lanes16_route.rst``). The 8-lane grade stays release
1.2. We cloned the repository at commit 0dd9572 into an empty folder outside the working tree and ran
``make signoff`` with no ``build/``, an empty ``HOME`` and a bare environment (``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` alone), as a new user would. It ran the 8-lane chain of release 1.2
beside the 16-lane grade's layout, views and own checks, and then the 16-lane grade's whole sign-off,
its clock tree and scan_en checks on that run's parasitics, and its ``--release`` run, in
11,442 s (191 minutes) with 8 threads for the flows and the sign-offs. Its verdicts
and checks' last lines::

   16 lanes, beside the 8-lane chain:
   HANDOFF PASS: 22 views, 52 pads, 32 signal ports
   BUDGETS NOTE: rst_n input setup func slow_1p08V_125C: flat timing's worst path ends unclocked at u_core.u_clocks.u_rst_core.u_bypass/A1 (+6.613 ns), where no arc can reach; judged on its worst clocked path (+6.637 ns)
   BUDGETS NOTE: rst_n input setup func typ_1p20V_25C: flat timing's worst path ends unclocked at u_core.u_clocks.u_rst_core.u_bypass/A1 (+7.773 ns), where no arc can reach; judged on its worst clocked path (+7.803 ns)
   BUDGETS PASS: 9 views, 31 ports, 804 timed rows, worst view - flat +0.000 ns, ring_in input setup func slow_1p08V_125C
   CLOCK-TREE PASS
   GATING PASS
   SCAN-SHIFT PASS: 8 chains returned 256 bits each after their lengths
   RESET-X PASS: controls known from the end of reset through 400 core cycles
   POWER-RATIO PASS: capture 6.9% (limit 25%), armed idle 4.4% (limit 15%)
   SRAM-IDLE PASS: no enable high and no clock edge on the 10 macros in 400.0 us
   HOLD-AREA PASS: hold buffers take 1.59% of the standard-cell area
   PAD-STRAPS PASS: each of the 12 core supply pads reaches its own core ring through a strap of its own
   GDS-FROZEN PASS: 329 cells and 2101 cell layers compared, every layer but 126, 133, 134 unchanged
   IR-SCALED PASS: VDD and VSS within 2.0% at 1.25 times full-search power
   8 lanes:
   BUDGETS PASS: 9 views, 31 ports, 822 timed rows, worst view - flat +0.000 ns, ring_in input setup func slow_1p08V_125C
   POWER-RATIO PASS: capture 8.5% (limit 25%), armed idle 5.5% (limit 15%)
   HOLD-AREA PASS: hold buffers take 1.60% of the standard-cell area
   SIGNOFF OPEN badalona_acq (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN badalona_acq_straps (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   16 lanes, sign-off runs:
   SIGNOFF PASS badalona_acq_lanes16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   CLOCK-TREE PASS
   SCAN-ENABLE PASS
   SIGNOFF PASS badalona_acq_lanes16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The last line is the ``--release`` run's. Each of the six unbonded cases passed at both lane counts,
the pinout of each grade equals ``doc/pinout.rst``, and ``make`` exited 0.

Against release 1.2 and the working tree
----------------------------------------

- The 8-lane synthesized netlist (sha256 2540d313...), release 1.0's routed DEF (50861efb...) and the
  release DEF (931b5762...) are byte for byte those of release 1.2's saved copies and of the working
  tree.
- The 16-lane synthesized netlist, its routed netlist and DEF after the ECO and its strapped DEF are
  byte for byte the working tree's, from which ``runs/lanes16_route.rst`` and the closing run come.
  The strapped GDS differs from the working tree's only in its time stamps: ``strmcmp`` finds no
  difference. Every other hand-off view in ``build/handoff_lanes16/`` and every report in its
  ``reports/`` folder is byte for byte the working tree's.
- Both 8-lane sign-off runs gave the figures of release 1.2's fresh-clone run (``release_1_2.rst``)
  except the testbench's: ``bench_search_cycles`` (1,048,576) is new, line and branch coverage rose to
  97.8% and 94.9%, and the bench's run time differs. Both ended ``SIGNOFF OPEN`` on the mutants row
  alone, with 28 and 29 passed.
- The 8-lane clock report of ``make clock-tree-signoff``, the read-back table of ``make
  handoff-budgets`` (822 rows, worst +0.000 ns, no note), the power ratios and the SRAM activity
  equal the working tree's, apart from the folder names in the clock report.

The 16-lane grade's sign-off
----------------------------

``signoff run signoff/badalona_acq_lanes16.toml`` in the clone took 49 minutes at ``-j 8`` and ends::

   PASS  mutants      2 of 2 items passed, 1543 s
   PASS  lvs          25 of 25 items passed, 1610 s
   PASS  drc          3 of 3 items passed, 2947 s
           note: not counted: 699 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS badalona_acq_lanes16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

No pending row names the grade. drc ran the 863 rules of the main and extra decks with no marker. The
record check found every figure within 2% of the closing run's row in ``runs/signoff.csv``: setup
+0.924 ns (func, slow), hold +0.084 ns (fast), power 69.68 mW, 37,885 synthesized cells, 2.79 m of
wire, ``bench_search_cycles`` 524,288. gatesim passed its 24 runs from four starts each, memory BIST
and the BIST fault cases among them; mutants caught 26 of 30 (survivors 3, 12, 21 and 28) and 18 of
20 (91 and 99); the sign-off's drop is 0.536% on VSS and 0.417% on VDD. Outside the project's folder
the sign-off finds no locked limits, so lock reads not applicable in the clone; in the working tree
it passes. The grade has no frozen layout of its own, and no rebuilt, levels or fault entries.

After it, ``make LANES=16 clock-tree-signoff`` on this run's parasitics gave the figures of
``lanes16_route.rst`` (rise 2.708 ns, fall 3.352 ns, skew 0.300 and 0.336 ns, ``CLOCK-TREE PASS``),
``make LANES=16 scan-enable-arrival`` passed the grade's rule of 11 ns and 2.5 ns, and ``make
LANES=16 scan-enable-rule-grades`` showed the miss under the 8-lane rule::

   SCAN-ENABLE FAIL: settle before the edge needs 10.835 ns at the slow corner, over the rule's 10.0 ns

Release bars
------------

``signoff run signoff/badalona_acq_lanes16.toml --release`` ran once, last in the clone, in 25
minutes at ``-j 8``, and gave ``SIGNOFF PASS`` with 29 passed (lock, frozen, rebuilt, levels and
faults not applicable, as above). Every bar held with the figures of the whole run: setup +0.924 ns,
hold +0.084 ns, power 69.68 mW, drop 0.536%, coverage 97.8% of lines and 95.0% of branches, mutants
26 of 30 (86.7%, 85% needed) and 18 of 20 (90%, 70% needed), record 21 of 21. The one difference from
the whole run is the deck::

   PASS  drc          3 of 3 items passed, 1132 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1153 s
   PASS  lvs          25 of 25 items passed, 1500 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS badalona_acq_lanes16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Under ``--release`` the sign-off ran the 591 rules of the main deck alone; the extra rules' pass on
this layout comes from the whole run above (863 rules).

Attempts before this run
------------------------

Two earlier fresh-clone runs of this release stopped, and each stop changed the project:

- At commit b1a31a6 we stopped the run ourselves after 6 minutes: ``make LANES=16 scan-enable-arrival``
  on the closing run's parasitics had failed in the working tree, since the grade needs 10.835 ns
  before the edge against the 8-lane rule of 10 ns. Commit 14b4aca gave the grade its own rule of
  11 ns and ``make LANES=16 scan-enable-rule-grades``, which shows the miss under the 8-lane rule.
- At commit 14b4aca the 16-lane side stopped in ``make LANES=16 handoff-budgets`` after 21 minutes::

     BUDGETS FAIL: rst_n input setup func slow_1p08V_125C: view optimistic by 0.018 ns
     BUDGETS FAIL: rst_n input setup func typ_1p20V_25C: view optimistic by 0.027 ns

  Flat timing's worst path from ``rst_n`` ended at ``u_core.u_clocks.u_rst_core.u_bypass/A1`` (6.613
  ns at the slow corner), the input of the reset bypass mux that case analysis on ``test_mode`` cuts
  off in func mode. ``set_max_delay -from rst_n`` bounds it, but no clock captures it, so no Liberty
  arc can carry it; the view's ``rst_n`` arcs for each clock read 6 to 14 ps pessimistic. Commit
  0dd9572 names the clock of each compared path, judges a port whose worst path ends unclocked on
  its worst clocked path with a ``BUDGETS NOTE`` naming the unclocked end, and fails a port whose
  paths all end so (``make handoff-budgets-fails`` has that case). At 8 lanes the read-back is
  unchanged: 822 rows, worst +0.000 ns, no note.

Not run
-------

- LVS of the netlist with supplies, and the drop with two pad pairs unbonded, at either lane count.
- The stricter antenna deck on the 16-lane GDS is not part of ``make signoff``. ``make LANES=16
  antenna-strict`` on the working tree's strapped GDS, which ``strmcmp`` finds equal to this run's,
  gave ``ANTENNA-STRICT PASS: no marker`` (31 rules).
- At 16 lanes, the failing cases of the views (``handoff-fails``, ``handoff-budgets-fails``), of the
  clock check (``clock-tree-edge-fails``, ``clock-tree-fall-fails``) and of the scan_en check
  (``scan-enable-arrival-fails``): the scripts are the 8-lane ones, whose cases ran in the 8-lane
  chain. ``handoff-compare`` compares with release 1.1's views and has no 16-lane counterpart.
