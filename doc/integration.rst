Integration notes
=================

Badalona-ACQ is delivered as a complete pad-ring die, ``badalona_acq``, 2,570.4 um square with its seal
ring and fill, in two grades from one RTL, set by the define ``ACQ_LANES``: release 1.4 (8 lanes) and
release 2.4 (16 lanes, with banked FFT delay lines and the flip point). Both are laid out by the same
scripts in the same outline, with straps from every core supply pad to its core ring drawn as a
metal-only ECO (``runs/pad_straps.rst``). These notes cover what the board and the chip integration
need beyond ``doc/interface.rst``. The Grades table gives each release's figures from
``runs/release_2_4.rst``. The sections after it explain the rules and views with the 8-lane figures
of release 1.2 (``runs/release_1_2.rst``), whose layout came from the same scripts and RTL before the
mends, unless a line says otherwise.

Grades
------

``make`` builds release 1.4 into ``build/flow/`` and ``build/eco_straps/``, and ``make LANES=16
FFT_BANKED=1`` builds release 2.4 into ``build/lanes16_flip/``. Both are the same die for the board
and the chip: the same outline, seal ring, pads and pinout, macros and their places, power grid and
pad straps, supplies, clocks, modes, SDC and board rules. A grade's pinout is written from its own
database and must equal ``doc/pinout.rst`` (``make LANES=16 FFT_BANKED=1 pinout-grades``;
``pinout-grades-fails`` swaps two pads and requires the failure). ``make handoff`` and ``make LANES=16
FFT_BANKED=1 handoff handoff-reports`` write the views into ``build/handoff/`` and
``build/handoff_lanes16_flip/`` under the same file names, the latter with the power reports of its
three bench runs and its drop reports in ``reports/``. What differs:

===========================================  ==========================  ==========================
item                                         8 lanes, release 1.4        16 lanes, release 2.4
===========================================  ==========================  ==========================
``ID`` register                              0xBA0C0108                  0xBA0C0210
code offsets in a pass (``LANES``)           8                           16
``SEARCH_PASSES``, range and reset value     1 to 256, 256               1 to 128, 128
``SEARCH_FLIP``                              none (0x07 unmapped)        1 to 127, reset 64
2,048 offsets, searches in a sequence        1,048,576 cycles            524,288 cycles
2,048 offsets, command to result, at most    1,053,030 cycles            528,742 cycles
full-search power, typical (all, cells)      54.76 mW, 53.25 mW          51.75 mW, 49.61 mW
capture and armed idle against full search   8.8%, 5.6%                  9.5%, 6.1%
drop at 1.25 times full-search power         0.426% VDD, 0.584% VSS      0.369% VDD, 0.483% VSS
the same, worst with one pair unbonded       0.545% VDD, 0.652% VSS      0.492% VDD, 0.556% VSS
sign-off's static drop at full search        0.342% VDD, 0.473% VSS      0.297% VDD, 0.392% VSS
scan flops, chain lengths                    8,152, 1,017 to 1,024       8,592, 1,072 to 1,077
``scan_en`` settle and hold (tester rule)    10 ns, 2.5 ns               10 ns, 2.5 ns
``scan_en`` needs, slow corner               8.549 ns, 1.274 ns          2.889 ns, 1.112 ns
setup slack, func, slow                      +0.951 ns                   +0.919 ns
hold slack, fast                             +0.096 ns                   +0.108 ns
core_clk insertion, slow, rise and fall      2.619 ns, 3.171 ns          2.745 ns, 3.316 ns
the same with the GDS's fill, grounded       2.737 ns, 3.318 ns          2.906 ns, 3.450 ns
core_clk skew by midpoint, rise and fall     0.412 ns, 0.348 ns          0.298 ns, 0.294 ns
logic cells (sign-off size)                  33,556                      36,400
===========================================  ==========================  ==========================

Power comes from ``make power-ratio`` on each routed netlist, the drop from ``make straps-ir
straps-unbonded``, timing from each grade's sign-off (``signoff/badalona_acq_straps.toml`` and
``signoff/badalona_acq_lanes16_flip.toml``), the clock figures from ``make clock-tree-signoff`` on
that run's parasitics and from ``make clock-tree-fill`` (``runs/fill_parasitics.rst``), and the
``scan_en`` figures from ``make scan-enable-arrival``.

- Host software tells the grades apart by ``ID`` bits [7:0], which give ``LANES``, and bits [15:8],
  the version. It must keep ``SEARCH_PASSES`` within 2048 / ``LANES``. ``SEARCH_FLIP`` at 0x07 sets
  the flip point of release 2.4 (reset 64). Host software that never writes it sees no other change.
- A tester program must shift at least the longest chain, 1,077 cycles for release 2.4 and 1,024 for
  release 1.4. Scan patterns must come from the release's own netlist, since the chains' order
  follows the placement.
- The timing figures with the GDS's metal fill treat the fill as grounded, which overstates the
  floating fill of the masks. The hand-off SPEF holds no fill.

Earlier releases (1.2 to 2.2) and their figures are in ``doc/releases.rst``.

Pads and supplies
-----------------

The die has 52 pads: 32 signal pads and 20 supply pads. ``doc/pinout.rst`` gives each pad's side,
position counted counter-clockwise from the southwest corner, bond pad centre, pad cell and net. It is
written from the routed layout by ``make pinout``. In that order:

=====  =====================================================================================
side   pads
=====  =====================================================================================
south  core_clk, scan_out[0], VDD, VSS, scan_out[1], scan_out[2], IOVDD, IOVSS, scan_out[3],
       scan_out[4], scan_out[5], VDD, VSS, scan_out[6], scan_out[7]
east   scan_in[0], scan_in[1], scan_in[2], VDD, VSS, scan_in[3], scan_in[4], scan_in[5], IOVDD,
       IOVSS, scan_in[6], scan_in[7], scan_en, test_mode
north  frontend_enable, done, VSS, VDD, ring_out, IOVSS, IOVDD, ring_latch, VSS, VDD, ring_in,
       ring_clk
west   sample_q[1], sample_q[0], sample_i[1], IOVSS, IOVDD, sample_i[0], sample_clk, VSS, VDD,
       capture_trigger, rst_n
=====  =====================================================================================

==========  ======  ==========  ==============================================
supply      pads    voltage     pad cell
==========  ======  ==========  ==============================================
VDD, VSS    6 + 6   1.2 V       sg13g2_IOPadVdd, sg13g2_IOPadVss (core)
IOVDD,      4 + 4   3.3 V       sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss (pad ring)
IOVSS
==========  ======  ==========  ==============================================

