# Badalona-ACQ

Badalona-ACQ is a GNSS snapshot acquisition chip in IHP SG13G2. It captures 8 ms of 2-bit I/Q samples
from an RF front-end into two SRAMs, searches the snapshot for one GPS C/A PRN at a time with a partial
matched filter of 8 or 16 lanes and a 128-point FFT across sub-blocks, and keeps the eight strongest
code-phase and Doppler cells for the host, which reads them through a daisy-chained register ring. The
core runs at 102.4 MHz. The die has about 32,500 logic cells at 8 lanes and 36,200 at 16, ten SRAMs and
a ring of 52 pads.

<img src="doc/images/lanes16_lp_routed.png" alt="16-lane routed layout, release 2.1" width="330"> <img src="doc/images/routed.png" alt="8-lane routed layout" width="330">

It comes in two grades from one RTL, set by the define `ACQ_LANES`, in the same die, pads, pinout and
macro placement (the 16-lane grade left, the 8-lane grade right):

- The 16-lane grade, release 2.1 (`design_lanes16_lp.json`, `signoff/badalona_acq_lanes16_lp.toml`,
  layout in `build/lanes16_lp/`), searches 2,048 offsets in 524,288 cycles, half the 8-lane time. It
  is release 2.0 with banked delay lines in the FFT's first three stages (define `ACQ_FFT_BANKED`,
  `rtl/acq_fft_line.sv`) and a balanced scan_en tree. Its full-search power is 51.60 mW, 49.45 mW of
  it in standard cells, 27% below release 2.0's 67.82 mW, and nothing changes at the ports or in the
  registers. It is **signed off**: its whole sign-off and its `--release` run both give
  `SIGNOFF PASS`, with no pending row, in the fresh-clone run of release 2.1.
- Release 2.0 of the 16-lane grade (commit 7177d21, `runs/release_2_0.rst`) was signed off with
  `SIGNOFF PASS` in its whole and its `--release` runs: setup +0.924 ns, hold +0.084 ns, 69.68 mW in
  the sign-off's window, 69.96 mW full-search power (67.82 mW in standard cells), 35,852 logic cells.
  `make LANES=16` still builds it, and `make signoff` rebuilds it to its strapped DEF and compares its
  netlist and DEFs with the released files byte for byte.
- The 8-lane grade, release 1.2, is **not signed off**. Its layout is that of release 1.1: release
  1.0, the layout of the flow at commit b743a7f, with straps from every core supply pad to its core ring
  drawn as a metal-only ECO (`eco/pad_straps.tcl`, `runs/pad_straps.rst`). Both of its sign-off
  configurations give `SIGNOFF OPEN`: every check passes but the testbench's mutation score, which
  stays open in `signoff/pending`.

The figures of both grades come from `make signoff` on a fresh clone of commit 0e85928, with an empty
`build/` and home folder (`runs/release_2_1.rst`). There the 8-lane synthesized netlist and routed DEFs,
and release 2.0's synthesized netlist and DEFs after routing, the ECO and the pad straps, came out byte
for byte as released, and every 8-lane figure below equals that of release 2.0's fresh-clone run
(`runs/release_2_0.rst`). Later commits change documents only.

Changed since release 2.0:

- `rtl/acq_fft_line.sv`: a delay line of D words in k banks, each behind a clock gate of its own, with
  a phase counter that advances at every FFT clock edge and bank enables registered beside the gates.
  `ACQ_FFT_BANKED=1` gives stages 1 to 3 8, 8 and 4 banks (`doc/fft.rst`, `doc/plan.rst`). With the
  define off, synthesis gives the netlists of releases 1.2 and 2.0 byte for byte.
- An FFT block test (`tests/unit/fft_banked/`, `make fft-banked`) builds the FFT both ways in one
  simulation and compares every output, each banked line with its shift register, and the bank clocks,
  in every cycle, through back-to-back frames, the drain, root gate stops, resets and aborts. It fails
  on a line that reads the wrong bank (`make fft-banked-fails`), and CI runs both.
