Releases
========

Badalona-ACQ comes in two grades from one RTL, set by the define ``ACQ_LANES``, in the same die, pads,
pinout and macro placement. The 8-lane grade searches 2,048 code offsets in 1,048,576 cycles and the
16-lane grade in 524,288. Each release is built by ``make`` from this checkout and signed off under a
configuration of its own in ``signoff/``.

=======  ========  ================================================  ===================  ==========================
release  grade     what it is                                        state                record
=======  ========  ================================================  ===================  ==========================
1.0      8 lanes   the layout of the flow at commit b743a7f          replaced by 1.1      ``runs/release_1_0.rst``
1.1      8 lanes   1.0 with straps from every core supply pad to     replaced by 1.2      ``runs/pad_straps.rst``,
                   its core ring, drawn as a metal-only ECO                               ``runs/release_1_1.rst``
                   (``eco/pad_straps.tcl``)
1.2      8 lanes   the layout of 1.1, with the kit's extra DRC       not signed off       ``runs/release_1_2.rst``
                   rules, the clock check on both edges and the
                   Liberty views of the test modes
2.0      16 lanes  ``ACQ_LANES`` = 16 in the same outline, commit    signed off           ``runs/release_2_0.rst``
                   7177d21
2.1      16 lanes  2.0 with banked FFT delay lines and a balanced    signed off           ``runs/release_2_1.rst``
                   ``scan_en`` tree
2.2      16 lanes  2.1 with a flip point set by the host, as a       replaced by 2.3      ``runs/eco_flip.rst``,
                   functional ECO on 2.1's layout                                         ``runs/flip_bench.rst``
1.3      8 lanes   four RTL mends, laid out afresh                   not signed off,      ``runs/release_2_3.rst``
                                                                     replaced by 1.4
2.3      16 lanes  2.2's function with four RTL mends, laid out      signed off,          ``runs/release_2_3.rst``,
                   afresh from the patched sources                   replaced by 2.4      ``runs/mend_bench.rst``
1.4      8 lanes   1.3 with the core rings 5 um apart on TopMetal2   not signed off,      ``runs/release_2_4.rst``
                                                                     current
2.4      16 lanes  2.3 with the core rings 5 um apart on TopMetal2   signed off, current  ``runs/release_2_4.rst``
=======  ========  ================================================  ===================  ==========================

Where the figures come from
---------------------------

The figures of releases 2.4 and 1.4 come from their runs in the working tree, recorded in
``runs/release_2_4.rst``, and those of releases 2.3 and 1.3 from theirs, in ``runs/release_2_3.rst``.
Those of releases 1.2 to 2.2 come from ``make signoff`` on fresh clones of
their commits (``runs/release_2_1.rst``, ``runs/release_2_2.rst``) unless a row names another run.
Releases 1.2 to 2.2 are built by the commit 8e2f1a6, at which ``runs/released_*.sha256`` and
release 2.2's ECO (``eco/flip*``) run, and releases 1.3 and 2.3 by the commit 16a9c8a. From this
checkout ``make`` builds releases 1.4 and 2.4, and
``make LANES=16`` the 16-lane grade without banked lines or flip point, which was release 2.0's
configuration, with the mends. SRAM figures rest on the kit's Liberty views and are estimates.

``make signoff`` builds both grades. The 8-lane chain builds every stage to GDS, applies the pad
strap ECO, writes the hand-off views and the pinout and reads the views back, runs the project's own
checks and then the whole sign-off under each configuration, the clock tree check on both edges on
the sign-off's parasitics with its failing cases, the ``scan_en`` check, and timing and the clock
check with the GDS's metal fill. Beside it, release 2.4 is built to GDS with its straps, its views
(``build/handoff_lanes16_flip/``, with the power and drop reports in ``reports/``) are written and
read back, and its own checks, the power target, the stricter antenna deck and the fill checks run.
Release 2.4's whole sign-off follows, then the clock tree and ``scan_en`` checks on that run's
parasitics with their failing cases, and its ``--release`` run. ``make handoff`` alone writes the
8-lane views into ``build/handoff/``.

Release 2.4
-----------

Release 2.4 is release 2.3 with the two core rings 5 um apart along the north and south sides, where
they are TopMetal2 lines 10 um wide. They were 4 um apart over 1,879 um, under the kit's recommended
space of 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR), which
the sign-off's deck run does not count. ``flow/settings.tcl`` now gives the ring's spacing per layer,
5 um on TopMetal2 and 4 um on TopMetal1, so the outer (VDD) ring's north and south segments lie 1 um
nearer the pads. The RTL, the netlist and every other script are release 2.3's, and the layout is
built again from the floorplan: its cells and signal wires equal release 2.3's, byte for byte in the
ECO DEF's ``COMPONENTS`` and ``NETS`` against a build of release 2.3 in the same working tree.