Each core supply pad has a strap of its own from its core-side pin to its core ring, so the core
does not depend on the pad ring's rails for its current. All six core pairs should be bonded. With any
one pair left unbonded the static drop at 1.25 times full-search power stays at or below 0.571% on VDD
and 0.595% on VSS, against 2% (``make straps-unbonded``, ``doc/power.rst``), so a single unbonded pair,
or a single failed bond, is tolerated. Cases with two pairs unbonded were not run. Inputs use
sg13g2_IOPadIn. Outputs use sg13g2_IOPadOut16mA, whose delay tables cover the board load of up to
10 pF, above the cell's own capacitance limit of 2.1 pF. Total power is 54.83 mW in full search,
4.57 mW in capture and 2.95 mW armed at the typical corner (``doc/power.rst``).

Board
-----

- ``core_clk`` comes from a 102.4 MHz oscillator. ``sample_clk`` and ``ring_clk`` are asynchronous to it
  and to each other. ``ring_clk`` must run whenever the part is in use, because status and results reach
  the ring registers only through it.
- ``sample_i`` and ``sample_q`` must be valid at most 110 ns after the rising ``sample_clk`` edge that
  launches them. ``ring_in`` and ``ring_latch`` must be valid at most 45 ns after the rising ``ring_clk``
  edge. ``ring_out``, ``done`` and ``frontend_enable`` are valid at most 60 ns after it (an output
  delay of 40 ns), into up to 10 pF.
- ``capture_trigger`` and ``rst_n`` are asynchronous. ``rst_n`` must stay low for at least 1 us with all
  three clocks running.
- ``test_mode`` and ``scan_en`` must be tied low on a production board. ``scan_out`` then stays low.
- ``core_clk`` must reach its pad with a transition of at most 3.5 ns (10 to 90% of IOVDD), as
  derived under "Core clock".
- The ring can be daisy-chained with the front-end's: ``ring_out`` of one part drives ``ring_in`` of
  the next, and ``ring_latch`` and ``ring_clk`` are shared. A part that follows on the ring must take
  ``ring_in`` up to 60 ns after the rising ``ring_clk`` edge.

Test access
-----------

In test mode all three domains run on ``core_clk`` at up to 25 MHz through ``acq_clock_mux``, and the
eight scan chains (1,017 to 1,024 flops) run from ``scan_in[i]`` to ``scan_out[i]``. The reset
synchronizers are bypassed, so ``rst_n`` resets every register directly, and every clock gate follows
``scan_en``. A lockup latch sits wherever a chain passes from one clock tree to another. The memory BIST
is started through the ring in functional mode (command ``BIST``), and its pass and done bits and the
failing macros are read from the ``BIST`` register.

Scan enable
~~~~~~~~~~~

The tester drives ``scan_en`` on the rising edge of ``core_clk``. At the pads, ``scan_en`` must settle
at least 10 ns before a rising ``core_clk`` edge and hold for at least 2.5 ns after it. At 25 MHz it
can therefore change anywhere from 2.5 to 30 ns after an edge, the falling edge included.

Every mode holds ``scan_en`` by case analysis, so the sign-off never times its tree. ``make
scan-enable-arrival`` times it on release 1.1 (``build/eco_straps/9_straps.odb``) with the slow and
the fast SPEF of its sign-off run (``build/signoff/straps/parasitics``), in one timing session per
corner. It reads a copy of ``constraints/capture.sdc`` without the case analysis on ``scan_en`` and
gives ``scan_en`` an input delay of 0 on ``core_clk``, so both pads keep the SDC's board driver and
every arrival counts from the tester's edge. The netlist holds 8,152 scan flops and 116 clock gates
(sg13g2_slgcp_1), and ``scan_en`` reaches the SCE pin of every one of them at both corners. The
target fails on a pin that it does not reach, on a corner report that it cannot read and where the
figures break the rule. ``make scan-enable-arrival-fails`` cuts the SCE pin of the FFT's root clock
gate in a copy of the database and requires that failure. The figures below come from that target,
run on the build of release 1.2's sign-off rather than from a fresh clone:

==============================  ==========  ==========  ===========  ===========
figure                          scan flops  scan flops  clock gates  clock gates
                                slow        fast        slow         fast
==============================  ==========  ==========  ===========  ===========
``scan_en``, latest arrival     9.252 ns    3.397 ns    9.203 ns     3.361 ns
``scan_en``, earliest arrival   0.476 ns    0.185 ns    3.075 ns     1.151 ns
``core_clk``, earliest arrival  2.102 ns    0.900 ns    0.648 ns     0.268 ns
``core_clk``, latest arrival    2.727 ns    1.157 ns    2.273 ns     0.985 ns
setup time, largest             0.617 ns    0.205 ns    0.483 ns     0.146 ns
hold time, largest              -0.257 ns   -0.104 ns   -0.084 ns    -0.032 ns
setup slack at 40 ns            +32.294 ns  +37.119 ns  +31.353 ns   +36.781 ns
settle before the edge, by pin  7.706 ns    2.881 ns    8.647 ns     3.219 ns
hold after the edge, by pin     1.773 ns    0.826 ns    -1.082 ns    -0.204 ns
==============================  ==========  ==========  ===========  ===========

The settle time over all 8,268 pins is the latest ``scan_en`` arrival, less the earliest ``core_clk``
arrival at those registers, plus the largest setup time and the 0.3 ns setup uncertainty. At the slow
corner that is 9.252 - 0.648 + 0.617 + 0.3 = 9.521 ns. The hold time is the latest ``core_clk``
arrival, less the earliest ``scan_en`` arrival, plus the largest hold time and the 0.05 ns hold
uncertainty, 2.727 - 0.476 - 0.084 + 0.05 = 2.217 ns. The fast corner needs 3.634 and 0.990 ns, so
the slow corner binds both, and the rule rounds its 9.521 and 2.217 ns up to 10 and 2.5 ns. Taken
pin by pin, with each register's own clock and checks, the timer needs less, 8.647 ns before the
edge at the FFT's root gate and 1.773 ns after it. The hold time is set by one scan flop,
``u_core.u_fft.u_stage1.line_re[45][1]``, whose SCE pin sits on the pad cell's output net itself.

The tree behind the pad cell is a chain of up to 20 buffers and inverters of the smallest drive, and
the pad cell passes a fall more slowly than a rise (late arrival at its core-side pin 1.222 against
0.563 ns at the slow corner). The latest arrival, 9.252 ns, is 95% of the 9.765625 ns func period.
Switching on a func edge, ``scan_en`` would keep 1.119 ns of setup slack pin by pin and 0.245 ns by
the bound above, so a scan enable that changed at speed would have little margin. In func mode
``scan_en`` is tied low and nothing is timed through it.

Views
-----

``make handoff`` writes every view of the die into ``build/handoff/`` from the release database
(``build/eco_straps/9_straps``, the layout of release 1.1) and its GDS. It checks that they all name
the same 52 pads and 32 signal ports with the same directions and that each Liberty view holds the
library of its own mode and corner (22 views in all).
``make signoff`` runs it before the sign-off. ``runs/handoff_views.rst`` describes how each view is
made.

=========================  ======================================  ======================================
view                       file                                    contents
=========================  ======================================  ======================================
GDS                        ``badalona_acq.gds``                    layout with seal ring and fill
LEF abstract               ``badalona_acq.lef``                    outline, 52 bond pad pins on
                                                                   TopMetal2, obstructions elsewhere
