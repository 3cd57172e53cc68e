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
  edge. Whether a latch's opening edge counts against the 0.6 ns limit is not yet settled.