- Release 2.1's placement rebuilds the scan_en tree as a balanced tree (`flow/scan_enable_tree.tcl`),
  selected by the grade's own settings file (`flow/settings_lanes16_lp.tcl`), which also holds its
  floorplan figure (52.9%). The tree needs 3.125 ns before a core_clk edge, within the 8-lane tester
  rule of 10 ns, where release 2.0 needs its own 11 ns.
- `make power-target` holds full-search standard-cell power to the release's 57.6 mW, and the
  configuration's goal holds the sign-off's `power_mw` to 59.2 mW.
- `make released-1-2 released-2-0` rebuild both released grades and compare their synthesized netlists
  and routed, ECO and strapped DEFs with `runs/released_*.sha256`.
- `make signoff` signs off the 8-lane chain and release 2.1, runs the stricter antenna deck, and
  compares releases 1.2 and 2.0. CI's 16-lane side runs release 2.1 and the FFT block test.

## Targets

### The 16-lane grade, release 2.1

Figures of the release run (`signoff/badalona_acq_lanes16_lp.toml`, `runs/signoff.csv`) and the
project's own checks at `LANES=16 FFT_BANKED=1`, all in the fresh-clone `make signoff` of 0e85928
(`runs/release_2_1.rst`), unless the last column names another run. SRAM figures rest on the kit's
Liberty views and are estimates.

