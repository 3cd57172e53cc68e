First clock tree
================

The tree is built in capture mode, where the test muxes pass core_clk to the sample and ring
domains, so that one tree from the core_clk pad holds every flop, both SRAM clock pins of
every macro and the root enable flops. Leaves drive at most 8 pins (the kit's fanout
limit), the builder's skew limit is 0.3 ns, and only the trunk takes the non-default rule,
because the leaf nets run in the crowded pin channels of the partial-sum columns. After the
tree every mode reads its constraints again with ``::clock_tree_built`` set and propagated
clocks, and setup and hold are repaired over all six scenes (three modes at the slow and
the fast corner), with 0.1 ns of hold margin for the SRAM inputs.

The builder reports its own estimate::

   [INFO CTS-0010]  Clock net "core_clk" has 8183 sinks.
   [INFO CTS-0018]     Created 2640 clock buffers.
   [INFO CTS-0901]  Latency 2275.8 - 2941.3 ps, skew 665.4 ps, largest slew at a register 85.3 ps

That skew takes in edges that no single mode times together. The project's check
(``scripts/clock_tree.tcl``, ``make clock-tree``) reads the late rising arrival of every core
clock sink from the pad, at the slow corner, in each mode's own scene.

Measurement
-----------

Its first version read each pin's arrival as a pin property, which gives the worst arrival
over all loaded modes. It then counted the ring flops at their func arrival from the
ring_clk pad (3.04 ns) in the test modes too, and failed on 0.64 ns of skew that no mode has.
It now reads each arrival in the scene of the mode, and the core clock sinks of that scene
alone (7,494 in func, 8,171 in shift and capture, 20 of them SRAM clock pins).

================================  ==============  ==============  ==============
Figure (slow corner)              func            shift           capture
================================  ==============  ==============  ==============
insertion, placement estimate     2.541 ns        2.637 ns        2.637 ns
skew, placement estimate          0.137 ns        0.245 ns        0.245 ns
insertion, routed and extracted   1.930 ns        2.082 ns        2.082 ns
skew, routed and extracted        0.294 ns        0.446 ns        0.446 ns
insertion, sign-off parasitics    2.488 ns        2.532 ns        2.532 ns
skew, sign-off parasitics         0.257 ns        0.302 ns        0.302 ns
================================  ==============  ==============  ==============

The limits are 3.5 ns and 0.6 ns. The earliest sink in func is a root enable flop
(``u_core.u_clocks.root_bist`` at 2.404 ns), within the spread of the core's flops, as
the plan asks. The latest in the test modes are the ring's registers, which sit behind the
test mux and a leaf gate. The check fails as it must on the placed design, whose clock has
no tree (111.6 ns of insertion).

==========================  ==============  ==============
Figure                      before repair   after repair
==========================  ==============  ==============
setup WNS (all scenes)      +0.91 ns        +1.03 ns
hold WNS (all scenes)       -2.07 ns        +0.09 ns
==========================  ==============  ==============

Hold buffers take 1.6% of the routed cell area (1,069 cells, 13,419 um2).

Not yet checked
---------------

- The builder's ``-max_skew`` did not hold its own estimate of the skew to 0.3 ns, and its
  messages tie the limit to skew spent on data paths. The measured skew is within the
  limit all the same.
- The flow's own extraction reads the clock about 0.5 ns faster than the sign-off
  parasitics (``make clock-tree-signoff`` reads the latter), so its routed figures are
  optimistic.
- The sign-off's ``clock_skew_ns`` of 0.728 ns in the last whole run (``build/signoff/full``)
  is traced to our 0.347 ns below, one change per row, on the release layout with the
  sign-off's slow SPEF. The rows are from OpenROAD's timer on ``8_eco.def``, and the last
  row from the layout tool's timer on ``8_eco.odb`` as ``make clock-tree-signoff`` runs it.
  ``make clock-skew-steps`` gives the same rows on release 1.1 with its own sign-off's SPEF.

  ========  =======  ==========================================================
  skew      sinks    core_clk at the slow corner
  ========  =======  ==========================================================
  0.728 ns  8,159    sign-off measure in shift, midpoint of early and late
                     arrival at each register's active edge, lockup latches at
                     the falling edge of ``GATE_N``, no SRAM pins
  0.339 ns  8,159    lockup latches at the rising edge
  0.330 ns  8,152    lockup latches left out
  0.346 ns  8,152    late arrival in place of the midpoint
  0.346 ns  8,172    SRAM clock pins added
  0.346 ns  7,495    func mode in place of shift
  0.347 ns  7,495    layout tool's timer on ``8_eco.odb``
  ========  =======  ==========================================================

  The extremes of the first row are ``root_capture`` at 2.241 ns and the falling edge at
  ``scan_lockup_0_0/GATE_N`` at 2.969 ns. In shift the falling edge reaches every sink
  0.47 to 0.70 ns after the rising edge, mostly because the core_clk pad cell passes a fall
  more slowly (late arrival at its core-side pin 0.948 ns against 0.466 ns for a rise). In
  func, where three of the seven latches are on core_clk, the sign-off's measure gives
  0.684 ns. Late arrival at the active edge over flops, latches and SRAM pins gives
  0.769 ns in shift and 0.720 ns in func, and 0.356 ns with the latches at their rising
  edge. The next section settles how the 0.6 ns limit treats the two edges.