netlist                    ``badalona_acq.v``                      routed netlist without supplies
netlist with supplies      ``badalona_acq_pg.v``                   adds VDD, VSS, IOVDD, IOVSS
Liberty, func mode         ``badalona_acq_CORNER.lib``             one per corner, one session each
Liberty, test modes        ``badalona_acq_shift_CORNER.lib``,      one per mode and corner, one session
                           ``badalona_acq_capture_CORNER.lib``     each
SPEF, one per corner       ``badalona_acq_CORNER.spef``            capacitance scaled as the sign-off's
SDC, one per mode          ``func.sdc``, ``shift.sdc``,            as the sign-off reads them
                           ``capture.sdc``
SDC of the Liberty views   ``func_liberty.sdc``,                   each mode's SDC without the board
                           ``shift_liberty.sdc``,                  drivers
                           ``capture_liberty.sdc``
=========================  ======================================  ======================================

Setup arcs of inputs that the SDC bounds with ``set_max_delay -ignore_clock_latency`` come from a model
written with ideal clocks (see "Port budgets"). Each such arc carries a comment that names
``scripts/ideal_clock_arcs.py``.

``make handoff-compare`` writes release 1.1's views again from the same database, as release 1.1 wrote
them (Liberty views of the func mode alone, with the arcs as the model wrote them), and compares each
view of the hand-off with its namesake byte for byte:

- The GDS, the LEF abstract, both netlists, the three SPEF files, the three mode SDC files and
  ``func_liberty.sdc`` are the same.
- The three func Liberty views differ in eight setup arcs each and in nothing else: ``capture_trigger``,
  ``rst_n`` at each of its three clocks, and ``scan_in[0]`` to ``scan_in[3]``.
- The six Liberty views of the shift and capture modes, ``shift_liberty.sdc`` and
  ``capture_liberty.sdc`` are new.

Release 1.1's views differ from release 1.0's on three pad nets beside the straps, by at most 2.7 ps
(``runs/pad_straps.rst``).

Corners and modes
-----------------

==================  =======  =======  ============  ===================================
corner              VDD      IOVDD    temperature   RC (capacitance scale)
==================  =======  =======  ============  ===================================
slow_1p08V_125C     1.08 V   3.0 V    125 C         1.12
typ_1p20V_25C       1.20 V   3.3 V    25 C          1.00
fast_1p32V_m40C     1.32 V   3.6 V    -40 C         0.88
==================  =======  =======  ============  ===================================

=======  ===========================================  ==========================================
mode     clocks                                       use
=======  ===========================================  ==========================================
func     core_clk 9.765625 ns, sample_clk 244.14 ns,  normal operation
         ring_clk 100 ns
shift    core_clk 40 ns, all domains on it            scan shift, ``scan_en`` high
capture  core_clk 40 ns, all domains on it            scan capture, ``scan_en`` low
=======  ===========================================  ==========================================

Every mode has 0.3 ns of setup and 0.05 ns of hold uncertainty and a 5% early and late derate. The
crossings between the func clocks are bounded by ``set_max_delay 9.7 -ignore_clock_latency``, each with
its reason in ``constraints/func.sdc``.

Timing at hand-off
------------------

Worst slack of the sign-off's slack check in the closing run (``build/signoff/full/timing``), over
setup, recovery and latch checks for the setup column:

=======  ===========  ==========================================================  ======================================================
mode     corner       setup                                                       hold
=======  ===========  ==========================================================  ======================================================
func     slow         +0.800 ns, FFT rotator ``factor_sum[1]`` to                 +0.319 ns, capture ``din[52]`` to SRAM u_cap0
                      ``product_re[25]``                                          ``A_DIN[52]``
func     fast         +3.793 ns, capture ``din[10]`` to lockup latch              +0.109 ns, ring ``copy_mag[5][12]`` to the scan input
                      ``scan_lockup_2_5``                                         of ``copy_mag[4][14]``
shift    slow         +1.792 ns, recovery from ``rst_n`` at the partial-sum       +0.319 ns, as func
                      store
shift    fast         +6.322 ns, as slow                                          +0.109 ns, as func
capture  slow         +1.792 ns, as shift                                         +0.318 ns, as func
capture  fast         +6.322 ns, as shift                                         +0.109 ns, as func
=======  ===========  ==========================================================  ======================================================

Core clock
~~~~~~~~~~

Every flop, lockup latch and SRAM clock pin on ``core_clk`` is a sink of its tree, 7,498 in func and
8,179 in shift and capture. ``make clock-tree-signoff`` reads both edges at each sink on release 1.1
(``build/eco_straps/9_straps.odb``) with the slow and the fast SPEF of its sign-off run
(``build/signoff/straps/parasitics``), one timing session per corner. At the slow corner the tree
must keep the rising edge within 3.5 ns of insertion and each edge within 0.6 ns of skew, by the
midpoint of early and late arrival at each sink (``doc/plan.rst``). The fast corner is reported,
and the pulse widths are checked at both. All figures below come from that run.

====================================  ==============  ==============  ==============  ==============
figure                                func, slow      shift and       func, fast      shift and
                                                      capture, slow                   capture, fast
====================================  ==============  ==============  ==============  ==============
insertion, rising edge                2.727 ns        2.727 ns        1.158 ns        1.158 ns
insertion, falling edge               3.271 ns        3.325 ns        1.402 ns        1.402 ns
skew, rising edge, midpoint           0.339 ns        0.339 ns        0.139 ns        0.139 ns
skew, rising edge, late arrival       0.356 ns        0.356 ns        0.146 ns        0.146 ns
skew, rising edge, late minus early   0.634 ns        0.634 ns        0.261 ns        0.261 ns
skew, falling edge, midpoint          0.264 ns        0.316 ns        0.130 ns        0.130 ns
skew, falling edge, late arrival      0.277 ns        0.331 ns        0.136 ns        0.136 ns
skew, falling edge, late minus early  0.618 ns        0.673 ns        0.278 ns        0.278 ns
distortion at the pad cell's output   0.611 ns        0.611 ns        0.254 ns        0.254 ns
distortion at the sinks               0.470 to        0.470 to        0.198 to        0.198 to
                                      0.624 ns        0.703 ns        0.263 ns        0.295 ns
shortest high time                    5.018 ns        20.135 ns       4.942 ns        20.060 ns
shortest low time                     3.947 ns        18.964 ns       4.490 ns        19.568 ns
least margin over the minimum pulse   3.691 ns, low   18.699 ns, low  4.394 ns, low   19.469 ns, low
width
====================================  ==============  ==============  ==============  ==============

Both edges stay within 0.6 ns in every mode. The widest spread is that of the rising edge, 0.339 ns
from ``scan_lockup_0_1/GATE_N`` to ``u_core.u_capture.u_cap1.dout[6]``, and the falling edge spreads
0.316 ns in shift and capture. The late arrival alone gives 13 to 17 ps more. The late-minus-early
spread takes the early arrival at one sink against the late arrival at another, so the derates of
the path that every sink shares from the pad enter it in full, and it is shown for comparison only.

