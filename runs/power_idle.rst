Capture power below armed idle
==============================

On the second run's layout the power-ratio check read less standard-cell power in capture than in
armed idle, although the capture window holds all that idle does and adds the sample data, the word
handshake and the capture writes. From ``make power-ratio``::

   window        cells mW  macros mW  pads mW  total mW   ratio  limit  dump
   full search     54.134      1.488    0.160    55.782  100.0%      -  build/power/search_window.vcd (172750 of 172782 pins)
   capture          4.674      0.006    0.015     4.695    8.6%  25.0%  build/power/capture_window.vcd (172750 of 172782 pins)
   armed idle       4.749      0.003    0.015     4.767    8.8%  15.0%  build/power/idle_window.vcd (172750 of 172782 pins)

The inversion comes from the way the power tool weights the state-dependent clock power of the flops.
The bench and the windows are not at fault. The armed state also kept the capture clock running,
which we then removed (see Fix).

Windows
-------

We compared the two window dumps net by net. They differ only in the capture itself.

- Both windows are 400.000 us long. Idle opens 5 us after the ARM latch and capture 2 us after sample 0.
- Both run the sample clock at its real rate, with 3,277 sample_clk and 81,917 core_clk edges each.
- Neither holds ring traffic. ring_in and ring_latch do not change in either window, because the bench
  reads STATUS only after the window has closed.
- The capture root gate is the only root gate open, in both windows, with 81,917 edges at its output.
  In capture the clock gate of u_cap0 also opens for the writes, one word every 16 samples.
- 412 dumped signals change in idle and 1,850 in capture, and none changes in idle alone.

Where the power differs
-----------------------

The reports by group (capture.rpt and idle.rpt, total power):

=============  ==========  ============  ==========
Group          idle (uW)   capture (uW)  difference
=============  ==========  ============  ==========
Sequential     3,021.6     2,941.1       -80.5
Combinational  11.0        16.2          +5.2
Clock          1,716.9     1,717.0       +0.1
Macro          2.8         5.6           +2.8
Pad            14.8        14.8          -0.1
=============  ==========  ============  ==========

By unit, u_core.u_capture falls from 1,182.3 to 1,106.8 uW, and every other unit stays within 0.1 uW
apart from the cells at the top level of the netlist (+3.1 uW in capture). By instance, the fall is in 81 core-side
capture flops on clk_capture: din, addr, words_stored, word_ack and the two word synchronizer stages.
Each reads 4.475 uW in idle and 3.38 to 3.76 uW in capture, 83.4 uW less in all, although in capture
their data changes only once per stored word. The rest of the standard cells add about 8 uW in capture.

Cause
-----

The clock pin of sg13g2_sdfrbpq has one internal power group without a condition and several with a
``when`` condition. Two of these cover the functional states with D equal to Q
(``D * RESET_B * !SCE * Q`` and ``!D * RESET_B * !SCE * !Q``). The power tool counts the unconditioned
group at every clock edge and adds each conditioned group weighted by the probability of its condition,
which it takes from the pin duties as if D and Q were independent. A Liberty reader normally takes the
unconditioned group as the default for the states that no condition covers. Here a clocked flop that
holds its value gets its clock energy twice, and one whose D and Q sit near 50% duty gets it 1.5 times.

We confirmed this on u_core.u_capture.addr[2] in the idle window. Its D and Q duties were set in the
power tool with the clock left as dumped:

============  ============  ===================
D duty        Q duty        internal power (uW)
============  ============  ===================
0 (dumped)    0 (dumped)    4.474
1             1             4.535
0.5           0.5           3.380
0.25          0.25          3.646
0             1             2.255
============  ============  ===================

At 2.048e8 clock edges per second, 2.255 uW is 11.0 fJ per edge, the size of one of the cell's CLK
tables (10.7 to 11.1 fJ at the smallest slew), and 4.474 uW is two. In idle the 81 capture flops hold
D equal to Q for the whole window. In capture their duties come to 0.43 to 0.50, which takes 1.03 uW
off each on average, more than the capture's real activity adds.

