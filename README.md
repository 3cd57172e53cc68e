# Badalona-ACQ

Badalona-ACQ is a GNSS snapshot acquisition chip in IHP SG13G2. It captures 8 ms of 2-bit I/Q samples
from an RF front-end into two SRAMs, searches the snapshot for one GPS C/A PRN at a time with a partial
matched filter and a 128-point FFT across sub-blocks, and keeps the eight strongest code-phase and
Doppler cells for the host, which reads them through a daisy-chained register ring. The core runs at
102.4 MHz in a die of 2,570.40 um square with ten SRAMs and 52 pads.

<img src="doc/images/lanes16_flip_cells.png" alt="Release 2.2, with the ECO's new cells in red" width="330">

The current release is 2.2, the 16-lane grade with banked FFT delay lines and a flip point that the
host sets (`SEARCH_FLIP`, `doc/interface.rst`). It is release 2.1's routed and strapped layout with
388 cells added by a functional ECO (`eco/`, `runs/eco_flip.rst`); the picture marks them in red.
It searches 2,048 code offsets in 524,288 cycles and is **signed off** under
`signoff/badalona_acq_lanes16_flip.toml`, layout in `build/eco_flip/`. Release 2.1 stays signed off
and rebuilds byte for byte. The 8-lane grade, release 1.2, comes from the same RTL and is **not
signed off**. Every release, with its changes, figures and status, is in
[doc/releases.rst](doc/releases.rst).

## Targets of release 2.2

The sign-off figures come from the closing run with `--record` (then `--release`, once) on the
layout that commit fb724b2 builds, the others from `make LANES=16 FFT_BANKED=1 flip-checks` on the same layout and
the closing run's parasitics, all recorded in [runs/eco_flip.rst](runs/eco_flip.rst) with release
2.1's figures beside them. SRAM figures rest on the kit's Liberty views and are estimates.

| target | limit | measured | release 2.1 | check |
|---|---|---|---|---|
| functional clock, slow corner, 5% OCV | 102.4 MHz, setup slack >= 0 | +0.757 ns | +0.846 ns | sign-off slack |
| scan shift and capture clock | 25 MHz | +2.704 ns | +2.704 ns | sign-off slack |
| hold, slow and fast corners, every mode | >= 0 | +0.291 ns slow, +0.106 ns fast | +0.294, +0.106 ns | sign-off slack |
| core clock insertion, each edge, every mode | within 20 ps of 2.1, <= 3.5 ns | rise 2.858 ns, fall 3.357 ns | 2.858, 3.357 ns | `flip-checks` (clock) |
| core clock skew by midpoint, each edge | < 0.6 ns | rise 0.298 ns, fall 0.293 ns | 0.298, 0.293 ns | `flip-checks` (clock) |
| full-search standard-cell power, typical | within 1% of 49.45 mW | 49.635 mW (+0.37%) | 49.45 mW | `make power-near` |
| capture and armed idle against full search | <= 25%, <= 15% | 9.4%, 6.0% | 9.2%, 5.9% | `make power-ratio` |
| SRAM enabled or clocked in idle, flops gated | none, >= 90% | none, 92.7% | none, 92.9% | `make sram-idle gating-share` |
| hold buffers | < 8% of cell area | 1.50% | 1.51% | `make hold-area` |
| drop at 1.25x full search, six pad pairs | <= 2% per rail | 0.379% VDD, 0.514% VSS | 0.377%, 0.512% | `flip-ir` |
| the same, worst with one pair unbonded | <= 2% per rail | 0.471% VDD, 0.590% VSS | 0.469%, 0.588% | `flip-unbonded` |
| sign-off static drop, pad straps | <= 1.6% (locked), 12 of 12 | 0.305% VDD, 0.416% VSS; 12 of 12 | 0.303%, 0.415% | sign-off ir, `flip-ir` |
| sign-off `power_mw` | <= 59.2 mW | 51.67 mW | 51.49 mW | sign-off goals |
| 2,048-offset search in a sequence | <= 524,288 cycles (locked) | 524,288 | 524,288 | bench `FIGURE search_cycles` |
| cells added by the ECO | <= 500, none moved | 388 added, 10 removed, 0 moved or resized | - | sign-off frozen |
| utilization | the floorplan's 52.9% and about 0.15 points | +0.16 points; 60.0% routed | 59.8% routed | sign-off placement |
| scan shift through 8 chains, `scan_en` rule, reset | pass, 10 ns and 2.5 ns | pass, 3.154 and 1.483 ns, pass | 3.125, 1.238 ns | `scan-shift`, `scan-enable-arrival`, `reset-x` |
| memory BIST in netlist simulation | pass | pass, 24 of 24 | pass | sign-off gatesim |
| views' read-back, stricter antenna deck | pass | 822 rows worst +0.000 ns, no marker | the same | `flip-handoff`, `antenna-strict` |
| DRC with the kit's extra rules, LVS | clean | no marker on 863 rules, LVS 25 of 25 | clean | sign-off drc, lvs |
| coverage, mutants | 90% and 90%, 85% and 70% | 98.1% and 95.6%, 26/30 and 18/20 | 97.8, 95.0%, 26/30, 18/20 | sign-off coverage, mutants |
| whole sign-off and `--release` run | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 passed; `--release` 31 passed | `SIGNOFF PASS` | `signoff run` |