| target | limit | measured | from |
|---|---|---|---|
| full-search standard-cell power, typical, passes 1 to 7 of the power bench, routed parasitics | <= 57.6 mW (15% below release 2.0) | 49.45 mW (51.60 mW with SRAMs and pads), 27.1% below release 2.0 | `make power-target power-units` |
| sign-off `power_mw`, the testbench's window | <= 59.2 mW (85% of release 2.0's 69.68 mW) | 51.49 mW | sign-off goals |
| functional clock, slow corner, 5% OCV, 0.3 ns uncertainty | 102.4 MHz, setup slack >= 0 | +0.846 ns | sign-off slack |
| scan shift and capture clock | 25 MHz | +2.704 ns | sign-off slack |
| hold, slow and fast corners, every mode | >= 0 | +0.294 ns slow, +0.106 ns fast | sign-off slack |
| hold fixed in the ECO stage, hold buffers | < 8% of cell area | 291 inserted by the ECO, 1.51% of cell area | ECO log, `make hold-area` |
| core clock insertion from the pad, slow, sign-off parasitics, every mode | <= 3.5 ns each edge | rise 2.858 ns (margin 0.642), fall 3.357 ns (margin 0.143) | `make clock-tree-signoff` |
| core clock skew by midpoint, each edge, every mode | < 0.6 ns | rise 0.298 ns, fall 0.293 ns | `make clock-tree-signoff` |
| core clock pulse at any sink, slow and fast | >= the cell's minimum pulse width | 3.714 ns least margin (func, low) | `make clock-tree-signoff` |
| core_clk pad duty-cycle distortion | reported | 0.611 ns slow, 0.254 ns fast | `make clock-tree-signoff` |
| sign-off's clock_skew_ns, both edges mixed | no limit of its own | 0.669 ns | sign-off clocks |
| flops behind a clock gate, gating levels | >= 90%, at most 2 | 92.9%, 2 | `make gating-share` |
| armed idle standard-cell power / full search | <= 15% | 5.9% (2.90 of 49.45 mW) | `make power-ratio` |
| capture (0.4 ms) standard-cell power / full search | <= 25% | 9.2% (4.56 of 49.45 mW) | `make power-ratio` |
| SRAM enabled or clocked in idle | none | none | `make sram-idle` |
| static IR drop at full-search power | <= 1.6% (locked) | 0.415% VSS, 0.303% VDD | sign-off ir |
| static IR drop at 1.25x full-search power, six core pad pairs | <= 2% per rail | 0.377% VDD, 0.512% VSS | `make straps-ir` |
| the same with any one pad pair unbonded | <= 2% per rail | at most 0.469% VDD, 0.588% VSS | `make straps-unbonded` |
| core supply pads with a strap of their own | 12 | 12 | `make pad-straps-check` |
| strapped GDS below TopMetal1 | the grade's own GDS | equal on every layer | `make gds-frozen` |
| pass spacing | 4,096 cycles | 4,096 | bench `FIGURE pass_cycles` |
| whole 2,048-offset search in a sequence | <= 524,288 cycles (locked goal) | 524,288 | bench `FIGURE search_cycles` |
| synthesized cells | about 30,000 (ceiling 60,000) | 36,226 logic, 38,365 in all | sign-off size |
| utilization | 52.9% at the floorplan (the release's own figure) | 52.9% at the floorplan, 59.8% routed | floorplan check, sign-off placement |
| die | square, with seal ring and fill | 2,570.40 um, 6.607 mm2 | sign-off placement |
| signal wire on TopMetal1 and TopMetal2 | 0 | 0 | sign-off goals |
| DRC with the kit's extra rules, LVS | clean | clean (863 rules, no marker), LVS 25 of 25 | sign-off drc, lvs |
| router violations, antennas | 0 | 0, 0 | sign-off routing, antenna |
| antennas on the pad cells' core-side pins, stricter deck | ratio <= 200 | no marker | `make antenna-strict` |
| Liberty views, every mode and corner, against flat timing at every signal port | no arc over 10 ps optimistic | 9 views, 822 rows, worst +0.000 ns | `make handoff-budgets` |
| pinout from the database | equal to the 8-lane pinout | equal | `make pinout-grades` |
| scan shift through all 8 chains, four-state reset | pass | pass | `make scan-shift`, `make reset-x` |
| scan_en at the pads, slow and fast | the tester's rule, 10 ns before and 2.5 ns after the edge | 3.125 ns before, 1.238 ns after | `make scan-enable-arrival` |
| memory BIST in netlist simulation | pass | pass, with the stuck-bit cases | sign-off gatesim |
| banked lines equal to the shift registers | every output, every cycle | equal at seeds 1 and 2, about 400,000 comparisons each; a wrong bank order fails | `make fft-banked fft-banked-fails` |
| mutants caught | 85% of 30, 70% of 20 | 86.7% (26 of 30), 90% (18 of 20) | sign-off mutants |
| RTL coverage | 90% lines and branches | 97.8%, 95.0% | sign-off coverage |

Power before and after, full search at the typical corner (`doc/power.rst`):

| | release 2.0 | release 2.1 |
|---|---|---|
| FFT registers | 29.83 mW | 14.44 mW |
| clock network | 13.97 mW | 10.74 mW |
| top-level logic | 7.96 mW | 8.29 mW |
| other units | 16.05 mW | 15.98 mW |
| standard cells | 67.82 mW | 49.45 mW |
| SRAMs (estimate) and pads | 2.14 mW | 2.14 mW |
| total | 69.96 mW | 51.60 mW |

<img src="doc/images/lanes16_lp_grt_congestion.png" alt="release 2.1 global-route congestion" width="300"> <img src="doc/images/lanes16_lp_fft_density.png" alt="release 2.1 FFT placement density" width="300">

The router's congestion map of release 2.1's trial at global routing (`make LANES=16 FFT_BANKED=1
picture-congestion`, tightest area 86% of its tracks), and the FFT's placed cells by 100 um tile
(`make picture-fft-density`, `runs/lanes16_lp_trial.rst`).

### The 8-lane grade, release 1.2

Figures of the 8-lane grade, release 1.2, from its sign-off run (`signoff/badalona_acq_straps.toml`, `runs/signoff.csv`)
and the project's own checks in the same `make signoff`. SRAM figures rest on the kit's Liberty views
and are estimates.

| target | limit | measured | from |
|---|---|---|---|
| functional clock, slow corner, 5% OCV, 0.3 ns uncertainty | 102.4 MHz, setup slack >= 0 | +0.800 ns | sign-off slack |
| scan shift and capture clock | 25 MHz | +1.792 ns | sign-off slack |
| hold, slow and fast corners, every mode | >= 0 | +0.319 ns slow, +0.109 ns fast | sign-off slack |
| core clock insertion from the pad, rising edge | <= 3.5 ns | 2.727 ns (falling edge 3.325 ns) | `make clock-tree-signoff` |
| core clock skew, rising edge over every sink (midpoint of early and late, slow, OCV) | <= 0.6 ns | 0.339 ns | `make clock-tree-signoff` |
| core clock skew, falling edge over every sink | <= 0.6 ns | 0.316 ns (shift, capture), 0.264 ns (func) | `make clock-tree-signoff` |
| core clock pulse at any sink, slow and fast | >= the cell's minimum pulse width | 3.691 ns least margin (func, low) | `make clock-tree-signoff` |
| core_clk pad duty-cycle distortion | reported | 0.611 ns slow, 0.254 ns fast; 0.470 to 0.703 ns at the sinks | `make clock-tree-signoff` |
| sign-off's clock_skew_ns, both edges mixed | no limit of its own | 0.728 ns (traced in `runs/clock_tree.rst`) | sign-off clocks |
| core_clk transition at the pad (board rule) | from the pad cell's fall table | at most 3.5 ns, 10 to 90% | `doc/integration.rst` |
| flops behind a clock gate | >= 90% | 92.6% | `make gating-share` |
| armed idle standard-cell power / full search (passes 1 to 7) | <= 15% | 5.5% (2.93 of 53.32 mW) | `make power-ratio` |
| capture standard-cell power / full search | <= 25% | 8.5% (4.55 of 53.32 mW) | `make power-ratio` |
| SRAM enabled or clocked in idle | none | none | `make sram-idle` |
| static IR drop at full-search power | <= 1.6% (locked) | 0.43% | sign-off ir |
| static IR drop at 1.25x full-search power, six core pad pairs | <= 2% per rail, below release 1.0 | 0.435% VDD, 0.532% VSS | `make straps-ir` |
| the same with any one pad pair unbonded | <= 2% per rail | at most 0.571% VDD, 0.595% VSS | `make straps-unbonded` |
| core supply pads with a strap of their own | 12 | 12 | `make pad-straps-check` |
| release 1.0 kept below TopMetal1 | no change | no change, VDD and VSS rerouted | sign-off frozen, `make gds-frozen` |
| hold buffers | < 8% of cell area | 1.60% | `make hold-area` |
| pass spacing | 4,096 cycles | 4,096 | bench `FIGURE pass_cycles` |
| whole 2,048-offset search in a sequence | 1,048,576 cycles at 8 lanes | 1,048,576 | bench `FIGURE search_cycles` |
| synthesized cells (LANES = 8) | about 30,000 (ceiling 60,000) | 32,511 logic, 34,420 in all | sign-off size |
| utilization | 52% at the floorplan | 51.3% at the floorplan, 57.5% routed | floorplan log, sign-off placement |
| die | square, with seal ring and fill | 2,570.40 um, 6.607 mm2 | sign-off placement |
| signal wire on TopMetal1 and TopMetal2 | 0 | 0 | sign-off goals |
| DRC with the kit's extra rules, LVS | clean | clean (863 rules, no marker) | sign-off drc, lvs |
| router violations, antennas | 0 | 0, 0 | sign-off routing, antenna |
| antennas on the pad cells' core-side pins, stricter deck | ratio <= 200 | no marker (release 1.1's GDS) | `make antenna-strict` |
| Liberty views, every mode and corner, against flat timing at every signal port | no arc over 10 ps optimistic | 9 views, 822 rows, worst +0.000 ns | `make handoff-budgets` |
| scan shift through all 8 chains, four-state reset | pass | pass | `make scan-shift`, `make reset-x` |
| mutants caught | 85% of 30, 70% of 20 | **83.3%**, 90% | sign-off mutants |
| RTL coverage | 90% lines and branches | 97.8%, 94.9% | sign-off coverage |

