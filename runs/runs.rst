Runs
====

Up to placement, timing is at the slow corner with ideal clocks and placement wire estimates.
From the clock tree on, it is the worst over the three modes at the slow and the fast corner,
with propagated clocks, on placement estimates after the tree and the flow's own extraction
after routing. Overflow is the placer's density overflow and, after the slash, the final
overflow of the global route (edges over their adjusted capacity with no free track). DRC is
the router's violation count. Area is the cell and macro area of the stage.

=======================  =====================  ========  =======  ========  ===========  =====  ================
Run                      Stage reached          WNS (ns)  TNS      Hold      Overflow     DRC    Area (um2)
=======================  =====================  ========  =======  ========  ===========  =====  ================
lane count trial         synthesis              -         -        -         -            -      640,000 (cells)
grid bring-up            power grid             -         -        -         -            -      -
first placement          placement              +1.09     0        -0.60     0.099 / 0    -      not read
second placement         placement              +0.95     0        -0.57     0.098 / 0    -      1,967,343
third placement          placement, checks,     +1.04     0        -0.52     0.095 / 0    -      1,911,032
                         equivalence
synchronizer pairs       placement, checks,     +1.07     0        -0.57     0.099 / 0    -      1,911,598
                         equivalence
leaf gates inferred      placement, checks,     +1.10     0        -0.58     0.100 / -    -      1,906,371
                         equivalence
first clock tree         clock tree, repair     +1.03     0        +0.09     -            -      1,947,648
first route              detailed route         +0.98     0        +0.10     - / 0        0      1,954,403
first sign-off           GDS, whole sign-off    +0.966    -        -0.006    -            24     1,954,403
core metal fill          GDS, drc alone         -         -        -         -            0      1,954,403
hold margin 0.2 ns       GDS, whole sign-off    +0.981    -        +0.047    - / 0        0      2,001,728
hold margin 0.1 ns, ECO  GDS, sign-off timing   +0.966    -        +0.107    - / 0        -      1,957,627
                         and layout checks
closing run              GDS, whole sign-off    +0.800    -        +0.109    0.100 / 0    0      1,957,003
pad strap ECO, 1.1       GDS, whole sign-off    +0.800    -        +0.109    - / -        0      1,957,003
release 1.2, extra DRC   GDS, whole sign-off    +0.800    -        +0.109    - / -        0      1,957,003
scan_en arrival, 1.2     GDS, scan_en timing    +31.353   -        -         - / -        -      1,957,003
16-lane trial            global route, repair   +0.96     0        +0.10     0.100 / 0    -      2,015,314
16-lane routed, first    GDS, whole sign-off    +0.924    -        +0.084    - / 0        1      2,019,067
16-lane closing run      GDS, whole sign-off    +0.924    -        +0.084    - / -        0      2,019,067
16-lane scan_en, 2.0     GDS, scan_en timing    +30.785   -        -         - / -        -      2,019,067
release 2.0, 16 lanes    GDS, whole sign-off    +0.924    -        +0.084    - / -        0      2,019,067
2.1 trial                global route, repair   +0.96     0        +0.10     0.099 / 0    -      2,022,594
2.1 routed, first        GDS, whole sign-off    +0.951    -        +0.102    - / 0        0      2,024,261
2.1 scan_en tree         GDS, sign-off but      +0.846    -        +0.106    - / 0        0      2,035,871
                         drc, lvs, mutants
release 2.1, 16 lanes    GDS, whole sign-off    +0.846    -        +0.106    - / -        0      2,035,871
2.1 failing cases        GDS, failing cases     -         -        -         - / -        -      2,035,871
2.2 ECO, first           ECO, sign-off timing   +0.734    -        +0.093    - / -        -      2,041,187
                         and layout checks
2.2 ECO, fanout buffers  GDS, whole sign-off    +0.733    -        +0.085    - / -        0      2,041,251
2.2 closing run          GDS, whole sign-off    +0.757    -        +0.106    - / -        0      2,041,251
release 2.2, --release   GDS, release run       +0.757    -        +0.106    - / -        0      2,041,251
2.1 with metal fill      GDS, timing with the   +0.661    -        +0.104    - / -        -      2,035,871
                         GDS's fill