Both edges
----------

The check now reads both edges at every flop, lockup latch and SRAM clock pin, and holds each edge
on its own to 0.6 ns by the midpoint of early and late arrival, as ``doc/plan.rst`` defines the
limit. It also prints the late arrival and the late-minus-early spread, the sign-off's mixed
measure, the insertion of each edge, the distortion between the edges at the pad and at the sinks,
the shortest high and low time against each cell's minimum pulse width, and the board's edge rate
at the pad. The slow and the fast corner run in separate sessions.

The rows below are from ``make clock-tree-signoff`` on ``build/eco_straps/9_straps.odb`` with the
slow SPEF of release 1.1's sign-off run (``build/signoff/straps/parasitics``). Release 1.0's SPEF
(``SIGNOFF_PARASITICS=build/signoff/full/parasitics``) gives the same report to the last digit.

========  ========  =====  ==============================================================
func      shift     edge   core_clk sinks at the slow corner
========  ========  =====  ==============================================================
0.684 ns  0.730 ns  both   sign-off's measure, flops rising and lockup latches falling,
                           midpoint, no SRAM pins (7,478 and 8,159 sinks)
0.339 ns  0.339 ns  rise   midpoint over every sink (7,498 and 8,179), the limit's measure
0.356 ns  0.356 ns  rise   late arrival
0.634 ns  0.634 ns  rise   late minus early
0.264 ns  0.316 ns  fall   midpoint over every sink, the limit's measure
0.277 ns  0.331 ns  fall   late arrival
0.618 ns  0.673 ns  fall   late minus early
========  ========  =====  ==============================================================

Capture gives the shift figures. The layout tool's timer reads the sign-off's measure 2 ps above
OpenROAD's 0.728 ns. Both edges stay within the limit in every mode, so the core clock's skew
is met and ``core_clock_skew`` can leave ``signoff/pending``. The other figures, the fast
corner and the board rule are in ``doc/integration.rst``. In short, the falling edge leaves the
pad cell 0.611 ns after the rising edge (0.254 ns fast), the distortion at the sinks lies between
0.470 and 0.703 ns, the shortest low time is 3.947 ns in func against a minimum of 0.25 ns, and
the board may drive core_clk with edges of up to 3.5 ns.

======================================  ======================  ======================
figure (slow corner, worst mode)        before                  after
======================================  ======================  ======================
skew checked                            0.347 ns, late rising   0.339 ns rising and
                                        edge, flops and SRAMs   0.316 ns falling, every
                                                                sink, midpoint
lockup latches                          left out                in both edges
insertion checked                       2.727 ns, rising        2.727 ns, rising (falling
                                                                3.325 ns, reported)
pulse widths and distortion             not checked             3.691 ns least margin
======================================  ======================  ======================

The failing case is ``make clock-tree-edge-fails``, on the same database and slow SPEF. A large resistance in front of the latch's
clock pin in a SPEF copy was tried first, but 200 kohm delayed the rise of ``scan_lockup_2_4``
by 0.381 ns and its fall by only 0.302 ns, so no value breaks the falling edge alone. The target
therefore puts two stages of a NOR gate (second input tied low) and a heavily loaded inverter in
front of ``scan_lockup_2_4/GATE_N`` in a copy of the database. The NOR gate's slow rise moves the
latch's rising edge from 2.299 to 2.632 ns and its falling edge from 2.960 to 3.624 ns. The
rising edge then spreads 0.400 ns and passes, and the check ends with exit 1 and exactly these
lines::

   CLOCK-TREE FAIL: shift: skew 0.800 ns over 0.6 ns, falling edge, u_core.u_fft.u_stage2.line_im[11][4]$_DFF_P_/CLK to scan_lockup_2_4/GATE_N
   CLOCK-TREE FAIL: capture: skew 0.800 ns over 0.6 ns, falling edge, u_core.u_fft.u_stage2.line_im[11][4]$_DFF_P_/CLK to scan_lockup_2_4/GATE_N

The latch is not on core_clk in func. ``make clock-tree-fails`` still fails on the placed design,
now at both edges and at the pulse widths as well (105.4 ns of insertion).

Not checked: ``make clock-skew-steps`` was not run again, and the pulse widths of the clock gates,
which OpenSTA's own pulse width check covers, are not part of this check.