## Status

The 8-lane grade, release 1.2:

Closed:

- Specification, review table, bit-exact model and test cases; the RTL at full size (LANES = 8, set by the
  trial synthesis in `runs/r01_lane_count.rst`), frozen at commit 97a36da with the outline derived in
  `doc/plan.rst`, and changed once after the freeze (commit b743a7f) to keep the capture clock gated while
  armed, for the reason in `runs/power_idle.rst`. The lane-count define and the assertions added since
  leave its synthesized netlist byte for byte as released.
- The testbench: all runs pass in the sign-off bench check and with the RTL's assertions enabled.
  Gate-level simulation from random and all-ones starts passes on both netlists, and BIST passes there
  and reports exactly the macros given a stuck bit.
- Constraints for func, shift and capture; synthesis, floorplan, scan (eight chains of 1,017 to 1,024
  flops), grid, placement, clock tree, routing, the ECO stage on the routed database (hold and setup
  repair on the extracted wires, `runs/hold_eco.rst`), fill, seal ring and GDS merge, all driven by
  `make`, and the pad strap ECO of release 1.1 on a copy of that database. A rebuild gives the same
  synthesized netlist and routed DEF bit for bit.
- Every sign-off check but the mutation score, under both configurations: lock, design, bench,
  coverage, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
  power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
  goals and record, and on the release layout frozen and drc with the kit's extra rules.
