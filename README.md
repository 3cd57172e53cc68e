# Badalona-ACQ

Badalona-ACQ is a GNSS snapshot acquisition chip in IHP SG13G2. It captures 8 ms of 2-bit I/Q samples
from an RF front-end into two SRAMs, searches the snapshot for one GPS C/A PRN at a time with an 8-lane
partial matched filter and a 128-point FFT across sub-blocks, and keeps the eight strongest code-phase and
Doppler cells for the host, which reads them through a daisy-chained register ring. The core runs at
102.4 MHz. The die has about 33,500 logic cells, ten SRAMs and a ring of 52 pads.

<img src="doc/images/routed.png" alt="routed layout" width="360">

The design is **not signed off**. The table gives what is measured now, and `signoff/pending` lists
every sign-off item that is still open.

## Targets

Figures from the second whole sign-off run (`runs/signoff_second.rst`, `runs/signoff.csv`) and the
project's own checks, all on the layout that the flow of commit 7bd15f9 (unchanged since) built from
the RTL of commit 97a36da (RTL freeze). SRAM figures rest on the kit's Liberty views.

| target | limit | measured | from |
|---|---|---|---|
| functional clock, slow corner, 5% OCV, 0.3 ns uncertainty | 102.4 MHz, setup slack >= 0 | +0.981 ns | sign-off slack |
| scan shift and capture clock | 25 MHz | +2.163 ns | sign-off slack |
| hold, slow and fast corners, every mode | >= 0 | +0.358 ns slow, +0.047 ns fast | sign-off slack |
| core clock insertion from the pad | <= 3.5 ns | 2.53 ns | `make clock-tree-signoff` |
| core clock skew, all sinks incl. SRAM clock pins | <= 0.6 ns | 0.30 ns | `make clock-tree-signoff` |
| flops behind a clock gate | >= 90% | 92.6% | `make gating-share` |
| idle standard-cell power / full search | <= 15% | 8.8% (4.75 of 54.13 mW) | `make power-ratio` |
| capture standard-cell power / full search | <= 25% | 8.6% (4.67 of 54.13 mW) | `make power-ratio` |
| SRAM enabled or clocked in idle | none | none | `make sram-idle` |
| static IR drop at full-search power | <= 1.6% (locked) | 0.73% | sign-off ir |
| static IR drop at 1.25x full-search power, six core pad pairs | <= 2% per rail | 1.650% VDD, 1.367% VSS | `make ir-scaled` |
| hold buffers | < 8% of cell area | 6.72% | `make hold-area` |
| pass spacing | 4,096 cycles | 4,096 | bench `FIGURE pass_cycles` |
| synthesized cells (LANES = 8) | about 30,000 (ceiling 60,000) | 33,494 logic, 35,387 in all | sign-off size |
| utilization | 52% at the floorplan | 51.5% at the floorplan, 58.8% routed | floorplan log, sign-off placement |
| die | square, with seal ring and fill | 2,570.40 um, 6.607 mm2 | sign-off placement |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| router violations, antennas | 0 | 0, 0 | sign-off routing, antenna |
| mutants caught | 85% of 30, 70% of 20 | **83.3%**, 95% | sign-off mutants |
| RTL coverage | 90% lines and branches | 97.5%, 94.3% | sign-off coverage |

## Status

Closed:

- Specification, review table, bit-exact model and test cases; the RTL at full size (LANES = 8, set by the
  trial synthesis in `runs/r01_lane_count.rst`); the RTL frozen at commit 97a36da, with the outline
  derived in `doc/plan.rst`.
- The testbench: 12 runs, all passing in the sign-off bench check (27 s of simulation) and with the RTL's
  assertions enabled. Gate-level simulation from random and all-ones starts passes on both netlists, and
  BIST passes there and reports exactly the macros given a stuck bit.
- Constraints for func, shift and capture; synthesis, floorplan, scan (eight chains of 1,017 to 1,022
  flops), grid, placement, clock tree, routing, fill, seal ring and GDS merge, all driven by `make`.
- Sign-off checks that pass in the second whole run: lock, design, bench, coverage, gatesim, size, equiv,
  rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics,
  clocks, electrical, sdc, constrained, exceptions and goals. Slack and record failed there only on
  their pending rows, under which nothing failed any more, and those rows are now removed.
- The project's own checks: clock insertion and skew, gating share, power ratios, SRAMs in idle, drop at
  1.25 times full-search power, hold buffer area, scan shift through every chain and the four-state reset
  simulation, each seen to fail on a bad input.

Open (each row of `signoff/pending`):

- `mutants`: 25 of 30 caught against 26 needed. The six survivors change nothing that a test within the
  specification can see (`runs/r02_mutants.rst`).

Not run: the decks' extra rules, the stricter antenna deck, and the hand-off LEF and Liberty views of
the die.

## Documents

- `doc/plan.rst`: the design plan, with its derived sizes, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, registers, commands, resets and the outcome of colliding requests.
- `doc/fft.rst`: the FFT arithmetic, which the model follows bit for bit.
- `doc/integration.rst`: pinout and board notes for chip integration.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/runs.rst`: the table of layout runs, with a record of each run that decided something.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the sign-off command's lock,
design, bench and mutation checks, the flow through placement with its checks, the equivalence of the
placed netlist to the RTL, the early sign-off on the placed layout, the floorplan check and its
failure case, and the testbench with the RTL's assertions. `make signoff` builds every stage to GDS and
runs the whole sign-off.

The project needs the installed `signoff` command (the sign-off), the team's synthesis, layout,
simulation and equivalence tools (versions and the step each runs in `tools/README.rst`), OpenROAD for
pictures, KLayout for the GDS merge, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` holds every result and is never committed.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | floorplan, scan, grid, placement, clock tree, routing and GDS scripts |
| `tools/` | everything that names the tools, with their command lines |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | unit tests, gate-level benches and test cases |