## Status

Release 2.2 is signed off: the closing run gave `SIGNOFF PASS` with 30 checks passed and no pending
row, and `--release` passed once after it. Its views are written in `build/handoff_lanes16_flip/`,
with the pinout equal to release 2.1's. The patched testbench passes on the patched RTL and in the
sign-off's netlist simulation, and fails on release 2.1's RTL and on a variant that takes the flip
point at read time (`runs/flip_bench.rst`). Releases 1.2, 2.0 and 2.1 rebuild byte for byte, which
`make signoff` checks against `runs/released_*.sha256`.

Open and weak points:

- The whole `make signoff` has not been run on a fresh clone since release 2.2 joined it (about five
  hours); release 2.2's chain of it ran on a fresh clone of fb724b2 and passed in 138 minutes
  (`runs/release_2_2.rst`), and the last whole run is release 2.1's (`runs/release_2_1.rst`).
- Release 1.2 is not signed off. Its mutation score stays at 25 of 30 caught against 26 needed after
  three attempts (`signoff/pending`, `runs/r02_mutants.rst`).
- The falling edge of core_clk keeps 0.143 ns of its 3.5 ns insertion limit in every mode, as in
  release 2.1. The sign-off extracts no metal fill. With the GDS's fill in the extraction as ground,
  which overstates it, release 2.1's layout keeps 0.005 ns, func setup falls to +0.661 ns and
  fast-corner hold to +0.104 ns (`make timing-fill clock-tree-fill`, `runs/fill_parasitics.rst`).
- The ECO copies whole cones, so 307 of its 388 cells repeat logic that the layout holds, and its
  loads on `state[2]` cost the worst setup path 0.089 ns.
- The FFT block test ties `scan_en` low, so the bank gates' test path is covered only by scan shift
  in netlist simulation.
- Under `--release` the sign-off runs the main DRC deck alone, so the kit's extra rules passed only in
  the whole runs.
- Not run: LVS of the netlist with supplies, the drop with two pad pairs unbonded, the drop in the
  capture and idle runs, and the extra DRC rules under release 1.0's configuration.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model test and, for
each grade, the sign-off's lock, design and bench checks (coverage and mutants too at 8 lanes), the
flow through placement with its checks, the equivalence of the placed netlist to the RTL and the early
sign-off. The 8-lane side adds the floorplan check's failing case, the gating share and the testbench
with assertions, and the 16-lane side runs release 2.1, the FFT block test with its failing case,
and release 2.2's patched bench with its failing cases (`make flip-bench flip-bench-fails`), also with
the RTL's assertions (`make flip-bench-assert flip-bench-assert-fails`).
`make signoff` rebuilds both grades to GDS from a clean checkout, runs release 2.2's ECO, the
project's own checks and the sign-offs, and compares the released grades with their files. Stage and
check targets take `LANES=16 FFT_BANKED=1` for releases 2.1 and 2.2 (targets `flip-*`) and
`LANES=16` for release 2.0.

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