- The project's own checks: clock insertion, skew of each edge and pulse widths, gating share, power
  ratios, SRAMs in idle, drop at 1.25 times full-search power on both releases, pad straps, the frozen
  GDS layers, the drop with each pair unbonded, hold buffer area, scan shift through every chain, the
  four-state reset simulation, the stricter antenna deck, the views' read-back and the scan_en timing,
  each seen to fail on a bad input.
- The hand-off from the release layout: `make handoff` writes the GDS, a LEF abstract, the netlists,
  Liberty views per mode and corner, SPEF views per corner and the SDC per mode, and checks that they
  agree, `make handoff-budgets` reads each Liberty view back against flat timing, and
  `make handoff-compare` compares the views with release 1.1's (`doc/integration.rst`). The pinout
  (`doc/pinout.rst`), the power reports (`doc/power.rst`) and the drop map are written from the
  layout.

Open (each row of `signoff/pending`):

- `mutants`: 25 of 30 caught against 26 needed, after three attempts, in both releases. The third
  added no test: each survivor was simulated alone at the limits of the specification (latest queued
  search, farthest seek, extreme code NCO words, aborts and resets during capture) and gave the same
  port values in every cycle as the design. Survivors 3, 11, 21, 28 and 31 of the draw over all
  modules, and 91 and 99 of the control draw, are argued in `runs/r02_mutants.rst`. The 16-lane checks
  of the testbench catch none of them at 8 lanes. `--release` fails on this row alone.

