# Badalona-ACQ

Badalona-ACQ is a GNSS snapshot acquisition chip in IHP SG13G2. It captures 8 ms of 2-bit I/Q samples
from an RF front-end into two SRAMs, searches the snapshot for one GPS C/A PRN at a time with a partial
matched filter of 8 or 16 lanes and a 128-point FFT across sub-blocks, and keeps the eight strongest
code-phase and Doppler cells for the host, which reads them through a daisy-chained register ring. The
core runs at 102.4 MHz. The die has about 32,500 logic cells at 8 lanes and 35,900 at 16, ten SRAMs and
a ring of 52 pads.

<img src="doc/images/lanes16_routed.png" alt="16-lane routed layout" width="330"> <img src="doc/images/routed.png" alt="8-lane routed layout" width="330">

It comes in two grades from one RTL, set by the define `ACQ_LANES`, in the same die, pads, pinout and
macro placement (the 16-lane grade left, the 8-lane grade right):

- The 16-lane grade, release 2.0 (`design_lanes16.json`, `signoff/badalona_acq_lanes16.toml`,
  layout in `build/lanes16/`), searches 2,048 offsets in 524,288 cycles, half the 8-lane time. It is
  routed to GDS with the pad straps of release 1.1 (`runs/lanes16_route.rst`). It is **signed off**: its
  whole sign-off and its `--release` run both give `SIGNOFF PASS`, with no pending row, in the
  fresh-clone run of release 2.0.
- The 8-lane grade, release 1.2, is **not signed off**. Its layout is that of release 1.1: release
  1.0, the layout of the flow at commit b743a7f, with straps from every core supply pad to its core ring
  drawn as a metal-only ECO (`eco/pad_straps.tcl`, `runs/pad_straps.rst`). Both of its sign-off
  configurations give `SIGNOFF OPEN`: every check passes but the testbench's mutation score, which
  stays open in `signoff/pending`.

The figures of both grades come from `make signoff` on a fresh clone of commit 0dd9572, with an empty
`build/` and home folder (`runs/release_2_0.rst`). There the 8-lane synthesized netlist and routed DEFs
are byte for byte those of release 1.2, and every 8-lane figure below equals that of release 1.2's
fresh-clone run at commit 65efab9 (`runs/release_1_2.rst`) except the testbench's, whose
`bench_search_cycles` and coverage are new. Later commits change documents only.

Changed since release 1.2:

- `ACQ_LANES` sets `LANES` at the top, and `make ... LANES=16` builds the 16-lane grade in the outline
  fixed at RTL freeze. The floorplan check holds each grade to its own utilization (52% and 52.7%).
- The testbench, the model and the cases serve both lane counts. New checks cover what only 16 lanes
  reach (`runs/r03_lanes16_bench.rst`), the seek of a search queued at the deadline with the farthest
  start chip, and the search time (`FIGURE search_cycles`). The specification gives the seek budget at
  both lane counts and the bound from a search command to its result.
- The 16-lane grade's core fill places 4 um squares first, for Metal2 density (`flow/metal_fill.py`).
- `make scan-enable-arrival` times the scan_en tree, which every mode holds by case analysis, and
  gives the tester's rule: scan_en settles 10 ns before a core_clk edge and holds 2.5 ns after it at
  8 lanes, and 11 ns and 2.5 ns at 16 lanes (`runs/scan_enable.rst`, `doc/integration.rst`, Grades).
- The clock check holds both edges to 3.5 ns of insertion and prints each edge's margin; the views'
  read-back names a port's worst path where it ends unclocked and judges that port on its clocked
  paths.
- `make signoff` builds and checks both grades, the 8-lane chain beside the 16-lane layout.
- The release bars (`--release`) were run once on the 8-lane release layout: `SIGNOFF FAIL` on the
  mutation score alone (`runs/release_1_2.rst`).

## Targets

### The 16-lane grade, release 2.0

Figures of the grade's whole sign-off run (`signoff/badalona_acq_lanes16.toml`, `runs/signoff.csv`)
and the project's own checks at `LANES=16`, all in the fresh-clone `make signoff` of 0dd9572
(`runs/release_2_0.rst`), unless the last column names another run. SRAM figures rest on the kit's
Liberty views and are estimates.

