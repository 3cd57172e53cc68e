# Badalona-ACQ

Badalona-ACQ is a GNSS snapshot acquisition chip in IHP SG13G2. It captures 8 ms of 2-bit I/Q samples
from an RF front-end into two SRAMs, searches the snapshot for one GPS C/A PRN at a time with a partial
matched filter and a 128-point FFT across sub-blocks, and keeps the eight strongest code-phase and
Doppler cells for the host, which reads them through a daisy-chained register ring. The core runs at
102.4 MHz in a die of 2,570.40 um square with ten SRAMs and 52 pads.

<img src="doc/images/lanes16_lp_routed.png" alt="Routed layout of release 2.1" width="330">

The current release is 2.1, the 16-lane grade with banked FFT delay lines (`design_lanes16_lp.json`,
`signoff/badalona_acq_lanes16_lp.toml`, layout in `build/lanes16_lp/`). It searches 2,048 code offsets
in 524,288 cycles and is **signed off**. The 8-lane grade, release 1.2, comes from the same RTL and is
**not signed off**. Every release, with its changes, figures and status, is in
[doc/releases.rst](doc/releases.rst).

## Targets of release 2.1

The figures come from `make signoff` on a fresh clone of commit 0e85928, recorded in
[runs/release_2_1.rst](runs/release_2_1.rst). The sign-off's own figures are also the
`badalona_acq_lanes16_lp` rows of [runs/signoff.csv](runs/signoff.csv). SRAM figures rest on the kit's
Liberty views and are estimates.