Not run: the kit's extra DRC rules under release 1.0's configuration (its layout below TopMetal1 is
the release layout's), the drop with two pad pairs unbonded, and LVS of the netlist with supplies.
Under `--release` the sign-off leaves the extra rules out, so they were run only in the release
configuration's ordinary run.

The 16-lane grade, release 2.1:

Closed:

- The banked FFT delay lines behind `ACQ_FFT_BANKED`, the design description
  `design_lanes16_lp.json`, the sign-off configuration `signoff/badalona_acq_lanes16_lp.toml` (the
  grade's locked limits unchanged, and the release's power goal), and `FFT_BANKED=1` in every stage and
  check target. With the define off, the synthesized netlists of releases 1.2 and 2.0 are byte for
  byte as released.
- The FFT block test in CI, with its failing case, and the locked testbench at 16 lanes with the banked
  lines: lock, design, bench, coverage (97.8%, 95.0%) and mutants (26 of 30, 18 of 20) pass under the
  new configuration. The draw put two mutants into the banked line (19 and 93), and the testbench
  caught both; the survivors (3, 12, 22 and 29, 91 and 100) lie in logic that release 2.0 shares.
- The trial through global routing (`runs/lanes16_lp_trial.rst`): 480 more cells, 52.9% at the
  floorplan held by the floorplan check, placed setup +0.93 ns, no edge short of tracks, the tree with
  both edges, and the FFT's placement density.
- Layout to GDS with the pad straps in the same die, pads, macros, grid and straps
  (`runs/lanes16_lp_route.rst`). Its first whole sign-off passed every check but record, and its
  scan_en tree missed the tester rule; release 2.1's placement now builds a balanced scan_en tree.
  After every script change the netlists and DEFs of releases 1.2 and 2.0 came out byte for byte
  (`make released-1-2 released-2-0`).
- The sign-off (`signoff/badalona_acq_lanes16_lp.toml`): `SIGNOFF PASS`, 29 passed, in the
  fresh-clone run of 0e85928 (`runs/release_2_1.rst`), record 21 of 21 against the closing run's
  row. `--release`, run once after it: `SIGNOFF PASS`, every bar held; under it the sign-off ran the
  main deck alone, as it does for any release of over 10,000 cells.
- Power: 49.45 mW full-search standard-cell power against the release's 57.6 mW, 51.49 mW of
  `power_mw` against its 59.2 mW, capture 9.2% and idle 5.9%, no SRAM active in idle, 92.9% of flops
  gated (`doc/power.rst`).
- The clock on the sign-off's parasitics, every mode, slow corner: rise 2.858 ns and fall 3.357 ns
  of insertion, skew 0.298 and 0.293 ns, pulse widths and the pad's distortion at both corners. Hold
  fixed in the ECO stage, hold buffers 1.51% of the cell area.
- Every other own check of release 2.0, now inside `make signoff`: the drop at 1.25 times full-search
  power and with each pair unbonded, the pad straps, the frozen GDS layers, scan shift through the
  eight chains, the four-state reset, memory BIST in netlist simulation (the sign-off's gatesim), the
  scan_en rule, the flow and floorplan checks, hold area, the views' read-back and the stricter
  antenna deck.
- The hand-off views of release 2.1 in `build/handoff_lanes16_lp/`: GDS, LEF, netlists, Liberty of
  three modes at three corners with the read-back (822 rows, worst +0.000 ns), SPEF at three corners,
  SDC per mode, the pinout (equal to release 2.0's) and the power and drop reports. The integration
  notes say what differs from release 2.0 (`doc/integration.rst`, Grades).
- CI runs both grades side by side, with release 2.1 and the FFT block test on the 16-lane side: a
  clean clone of 0e85928 passed `.ci/run` in 662 s with an empty HOME.

Open and weak points:

- The falling edge of core_clk keeps 0.143 ns of its 3.5 ns insertion limit in every mode (release
  2.0: 0.148 ns). The limit holds, so the tree's structure was not changed.
- The failing cases of the clock, scan_en, views and power-ratio checks ran at 8 lanes, with the
  8-lane scripts; at release 2.1 the power target, the pinout and the released-file comparison were
  seen to fail on bad inputs.
- The FFT block test ties scan_en low, so the bank gates' test path is covered only by scan shift
  through the eight chains in netlist simulation.

Not run: LVS of the netlist with supplies, the drop with two pad pairs unbonded, and the drop in the
capture and idle runs (the drop checks scale full-search power).

Release 2.0 stays as released (commit 7177d21): its figures are those of `runs/release_2_0.rst`, and its
scan_en tree needs the 11 ns tester rule.

## Documents

- `doc/plan.rst`: the design plan, with its derived sizes, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, registers, commands, resets and the outcome of colliding requests.
- `doc/fft.rst`: the FFT arithmetic, which the model follows bit for bit.
- `doc/integration.rst`: hand-off views, corners and modes, supplies, board rules, test access and
  timing at hand-off.
- `doc/pinout.rst`: the 52 pads with their positions, written from the routed layout.
- `doc/power.rst`: power by group and by unit in full search, capture and armed idle, and the static drop.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/runs.rst`: the table of layout runs, with a record of each run that decided something.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the sign-off command's lock,
design, bench, coverage and mutation checks, the flow through placement with its checks, the equivalence of the
placed netlist to the RTL, the early sign-off on the placed layout, the floorplan check and its
failure case, the gating share, and the testbench with the RTL's assertions at both lane counts.
Beside it, the 16-lane side runs release 2.1: lock, design and bench, the flow through placement with
its checks, the equivalence of its placed netlist and its early sign-off, and the FFT block test with
its failing case. `make signoff` builds both grades. The 8-lane chain builds every stage of release
1.0 to GDS, applies the pad strap ECO, writes the hand-off views and the pinout and reads the views
back, runs the project's own checks and then the whole sign-off under each configuration, and last
the clock tree check on both edges on the sign-off's parasitics, with its failing case, and the
scan_en check; then it compares release 1.2's netlist and DEFs with the released files. Beside it,
release 2.1 is built to GDS with its straps, its views (`build/handoff_lanes16_lp/`, with the power
and drop reports in `reports/`) are written and read back, its own checks, the power target and the
stricter antenna deck run, and release 2.0 is rebuilt to its strapped DEF and compared with its
released files; then release 2.1's whole sign-off, the clock tree and scan_en checks on that run's
parasitics, and its `--release` run. `make handoff` alone writes the 8-lane views into
`build/handoff/`. The stage and check targets take `LANES=16 FFT_BANKED=1` to build release 2.1 in
`build/lanes16_lp/` from `design_lanes16_lp.json`, and `LANES=16` alone to build release 2.0 in
`build/lanes16/` from `design_lanes16.json`, both in the same outline.

The project needs the installed `signoff` command (the sign-off), the team's synthesis, layout,
simulation and equivalence tools (versions and the step each runs in `tools/README.rst`), OpenROAD for
pictures, power, the drop check and the SPEF of the power runs, KLayout for the GDS merge and the
stricter antenna deck, Verilator, Python 3 with NumPy, and ImageMagick for the pictures. `build/` holds
every result and is never committed.

Two variables must be set before any target runs:

| variable | what it names | read by |
|---|---|---|
| `FLOW_HOME` | the flow scripts' `flow` folder (`/opt/orfs/flow` on our machines), whose `platforms/ihp-sg13g2` holds the kit's LEF, Liberty, GDS and CDL views and the layer map | synthesis, every layout stage, the timing and power scripts, and the sign-off configuration's `[platform]` and `[[corner]]` lists |
| `PDK_ROOT` | the folder that holds the kit's `ihp-sg13g2` tree (`/opt/pdk`) | the GDS merge (the kit's seal ring and fill scripts), the stricter antenna deck and the testbench with assertions (the kit's Verilog cell models) |

`PLATFORM_DIR` may name the platform folder directly in place of `$FLOW_HOME/platforms/ihp-sg13g2`.
`.ci/run` sets them to `/opt/orfs/flow` and `/opt/pdk` when they are unset.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | floorplan, scan, grid, placement, clock tree, routing and GDS scripts |
| `eco/` | the pad strap ECO and its make targets |
| `tools/` | everything that names the tools, with their command lines |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of every release, their shared settings, the locked limits and the pending list |
| `tests/` | unit tests, gate-level benches and test cases |