| target | limit | measured | from |
|---|---|---|---|
| functional clock, slow corner, 5% OCV, 0.3 ns uncertainty | 102.4 MHz, setup slack >= 0 | +0.924 ns | sign-off slack |
| scan shift and capture clock | 25 MHz | +1.849 ns (recovery from `rst_n`) | sign-off slack |
| hold, slow and fast corners, every mode | >= 0 | +0.269 ns slow, +0.084 ns fast | sign-off slack |
| hold fixed in the ECO stage, hold buffers | < 8% of cell area | 493 buffers, 1.59% | ECO log, `make hold-area` |
| core clock insertion from the pad, slow, sign-off parasitics, every mode | <= 3.5 ns each edge | rise 2.708 ns (margin 0.792), fall 3.352 ns (margin 0.148, shift and capture) | `make clock-tree-signoff` |
| core clock skew by midpoint, each edge | < 0.6 ns | rise 0.300 ns, fall 0.336 ns (shift, capture), 0.245 ns (func) | `make clock-tree-signoff` |
| core clock pulse at any sink, slow and fast | >= the cell's minimum pulse width | 3.686 ns least margin (func, low) | `make clock-tree-signoff` |
| core_clk pad duty-cycle distortion | reported | 0.611 ns slow, 0.254 ns fast; 0.462 to 0.718 ns at the sinks | `make clock-tree-signoff` |
| sign-off's clock_skew_ns, both edges mixed | no limit of its own | 0.712 ns | sign-off clocks |
| flops behind a clock gate | >= 90% | 92.9% | `make gating-share` |
| full-search power, typical, eight passes on a preloaded snapshot (passes 1 to 7) | against the plan's 76 to 90 mW | 69.96 mW (cells 67.82), 7.6% below the low case (`doc/plan.rst`) | `make power-ratio power-units` |
| armed idle standard-cell power / full search | <= 15% | 4.4% (2.98 of 67.82 mW) | `make power-ratio` |
| capture (0.4 ms) standard-cell power / full search | <= 25% | 6.9% (4.69 of 67.82 mW) | `make power-ratio` |
| SRAM enabled or clocked in idle | none | none | `make sram-idle` |
| static IR drop at full-search power | <= 1.6% (locked) | 0.536% VSS, 0.417% VDD | sign-off ir |
| static IR drop at 1.25x full-search power, six core pad pairs | <= 2% per rail | 0.519% VDD, 0.661% VSS | `make straps-ir` |
| the same with any one pad pair unbonded | <= 2% per rail | at most 0.659% VDD, 0.757% VSS | `make straps-unbonded` |
| core supply pads with a strap of their own | 12 | 12 | `make pad-straps-check` |
| strapped GDS below TopMetal1 | the grade's own GDS | equal on every layer | `make gds-frozen` |
| pass spacing | 4,096 cycles | 4,096 | bench `FIGURE pass_cycles` |
| whole 2,048-offset search in a sequence | <= 524,288 cycles (locked goal) | 524,288 | bench `FIGURE search_cycles` |
| search command to `done`, 128 passes | <= 528,742 cycles and four ring cycles | 528,733 | bench |
| synthesized cells | about 30,000 (ceiling 60,000) | 35,852 logic, 37,885 in all | sign-off size |
| utilization | 52.7% at the floorplan (the grade's own figure) | 52.7% at the floorplan, 59.3% routed | floorplan check, sign-off placement |
| die | square, with seal ring and fill | 2,570.40 um, 6.607 mm2 | sign-off placement |
| signal wire on TopMetal1 and TopMetal2 | 0 | 0 | sign-off goals |
| DRC with the kit's extra rules, LVS | clean | clean (863 rules, no marker) | sign-off drc, lvs |
| router violations, antennas | 0 | 0, 0 | sign-off routing, antenna |
| antennas on the pad cells' core-side pins, stricter deck | ratio <= 200 | no marker | `make LANES=16 antenna-strict` on the working tree's GDS, outside `make signoff` |
| Liberty views, every mode and corner, against flat timing at every signal port | no arc over 10 ps optimistic | 9 views, 804 rows, worst +0.000 ns | `make handoff-budgets` |
| pinout from the database | equal to the 8-lane pinout | equal | `make pinout-grades` |
| scan shift through all 8 chains, four-state reset | pass | pass | `make scan-shift`, `make reset-x` |
| scan_en at the pads, slow and fast | the tester's rule | 10.835 ns before, 1.811 ns after the edge: within 11 ns and 2.5 ns, over the 8-lane rule's 10 ns | `make scan-enable-arrival scan-enable-rule-grades` |
| memory BIST in netlist simulation | pass | pass, with the stuck-bit cases | sign-off gatesim |
| mutants caught | 85% of 30, 70% of 20 | 86.7% (26 of 30), 90% | sign-off mutants |
| RTL coverage | 90% lines and branches | 97.8%, 95.0% | sign-off coverage |

<img src="doc/images/lanes16_grt_congestion.png" alt="16-lane global-route congestion" width="300">

The router's congestion map of the 16-lane grade at global routing (`make LANES=16 picture-congestion`,
tightest area 82% of its tracks).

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

The 16-lane grade:

Closed:

- The define, the grade's design description and sign-off configuration, and `LANES=16` in every
  stage and check target.
- The testbench, model and cases at 16 lanes: all twelve runs pass with every check that they make at
  8 lanes, and with the checks that only 16 lanes reach (FFT busy in every cycle, list hand-over in
  consecutive cycles, group 1's upper-address writes, 128 passes and the farthest offset, the result
  latency, and the three seek cases of the deadline). No run failed at 16 lanes, so the RTL has no
  16-lane change. In CI: lock, design and bench at 16 lanes, and the testbench with assertions.