2.3 routed, first        GDS, whole sign-off    +0.935    -        +0.096    - / -        0      not read
2.3, epoch mend          GDS, whole sign-off    +0.919    -        +0.108    - / -        0      2,038,985
release 2.3, --release   GDS, release run       +0.919    -        +0.108    - / -        0      2,038,985
2.3 with metal fill      GDS, timing with the   +0.926    -        +0.105    - / -        -      2,038,985
                         GDS's fill
1.3, 8 lanes             GDS, whole sign-off    +0.960    -        +0.108    - / -        0      1,963,098
1.3 with metal fill      GDS, timing with the   +0.976    -        +0.108    - / -        -      1,963,098
                         GDS's fill
2.4, rings 5 um apart    GDS, whole sign-off    +0.919    -        +0.108    - / -        0      2,038,985
release 2.4, --release   GDS, release run       +0.919    -        +0.108    - / -        0      2,038,985
2.4 with metal fill      GDS, timing with the   +0.926    -        +0.105    - / -        -      2,038,985
                         GDS's fill
1.4, rings 5 um apart    GDS, whole sign-off    +0.951    -        +0.096    - / -        0      1,963,089
1.4 with metal fill      GDS, timing with the   +0.967    -        +0.107    - / -        -      1,963,089
                         GDS's fill
=======================  =====================  ========  =======  ========  ===========  =====  ================

