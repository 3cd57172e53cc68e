# Badalona-ACQ

Badalona-ACQ is a GNSS snapshot acquisition chip in IHP SG13G2. It captures 8 ms of 2-bit I/Q samples
from an RF front-end into two SRAMs, searches the snapshot for one GPS C/A PRN at a time with an 8-lane
partial matched filter and a 128-point FFT across sub-blocks, and keeps the eight strongest code-phase and
Doppler cells for the host, which reads them through a daisy-chained register ring. The core runs at
102.4 MHz. The die has about 32,500 logic cells, ten SRAMs and a ring of 52 pads.

<img src="doc/images/routed.png" alt="routed layout" width="360">

The design is **not signed off**. Release 1.1 is the hand-off database: release 1.0, the layout of
the flow at commit b743a7f, with straps from every core supply pad to its core ring drawn as a
metal-only ECO (`eco/pad_straps.tcl`, `runs/pad_straps.rst`). Both releases give `SIGNOFF OPEN` under
their own sign-off configurations: every sign-off check passes but the testbench's mutation score.
That score and the core clock's skew by the sign-off's own measure stay open in `signoff/pending`. The
figures below come from `make signoff` on a fresh clone of commit 40c1171 (`runs/release_1_1.rst`).
Later commits change documents and report targets only.

Changed from release 1.0:

- Ten straps, 20 um wide on TopMetal2 with TopMetal1 under the VDD ring for VSS, join the four north
  and south core pad pairs and the east and west VDD pads to their rings. Cells, placement, signal
  routing, Metal1 to Metal5 and every via up to TopVia1 are those of release 1.0, and the TopMetal1
  and TopMetal2 fill is redone around the straps.
- The static drop falls from 0.884% to 0.435% on VDD and from 0.741% to 0.532% on VSS at 1.25 times
  full-search power, and any one pad pair can be left unbonded.
- The hand-off views come from release 1.1. Netlists, SDC and LEF are unchanged, and the SPEF and
  Liberty views differ on three pad nets beside the straps, by at most 2.7 ps.
- The power reports' full-search window is cut on whole passes (passes 1 to 7), each corner's
  Liberty view is read back against flat timing, and the sign-off's clock skew figure is traced.

## Targets

Figures of release 1.1 from its sign-off run (`signoff/badalona_acq_straps.toml`, `runs/signoff.csv`)
and the project's own checks in the same `make signoff`. SRAM figures rest on the kit's Liberty views
and are estimates.

| target | limit | measured | from |
|---|---|---|---|
| functional clock, slow corner, 5% OCV, 0.3 ns uncertainty | 102.4 MHz, setup slack >= 0 | +0.800 ns | sign-off slack |
| scan shift and capture clock | 25 MHz | +1.792 ns | sign-off slack |
| hold, slow and fast corners, every mode | >= 0 | +0.319 ns slow, +0.109 ns fast | sign-off slack |
| core clock insertion from the pad | <= 3.5 ns | 2.727 ns | `make clock-tree-signoff` |
| core clock skew, flops and SRAM clock pins | <= 0.6 ns | 0.347 ns | `make clock-tree-signoff` |
| core clock skew, sign-off's measure with the scan lockup latches | <= 0.6 ns | **0.728 ns** (open) | sign-off clocks |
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
| synthesized cells (LANES = 8) | about 30,000 (ceiling 60,000) | 32,511 logic, 34,420 in all | sign-off size |
| utilization | 52% at the floorplan | 51.3% at the floorplan, 57.5% routed | floorplan log, sign-off placement |
| die | square, with seal ring and fill | 2,570.40 um, 6.607 mm2 | sign-off placement |
| signal wire on TopMetal1 and TopMetal2 | 0 | 0 | sign-off goals |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| router violations, antennas | 0 | 0, 0 | sign-off routing, antenna |
| antennas on the pad cells' core-side pins, stricter deck | ratio <= 200 | no marker (release 1.1's GDS) | `make antenna-strict` |
| scan shift through all 8 chains, four-state reset | pass | pass | `make scan-shift`, `make reset-x` |
| mutants caught | 85% of 30, 70% of 20 | **83.3%**, 90% | sign-off mutants |
| RTL coverage | 90% lines and branches | 97.5%, 94.3% | sign-off coverage |