The core_clk pad cell (sg13g2_IOPadIn) passes a rise in 0.152 to 0.168 ns and a fall in 0.757 to
0.864 ns at the slow corner, into the 0.050 pF of its output net. The falling edge therefore leaves
the pad cell 0.611 ns after the rising edge (0.578 ns early, 0.644 ns late), and 0.254 ns at the
fast corner. The tree adds to this or takes a little back, so over the sinks the distortion lies
between 0.470 and 0.703 ns. The shortest high and low time at each sink are taken from the period
with the worst pair of arrivals (the late rise and the early fall for a high pulse, and the reverse
for a low one), with no credit for the shared path. The minimum pulse width comes from each cell's
Liberty table at the sink's own clock transition. At the slow corner the scan flops need at most
0.24 ns high and 0.28 ns low, the lockup latches 0.20 ns low and the SRAM clock pins 0.4 ns high
(0.12 ns at the fast corner), and their Liberty gives no other pulse a minimum. Every pulse keeps at
least 3.691 ns over its minimum, at ``u_core.u_sequencer.cycle[2]`` in func (3.960 ns against
0.269 ns).

The sign-off's ``clock_skew_ns`` of 0.728 ns takes each register at the edge that opens it, so it
sets the seven scan lockup latches, which open on the falling edge of ``GATE_N``, against the flops'
rising edge, and counts the pad's distortion as skew. The check prints this measure too, 0.730 ns
in shift and capture (``root_capture`` at 2.241 ns to the fall at ``scan_lockup_0_0/GATE_N`` at
2.971 ns) and 0.684 ns in func, where three of the latches are on core_clk. ``make clock-skew-steps``
gives 0.728 ns with OpenROAD's timer and the steps between this measure and ours, which
``runs/clock_tree.rst`` explains. The sign-off sets no limit on this figure, and its clock check
passes in every mode and corner, with a port register skew of at most 0.169 ns.

The board must drive ``core_clk`` with a transition of at most 3.5 ns at the pad, measured from 10
to 90% of IOVDD. This is the pad pin's own ``max_transition`` and the last row of its tables. The
pad cell's rise delay and its falling output transition do not change with the transition at the
pad, while its fall delay grows with it (slow Liberty, at 0.050 pF):

==================  ===========  ===========  ============  ========================
transition at pad   rise delay   fall delay   distortion    later fall, 1.05 derate
==================  ===========  ===========  ============  ========================
0.411 ns (SDC)      0.162 ns     0.825 ns     0.663 ns      0
0.60 ns             0.162 ns     0.903 ns     0.740 ns      +0.081 ns
1.20 ns             0.162 ns     1.226 ns     1.064 ns      +0.421 ns
2.40 ns             0.162 ns     1.867 ns     1.704 ns      +1.094 ns
3.50 ns             0.162 ns     2.435 ns     2.273 ns      +1.690 ns
==================  ===========  ===========  ============  ========================

A slower edge thus delays the falling edge by the same amount at every sink and leaves both
spreads as they are. That delay comes out of two margins, and the smaller one binds: the least low
pulse margin of 3.691 ns, and the least slack of a path that the falling edge launches or captures,
9.006 ns (a lockup latch into the ring in func, bounded by ``set_max_delay`` without clock latency,
and 16.799 ns in shift). At 3.5 ns the fall comes 1.690 ns later than with the SDC's board driver,
which leaves a low time of about 2.26 ns at the worst sink against its 0.27 ns minimum. The margins
would allow a slower edge than the tables cover, so the tables' end sets the rule. The fast Liberty
gives 1.825 ns at 3.5 ns against a margin of 4.394 ns. The rule covers timing alone, and how the
input buffer takes noise on a slow edge is not in its Liberty and was not checked.

Port budgets
~~~~~~~~~~~~

``make handoff-budgets`` reads each Liberty view, three modes at three corners, in a top of its own and
compares it with flat timing of the routed die on that corner's SPEF, with that corner's cell, pad and
SRAM libraries and that mode's SDC from the sign-off's configuration. Every run has a session of its
own, because with two corners loaded every cell takes its delays from the library read last. Every
signal port is compared except the mode's clocks (``core_clk``, ``sample_clk`` and ``ring_clk`` in func,
``core_clk`` in shift and capture), on its worst path and on its worst path to or from each clock.
The target fails where a view reads more than 10 ps more slack than flat timing, or has no arc where
flat timing has a path, and stops on a run that it cannot read.

The model writer takes the clock's arrival at the capturing register off every input setup arc. The
top adds the arrival back where it counts clock latency, but not under the bounds set with
``set_max_delay 9.7 -ignore_clock_latency``: those from ``capture_trigger`` and ``rst_n`` in every
mode, and those between the func clocks, which time ``scan_in[0]`` to ``scan_in[3]`` in func mode
because their chains begin in the sample domain. Release 1.1's func views were optimistic there by
that arrival. Each timing session now writes a second model with ideal clocks, and
``scripts/ideal_clock_arcs.py`` puts the setup arcs of those inputs from it into the view. Hold arcs keep
the arrival, as flat timing does. The replaced arcs read 1 to 13 ps pessimistic, because the ideal
clock reaches the register with no transition, where its setup time is slightly longer (0.39 against
0.38 ns at the first synchronizer stage of ``capture_trigger``, slow corner). ``make
handoff-budgets-fails`` writes the views as release 1.1 did and requires the failure::

   BUDGETS FAIL: capture_trigger input setup func slow_1p08V_125C: view optimistic by 1.188 ns

View - flat in ns at the slow, typical and fast corners, on the worst path to each clock:

========================  ==============  ===========================  ===========================
input setup               mode            arcs as the model wrote      arcs with ideal clocks
                                          them
========================  ==============  ===========================  ===========================
capture_trigger           func            +1.188, +0.762, +0.512       -0.012, -0.006, -0.003
rst_n at core_clk         func            +1.907, +1.210, +0.825       -0.012, -0.006, -0.003
rst_n at sample_clk       func            +1.338, +0.850, +0.564       -0.008, -0.004, -0.002
rst_n at ring_clk         func            +1.976, +1.266, +0.855       -0.007, -0.003, -0.001
scan_in[0] to scan_in[3]  func            +1.336 to +1.339, +0.849     -0.012 to -0.013, -0.005 to
                                          to +0.851, +0.563 to +0.565  -0.007, -0.003
capture_trigger           shift, capture  +1.948, +1.239, +0.837       -0.012, -0.006, -0.003
rst_n                     shift, capture  +2.153, +1.389, +0.940       -0.013, -0.006, -0.003
========================  ==============  ===========================  ===========================

