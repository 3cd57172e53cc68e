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
  optimistic. Sign-off reports a clock skew of 0.74 ns by a measure of its own, which we
  have not traced against ours; its clocks check passed.