## Status

Closed:

- Specification, review table, bit-exact model and test cases; the RTL at full size (LANES = 8, set by the
  trial synthesis in `runs/r01_lane_count.rst`), frozen at commit 97a36da with the outline derived in
  `doc/plan.rst`, and changed once after the freeze (commit b743a7f) to keep the capture clock gated while
  armed, for the reason in `runs/power_idle.rst`.
- The testbench: all runs pass in the sign-off bench check and with the RTL's assertions enabled.
  Gate-level simulation from random and all-ones starts passes on both netlists, and BIST passes there
  and reports exactly the macros given a stuck bit.
- Constraints for func, shift and capture; synthesis, floorplan, scan (eight chains of 1,017 to 1,024
  flops), grid, placement, clock tree, routing, the ECO stage on the routed database (hold and setup
  repair on the extracted wires, `runs/hold_eco.rst`), fill, seal ring and GDS merge, all driven by
  `make`, and the pad strap ECO of release 1.1 on a copy of that database. A fresh clone rebuilds the
  same synthesized netlist and routed DEF bit for bit.
- Every sign-off check but the mutation score, on both releases: lock, design, bench, coverage,
  gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
  ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals and
  record, and frozen on release 1.1.
- The project's own checks: clock insertion and skew, gating share, power ratios, SRAMs in idle, drop
  at 1.25 times full-search power on both releases, pad straps, the frozen GDS layers, the drop with
  each pair unbonded, hold buffer area, scan shift through every chain, the four-state reset
  simulation and the stricter antenna deck, each seen to fail on a bad input.
- The hand-off from release 1.1: `make handoff` writes the GDS, a LEF abstract, the netlists, Liberty
  and SPEF views per corner and the SDC per mode, and checks that they agree, `make handoff-budgets`
  reads each corner's Liberty view back against flat timing, and `make handoff-compare` compares the
  views with release 1.0's (`doc/integration.rst`). The pinout (`doc/pinout.rst`), the power reports
  (`doc/power.rst`) and the drop map are written from the layout.

Open (each row of `signoff/pending`):

- `mutants`: 25 of 30 caught against 26 needed, after three attempts, in both releases. The third
  added no test: each survivor was simulated alone at the limits of the specification (latest queued
  search, farthest seek, extreme code NCO words, aborts and resets during capture) and gave the same
  port values in every cycle as the design. Survivors 3, 11, 21, 28 and 31 of the draw over all
  modules, and 91 and 99 of the control draw, are argued in `runs/r02_mutants.rst`.
- `core_clock_skew`: by the sign-off's measure the core clock spreads 0.728 ns in shift and capture and
  0.684 ns in func at the slow corner, because the scan lockup latches open on the falling edge, which
  the core_clk pad passes about 0.5 ns later. Over flops and SRAM clock pins it is 0.347 ns
  (`doc/integration.rst`, `runs/clock_tree.rst`). It is not changed by the ECO.

Not run: the decks' extra rules (over an hour on one core), the Liberty views of the shift and
capture modes, and the drop with two pad pairs unbonded.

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
failure case, and the testbench with the RTL's assertions. `make signoff` builds every stage of release
1.0 to GDS, applies the pad strap ECO of release 1.1, writes the hand-off views and the pinout, runs the
project's own checks and then the whole sign-off of each release, and last the clock tree check on the
sign-off's parasitics. `make handoff` alone writes the views into `build/handoff/`.

The project needs the installed `signoff` command (the sign-off), the team's synthesis, layout,
simulation and equivalence tools (versions and the step each runs in `tools/README.rst`), OpenROAD for
pictures, power, the drop check and the SPEF of the power runs, KLayout for the GDS merge and the
stricter antenna deck, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` holds every result and is never committed.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | floorplan, scan, grid, placement, clock tree, routing and GDS scripts |
| `eco/` | the pad strap ECO of release 1.1 and its make targets |
| `tools/` | everything that names the tools, with their command lines |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of both releases, their shared settings, the locked limits and the pending list |
| `tests/` | unit tests, gate-level benches and test cases |