The sign-off row takes its timing from the sign-off parasitics at each corner, and its DRC
count is the kit's decks' (the router's own count is 0). The pad strap ECO neither places nor routes
signals, so it has no overflow, and its area is release 1.0's. Release 1.2 has the layout of release
1.1, and its DRC count includes the kit's extra rules. The scan_en row times the scan_en tree alone,
switching at the core_clk edge on the release layout, so its WNS is the least setup slack at 40 ns and
its hold need goes into the tester's rule. The 16-lane trial is timed on its global routes after their
repair, and its area is that of the same database. The 16-lane closing run passed every check on the
GDS with the changed fill and ended ``SIGNOFF FAIL`` only on its two pending rows, which matched
nothing and were then removed (``lanes16_route.rst``). The 16-lane scan_en row needs 10.835 ns before
the edge, over the 8-lane rule of 10 ns, and the grade has its own rule of 11 ns. The row of release
2.1's failing cases shows its checks failing on broken inputs, so it has no figures of its own. The
release 2.2 rows are ECO layouts on release 2.1's strapped database, timed by the sign-off; the first
failed electrical on fanout, the second ran before the patched testbench existed and failed the bench
checks only, and the closing run gave ``SIGNOFF PASS`` (``eco_flip.rst``). The release 2.3 rows are layouts
of the patched sources by the flow itself. The first was laid out before the epoch mend and passed
every check but ``record``; its database was replaced before its area was read. The 1.3 row is the
8-lane grade's sign-off under its release configuration (``release_2_3.rst``).

Records:

- ``r01_lane_count.rst``: trial synthesis at 16 and 8 lanes.
- ``power_grid.rst``: Metal5 strap width and the core ring layers.
- ``scan_equivalence.rst``: the scan_out gates and the pads in the equivalence check.
- ``first_placement.rst``: worst paths, congestion and the clock entry corner.
- ``clock_gating.rst``: leaf clock gates that synthesis did not infer.
- ``crossings.rst``: crossing entries, scan chains that kept synchronizer pairs apart, and
  the one design fault left.
- ``leaf_gating.rst``: what kept synthesis from inferring leaf gates, and the share at 92.6%.
- ``clock_tree.rst``: the first tree, its insertion and skew in every mode, and hold repair.
- ``first_route.rst``: global and detailed routing, antennas and timing on the routed wires.
- ``signoff_first.rst``: the first whole sign-off run on the routed design and its GDS.
- ``signoff_second.rst``: the second whole run, after the hold margin and the power window.
- ``r02_mutants.rst``: the mutation check, three attempts at its survivors, and those left.
- ``hold_eco.rst``: why the flow's hold differed from the sign-off's at the SRAM pins, the ECO stage
  and the 0.1 ns margin it allows.
- ``power_idle.rst``: capture power read below armed idle, the flop clock tables, and the capture
  clock gated while armed.
- ``ir_trace.rst``: the sign-off's drop model against ours, term by term, and the pad pair feed.
- ``handoff_views.rst``: how each hand-off view is made and checked, and the port budgets.
- ``signoff_closing.rst``: the closing whole run, on the layout of the flow at b743a7f.
- ``release_1_0.rst``: ``make signoff`` from a fresh clone, compared with the README, and the
  ``--release`` run.
- ``pad_straps.rst``: release 1.1, the pad straps drawn as a metal-only ECO on release 1.0, with the
  frozen check, the drop per rail and the strap currents before and after.
- ``release_1_1.rst``: ``make signoff`` of both releases from a fresh clone, compared with the README.
- ``drc_extra_rules.rst``: the kit's extra DRC rules on the release layout, their run time and the
  rules they hold.
- ``release_1_2.rst``: release 1.2, ``make signoff`` with the extra rules, the clock check on both
  edges and the views of every mode, from a fresh clone, compared with the README.
- ``scan_enable.rst``: the scan_en tree timed from its pad at both corners, and the tester's settle
  and hold rule.
- ``lanes16_trial.rst``: the 16-lane grade in the release outline, through the clock tree and global
  routing, with its worst paths, the write gather and the cell counts.
- ``r03_lanes16_bench.rst``: the testbench, model and cases for both lane counts, the new checks, the
  search cycles and the run times at 8 and 16 lanes.
- ``lanes16_route.rst``: the 16-lane grade routed to GDS with its pad straps, its first whole
  sign-off (drc failed on one Metal2 density window), the fill change and the project's checks.
- ``grades_rebuild.rst``: ``make signoff`` of both grades from a fresh clone, the 8-lane grade compared
  with release 1.2.
- ``release_2_0.rst``: release 2.0, ``make signoff`` of both grades from a fresh clone, with the
  16-lane grade's whole sign-off, its ``--release`` run, its own checks and its views.
- ``lanes16_lp_trial.rst``: release 2.1, the banked FFT delay lines, through global routing, with its
  floorplan figure, the FFT's placement density and the power of the first routed layout.
- ``lanes16_lp_route.rst``: release 2.1 routed, its first whole sign-off, the ``scan_en`` miss and the
  balanced ``scan_en`` tree, and the closing run on the release layout.
- ``release_2_1.rst``: release 2.1, ``make signoff`` from a fresh clone, with its whole sign-off, its
  ``--release`` run, its own checks and views, and releases 1.2 and 2.0 compared with their released
  files.
- ``flip_bench.rst``: release 2.2's patched testbench, model and cases, its failing cases, coverage
  and mutants.
- ``release_2_2.rst``: release 2.2's chain of ``make signoff`` on a fresh clone, and the fault of the
  scripts that it found.
- ``eco_flip.rst``: release 2.2, the flip point as a functional ECO on release 2.1's layout, its three
  layouts, its sign-off and its figures beside release 2.1's.
- ``fill_parasitics.rst``: the GDS's metal fill in the extraction, the forms it reads, timing and the
  clock check with fill on release 2.1's and the 8-lane layout, and a clock keep-out tried on it.
- ``lanes16_lp_fails.rst``: the failing cases of the clock tree, ``scan_en`` and read-back checks run on
  release 2.1, the figures and clock gate count that follow the grade, and their place in ``make
  signoff``.
- ``gated_events.rst``: the event registers behind the root clock gates, whether each can stay set
  when its gate closes and how its reader takes it, and the stale FFT frames that two close
  aborts let through, mended since.
- ``release_2_3.rst``: releases 2.3 and 1.3, laid out afresh with the four RTL mends, their
  sign-off runs, own checks and timing with metal fill, beside release 2.2's figures.
- ``mend_bench.rst``: the testbench checks of the four RTL mends in a patched copy, the ring host's
  latch wait, and the failing cases that put each defect back at both grades.
- ``release_2_4.rst``: releases 2.4 and 1.4, the core rings 5 um apart on TopMetal2, the TopMetal2
  wide-line check and its failing case, and both grades' sign-off runs and own checks.