``make tm2-wide-space`` runs the kit's TopMetal2 table with its recommended rules in the kit's tiling
mode and our own deck (``scripts/tm2_wide_space.drc``) on each GDS that a sign-off configuration
reads, and fails on any marker. On release 2.3's strapped GDS our deck marks the two gaps, and on
release 2.4's neither deck marks anything. Its failing case (``make tm2-wide-space-fails``, in CI)
draws two 4 um pairs. The whole sign-off and the ``--release`` run both gave ``SIGNOFF PASS``,
with every figure of release 2.3 within the record (``runs/release_2_4.rst``).

Open and weak points of release 2.4:

- ``make signoff`` was not run whole on a fresh clone. Release 1.0's configuration keeps release
  1.2's recorded figures, and its record check would fail on the synthesized cells of the mended RTL
  (35,415 against 34,420 within 2%), so the 8-lane chain would stop there; this is read from the
  record and the figures, not run.
- The sign-off's deck run counts none of the kit's recommended rules, and our check covers TM2.bR
  alone. Run once on both grades' strapped GDS in the kit's deep mode, the kit's pad, MIM and npn
  tables give 699 markers of Pad.fR, the exit length of metal from a bond pad, all between 143 and
  147.4 um from the die's edge, where the kit's bond pads meet its I/O cells, as the sign-off notes
  for the main deck, and nothing else.
- The points of release 2.3 below stay: no fill in the sign-off's extraction and the hand-off SPEF,
  the owed points of D3 seen only by the FFT's assertion, and scan chains of up to 1,077 flops.

Release 1.4
-----------