- Trial layout through global routing in the fixed outline: placed and global-routed timing met, no
  overflow, no floorplan change needed. Floorplan check, flow checks, clock tree check and equivalence
  of the placed netlist pass.

- Detailed routing, the ECO stage with its hold repair, fill, seal ring, GDS and the pad straps
  (`runs/lanes16_route.rst`): no router or antenna violation, 493 hold buffers (1.59% of the cell
  area). The first whole sign-off failed one Metal2 density window (24.747% against 25%); the grade's
  core fill now places 4 um squares first, and the closing run with `--record` passed every check.
- The whole sign-off (`signoff/badalona_acq_lanes16.toml`): `SIGNOFF PASS`, 29 passed, in the
  fresh-clone run of 0dd9572 (`runs/release_2_0.rst`), record 21 of 21 against the closing run's
  row. `--release`, run once after it: `SIGNOFF PASS`, every bar held; under it the sign-off ran the
  main deck alone, as it does for any release of over 10,000 cells.
- The clock tree on the sign-off's parasitics, every mode, slow corner: rise 2.708 ns and fall
  3.352 ns of insertion (margins 0.792 and 0.148 ns), skew 0.300 and 0.336 ns, pulse widths and the
  pad's distortion reported at both corners.
- The project's checks on the routed grade: power of the three bench runs (69.96 mW full search,
  capture 6.9% and idle 4.4% of it, compared with the plan in `doc/plan.rst`), no SRAM active in
  idle, 92.9% of flops gated, drop at 1.25 times full-search power 0.519% VDD and 0.661% VSS (at most
  0.757% with one pair unbonded), twelve pads strapped, the GDS below TopMetal1 unchanged by the
  straps, scan shift through the eight chains, the four-state reset, the floorplan and flow checks,
  and memory BIST in netlist simulation (the sign-off's gatesim). These are the 8-lane scripts,
  whose failing cases ran at 8 lanes; at 16 lanes the pinout's case ran, and the scan_en check was
  seen to fail under the 8-lane rule.
- The hand-off views of release 2.0 in `build/handoff_lanes16/` (`make LANES=16 handoff
  handoff-reports`): GDS, LEF, netlists, Liberty of three modes at three corners, SPEF at three
  corners, SDC per mode, the pinout from the database (equal to the 8-lane pinout) and the power and
  drop reports. The read-back finds no arc over 10 ps optimistic (804 rows, worst +0.000 ns); two
  rows of `rst_n` whose worst flat path ends unclocked at the reset bypass mux are named and judged
  on their clocked paths (`runs/release_2_0.rst`). The integration notes list what differs between
  the grades (`doc/integration.rst`, Grades).
- CI runs both grades side by side: a clean clone of 0dd9572 passed `.ci/run` in 692 s with an
  empty HOME, while a fresh-clone `make signoff` ran beside it.

Open and weak points:

- The grade needs its own tester rule for scan_en, 11 ns before a core_clk edge against 10 ns at
  8 lanes, because its scan_en tree, built for slew alone as at 8 lanes, reaches 8,528 scan flops
  and arrives 10.454 ns after the tester's edge at the slow corner. The tree was not rebuilt;
  a tester program written to 11 ns serves both grades.
- The falling edge keeps only 0.148 ns of its 3.5 ns insertion limit in shift and capture; the tree
  was not changed.
- Four mutants of 30 survive (3, 12, 21, 28) and two of 20 in control logic (91, 99); the score
  passes its bar, and the survivors were not argued one by one at 16 lanes.

Not run: LVS of the netlist with supplies, the drop with two pad pairs unbonded, the drop in the
capture and idle runs (the drop checks scale full-search power), and the stricter antenna deck inside
`make signoff` (it passed on the working tree's GDS, run by hand).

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
Beside it, the 16-lane side runs lock, design and bench, the grade's flow through placement with its
checks, the equivalence of its placed netlist and its early sign-off. `make signoff`
builds both grades. The 8-lane chain builds every stage of release 1.0 to GDS, applies the pad strap
ECO, writes the hand-off views and the pinout and reads the views back, runs the project's own
checks and then the whole sign-off under each configuration, and last the clock tree check on both
edges on the sign-off's parasitics, with its failing case, and the scan_en check. Beside it, the
16-lane grade is built to GDS with its straps, its views (`build/handoff_lanes16/`, with the power
and drop reports in `reports/`) are written and read back and its own checks run; then its whole
sign-off, the clock tree and scan_en checks on that run's parasitics, and its `--release` run.
`make handoff` alone writes the 8-lane views into `build/handoff/`. The stage and check targets take
`LANES=16` to build the 16-lane grade in `build/lanes16/` from `design_lanes16.json`, in the same
outline.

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
| `signoff/` | the sign-off configurations of both releases, their shared settings, the locked limits and the pending list |
| `tests/` | unit tests, gate-level benches and test cases |