Every clocked flop is counted in this way in every window. For an estimate we forced each clocked
sg13g2_sdfrbpq into a D != Q state with its dumped densities kept, so that only the unconditioned group
counts. The two D = Q tables differ from the unconditioned one by at most 3.4%. The probe ran after
``read_activity`` of ``scripts/power_design.tcl`` on the same parasitics and windows, with ``forced``
holding the D and Q pins and their densities of every flop whose CLK density is not 0. The flop counts
in the table are for full search, capture and armed idle::

   foreach {d d_density q q_density} $forced {
     sta::set_power_pin_activity $d $d_density 0.0
     sta::set_power_pin_activity $q $q_density 1.0
   }
   report_power -digits 5

==================================  ===================  ====================
Figure                              as reported          clock counted once
==================================  ===================  ====================
standard cells, full search         54.134 mW            43.855 mW
standard cells, capture             4.674 mW (8.6%)      3.293 mW (7.5%)
standard cells, armed idle          4.749 mW (8.8%)      3.279 mW (7.5%)
capture less armed idle             -75.2 uW             +14.6 uW
clocked scan flops forced           -                    8,003, 962, 865
==================================  ===================  ====================

With the clock counted once, capture reads 14.6 uW above armed idle, in line with its added activity.
The tool's figures put both ratios above the estimate, so the effect does not hide a miss of either
limit.

Armed clocking
--------------

Before the fix, the capture root gate was open for the whole armed state. ``en_capture`` included
``capture_arm`` (``rtl/acq_sequencer.sv`` at commit 97a36da, lines 468 and 470), because the first word from the sample domain is taken
on clk_capture (``word_take``, ``rtl/acq_capture.sv`` line 169) and its ``capture_started`` moves the
sequencer from armed to capture. ``word_new`` lasted a single core cycle, so the gate could not be opened
by the word itself without an RTL change. The specification asks the armed state to take the first
trigger edge and says nothing about which units are clocked. In idle this branch, the root gate with
69 tree buffers (605 uW) and its 258 sinks (1,149 uW), took 1.75 mW of the 4.749 mW. It is the same
in capture, so it does not explain the inversion, but it is activity that the armed state does not need.

Fix
---

The armed state only has to take the first trigger edge, so we gated the capture clock while armed
(commit b743a7f, ``rtl/acq_capture.sv`` and ``rtl/acq_sequencer.sv``). The word request now passes one
more core register after its synchronizer, and ``word_arriving``, the difference between the two or a
word not yet taken, opens the root gate a cycle before the word and for the cycle after.
``en_capture`` holds ``(state == ARMED) & word_arriving`` in place of the whole armed state. The
testbench (12 runs) and coverage pass on the new RTL, and the sign-off's mutation check drew one new
survivor there (99, the armed term stuck at 1), which changes only when the gate opens.

We kept the limit check on the tool's figures, which read both ratios higher than the estimate, and
we compare capture with armed idle only with the clock counted once, as in the probe above.

``make power-ratio sram-idle`` on the layout of the flow at commit b743a7f, against the second run's
layout:

==============================  ==================  ==================
Figure                          second run          flow at b743a7f
==============================  ==================  ==================
standard cells, full search     54.134 mW           53.231 mW
standard cells, capture         4.674 mW (8.6%)     4.552 mW (8.6%)
standard cells, armed idle      4.749 mW (8.8%)     2.932 mW (5.5%)
capture less armed idle         -75.2 uW            +1,620 uW
SRAMs in idle                   pass                pass
annotated pins                  172,750 of 172,782  161,641 of 161,673
==============================  ==================  ==================

The windows are cut as before (400.000 us each for capture and idle). The second run's layout had the
0.2 ns hold margin, so part of the fall in full-search power and pin count comes from the smaller
hold repair (``runs/hold_eco.rst``), not from the RTL change.

Not checked
-----------

- No second power tool was run on the windows.
- The D and Q pins of the same cell have conditioned groups beside an unconditioned one (on ``!CLK``
  and on SCE). They scale with data activity, so they matter most in full search. The estimate leaves
  them as reported, and we did not measure them.
- The lockup latches and the clock gates were left out of the estimate.
- The estimate with the clock counted once was made on the second run's layout only, and was not
  repeated after the fix.
- ``make power-ratio-fails sram-idle-fails`` were not rerun after the fix, because no file of the
  checks changed.