Release 1.4 is release 1.3 with the same ring spacing, laid out again from the floorplan. Its
placement equals release 1.3's; from routing on it differs, with one antenna diode more and another
set of hold buffers. ``make tm2-wide-space`` finds no marker on its strapped GDS or on release 1.0's
configuration's GDS. It is not signed off: under its release configuration
(``signoff/badalona_acq_straps.toml``) every check but the mutation score passed (25 of 30 caught
against 26 needed, release 1.3's five survivors), and the sign-off gave ``SIGNOFF OPEN`` with the
record passed. Setup is +0.951 ns and hold +0.096 ns, against release 1.3's +0.960 and +0.108 ns.
Release 1.0's configuration was not run on the new layout. Its figures are in the Grades table of
``doc/integration.rst`` and in ``runs/release_2_4.rst``.

Release 2.3
-----------

Release 2.3 mends four RTL defects of release 2.2 (``doc/design_review.rst``, D1 to D4): a pass end
held by an abort that meets it, ``CLEAR_FLAGS`` behind a command on its way to the core, owed FFT
points counted down in BIST, and the FFT's one-bit epoch flipped back by two close aborts. Nothing
changes at the ports or in the registers. The mends are in ``rtl/``, and ``eco/flip_rtl.patch``
adds the flip point to copies of them in ``build/flip_src``, which the flow now lays out itself with
the same scripts, die, pads, macros, grid and pad straps. The closing run with ``--record`` gave
``SIGNOFF PASS`` with 29 checks passed, and ``--release`` passed once after it. The README gives
its targets, and ``runs/release_2_3.rst`` its runs beside release 2.2's figures.

The testbench's checks of the mends are ``tests/mend/bench.patch``, applied to the copies of both
grades ahead of release 2.2's own patch, folded into the existing runs (``runs/mend_bench.rst``). The
same patch makes the ring host's ``wait_latch()`` wait for the host's own latch record, so that the
simulator runs the ``reset_core`` and ``reset_sample`` runs as Verilator does
(``runs/bench_latch_race.rst``). Each defect put back into a copy of the RTL fails its named run at
both grades (``make mend-bench-fails``). The RTL's assertions now start after the first reset and run
in CI on both grades. Timing and the clock check also run with the GDS's metal fill in the
extraction (``runs/fill_parasitics.rst``).

Open and weak points of release 2.3:

- ``make signoff`` was not run whole on a fresh clone.
- The sign-off extracts no metal fill. With grounded fill our own check leaves the falling core_clk
  edge 0.050 ns of its 3.5 ns limit, and the hand-off SPEF holds no fill.
- The owed points of D3 are seen only by the FFT's assertion, not at the ports.
- The scan chains are 1,072 to 1,077 flops long, so a tester program must shift 1,077 cycles.

Release 1.3
-----------

Release 1.3 is the 8-lane grade of the mended RTL, laid out afresh with release 1.1's scripts and pad
strap ECO. It is not signed off: the mutation score stays at 25 of 30 caught against 26 needed
(``signoff/pending``). Under its release configuration (``signoff/badalona_acq_straps.toml``)
every check but the mutation score passed, and the sign-off gave ``SIGNOFF OPEN`` once a run with
``--record`` had replaced release 1.2's recorded figures. Release 1.0's configuration was not run on the new layout. Its figures are in the Grades
table of ``doc/integration.rst`` and in ``runs/release_2_3.rst``.

Release 2.2
-----------

Release 2.2 adds ``SEARCH_FLIP`` at 0x07, the first sub-block that the flip 1 transform negates, and
reads ``ID`` version 2 (``doc/interface.rst``). Its RTL change is ``eco/flip_rtl.patch`` and its
testbench, model and case change ``eco/flip_bench.patch``, both applied to copies in
``build/flip_src`` (``make flip-src``), so ``rtl/``, ``tb/``, ``model/`` and ``tests/cases`` stay as
release 2.1 has them. The layout is release 2.1's strapped database with 388 cells added and 10
removed by ``eco/flip_plan.py``, ``eco/flip.tcl`` and ``eco/flip_repair.tcl`` (``make LANES=16
FFT_BANKED=1 flip-eco``). Its equivalence to the patched RTL is proved, and its sign-off
(``signoff/badalona_acq_lanes16_flip.toml``) keeps release 2.1's ports, pins, outline, placement,
clock tree and top metals under ``[frozen]``. The closing run with ``--record`` gave ``SIGNOFF PASS``
with 30 checks passed, and ``--release`` passed once after it. The README gives its targets beside
release 2.1's, and ``runs/eco_flip.rst`` the ECO, the three layouts and every figure before and after.

The patched testbench changes the ``ID`` value and the three checks that read 0x07 as unmapped, and
adds the new register's cases to the ring and peaks runs (``runs/flip_bench.rst``). Coverage is 98.1%
of lines and 95.6% of branches, and the mutants 26 of 30 and 18 of 20, the survivors being release
2.1's. CI runs it with its two failing cases (``make flip-bench flip-bench-fails``).

Open and weak points of release 2.2:

- ``make signoff`` with release 2.2 in it has not been run whole on a fresh clone. Release 2.2's chain
  of it ran on a fresh clone of fb724b2 and passed (``runs/release_2_2.rst``).
- The ECO copies the new registers' fan-in whole, so 307 of its cells repeat logic that the layout
  already holds, and one more load on ``u_core.u_sequencer.state[2]`` costs the worst setup path
  0.089 ns (+0.757 ns, from release 2.1's +0.846 ns).
- The ``scan_en`` hold need rose from 1.238 to 1.483 ns, within the 2.5 ns rule, because three of the
  five new leaves hang from level 3 of the tree.
- The falling core_clk edge keeps its 0.143 ns margin of release 2.1.

Release 2.1
-----------

Release 2.1 is release 2.0 with banked delay lines in the FFT's first three stages (define
``ACQ_FFT_BANKED``, ``rtl/acq_fft_line.sv``) and a balanced ``scan_en`` tree. Nothing changes at the
ports or in the registers. Its whole sign-off and its ``--release`` run both give ``SIGNOFF PASS``,
with no pending row.

Targets
~~~~~~~

The targets against measured figures as the README gave them while release 2.1 was current, from
``make signoff`` on a fresh clone of commit 0e85928 (``runs/release_2_1.rst``) unless the last column
names another record.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - check
     - run
   * - functional clock, slow corner, 5% OCV
     - 102.4 MHz, setup slack >= 0
     - +0.846 ns
     - sign-off slack
     - ``release_2_1.rst``, ``signoff.csv``
   * - scan shift and capture clock
     - 25 MHz
     - +2.704 ns
     - sign-off slack
     - ``release_2_1.rst``
   * - hold, slow and fast corners, every mode
     - >= 0
     - +0.294 ns slow, +0.106 ns fast
     - sign-off slack
     - ``release_2_1.rst``, ``signoff.csv``
   * - core clock insertion from the pad, each edge, every mode
     - <= 3.5 ns
     - rise 2.858 ns, fall 3.357 ns (margins 0.642, 0.143 ns)
     - ``make clock-tree-signoff``
     - ``release_2_1.rst``
   * - core clock skew by midpoint, each edge, every mode
     - < 0.6 ns
     - rise 0.298 ns, fall 0.293 ns
     - ``make clock-tree-signoff``
     - ``release_2_1.rst``
   * - flops behind a clock gate, gating levels
     - >= 90%, at most 2
     - 92.9%, 2
     - ``make gating-share``
     - ``release_2_1.rst``
   * - armed idle standard-cell power / full search
     - <= 15%
     - 5.9% (2.90 of 49.45 mW)
     - ``make power-ratio``
     - ``release_2_1.rst``
   * - capture (0.4 ms) standard-cell power / full search
     - <= 25%
     - 9.2% (4.56 of 49.45 mW)
     - ``make power-ratio``
     - ``release_2_1.rst``
   * - SRAM enabled or clocked in idle
     - none
     - none
     - ``make sram-idle``
     - ``release_2_1.rst``
   * - static IR drop at 1.25x full-search power, six core pad pairs
     - <= 2% per rail
     - 0.377% VDD, 0.512% VSS
     - ``make straps-ir``
     - ``release_2_1.rst``
   * - static IR drop at full-search power
     - <= 1.6% (locked)
     - 0.303% VDD, 0.415% VSS
     - sign-off ir
     - ``release_2_1.rst``
   * - hold buffers
     - < 8% of cell area
     - 1.51% (291 inserted by the ECO stage)
     - ``make hold-area``
     - ``release_2_1.rst``, ``lanes16_lp_route.rst``
   * - full-search standard-cell power, typical, passes 1 to 7
     - <= 57.6 mW (the release's own)
     - 49.45 mW, 51.60 mW with SRAMs and pads
     - ``make power-target power-units``
     - ``release_2_1.rst``
   * - sign-off ``power_mw``, the testbench's window
     - <= 59.2 mW
     - 51.49 mW
     - sign-off goals
     - ``release_2_1.rst``, ``signoff.csv``
   * - pass spacing
     - 4,096 cycles
     - 4,096
     - bench ``FIGURE pass_cycles``
     - ``signoff.csv``
   * - 2,048-offset search in a sequence
     - <= 524,288 cycles (locked)
     - 524,288
     - bench ``FIGURE search_cycles``
     - ``release_2_1.rst``, ``signoff.csv``
   * - synthesized cells
     - about 30,000 (ceiling 60,000)
     - 36,226 logic, 38,365 in all
     - sign-off size
     - ``release_2_1.rst``, ``signoff.csv``
   * - utilization
     - 52.9% at the floorplan (the release's own)
     - 52.9% at the floorplan, 59.8% routed
     - floorplan check, sign-off placement
     - ``lanes16_lp_trial.rst``, ``release_2_1.rst``
   * - die
     - square, with seal ring and fill
     - 2,570.40 um, 6.607 mm2
     - sign-off placement
     - ``signoff.csv``
   * - DRC with the kit's extra rules, LVS
     - clean
     - no marker on 863 rules, LVS 25 of 25
     - sign-off drc, lvs
     - ``release_2_1.rst``
   * - memory BIST in netlist simulation
     - pass
     - pass, with the stuck-bit cases
     - sign-off gatesim
     - ``release_2_1.rst``
   * - scan shift through the 8 chains, four-state reset
     - pass
     - pass
     - ``make scan-shift``, ``make reset-x``
     - ``release_2_1.rst``
   * - whole sign-off and ``--release`` run
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 29 passed, no pending row
     - ``signoff run``
     - ``release_2_1.rst``


Changes since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rtl/acq_fft_line.sv`` builds a delay line of D words in k banks, each behind a clock gate of its
  own, with a phase counter that advances at every FFT clock edge and bank enables registered beside
  the gates. ``ACQ_FFT_BANKED=1`` gives stages 1 to 3 8, 8 and 4 banks (``doc/fft.rst``,
  ``doc/plan.rst``). With the define off, synthesis gives the netlists of releases 1.2 and 2.0 byte
  for byte.
- An FFT block test (``tests/unit/fft_banked/``, ``make fft-banked``) builds the FFT both ways in one
  simulation and compares every output, each banked line with its shift register, and the bank
  clocks, in every cycle, through back-to-back frames, the drain, root gate stops, resets and aborts.
  It fails on a line that reads the wrong bank (``make fft-banked-fails``), and CI runs both.
- Release 2.1's placement rebuilds the ``scan_en`` tree as a balanced tree
  (``flow/scan_enable_tree.tcl``), selected by the grade's own settings file
  (``flow/settings_lanes16_lp.tcl``), which also holds its floorplan figure (52.9%). The tree needs
  3.125 ns before a core_clk edge, within the 8-lane tester rule of 10 ns, where release 2.0 needs its
  own 11 ns.
- ``make power-target`` holds full-search standard-cell power to the release's 57.6 mW (15% below
  release 2.0's 67.82 mW), and the configuration's goal holds the sign-off's ``power_mw`` to 59.2 mW
  (85% of release 2.0's 69.68 mW).
- ``make released-1-2 released-2-0`` rebuild both released grades and compare their synthesized
  netlists and routed, ECO and strapped DEFs with ``runs/released_*.sha256``.
- ``make signoff`` signs off the 8-lane chain and release 2.1, runs the stricter antenna deck, and
  compares releases 1.2 and 2.0. CI's 16-lane side runs release 2.1 and the FFT block test.

Further figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - Target
     - Limit
     - Measured
     - Check, run
   * - core clock pulse at any sink, slow and fast
     - at least the cell's minimum pulse width
     - 3.714 ns least margin (func, low)
     - ``make clock-tree-signoff``, ``runs/release_2_1.rst``
   * - core_clk pad duty-cycle distortion
     - reported
     - 0.611 ns slow, 0.254 ns fast
     - ``make clock-tree-signoff``, ``runs/release_2_1.rst``
   * - sign-off's ``clock_skew_ns``, both edges mixed
     - no limit of its own
     - 0.669 ns
     - sign-off clocks, ``runs/release_2_1.rst``
   * - static drop at 1.25 times full-search power with any one pad pair unbonded
     - at most 2% per rail
     - at most 0.469% VDD, 0.588% VSS
     - ``make straps-unbonded``, ``runs/release_2_1.rst``
   * - core supply pads with a strap of their own
     - 12
     - 12
     - ``make pad-straps-check``, ``runs/release_2_1.rst``
   * - strapped GDS below TopMetal1
     - the grade's own GDS
     - equal on every layer
     - ``make gds-frozen``, ``runs/release_2_1.rst``
   * - signal wire on TopMetal1 and TopMetal2
     - 0
     - 0
     - sign-off goals, ``runs/release_2_1.rst``
   * - router violations, antennas
     - 0
     - 0, 0
     - sign-off routing and antenna, ``runs/lanes16_lp_route.rst``
   * - antennas on the pad cells' core-side pins, stricter deck
     - ratio at most 200
     - no marker
     - ``make antenna-strict``, ``runs/release_2_1.rst``
   * - Liberty views, every mode and corner, against flat timing at every signal port
     - no arc over 10 ps optimistic
     - 9 views, 822 rows, worst +0.000 ns
     - ``make handoff-budgets``, ``runs/release_2_1.rst``
   * - pinout from the database
     - equal to the 8-lane pinout
     - equal
     - ``make pinout-grades``, ``runs/release_2_1.rst``
   * - ``scan_en`` at the pads, slow and fast
     - the tester's rule, 10 ns before and 2.5 ns after the edge
     - 3.125 ns before, 1.238 ns after
     - ``make scan-enable-arrival``, ``runs/release_2_1.rst``
   * - banked lines equal to the shift registers
     - every output, every cycle
     - equal at seeds 1 and 2, about 400,000 comparisons each, and a wrong bank order fails
     - ``make fft-banked fft-banked-fails`` in ``make test``, which no run record writes out
   * - mutants caught
     - 85% of 30, 70% of 20
     - 86.7% (26 of 30), 90% (18 of 20)
     - sign-off mutants, ``runs/release_2_1.rst``
   * - RTL coverage
     - 90% of lines and branches
     - 97.8%, 95.0%
     - sign-off coverage, ``runs/release_2_1.rst``

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Full search at the typical corner, passes 1 to 7 of the power bench on the routed parasitics
(``doc/power.rst``). Release 2.1's figures come from ``make power-target power-units`` in
``runs/release_2_1.rst`` and release 2.0's from ``runs/lanes16_route.rst``. Standard-cell power fell
27.1% from release 2.0.

======================  ===========  ===========
group                   release 2.0  release 2.1
======================  ===========  ===========
FFT registers           29.83 mW     14.44 mW
clock network           13.97 mW     10.74 mW
top-level logic         7.96 mW      8.29 mW
other units             16.05 mW     15.98 mW
standard cells          67.82 mW     49.45 mW
SRAMs (estimate), pads  2.14 mW      2.14 mW
total                   69.96 mW     51.60 mW
======================  ===========  ===========

.. image:: images/lanes16_lp_grt_congestion.png
   :width: 300
   :alt: release 2.1, global-route congestion

.. image:: images/lanes16_lp_fft_density.png
   :width: 300
   :alt: release 2.1, FFT placement density

The first picture is the router's congestion map of release 2.1's trial at global routing (``make
LANES=16 FFT_BANKED=1 picture-congestion``), whose tightest area holds 86% of its tracks. The second
maps the FFT's placed cells by 100 um tile (``make picture-fft-density``). Both come from
``runs/lanes16_lp_trial.rst``.

Closed
~~~~~~

- The banked FFT delay lines behind ``ACQ_FFT_BANKED``, the design description
  ``design_lanes16_lp.json``, the sign-off configuration ``signoff/badalona_acq_lanes16_lp.toml`` (the
  grade's locked limits unchanged, and the release's power goal), and ``FFT_BANKED=1`` in every stage
  and check target. With the define off, the synthesized netlists of releases 1.2 and 2.0 are byte
  for byte as released.
- The FFT block test in CI, with its failing case, and the locked testbench at 16 lanes with the
  banked lines. Lock, design, bench, coverage (97.8%, 95.0%) and mutants (26 of 30, 18 of 20) pass
  under the new configuration. The draw put two mutants into the banked line (19 and 93), and the
  testbench caught both. The survivors (3, 12, 22 and 29, 91 and 100) lie in logic that release 2.0
  shares.
- The trial through global routing (``runs/lanes16_lp_trial.rst``): 480 more cells, 52.9% at the
  floorplan held by the floorplan check, placed setup +0.93 ns, no edge short of tracks, the tree
  with both edges, and the FFT's placement density.
- Layout to GDS with the pad straps in the same die, pads, macros, grid and straps
  (``runs/lanes16_lp_route.rst``). Its first whole sign-off passed every check but record, and its
  ``scan_en`` tree missed the tester rule, so release 2.1's placement now builds a balanced tree.
  After every script change the netlists and DEFs of releases 1.2 and 2.0 came out byte for byte
  (``make released-1-2 released-2-0``).
- The sign-off (``signoff/badalona_acq_lanes16_lp.toml``): ``SIGNOFF PASS``, 29 passed, in the
  fresh-clone run of 0e85928 (``runs/release_2_1.rst``), with record 21 of 21 against the closing
  run's row. ``--release``, run once after it, gave ``SIGNOFF PASS`` with every bar held. Under it
  the sign-off ran the main deck alone, as it does for any release of over 10,000 cells.
- Power: 49.45 mW full-search standard-cell power against the release's 57.6 mW, 51.49 mW of
  ``power_mw`` against its 59.2 mW, capture 9.2% and idle 5.9%, no SRAM active in idle, and 92.9% of
  flops gated (``doc/power.rst``).
- The clock on the sign-off's parasitics, every mode, slow corner: rise 2.858 ns and fall 3.357 ns of
  insertion, skew 0.298 and 0.293 ns, and the pulse widths and the pad's distortion at both corners.
  Hold is fixed in the ECO stage, and hold buffers take 1.51% of the cell area.
- Every other own check of release 2.0, now inside ``make signoff``: the drop at 1.25 times
  full-search power and with each pair unbonded, the pad straps, the frozen GDS layers, scan shift
  through the eight chains, the four-state reset, memory BIST in netlist simulation (the sign-off's
  gatesim), the ``scan_en`` rule, the flow and floorplan checks, hold area, the views' read-back and
  the stricter antenna deck.
- The hand-off views of release 2.1 in ``build/handoff_lanes16_lp/``: GDS, LEF, netlists, Liberty of
  three modes at three corners with the read-back (822 rows, worst +0.000 ns), SPEF at three corners,
  SDC per mode, the pinout (equal to release 2.0's) and the power and drop reports. The integration
  notes say what differs from release 2.0 (``doc/integration.rst``, Grades).
- CI runs both grades side by side, with release 2.1 and the FFT block test on the 16-lane side. A
  clean clone of 0e85928 passed ``.ci/run`` in 662 s with an empty ``HOME``.

Open and weak points
~~~~~~~~~~~~~~~~~~~~

- The falling edge of core_clk keeps 0.143 ns of its 3.5 ns insertion limit in every mode (release
  2.0 kept 0.148 ns). The limit holds, so the tree's structure was not changed.
- The failing cases of the clock, ``scan_en`` and views checks ran at 8 lanes when release 2.1 was
  released, and have since run on release 2.1's layout too (``runs/lanes16_lp_fails.rst``); the
  power-ratio check's failing case still ran at 8 lanes only. At release 2.1 the power target, the
  pinout and the released-file comparison were seen to fail on bad inputs.
- The FFT block test ties ``scan_en`` low, so the bank gates' test path is covered only by scan shift
  through the eight chains in netlist simulation.

Not run: LVS of the netlist with supplies, the drop with two pad pairs unbonded, and the drop in the
capture and idle runs (the drop checks scale full-search power).

Release 2.0
-----------

Release 2.0 of the 16-lane grade (commit 7177d21, ``runs/release_2_0.rst``) was signed off with
``SIGNOFF PASS`` in its whole and its ``--release`` runs. Its figures are setup +0.924 ns, hold
+0.084 ns, 69.68 mW in the sign-off's window (``badalona_acq_lanes16`` rows of ``runs/signoff.csv``),
69.96 mW full-search power with 67.82 mW in standard cells (``runs/lanes16_route.rst``) and 35,852
logic cells. ``make LANES=16`` still builds it, and ``make signoff`` rebuilds it to its strapped DEF
and compares its netlist and DEFs with the released files byte for byte. It stays as released, and
its ``scan_en`` tree needs the 11 ns tester rule.

Release 1.2, the 8-lane grade
-----------------------------

.. image:: images/routed.png
   :width: 330
   :alt: 8-lane routed layout

Release 1.2 has the layout of release 1.1, which is release 1.0, the layout of the flow at commit
b743a7f, with straps from every core supply pad to its core ring drawn as a metal-only ECO
(``eco/pad_straps.tcl``, ``runs/pad_straps.rst``). It is not signed off. Both of its sign-off
configurations (``signoff/badalona_acq.toml`` and ``signoff/badalona_acq_straps.toml``) give
``SIGNOFF OPEN``, since every check passes but the testbench's mutation score, which stays open in
``signoff/pending``.

The figures below come from the 8-lane chain of the fresh-clone run in ``runs/release_2_1.rst``,
which gave every figure of the earlier fresh-clone runs. The last column names the record in which
the figure is written out, or that run where no record writes it. Sign-off figures are also the
``badalona_acq_straps`` rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 28 22

   * - Target
     - Limit
     - Measured
     - Check, run
   * - functional clock, slow corner, 5% OCV, 0.3 ns uncertainty
     - 102.4 MHz, setup slack at least 0
     - +0.800 ns
     - sign-off slack, ``runs/release_1_2.rst``
   * - scan shift and capture clock
     - 25 MHz
     - +1.792 ns
     - sign-off slack, ``runs/release_1_2.rst``
   * - hold, slow and fast corners, every mode
     - at least 0
     - +0.319 ns slow, +0.109 ns fast
     - sign-off slack, ``runs/release_1_2.rst``
   * - core clock insertion from the pad, rising edge
     - at most 3.5 ns
     - 2.727 ns (falling edge 3.325 ns)
     - ``make clock-tree-signoff``, ``runs/release_1_2.rst``, ``runs/clock_tree.rst``
   * - core clock skew, rising edge over every sink (midpoint of early and late, slow, OCV)
     - at most 0.6 ns
     - 0.339 ns
     - ``make clock-tree-signoff``, ``runs/release_1_2.rst``
   * - core clock skew, falling edge over every sink
     - at most 0.6 ns
     - 0.316 ns (shift, capture), 0.264 ns (func)
     - ``make clock-tree-signoff``, ``runs/clock_tree.rst``
   * - core clock pulse at any sink, slow and fast
     - at least the cell's minimum pulse width
     - 3.691 ns least margin (func, low)
     - ``make clock-tree-signoff``, ``runs/release_1_2.rst``
   * - core_clk pad duty-cycle distortion
     - reported
     - 0.611 ns slow, 0.254 ns fast, 0.470 to 0.703 ns at the sinks
     - ``make clock-tree-signoff``, ``runs/clock_tree.rst``
   * - sign-off's ``clock_skew_ns``, both edges mixed
     - no limit of its own
     - 0.728 ns
     - sign-off clocks, ``runs/clock_tree.rst``
   * - core_clk transition at the pad (board rule)
     - from the pad cell's fall table
     - at most 3.5 ns, 10 to 90%
     - ``doc/integration.rst``, ``runs/release_1_2.rst``
   * - flops behind a clock gate
     - at least 90%
     - 92.6%
     - ``make gating-share``, ``runs/leaf_gating.rst``
   * - armed idle standard-cell power / full search (passes 1 to 7)
     - at most 15%
     - 5.5% (2.93 of 53.32 mW)
     - ``make power-ratio``, ``runs/release_1_2.rst``
   * - capture standard-cell power / full search
     - at most 25%
     - 8.5% (4.55 of 53.32 mW)
     - ``make power-ratio``, ``runs/release_1_2.rst``
   * - SRAM enabled or clocked in idle
     - none
     - none
     - ``make sram-idle``, ``runs/release_1_2.rst``
   * - static IR drop at full-search power
     - at most 1.6% (locked)
     - 0.43%
     - sign-off ir, ``runs/release_1_2.rst``
   * - static IR drop at 1.25 times full-search power, six core pad pairs
     - at most 2% per rail, below release 1.0
     - 0.435% VDD, 0.532% VSS
     - ``make straps-ir``, ``runs/pad_straps.rst``
   * - the same with any one pad pair unbonded
     - at most 2% per rail
     - at most 0.571% VDD, 0.595% VSS
     - ``make straps-unbonded``, ``runs/release_1_1.rst``
   * - core supply pads with a strap of their own
     - 12
     - 12
     - ``make pad-straps-check``, ``runs/release_1_2.rst``
   * - release 1.0 kept below TopMetal1
     - no change
     - no change, VDD and VSS rerouted
     - sign-off frozen, ``make gds-frozen``, ``runs/release_1_2.rst``
   * - hold buffers
     - under 8% of cell area
     - 1.60%
     - ``make hold-area``, ``runs/release_1_2.rst``
   * - pass spacing
     - 4,096 cycles
     - 4,096
     - bench ``FIGURE pass_cycles``, ``runs/signoff.csv``
   * - 2,048-offset search in a sequence
     - 1,048,576 cycles at 8 lanes
     - 1,048,576
     - bench ``FIGURE search_cycles``, ``runs/release_2_0.rst``
   * - synthesized cells (LANES = 8)
     - about 30,000 (ceiling 60,000)
     - 32,511 logic, 34,420 in all
     - sign-off size, ``runs/signoff_closing.rst``, ``runs/release_2_1.rst``
   * - utilization
     - 52% at the floorplan
     - 51.3% at the floorplan, 57.5% routed
     - floorplan log, sign-off placement, ``runs/lanes16_trial.rst``, ``runs/signoff_closing.rst``
   * - die
     - square, with seal ring and fill
     - 2,570.40 um, 6.607 mm2
     - sign-off placement, ``runs/signoff.csv``
   * - signal wire on TopMetal1 and TopMetal2
     - 0
     - 0
     - sign-off goals, ``runs/release_2_1.rst``
   * - DRC with the kit's extra rules, LVS
     - clean
     - clean (863 rules, no marker)
     - sign-off drc and lvs, ``runs/release_1_2.rst``
   * - router violations, antennas
     - 0
     - 0, 0
     - sign-off routing and antenna, ``runs/pad_straps.rst``
   * - antennas on the pad cells' core-side pins, stricter deck
     - ratio at most 200
     - no marker (release 1.1's GDS)
     - ``make antenna-strict``, ``runs/pad_straps.rst``
   * - Liberty views, every mode and corner, against flat timing at every signal port
     - no arc over 10 ps optimistic
     - 9 views, 822 rows, worst +0.000 ns
     - ``make handoff-budgets``, ``runs/release_1_2.rst``
   * - scan shift through all 8 chains, four-state reset
     - pass
     - pass
     - ``make scan-shift``, ``make reset-x``, ``runs/release_1_2.rst``
   * - mutants caught
     - 85% of 30, 70% of 20
     - **83.3%**, 90%
     - sign-off mutants, ``runs/release_1_2.rst``, ``runs/r02_mutants.rst``
   * - RTL coverage
     - 90% of lines and branches
     - 97.8%, 94.9%
     - sign-off coverage, ``runs/release_2_0.rst``

Closed
~~~~~~

- Specification, review table, bit-exact model and test cases. The RTL is at full size (LANES = 8,
  set by the trial synthesis in ``runs/r01_lane_count.rst``), frozen at commit 97a36da with the
  outline derived in ``doc/plan.rst``, and changed once after the freeze (commit b743a7f) to keep the
  capture clock gated while armed, for the reason in ``runs/power_idle.rst``. The lane-count define
  and the assertions added since leave its synthesized netlist byte for byte as released.
- The testbench: all runs pass in the sign-off bench check and with the RTL's assertions enabled.
  Gate-level simulation from random and all-ones starts passes on both netlists, and BIST passes
  there and reports exactly the macros given a stuck bit.
- Constraints for func, shift and capture, and synthesis, floorplan, scan (eight chains of 1,017 to
  1,024 flops), grid, placement, clock tree, routing, the ECO stage on the routed database (hold and
  setup repair on the extracted wires, ``runs/hold_eco.rst``), fill, seal ring and GDS merge, all
  driven by ``make``, with the pad strap ECO of release 1.1 on a copy of that database. A rebuild
  gives the same synthesized netlist and routed DEF bit for bit.
- Every sign-off check but the mutation score, under both configurations: lock, design, bench,
  coverage, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
  antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions, goals and record, and on the release layout frozen and drc with the kit's extra rules.
- The project's own checks, each seen to fail on a bad input: clock insertion, skew of each edge and
  pulse widths, gating share, power ratios, SRAMs in idle, drop at 1.25 times full-search power on
  both releases, pad straps, the frozen GDS layers, the drop with each pair unbonded, hold buffer
  area, scan shift through every chain, the four-state reset simulation, the stricter antenna deck,
  the views' read-back and the ``scan_en`` timing.
- The hand-off from the release layout. ``make handoff`` writes the GDS, a LEF abstract, the
  netlists, Liberty views per mode and corner, SPEF views per corner and the SDC per mode, and checks
  that they agree. ``make handoff-budgets`` reads each Liberty view back against flat timing, and
  ``make handoff-compare`` compares the views with release 1.1's (``doc/integration.rst``). The
  pinout (``doc/pinout.rst``), the power reports (``doc/power.rst``) and the drop map are written
  from the layout.

Open
~~~~

The one row of ``signoff/pending`` for each configuration is ``mutants``: 25 of 30 caught against 26
needed, after three attempts, in both releases. The third added no test. Each survivor was simulated
alone at the limits of the specification (latest queued search, farthest seek, extreme code NCO
words, aborts and resets during capture) and gave the same port values in every cycle as the design.
Survivors 3, 11, 21, 28 and 31 of the draw over all modules, and 91 and 99 of the control draw, are
argued in ``runs/r02_mutants.rst``. The 16-lane checks of the testbench catch none of them at 8
lanes. ``--release`` fails on this row alone.

Not run: the kit's extra DRC rules under release 1.0's configuration (its layout below TopMetal1 is
the release layout's), the drop with two pad pairs unbonded, and LVS of the netlist with supplies.
Under ``--release`` the sign-off leaves the extra rules out, so they were run only in the release
configuration's ordinary run.