| target | limit | measured | check | run |
|---|---|---|---|---|
| functional clock, slow corner, 5% OCV | 102.4 MHz, setup slack >= 0 | +0.846 ns | sign-off slack | `release_2_1.rst`, `signoff.csv` |
| scan shift and capture clock | 25 MHz | +2.704 ns | sign-off slack | `release_2_1.rst` |
| hold, slow and fast corners, every mode | >= 0 | +0.294 ns slow, +0.106 ns fast | sign-off slack | `release_2_1.rst`, `signoff.csv` |
| core clock insertion from the pad, each edge, every mode | <= 3.5 ns | rise 2.858 ns, fall 3.357 ns (margins 0.642, 0.143 ns) | `make clock-tree-signoff` | `release_2_1.rst` |
| core clock skew by midpoint, each edge, every mode | < 0.6 ns | rise 0.298 ns, fall 0.293 ns | `make clock-tree-signoff` | `release_2_1.rst` |
| flops behind a clock gate, gating levels | >= 90%, at most 2 | 92.9%, 2 | `make gating-share` | `release_2_1.rst` |
| armed idle standard-cell power / full search | <= 15% | 5.9% (2.90 of 49.45 mW) | `make power-ratio` | `release_2_1.rst` |
| capture (0.4 ms) standard-cell power / full search | <= 25% | 9.2% (4.56 of 49.45 mW) | `make power-ratio` | `release_2_1.rst` |
| SRAM enabled or clocked in idle | none | none | `make sram-idle` | `release_2_1.rst` |
| static IR drop at 1.25x full-search power, six core pad pairs | <= 2% per rail | 0.377% VDD, 0.512% VSS | `make straps-ir` | `release_2_1.rst` |
| static IR drop at full-search power | <= 1.6% (locked) | 0.303% VDD, 0.415% VSS | sign-off ir | `release_2_1.rst` |
| hold buffers | < 8% of cell area | 1.51% (291 inserted by the ECO stage) | `make hold-area` | `release_2_1.rst`, `lanes16_lp_route.rst` |
| full-search standard-cell power, typical, passes 1 to 7 | <= 57.6 mW (the release's own) | 49.45 mW, 51.60 mW with SRAMs and pads | `make power-target power-units` | `release_2_1.rst` |
| sign-off `power_mw`, the testbench's window | <= 59.2 mW | 51.49 mW | sign-off goals | `release_2_1.rst`, `signoff.csv` |
| pass spacing | 4,096 cycles | 4,096 | bench `FIGURE pass_cycles` | `signoff.csv` |
| 2,048-offset search in a sequence | <= 524,288 cycles (locked) | 524,288 | bench `FIGURE search_cycles` | `release_2_1.rst`, `signoff.csv` |
| synthesized cells | about 30,000 (ceiling 60,000) | 36,226 logic, 38,365 in all | sign-off size | `release_2_1.rst`, `signoff.csv` |
| utilization | 52.9% at the floorplan (the release's own) | 52.9% at the floorplan, 59.8% routed | floorplan check, sign-off placement | `lanes16_lp_trial.rst`, `release_2_1.rst` |
| die | square, with seal ring and fill | 2,570.40 um, 6.607 mm2 | sign-off placement | `signoff.csv` |
| DRC with the kit's extra rules, LVS | clean | no marker on 863 rules, LVS 25 of 25 | sign-off drc, lvs | `release_2_1.rst` |
| memory BIST in netlist simulation | pass | pass, with the stuck-bit cases | sign-off gatesim | `release_2_1.rst` |
| scan shift through the 8 chains, four-state reset | pass | pass | `make scan-shift`, `make reset-x` | `release_2_1.rst` |
| whole sign-off and `--release` run | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 passed, no pending row | `signoff run` | `release_2_1.rst` |

The run records are in `runs/`. Pulse widths, the pad's distortion, the views' read-back, the
stricter antenna deck, the `scan_en` rule, the mutants and the coverage are in `doc/releases.rst`.

## Status

Release 2.1 is signed off and its hand-off views are written in `build/handoff_lanes16_lp/`. Release
2.0 stays reproducible, and `make signoff` compares its rebuilt netlist and DEFs with its released
files byte for byte. Release 2.2, a flip point that the host sets (`SEARCH_FLIP`), is in progress as a
functional ECO on release 2.1's layout (`eco/flip_rtl.patch`, `doc/plan.rst`). It has no layout or
result yet.

Open and weak points:

- Release 1.2 is not signed off. Its mutation score stays at 25 of 30 caught against 26 needed after
  three attempts (`signoff/pending`, `runs/r02_mutants.rst`), and its `--release` run fails on that
  row alone.
- The falling edge of core_clk keeps 0.143 ns of its 3.5 ns insertion limit in every mode.
- At release 2.1 only the power target, the pinout and the released-file comparison were seen to fail
  on bad inputs. The failing cases of the clock, `scan_en`, views and power-ratio checks ran at 8 lanes.
- The FFT block test ties `scan_en` low, so the bank gates' test path is covered only by scan shift
  in netlist simulation.
- Under `--release` the sign-off runs the main DRC deck alone, so the kit's extra rules passed only in
  the whole runs.
- Not run: LVS of the netlist with supplies, the drop with two pad pairs unbonded, the drop in the
  capture and idle runs, and the extra DRC rules under release 1.0's configuration.

The figures above come from commit 0e85928. Later commits change documents, and commit 1e0b636 adds
release 2.2's patch and sign-off configuration, which no target of releases 1.2 to 2.1 reads.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model test and, for
each grade, the sign-off's lock, design and bench checks (coverage and mutants too at 8 lanes), the
flow through placement with its checks, the equivalence of the placed netlist to the RTL and the early
sign-off. The 8-lane side adds the floorplan check's failing case, the gating share and the testbench
with assertions, and the 16-lane side runs release 2.1 and the FFT block test with its failing case.
`make signoff` rebuilds both grades to GDS from a clean checkout, runs the project's own checks and
the sign-off, and compares the released grades with their files. Stage and check targets take
`LANES=16 FFT_BANKED=1` for release 2.1 and `LANES=16` for release 2.0.

The project needs the installed `signoff` command, which is the sign-off, and the team's synthesis,
layout, simulation and equivalence tools. [tools/README.rst](tools/README.rst) gives their versions and
the tool that runs each step. OpenROAD draws the pictures and computes power, the drop and the power
runs' SPEF, KLayout merges the GDS and runs the stricter antenna deck, and Verilator, Python 3 with
NumPy and ImageMagick are used too. `FLOW_HOME` must name the flow scripts' `flow` folder, whose
`platforms/ihp-sg13g2` holds the kit's views (`PLATFORM_DIR` may name that folder directly), and
`PDK_ROOT` the folder holding the kit's `ihp-sg13g2` tree. `.ci/run` sets them to `/opt/orfs/flow`
and `/opt/pdk` when they are unset. `build/` holds every result and is never committed.

## Documents and folders

- [doc/plan.rst](doc/plan.rst): the design plan, with its sizes, budgets, floorplan and clocking, and
  each release's plan.
- [doc/interface.rst](doc/interface.rst): ports, registers, commands, resets and colliding requests.
- [doc/fft.rst](doc/fft.rst): the FFT arithmetic, which the model follows bit for bit.
- [doc/integration.rst](doc/integration.rst), [doc/pinout.rst](doc/pinout.rst) and
  [doc/power.rst](doc/power.rst): hand-off views, board rules, pads, power and drop.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the tests that cover them.
- [doc/releases.rst](doc/releases.rst): the releases, both grades' figures and status.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and the records of each.
- `rtl/`, `tb/`, `model/` and `tests/`: the RTL, the testbench, the reference model and the test
  cases. `constraints/`, `flow/`, `eco/`, `scripts/` and `signoff/`: the SDC per mode, the layout and
  ECO scripts, the project's own checks and the sign-off configurations. `tools/`: all that names the
  tools.
