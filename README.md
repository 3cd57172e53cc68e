# Badalona-ACQ

Badalona-ACQ is a GNSS snapshot acquisition chip in IHP SG13G2. It captures 8 ms of 2-bit I/Q samples
from an RF front-end into two SRAMs, searches the snapshot for one GPS C/A PRN at a time with a partial
matched filter and a 128-point FFT across sub-blocks, and keeps the eight strongest code-phase and
Doppler cells for the host, which reads them through a daisy-chained register ring. The core runs at
102.4 MHz in a die of 2,570.40 um square with ten SRAMs and 52 pads.

<img src="doc/images/lanes16_flip_routed.png" alt="Release 2.4, routed" width="330">

The current release is 2.4, the 16-lane grade with banked FFT delay lines and a flip point that the
host sets (`SEARCH_FLIP`, `doc/interface.rst`). Its RTL is release 2.3's, which mends four RTL
defects of release 2.2 (aborts and resets that meet a pass end or frames in the FFT, and
`CLEAR_FLAGS` behind a command on its way to the core, `doc/design_review.rst` D1 to D4). Release
2.4 spaces the two core rings 5 um apart where they run on TopMetal2, as the kit's recommended rule
TM2.bR asks, and is laid out from the patched copies of the sources with the same scripts, die,
pads, macros, grid and pad straps (`make LANES=16 FFT_BANKED=1`, layout in `build/lanes16_flip/`).
Its cells and signal wires are release 2.3's. It searches 2,048 code offsets in 524,288 cycles and
is **signed off** under `signoff/badalona_acq_lanes16_flip.toml`. The 8-lane grade, release 1.4,
comes from the same RTL and scripts and is **not signed off** (mutation score). Every release, with
its changes, figures and status, is in [doc/releases.rst](doc/releases.rst). Release 2.2's
functional ECO (`eco/flip*`) and the byte-for-byte checks of releases 1.2 to 2.1
(`runs/released_*.sha256`) run at commit 8e2f1a6.

## Targets of release 2.4

The sign-off figures come from the whole run (then `--release`, once) on the layout of commit
14dd3c7, the others from `make LANES=16 FFT_BANKED=1 checks-lanes16-lp` and the checks of
`signoff-runs-lanes16` on the same layout and the whole run's parasitics, all recorded in
[runs/release_2_4.rst](runs/release_2_4.rst). SRAM figures rest on the kit's Liberty views and are
estimates.

| target | limit | measured | check |
|---|---|---|---|
| functional clock, slow corner, 5% OCV | 102.4 MHz, setup slack >= 0 | +0.919 ns | sign-off slack |
| scan shift and capture clock | 25 MHz | +7.568 ns | sign-off slack |
| hold, slow and fast corners, every mode | >= 0 | +0.331 ns slow, +0.108 ns fast | sign-off slack |
| core clock insertion, each edge, every mode | <= 3.5 ns | rise 2.745 ns, fall 3.316 ns | `clock-tree-signoff` |
| the same with the GDS's metal fill, grounded | <= 3.5 ns | rise 2.906 ns, fall 3.450 ns | `clock-tree-fill` |
| core clock skew by midpoint, each edge | < 0.6 ns | rise 0.298 ns, fall 0.294 ns | `clock-tree-signoff` |
| setup and hold with the metal fill, grounded | >= 0 | +0.926 ns func, +0.105 ns fast hold | `timing-fill` |
| full-search standard-cell power, typical | <= 57.6 mW | 49.605 mW | `power-target` |
| capture and armed idle against full search | <= 25%, <= 15% | 9.5%, 6.1% | `power-ratio` |
| SRAM enabled or clocked in idle, flops gated | none, >= 90% | none, 92.8% | `sram-idle`, `gating-share` |
| hold buffers | < 8% of cell area | 1.57% | `hold-area` |
| drop at 1.25x full search, six pad pairs | <= 2% per rail | 0.369% VDD, 0.483% VSS | `straps-ir` |
| the same, worst with one pair unbonded | <= 2% per rail | 0.492% VDD, 0.556% VSS | `straps-unbonded` |
| sign-off static drop, pad straps | <= 1.6% (locked), 12 of 12 | 0.297% VDD, 0.392% VSS; 12 of 12 | sign-off ir, `pad-straps-check` |
| sign-off `power_mw` | <= 59.2 mW | 51.60 mW | sign-off goals |
| 2,048-offset search in a sequence | <= 524,288 cycles (locked) | 524,288 | bench `FIGURE search_cycles` |
| utilization | as routed | 59.9% | sign-off placement |
| scan shift through 8 chains, `scan_en` rule, reset | pass, 10 ns and 2.5 ns | pass, 2.889 and 1.112 ns, pass | `scan-shift`, `scan-enable-arrival`, `reset-x` |
| memory BIST in netlist simulation | pass | pass, 24 of 24 | sign-off gatesim |
| views' read-back, stricter antenna deck | pass | 816 rows worst +0.001 ns, no marker | `handoff-budgets`, `antenna-strict` |
| DRC with the kit's extra rules, LVS | clean | no marker on 863 rules, LVS 25 of 25 | sign-off drc, lvs |
| TopMetal2 space beside wide lines, the kit's recommended TM2.bR | 5 um | no marker, kit's deck and ours | `tm2-wide-space` |
| coverage, mutants | 90% and 90%, 85% and 70% | 98.1% and 95.7%, 26/30 and 18/20 | sign-off coverage, mutants |
| whole sign-off and `--release` run | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 passed; `--release` `SIGNOFF PASS`, 30 passed | `signoff run` |