Worst slack in ns, from that target on release 1.1 (``build/eco_straps/9_straps``). Rows where every
column reads none are left out: ``scan_en`` and ``test_mode``, held by case analysis in every mode,
``scan_out`` in func mode, which ``scan_en`` holds low, ``sample_clk`` and ``ring_clk`` in the test
modes, where the clock muxes pass ``core_clk``, and the hold rows of ``capture_trigger``, ``rst_n`` and,
in func mode, ``scan_in[0]`` to ``scan_in[3]``, whose hold checks are false paths.

Func mode, slow corner, ``slow_1p08V_125C``:

===============  ============  ==================  ========  ========  ===========  ===============
port             check         flat, board driver  flat      view      view - flat  view, no derate
===============  ============  ==================  ========  ========  ===========  ===============
capture_trigger  input setup   +8.221              +8.647    +8.635    -0.012       +8.635
ring_in          input setup   +51.372             +51.536   +51.536   +0.000       +51.536
ring_in          input hold    +1.453              +1.534    +1.534    +0.000       +1.534
ring_latch       input setup   +45.683             +45.848   +45.848   +0.000       +45.848
ring_latch       input hold    +0.933              +1.015    +1.015    +0.000       +1.015
rst_n            input setup   +5.747              +6.092    +6.084    -0.008       +6.084
sample_i[0]      input setup   +130.120            +130.286  +130.286  +0.000       +130.286
sample_i[0]      input hold    +2.005              +2.082    +2.082    +0.000       +2.082
sample_i[1]      input setup   +129.868            +130.035  +130.035  +0.000       +130.035
sample_i[1]      input hold    +2.334              +2.412    +2.412    +0.000       +2.412
sample_q[0]      input setup   +130.062            +130.230  +130.230  +0.000       +130.230
sample_q[0]      input hold    +2.162              +2.241    +2.241    +0.000       +2.241
sample_q[1]      input setup   +130.699            +130.864  +130.864  +0.000       +130.864
sample_q[1]      input hold    +1.704              +1.778    +1.778    +0.000       +1.778
scan_in[0]       input setup   +2.468              +2.894    +2.881    -0.013       +2.881
scan_in[1]       input setup   +2.515              +2.942    +2.929    -0.013       +2.929
scan_in[2]       input setup   +2.590              +3.016    +3.004    -0.012       +3.004
scan_in[3]       input setup   +2.619              +3.045    +3.032    -0.013       +3.032
scan_in[4]       input setup   +4.571              +4.736    +4.736    +0.000       +4.736
scan_in[4]       input hold    +0.869              +0.952    +0.952    +0.000       +0.952
scan_in[5]       input setup   +4.744              +4.908    +4.908    +0.000       +4.908
scan_in[5]       input hold    +0.646              +0.727    +0.727    +0.000       +0.727
scan_in[6]       input setup   +4.660              +4.824    +4.824    +0.000       +4.824
scan_in[6]       input hold    +0.681              +0.762    +0.762    +0.000       +0.762
scan_in[7]       input setup   +4.526              +4.692    +4.692    +0.000       +4.692
scan_in[7]       input hold    +0.779              +0.863    +0.863    +0.000       +0.863
done             output setup  +50.571             +50.915   +50.908   -0.007       +51.327
done             output hold   +7.702              +7.443    +7.442    -0.001       +7.837
frontend_enable  output setup  +50.149             +50.492   +50.486   -0.006       +50.924
frontend_enable  output hold   +7.974              +7.714    +7.714    +0.000       +8.122
ring_out         output setup  +50.636             +50.980   +50.973   -0.007       +51.388
ring_out         output hold   +7.346              +7.087    +7.086    -0.001       +7.462
===============  ============  ==================  ========  ========  ===========  ===============

Func mode, typical corner, ``typ_1p20V_25C``:

===============  ============  ==================  ========  ========  ===========  ===============
port             check         flat, board driver  flat      view      view - flat  view, no derate
===============  ============  ==================  ========  ========  ===========  ===============
capture_trigger  input setup   +8.777              +9.050    +9.044    -0.006       +9.044
ring_in          input setup   +52.668             +52.782   +52.782   +0.000       +52.782
ring_in          input hold    +0.853              +0.903    +0.903    +0.000       +0.903
ring_latch       input setup   +49.168             +49.282   +49.282   +0.000       +49.282
ring_latch       input hold    +0.526              +0.577    +0.577    +0.000       +0.577
rst_n            input setup   +7.252              +7.462    +7.458    -0.004       +7.458
sample_i[0]      input setup   +131.537            +131.652  +131.652  +0.000       +131.652
sample_i[0]      input hold    +1.220              +1.270    +1.270    +0.000       +1.270
sample_i[1]      input setup   +131.426            +131.541  +131.541  +0.000       +131.541
sample_i[1]      input hold    +1.392              +1.442    +1.442    +0.000       +1.442
sample_q[0]      input setup   +131.546            +131.660  +131.660  +0.000       +131.660
sample_q[0]      input hold    +1.279              +1.330    +1.330    +0.000       +1.330
sample_q[1]      input setup   +131.940            +132.056  +132.056  +0.000       +132.056
sample_q[1]      input hold    +0.975              +1.023    +1.023    +0.000       +1.023
scan_in[0]       input setup   +4.276              +4.548    +4.542    -0.006       +4.542
scan_in[1]       input setup   +4.304              +4.576    +4.571    -0.005       +4.571
scan_in[2]       input setup   +4.346              +4.619    +4.613    -0.006       +4.613
scan_in[3]       input setup   +4.362              +4.635    +4.628    -0.007       +4.628
scan_in[4]       input setup   +5.571              +5.685    +5.685    +0.000       +5.685
scan_in[4]       input hold    +0.463              +0.514    +0.514    +0.000       +0.514
scan_in[5]       input setup   +5.624              +5.737    +5.737    +0.000       +5.737
scan_in[5]       input hold    +0.361              +0.411    +0.411    +0.000       +0.411
scan_in[6]       input setup   +5.572              +5.685    +5.685    +0.000       +5.685
scan_in[6]       input hold    +0.389              +0.439    +0.439    +0.000       +0.439
scan_in[7]       input setup   +5.514              +5.627    +5.627    +0.000       +5.627
scan_in[7]       input hold    +0.428              +0.479    +0.479    +0.000       +0.479
done             output setup  +54.121             +54.330   +54.329   -0.001       +54.585
done             output hold   +4.512              +4.353    +4.353    +0.000       +4.585
frontend_enable  output setup  +53.850             +54.059   +54.058   -0.001       +54.327
frontend_enable  output hold   +4.684              +4.525    +4.525    +0.000       +4.766
ring_out         output setup  +54.130             +54.340   +54.338   -0.002       +54.593
ring_out         output hold   +4.316              +4.158    +4.158    +0.000       +4.379
===============  ============  ==================  ========  ========  ===========  ===============

Func mode, fast corner, ``fast_1p32V_m40C``:

===============  ============  ==================  ========  ========  ===========  ===============
port             check         flat, board driver  flat      view      view - flat  view, no derate
===============  ============  ==================  ========  ========  ===========  ===============
capture_trigger  input setup   +9.111              +9.309    +9.306    -0.003       +9.306
ring_in          input setup   +53.384             +53.480   +53.480   +0.000       +53.480
ring_in          input hold    +0.558              +0.589    +0.589    +0.000       +0.589
ring_latch       input setup   +51.065             +51.161   +51.161   +0.000       +51.161
ring_latch       input hold    +0.317              +0.348    +0.348    +0.000       +0.348
rst_n            input setup   +8.070              +8.203    +8.201    -0.002       +8.201
sample_i[0]      input setup   +132.321            +132.417  +132.417  +0.000       +132.417
sample_i[0]      input hold    +0.822              +0.853    +0.853    +0.000       +0.853
sample_i[1]      input setup   +132.269            +132.365  +132.365  +0.000       +132.365
sample_i[1]      input hold    +0.902              +0.934    +0.934    +0.000       +0.934
sample_q[0]      input setup   +132.343            +132.439  +132.439  +0.000       +132.439
sample_q[0]      input hold    +0.836              +0.867    +0.867    +0.000       +0.867
sample_q[1]      input setup   +132.622            +132.718  +132.718  +0.000       +132.718
sample_q[1]      input hold    +0.603              +0.634    +0.634    +0.000       +0.634
scan_in[0]       input setup   +5.292              +5.489    +5.486    -0.003       +5.486
scan_in[1]       input setup   +5.312              +5.509    +5.506    -0.003       +5.506
scan_in[2]       input setup   +5.337              +5.535    +5.532    -0.003       +5.532
scan_in[3]       input setup   +5.347              +5.544    +5.541    -0.003       +5.541
scan_in[4]       input setup   +6.109              +6.205    +6.205    +0.000       +6.205
scan_in[4]       input hold    +0.262              +0.293    +0.293    +0.000       +0.293
scan_in[5]       input setup   +6.112              +6.208    +6.208    +0.000       +6.208
scan_in[5]       input hold    +0.234              +0.266    +0.266    +0.000       +0.266
scan_in[6]       input setup   +6.078              +6.174    +6.174    +0.000       +6.174
scan_in[6]       input hold    +0.258              +0.290    +0.290    +0.000       +0.290
scan_in[7]       input setup   +6.051              +6.148    +6.148    +0.000       +6.148
scan_in[7]       input hold    +0.277              +0.308    +0.308    +0.000       +0.308
done             output setup  +55.940             +56.073   +56.072   -0.001       +56.245
done             output hold   +2.945              +2.843    +2.843    +0.000       +2.995
frontend_enable  output setup  +55.775             +55.907   +55.906   -0.001       +56.087
frontend_enable  output hold   +3.052              +2.951    +2.950    -0.001       +3.108
ring_out         output setup  +55.963             +56.095   +56.095   +0.000       +56.267
ring_out         output hold   +2.832              +2.731    +2.731    +0.000       +2.878
===============  ============  ==================  ========  ========  ===========  ===============

Shift mode, slow corner, ``slow_1p08V_125C``:

===============  ============  ==================  =======  =======  ===========  ===============
port             check         flat, board driver  flat     view     view - flat  view, no derate
===============  ============  ==================  =======  =======  ===========  ===============
capture_trigger  input setup   +8.221              +8.647   +8.635   -0.012       +8.635
ring_in          input setup   +26.450             +26.613  +26.613  +0.000       +26.613
ring_in          input hold    +1.366              +1.448   +1.448   +0.000       +1.448
ring_latch       input setup   +20.762             +20.925  +20.925  +0.000       +20.925
ring_latch       input hold    +0.846              +0.929   +0.929   +0.000       +0.929
rst_n            input setup   +1.733              +2.078   +2.065   -0.013       +2.065
sample_i[0]      input setup   +26.743             +26.905  +26.905  +0.000       +26.905
sample_i[0]      input hold    +1.162              +1.242   +1.242   +0.000       +1.242
sample_i[1]      input setup   +26.490             +26.655  +26.655  +0.000       +26.655
sample_i[1]      input hold    +1.491              +1.572   +1.572   +0.000       +1.572
sample_q[0]      input setup   +26.684             +26.850  +26.850  +0.000       +26.850
sample_q[0]      input hold    +1.319              +1.401   +1.401   +0.000       +1.401
sample_q[1]      input setup   +27.322             +27.484  +27.484  +0.000       +27.484
sample_q[1]      input hold    +0.861              +0.938   +0.938   +0.000       +0.938
scan_in[0]       input setup   +27.268             +27.434  +27.434  +0.000       +27.434
scan_in[0]       input hold    +0.745              +0.833   +0.833   +0.000       +0.833
scan_in[1]       input setup   +27.313             +27.479  +27.479  +0.000       +27.479
scan_in[1]       input hold    +0.691              +0.776   +0.776   +0.000       +0.776
scan_in[2]       input setup   +27.388             +27.553  +27.553  +0.000       +27.553
scan_in[2]       input hold    +0.625              +0.714   +0.714   +0.000       +0.714
scan_in[3]       input setup   +27.420             +27.586  +27.586  +0.000       +27.586
scan_in[3]       input hold    +0.597              +0.686   +0.686   +0.000       +0.686
scan_in[4]       input setup   +27.247             +27.412  +27.412  +0.000       +27.412
scan_in[4]       input hold    +0.869              +0.952   +0.952   +0.000       +0.952
scan_in[5]       input setup   +27.420             +27.584  +27.584  +0.000       +27.584
scan_in[5]       input hold    +0.646              +0.727   +0.727   +0.000       +0.727
scan_in[6]       input setup   +27.335             +27.500  +27.500  +0.000       +27.500
scan_in[6]       input hold    +0.681              +0.762   +0.762   +0.000       +0.762
scan_in[7]       input setup   +27.202             +27.368  +27.368  +0.000       +27.368
scan_in[7]       input hold    +0.779              +0.863   +0.863   +0.000       +0.863
done             output setup  +20.485             +20.829  +20.822  -0.007       +21.245
done             output hold   +7.781              +7.520   +7.520   +0.000       +7.918
frontend_enable  output setup  +20.062             +20.407  +20.399  -0.008       +20.842
frontend_enable  output hold   +8.052              +7.792   +7.791   -0.001       +8.204
ring_out         output setup  +20.549             +20.894  +20.886  -0.008       +21.306
ring_out         output hold   +7.425              +7.164   +7.164   +0.000       +7.543
scan_out[0]      output setup  +21.422             +21.767  +21.764  -0.003       +22.142
scan_out[0]      output hold   +6.865              +6.605   +6.605   +0.000       +6.955
scan_out[1]      output setup  +21.312             +21.657  +21.654  -0.003       +22.037
scan_out[1]      output hold   +7.065              +6.805   +6.805   +0.000       +7.165
scan_out[2]      output setup  +20.970             +21.315  +21.307  -0.008       +21.707
scan_out[2]      output hold   +7.350              +7.090   +7.089   -0.001       +7.465
scan_out[3]      output setup  +20.766             +21.111  +21.104  -0.007       +21.513
scan_out[3]      output hold   +7.415              +7.154   +7.154   +0.000       +7.533
scan_out[4]      output setup  +21.096             +21.441  +21.438  -0.003       +21.831
scan_out[4]      output hold   +7.102              +6.842   +6.842   +0.000       +7.204
scan_out[5]      output setup  +20.468             +20.813  +20.806  -0.007       +21.229
scan_out[5]      output hold   +7.700              +7.439   +7.439   +0.000       +7.833
scan_out[6]      output setup  +20.493             +20.837  +20.830  -0.007       +21.252
scan_out[6]      output hold   +7.687              +7.426   +7.426   +0.000       +7.820
scan_out[7]      output setup  +21.587             +21.932  +21.929  -0.003       +22.299
scan_out[7]      output hold   +6.808              +6.548   +6.547   -0.001       +6.894
===============  ============  ==================  =======  =======  ===========  ===============

