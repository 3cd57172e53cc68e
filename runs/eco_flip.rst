Release 2.2, the flip point ECO
===============================

Release 2.2 is release 2.1's strapped layout (``build/lanes16_lp/straps/9_straps``) with the
programmable flip point added as a functional ECO. ``make LANES=16 FFT_BANKED=1 flip-eco`` runs it in
three steps, with the Makefile's 8 threads:

- ``eco/flip_plan.py`` reads the patched RTL's own synthesis (``build/eco_flip/synth/synth.v``, 38,758
  cells against release 2.1's 38,395, 36 new registers) and release 2.1's DEF, and writes the edit as
  Tcl lists (``build/eco_flip/plan.tcl``, 12 s).
- ``eco/flip.tcl`` applies it in a copy of the database, places the new cells with every start cell
  held, puts the fillers back and routes the changed nets (under a minute).
- ``eco/flip_repair.tcl`` repairs hold on the ECO's own extraction and routes again (13 s).

``make ... flip-gds`` then fills and streams the GDS with the seal ring as release 2.1 does (about
ten minutes, most of it the kit's metal fill), and ``make ... flip-equiv`` proves the ECO's netlist
equal to the patched RTL.

The edit
--------

The plan finds every object by query, by register name in both netlists and by its pins in the
layout:

- The next state of the 36 new registers (``search_flip``, ``run_flip``, ``queue_flip``,
  ``buffer_flip`` and ``stage_negate``) is copied from the patched netlist as far back as the
  registers, pads and macros that feed it: 307 cells. The same is done for the two registers whose
  next state the patch changes, ``fft_negate`` (its compare now comes from ``stage_negate``) and
  ``ring_refused`` (a write to 0x07 in flight is refused too). Their old cones lost 3 and 7 cells,
  two of them hold buffers, and those cells are removed.
- Synthesis gated ``search_flip`` by two clock gates of its own. They have no counterpart in the
  layout, so the ECO takes their enable into a hold multiplexer ahead of each flop, on the ungated
  ring clock. No existing clock gate serves a new flop but the store's root gate.
- The read multiplexer and the ``ID`` constant change by gates at the shift frame's D pins: ``frame[6:0]``
  take ``SEARCH_FLIP`` when ``ring_latch`` is high at address 0x07, ``frame[9]`` is set and ``frame[8]``
  cleared at address 0x00. ``ring_latch`` is taken from the end of the hold delay chain that release
  2.1 put behind its pad; taken at the pad, the new path missed hold by 1.30 ns at the slow corner
  and the first repair added 136 buffers for it.
- The sequencer's check of ``SEARCH`` reads the PRN as 0 while the flip point is 0. Six loads of
  ``search_prn`` whose logic reaches ``cmd_refused`` move behind an AND gate with the flip point's
  nonzero test; the loads of the running and queued copies stay, since they take the PRN only with
  a valid search.
- Nets that the new loads would take past Liberty's fanout limit of 8 get a buffer each for the new
  loads (7 buffers). The first layout had none, and a sign-off run of its layout and timing checks
  failed electrical on seven nets (``frame[32]`` Q drove 11 pins).
- The 36 new scan flops join the nearest chain of their clock domain between two flops of it,
  never after a synchronizer's first stage, with no chain made longer than release 2.1's longest
  (1,075). The chains are now 1,075, 1,075, 1,075, 1,075, 1,075, 1,075, 1,074 and 1,068 flops long
  (release 2.1: 1,068 to 1,075), and ``build/eco_flip/reports/scan_chains.rpt`` gives them.
- The new SCE pins get five leaves of their own (``scan_enable_flip_0`` to ``_4``, ``sg13g2_buf_4``,
  8, 8, 8, 8 and 4 loads), each fed from a buffer of release 2.1's ``scan_en`` tree that had a free
  load (``scan_enable_tree_3_0``, ``_0_270``, ``_3_2`` twice, ``_0_542``). The leaves are dont-touch,
  as the tree is.
- Each new flop's clock and reset pins join the nearest leaf of its own clock that drives flops and
  fewer than 8 pins, and the nearest net of its own reset with fewer than 8. No clock cell was added.

In all the ECO added 388 cells and removed 10. The legalizer placed the new cells with every start
cell held (largest move 87.1 um, ``queue_flip[3]``, for want of nearer free sites). Of release 2.1's
102,027 fillers, the 634 that new cells cover were dropped and the rest put back at their places,
and 422 new fillers close the gaps. Detailed routing of the 561 changed nets ended with no violation,
and the antenna check found none.

Timing on the ECO's extraction, before its repair::

   func_slow  setup   0.7589 ns  hold   0.2918 ns
   func_fast  setup   3.6362 ns  hold   0.1061 ns
   shift_slow  setup   2.7097 ns  hold   0.2918 ns

The router's repair found no violation. At its own margin it would have padded 70 ends that meet
hold narrowly with 56 buffers. Such padding is not held to the new paths, and release 2.1's sign-off
passed its own, so the repair runs with a margin just under zero and added no cell.

Equivalence
-----------

``make LANES=16 FFT_BANKED=1 flip-equiv`` compares the ECO's netlist (``build/eco_flip/9_flip.v``)
with the patched RTL, register by register with ``scan_en`` held low::

   Verdict: EQUIVALENT (exit 0)

It took 14 s. The sign-off's own ``equiv`` check, against the patched RTL synthesized again, passed
too (6 of 6 items).

Layouts that decided something
------------------------------

Three ECO layouts were made, each from the plan of the one before with the fix that its checks
called for. All came from the same patched netlist.

- First layout, 381 cells added. A sign-off run of its layout and timing checks (``--only`` frozen,
  structure, crossings, electrical, slack, clocks and the rest of those groups) passed all but
  electrical and goals: the copied cones put 9 to 11 loads on seven nets, the worst ``frame[32]`` Q
  with 11 against Liberty's 8. Its equivalence proof passed.
- Second layout, 388 cells added, with the fanout buffers. Its whole sign-off passed every layout,
  timing and equivalence check, and failed bench, coverage, mutants, gatesim, power, ir, goals and
  record, since that run still read release 2.1's testbench (the patched bench came later). The
  clock check on that run's parasitics passed but showed the shift and capture modes' rising edge
  spread by 0.523 ns by midpoint, against 0.298 ns in release 2.1: ``search_flip`` had joined a
  ring clock leaf that feeds the inferred clock gates, ahead of their trees, so it was the earliest
  core_clk sink in test mode. A closing run on this layout was stopped.
- Third layout, the release. The plan takes only leaves that drive no clock gate, and
  ``search_flip`` sits on leaves of ring flops. The spread is back to 0.298 ns, and hold at the fast
  corner went from +0.085 to +0.106 ns.

The closing run (``signoff run signoff/badalona_acq_lanes16_flip.toml --record``, 49 minutes at
``-j 8``) on the third layout::

   PASS  frozen       9 of 9 items passed, 249 s
   PASS  mutants      2 of 2 items passed, 1824 s
   PASS  drc          3 of 3 items passed, 2911 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS badalona_acq_lanes16_flip: 30 passed; not applicable: rebuilt, levels, faults, record

Its DRC ran the kit's 863 rules with the extra ones, with no marker, and LVS passed 25 of 25.

``--release``, run once after it (25 minutes), passed too, with record 21 of 21 against those rows
(the sign-off runs the main deck alone under ``--release``, 591 rules)::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS badalona_acq_lanes16_flip: 31 passed; not applicable: rebuilt, levels, faults

``[frozen]`` lists the 10 removed cells and the 36 added flops under ``except``, and the check gave
cells added 388, removed 10, resized 0, moved 0, and 751 nets rerouted, with no wire changed on
TopMetal1 or TopMetal2. The record run wrote the configuration's rows in ``runs/signoff.csv``.

Before and after
----------------

Release 2.1's figures come from ``runs/release_2_1.rst``; release 2.2's from the closing run and
from ``make LANES=16 FFT_BANKED=1 flip-checks`` on its layout and parasitics.

========================================================  ==========================  ==========================
figure                                                    release 2.1                 release 2.2
========================================================  ==========================  ==========================
setup slack, func, slow                                   +0.846 ns                   +0.757 ns
hold slack, fast                                          +0.106 ns                   +0.106 ns
core_clk insertion, slow, rise and fall (every mode)      2.858 ns, 3.357 ns          2.858 ns, 3.357 ns
core_clk skew by midpoint, rise and fall                  0.298 ns, 0.293 ns          0.298 ns, 0.293 ns
full-search standard-cell power, typical                  49.45 mW                    49.635 mW (+0.37%)
capture and armed idle against full search                9.2%, 5.9%                  9.4%, 6.0%
SRAM enabled or clocked in idle                           none                        none
flops behind a clock gate                                 92.9%                       92.7%
hold buffers, share of standard-cell area                 1.51%                       1.50%
drop at 1.25 times full search, VDD and VSS               0.377%, 0.512%              0.379%, 0.514%
the same, worst with one pair unbonded                    0.469%, 0.588%              0.471%, 0.590%
sign-off drop at full search                              0.303%, 0.415%              0.305%, 0.416%
pad straps                                                12 of 12                    12 of 12
scan flops, chain lengths                                 8,556, 1,068 to 1,075       8,592, 1,068 to 1,075
``scan_en`` settle and hold, every SCE pin, slow          3.125 ns, 1.238 ns          3.154 ns, 1.483 ns
sign-off ``power_mw``                                     51.49 mW                    51.67 mW
standard-cell area, utilization routed                    941,180 um2, 59.8%          946,560 um2, 60.0%
synthesized cells (sign-off size)                         38,365                      38,728
========================================================  ==========================  ==========================

The worst setup path is the same in both, ``u_core.u_sequencer.state[2]`` to ``u_core.u_psum.fft_im[4]``:
the ECO's copied cones load ``state[2]`` with one more gate, placed near the sequencer, and its slack
fell by 0.089 ns. The new cells add 5,380 um2, 0.16 points of the 3.403 mm2 core against the plan's
0.15. The ``scan_en`` hold need rose by 0.245 ns because three of the new leaves hang from level 3
of the tree, two stages nearer the pad than the tree's own leaves; the rule of 2.5 ns still holds.
Power rose by 0.18 mW, in the partial-sum store (+0.073 mW), the sequencer (+0.064 mW) and the clock
network (+0.036 mW), which take the new registers, and the ungated ones raise armed idle by 0.08 mW.

The views check's failing cases ran on copies of release 2.2's views (``make ... handoff-fails`` with
the ECO's views, now part of ``flip-handoff``): a netlist without ``ring_latch``, an empty typical
SPEF, a missing LEF, a missing and a swapped capture-mode Liberty view each failed for its own
reason, for example::

   HANDOFF FAIL: badalona_acq.v: lacks signal port ring_latch
   HANDOFF FAIL: badalona_acq_capture_slow_1p08V_125C.lib: library badalona_acq_shift_slow_1p08V_125C, not badalona_acq_capture_slow_1p08V_125C of capture mode

Picture
-------

``make LANES=16 FFT_BANKED=1 picture-flip`` draws the layout with the 388 new cells in red
(``doc/images/lanes16_flip_cells.png``). They lie in one strip left of the core's centre, between
the west column of partial-sum SRAMs and the FFT, beside the logic that they join.

.. image:: ../doc/images/lanes16_flip_cells.png
   :width: 400

Not done
--------

- The plan copies each cone whole from the patched netlist, with the logic that it shares with
  release 2.1's own (the decode of the sequencer's state, the pass counter's compare), so 307 of
  the 388 cells repeat logic that the layout already holds. No sharing with existing gates was
  tried.
- The second layout was rebuilt once more in a folder of its own from the committed scripts
  (``make ... FLIP=build/eco_flip_repro flip-gds flip-equiv``): its DEF and netlist came out byte for
  byte, and its GDS equal by ``strmcmp``. The third layout has been rebuilt only as the release
  itself.