## Status

CI (`.ci/run`) passed on a clean clone of commit 55ec45b with an empty `HOME` in 1,026 s. The
commits after it change documents and run records only.

Release 2.4 is signed off: the whole run gave `SIGNOFF PASS` with 30 checks passed, the record among
them, and no pending row, and `--release` passed once after it. The sign-off's deck run counts none
of the kit's recommended rules, so `make tm2-wide-space` checks TopMetal2 space beside wide lines
(TM2.bR) on every sign-off GDS of both grades, and finds no marker on releases 2.4 and 1.4
([picture](doc/images/lanes16_flip_rings.png) of the two rings at the middle of the south side,
TopMetal2 in red). Its views are written in `build/handoff_lanes16_flip/`, with the pinout equal to
`doc/pinout.rst`. The testbench's checks of the four mends are a patch on a copy of the locked
testbench (`tests/mend/bench.patch`, `runs/mend_bench.rst`), which both grades' sign-offs run. Each
fails with the defect put back, at both grades (`make mend-bench-fails`, in CI). The RTL's
assertions run in CI on both grades, in Verilator and in the simulator.

Open and weak points:

- Release 1.4 (8 lanes) is not signed off. Its mutation score stays at 25 of 30 caught against 26
  needed (`signoff/pending`, `runs/r02_mutants.rst`). Its whole sign-off ran under the release
  configuration (`signoff/badalona_acq_straps.toml`) alone, and gave `SIGNOFF OPEN` with every
  other check passed (setup +0.951 ns, hold +0.096 ns). Release 1.0's configuration was not run on
  the new layout.
- The sign-off extracts no metal fill. Our own runs put the GDS's fill into the extraction as a
  grounded net, which overstates floating fill (`runs/fill_parasitics.rst`). The falling core_clk
  edge then keeps 0.050 ns of its 3.5 ns limit at 16 lanes (0.184 ns without fill). The hand-off
  SPEF holds no fill.
- The whole `make signoff` was not run on a fresh clone for releases 2.4 and 1.4. Their stages and
  checks ran in the working tree (`runs/release_2_4.rst`). Release 1.0's configuration keeps release
  1.2's recorded figures, so its record check would stop the 8-lane chain on the mended RTL's
  synthesized cells (read from the record, not run).
- The sign-off's deck run counts none of the kit's recommended rules, and `make tm2-wide-space`
  covers TM2.bR alone. Run once, the kit's other recommended rules give 699 markers of Pad.fR, all
  where the kit's bond pads meet its I/O cells, which the sign-off notes too, and nothing else.
- The mend of D3 (owed FFT points in BIST) is seen only by the FFT's assertion, so only the runs with
  assertions catch it put back, not the sign-off's bench.
- The testbench's ring host read the latch time of the frame before in the simulator
  (`runs/bench_latch_race.rst`). The patched copy waits for the host, and the locked `tb/` keeps the
  race.
- The FFT block test ties `scan_en` low, so the bank gates' test path is covered only by scan shift
  in netlist simulation.
- Under `--release` the sign-off runs the main DRC deck alone, so the kit's extra rules passed only in
  the whole run.
- Not run: LVS of the netlist with supplies, the drop with two pad pairs unbonded, the drop in the
  capture and idle runs.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model test and, for
each grade, the sign-off's lock, design and bench checks (coverage and mutants too at 8 lanes), the
flow through placement with its checks, the equivalence of the placed netlist to the RTL and the
early sign-off. The 8-lane side adds the floorplan check's failing case, the gating share, the
testbench with the RTL's assertions, the failing cases of the four mends (`make mend-bench-fails-8`)
and the TopMetal2 wide-line check's failing case (`make tm2-wide-space-fails`). The 16-lane side
builds release 2.4's patched sources, and runs the FFT block test with its failing case and the
patched bench's failing cases and its runs with the RTL's assertions (`make flip-bench-fails
flip-bench-assert flip-bench-assert-fails mend-bench-fails-16`). `make signoff` rebuilds both grades
to GDS from a clean checkout, and runs the project's own checks, timing and the clock check with the
GDS's metal fill, and the sign-offs. Stage and check targets take `LANES=16 FFT_BANKED=1` for
release 2.4, and `LANES=16` for the 16-lane grade without banked lines or flip point, which was
release 2.0's configuration.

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