Shift mode, typical corner, ``typ_1p20V_25C``:

===============  ============  ==================  =======  =======  ===========  ===============
port             check         flat, board driver  flat     view     view - flat  view, no derate
===============  ============  ==================  =======  =======  ===========  ===============
capture_trigger  input setup   +8.777              +9.050   +9.044   -0.006       +9.044
ring_in          input setup   +27.694             +27.808  +27.808  +0.000       +27.808
ring_in          input hold    +0.824              +0.875   +0.875   +0.000       +0.875
ring_latch       input setup   +24.193             +24.307  +24.307  +0.000       +24.307
ring_latch       input hold    +0.498              +0.549   +0.549   +0.000       +0.549
rst_n            input setup   +4.685              +4.895   +4.889   -0.006       +4.889
sample_i[0]      input setup   +27.874             +27.988  +27.988  +0.000       +27.988
sample_i[0]      input hold    +0.693              +0.743   +0.743   +0.000       +0.743
sample_i[1]      input setup   +27.763             +27.877  +27.877  +0.000       +27.877
sample_i[1]      input hold    +0.864              +0.915   +0.915   +0.000       +0.915
sample_q[0]      input setup   +27.883             +27.997  +27.997  +0.000       +27.997
sample_q[0]      input hold    +0.752              +0.803   +0.803   +0.000       +0.803
sample_q[1]      input setup   +28.277             +28.392  +28.392  +0.000       +28.392
sample_q[1]      input hold    +0.447              +0.496   +0.496   +0.000       +0.496
scan_in[0]       input setup   +28.204             +28.317  +28.317  +0.000       +28.317
scan_in[0]       input hold    +0.441              +0.493   +0.493   +0.000       +0.493
scan_in[1]       input setup   +28.231             +28.344  +28.344  +0.000       +28.344
scan_in[1]       input hold    +0.405              +0.456   +0.456   +0.000       +0.456
scan_in[2]       input setup   +28.272             +28.386  +28.386  +0.000       +28.386
scan_in[2]       input hold    +0.369              +0.421   +0.421   +0.000       +0.421
scan_in[3]       input setup   +28.291             +28.405  +28.405  +0.000       +28.405
scan_in[3]       input hold    +0.353              +0.405   +0.405   +0.000       +0.405
scan_in[4]       input setup   +28.247             +28.361  +28.361  +0.000       +28.361
scan_in[4]       input hold    +0.463              +0.514   +0.514   +0.000       +0.514
scan_in[5]       input setup   +28.299             +28.413  +28.413  +0.000       +28.413
scan_in[5]       input hold    +0.361              +0.411   +0.411   +0.000       +0.411
scan_in[6]       input setup   +28.247             +28.361  +28.361  +0.000       +28.361
scan_in[6]       input hold    +0.389              +0.439   +0.439   +0.000       +0.439
scan_in[7]       input setup   +28.190             +28.303  +28.303  +0.000       +28.303
scan_in[7]       input hold    +0.428              +0.479   +0.479   +0.000       +0.479
done             output setup  +24.092             +24.302  +24.301  -0.001       +24.558
done             output hold   +4.538              +4.379   +4.379   +0.000       +4.612
frontend_enable  output setup  +23.821             +24.031  +24.029  -0.002       +24.300
frontend_enable  output hold   +4.709              +4.551   +4.551   +0.000       +4.793
ring_out         output setup  +24.102             +24.311  +24.309  -0.002       +24.566
ring_out         output hold   +4.342              +4.183   +4.183   +0.000       +4.406
scan_out[0]      output setup  +24.618             +24.827  +24.826  -0.001       +25.058
scan_out[0]      output hold   +4.014              +3.855   +3.855   +0.000       +4.060
scan_out[1]      output setup  +24.542             +24.752  +24.750  -0.002       +24.986
scan_out[1]      output hold   +4.137              +3.978   +3.978   +0.000       +4.190
scan_out[2]      output setup  +24.345             +24.554  +24.553  -0.001       +24.798
scan_out[2]      output hold   +4.295              +4.136   +4.136   +0.000       +4.356
scan_out[3]      output setup  +24.226             +24.435  +24.434  -0.001       +24.685
scan_out[3]      output hold   +4.335              +4.176   +4.176   +0.000       +4.398
scan_out[4]      output setup  +24.407             +24.617  +24.616  -0.001       +24.858
scan_out[4]      output hold   +4.166              +4.007   +4.007   +0.000       +4.220
scan_out[5]      output setup  +24.054             +24.263  +24.262  -0.001       +24.521
scan_out[5]      output hold   +4.498              +4.339   +4.339   +0.000       +4.570
scan_out[6]      output setup  +24.077             +24.286  +24.285  -0.001       +24.543
scan_out[6]      output hold   +4.482              +4.323   +4.323   +0.000       +4.553
scan_out[7]      output setup  +24.705             +24.914  +24.913  -0.001       +25.141
scan_out[7]      output hold   +3.993              +3.834   +3.834   +0.000       +4.039
===============  ============  ==================  =======  =======  ===========  ===============

Shift mode, fast corner, ``fast_1p32V_m40C``:

===============  ============  ==================  =======  =======  ===========  ===============
port             check         flat, board driver  flat     view     view - flat  view, no derate
===============  ============  ==================  =======  =======  ===========  ===============
capture_trigger  input setup   +9.111              +9.309   +9.306   -0.003       +9.306
ring_in          input setup   +28.393             +28.489  +28.489  +0.000       +28.489
ring_in          input hold    +0.548              +0.580   +0.580   +0.000       +0.580
ring_latch       input setup   +26.073             +26.169  +26.169  +0.000       +26.169
ring_latch       input hold    +0.307              +0.339   +0.339   +0.000       +0.339
rst_n            input setup   +6.305              +6.437   +6.434   -0.003       +6.434
sample_i[0]      input setup   +28.505             +28.601  +28.601  +0.000       +28.601
sample_i[0]      input hold    +0.464              +0.495   +0.495   +0.000       +0.495
sample_i[1]      input setup   +28.452             +28.548  +28.548  +0.000       +28.548
sample_i[1]      input hold    +0.545              +0.576   +0.576   +0.000       +0.576
sample_q[0]      input setup   +28.526             +28.622  +28.622  +0.000       +28.622
sample_q[0]      input hold    +0.478              +0.509   +0.509   +0.000       +0.509
sample_q[1]      input setup   +28.805             +28.901  +28.901  +0.000       +28.901
sample_q[1]      input hold    +0.245              +0.276   +0.276   +0.000       +0.276
scan_in[0]       input setup   +28.723             +28.819  +28.819  +0.000       +28.819
scan_in[0]       input hold    +0.304              +0.335   +0.335   +0.000       +0.335
scan_in[1]       input setup   +28.742             +28.838  +28.838  +0.000       +28.838
scan_in[1]       input hold    +0.277              +0.308   +0.308   +0.000       +0.308
scan_in[2]       input setup   +28.767             +28.863  +28.863  +0.000       +28.863
scan_in[2]       input hold    +0.258              +0.288   +0.288   +0.000       +0.288
scan_in[3]       input setup   +28.778             +28.875  +28.875  +0.000       +28.875
scan_in[3]       input hold    +0.248              +0.279   +0.279   +0.000       +0.279
scan_in[4]       input setup   +28.785             +28.881  +28.881  +0.000       +28.881
scan_in[4]       input hold    +0.262              +0.293   +0.293   +0.000       +0.293
scan_in[5]       input setup   +28.788             +28.884  +28.884  +0.000       +28.884
scan_in[5]       input hold    +0.234              +0.266   +0.266   +0.000       +0.266
scan_in[6]       input setup   +28.754             +28.850  +28.850  +0.000       +28.850
scan_in[6]       input hold    +0.258              +0.290   +0.290   +0.000       +0.290
scan_in[7]       input setup   +28.727             +28.823  +28.823  +0.000       +28.823
scan_in[7]       input hold    +0.277              +0.308   +0.308   +0.000       +0.308
done             output setup  +25.931             +26.063  +26.063  +0.000       +26.236
done             output hold   +2.953              +2.852   +2.852   +0.000       +3.004
frontend_enable  output setup  +25.765             +25.897  +25.897  +0.000       +26.078
frontend_enable  output hold   +3.060              +2.959   +2.959   +0.000       +3.117
ring_out         output setup  +25.954             +26.086  +26.085  -0.001       +26.258
ring_out         output hold   +2.841              +2.740   +2.740   +0.000       +2.887
scan_out[0]      output setup  +26.251             +26.383  +26.383  +0.000       +26.541
scan_out[0]      output hold   +2.638              +2.537   +2.536   -0.001       +2.672
scan_out[1]      output setup  +26.183             +26.315  +26.315  +0.000       +26.476
scan_out[1]      output hold   +2.719              +2.618   +2.617   -0.001       +2.758
scan_out[2]      output setup  +26.069             +26.202  +26.201  -0.001       +26.368
scan_out[2]      output hold   +2.814              +2.714   +2.713   -0.001       +2.859
scan_out[3]      output setup  +26.022             +26.154  +26.154  +0.000       +26.323
scan_out[3]      output hold   +2.832              +2.731   +2.730   -0.001       +2.877
scan_out[4]      output setup  +26.126             +26.259  +26.258  -0.001       +26.422
scan_out[4]      output hold   +2.731              +2.630   +2.629   -0.001       +2.770
scan_out[5]      output setup  +25.913             +26.045  +26.045  +0.000       +26.219
scan_out[5]      output hold   +2.934              +2.833   +2.833   +0.000       +2.984
scan_out[6]      output setup  +25.934             +26.066  +26.066  +0.000       +26.239
scan_out[6]      output hold   +2.917              +2.816   +2.816   +0.000       +2.967
scan_out[7]      output setup  +26.297             +26.430  +26.429  -0.001       +26.585
scan_out[7]      output hold   +2.623              +2.522   +2.522   +0.000       +2.657
===============  ============  ==================  =======  =======  ===========  ===============

The capture mode's tables agree with those of shift to within 1 ps in every cell. At every corner and
mode no row reads more slack on the view than flat, at the 1 ps of these reports, on the worst path
of each port or of each clock. Inputs with an ordinary input delay get exactly their flat budgets,
hold included, and outputs are within 8 ps. At the top level, note that:

- ``capture_trigger`` and ``rst_n`` have no input delay and no hold check. The top must bound them with
  the die's own ``set_max_delay 9.7 -ignore_clock_latency``, as in each mode's ``_liberty.sdc``, and
  must keep the func clock-to-clock bounds of ``func_liberty.sdc``, which time ``scan_in[0]`` to
  ``scan_in[3]``. No tighter bound is needed on the views.
- The view's input checks carry the 5% derates, but its clock-to-output arcs do not. Without derates
  the outputs gain 0.37 to 0.44 ns of setup and 0.35 to 0.41 ns of hold slack at the slow corner, and
  0.16 to 0.18 ns and 0.14 to 0.16 ns at the fast one, so the top must keep the derates on the die's
  cell.
- With the board's sg13g2_buf_4 on every input, at the slow corner inputs lose 0.16 to 0.17 ns of
  setup and 0.07 to 0.09 ns of hold, outputs lose 0.34 ns of setup and gain 0.26 ns of hold, and the
  inputs under the ``-ignore_clock_latency`` bounds lose 0.35 to 0.43 ns. At the fast corner these are
  0.10, 0.03, 0.13, 0.10 and 0.13 to 0.20 ns. The Liberty views are written without these drivers, so
  that the integration's own drivers are not counted twice.

Sign-off status
---------------

Both configurations end ``SIGNOFF OPEN``, release 1.0 under ``signoff/badalona_acq.toml`` and the
release layout under ``signoff/badalona_acq_straps.toml``, which adds the frozen check against release
1.0 and the kit's extra DRC rules (no marker, ``runs/drc_extra_rules.rst``). Every check passes but the
mutation score of the testbench, 83.3% of 30 mutants caught against 85% (``signoff/pending``,
``runs/r02_mutants.rst``). The project's own checks (clock tree on both edges, gating share, power
ratios, SRAMs in idle, scaled drop, pad straps, frozen GDS layers, the unbonded cases, hold buffer
area, scan shift, reset simulation and the views' read-back) pass on the release layout. The design
is therefore not signed off.

Not covered
-----------

- The views were compared with flat timing on the worst path of each port and of each clock at the
  port, not path by path.
- The netlist with supplies has not been through LVS, and the abstract's obstructions were compared
  with the GDS only at the pin labels.
- The stricter antenna deck on the pad cells' core-side pins (``runs/signoff_closing.rst``) finds no
  marker on release 1.1's GDS either (``make antenna-strict``, 31 rules, 0 markers).
- The drop was not run with two or more pad pairs unbonded.
