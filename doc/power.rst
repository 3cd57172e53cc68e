Power
=====

Badalona-ACQ takes its core power from the 1.2 V supply, and most of it goes into the flops and the clock
trees of the 102.4 MHz core clock. We estimate power from gate-level activity of the routed netlist in
three windows (full search, capture and armed idle) and report standard cells, SRAM macros and pads
apart. Unless a figure says otherwise, it comes from ``make power-ratio power-units`` on the layout of the
flow at commit b743a7f (``build/flow/8_eco``, after the ECO stage).

Corner and activity
-------------------

- The power runs read the typical Liberty views at 1.2 V and 25 °C: sg13g2_stdcell_typ_1p20V_25C,
  sg13g2_io_typ_1p2V_3p3V_25C and the typ_1p20V_25C views of both SRAMs.
- Parasitics come from OpenROAD's extraction of the routed layout (``build/power/route.spef``), and the
  clocks from ``constraints/func.sdc``. A dump whose clocks run at other periods is refused.
- Activity comes from the simulation of the routed netlist in ``tests/gate/power_tb.sv``. Every cell pin
  gets the activity of its net.
- 161,641 of 161,673 pins (99.98%) are annotated in each window. The other 32 are the pad pins of the
  signal bond pads, which have no Liberty view and draw no power.

Windows
-------

The bench logs give the start and end of each window, and we counted the core and sample clock edges
in the window dumps (``build/power/*_window.vcd``).

===========  =============  =============  ==========  ==================  ===================
Window       start (ns)     end (ns)       length      core clock cycles   sample clock cycles
===========  =============  =============  ==========  ==================  ===================
full search  1,397,198.170  1,667,071.920  269.874 us  27,634              1,106
capture      13,964.790     413,964.790    400.000 us  40,958              1,638
armed idle   14,853.170     414,853.170    400.000 us  40,958              1,639
===========  =============  =============  ==========  ==================  ===================

All three run the sample clock at its real period of 244.140625 ns. The bench's core half period is
rounded to the simulator's 1 ps precision, so the simulated core clock runs at 9.766 ns and a pass lasts
40,001.536 ns instead of 40 us.

Full search
~~~~~~~~~~~

The bench captures the workload snapshot with a 40 ns sample clock, returns the sample clock to its real
period and queues the workload's two searches of four passes each, eight passes in all. A pass is 4,096
core cycles (the design's ``bench_pass_cycles``). The bench sees pass ends only through STATUS reads on
the ring. It opens the window at the read that first shows pass 0 ended, and closes it at the latch of
the last read that had not yet seen pass 7 end, less the 80-cycle copy latency of the ring's status.

We found the pass boundaries in ``build/power/search_dump.vcd`` from the sequencer's cycle counter,
which returns to 0 at every pass start. Pass 2 starts at 1,429,620.325 ns and pass 7 ends at
1,669,629.541 ns, exactly 4,096 cycles apart each.

- The window opens at cycle 776 of pass 1, 7.58 us after pass 0 ended.
- It closes at cycle 3,834 of pass 7, 262 cycles (2.56 us) before pass 7 ends.
- It spans 3,320 + 5 x 4,096 + 3,834 = 27,634 core cycles, or 6.75 pass times.

The window therefore covers neither whole passes nor all eight. The plan's window, from the end of pass 0
to the end of pass 7, is seven pass times (28,672 cycles), and this one is 1,038 cycles (3.6%) shorter.
Pass 0 is left out on purpose, since the FFT has no finished pass to transform while it runs. The
window also holds the bench's STATUS polling, 65 ring frames.

To see what the cut costs, we cut a window of the whole passes 2 to 7 (24,576 cycles, from 1,429,620.000
to 1,669,629.000 ns) out of the same dump with ``scripts/vcd_window.py`` and ran
``scripts/power_window.tcl`` on it by hand. Its standard-cell power is 53.444 mW, 0.4% above the 53.231 mW
of the bench's window, and the ratios below move by less than 0.1 point.

Capture and armed idle
~~~~~~~~~~~~~~~~~~~~~~

- The capture window opens 2 us after sample 0 of a triggered capture and lasts 0.4 ms at the real sample
  rate. It holds 1,638 of the snapshot's 32,768 samples, and the part still reads CAPTURE after it.
- The armed idle window opens 5 us after the ARM command is latched and lasts 400 us, with no trigger
  and no ring traffic. The part still reads ARMED after it, with ``done`` low and ``frontend_enable``
  high.

Power by group
--------------

Total power in mW from ``build/power/search.rpt``, ``capture.rpt`` and ``idle.rpt``. Standard cells are the
sequential, combinational and clock groups. Macro power rests on the SRAMs' Liberty views and is an
estimate.

======================  ===========  =======  ==========
Group                   full search  capture  armed idle
======================  ===========  =======  ==========
sequential              36.097       2.931    1.882
combinational           4.202        0.014    0.010
clock                   12.933       1.607    1.040
standard cells          53.231       4.552    2.932
macro (estimate)        1.488        0.006    0.003
pad                     0.161        0.015    0.015
total                   54.879       4.573    2.950
======================  ===========  =======  ==========

The full-search report reads::

   Group                   Internal   Switching     Leakage       Total
                              Power       Power       Power       Power (Watts)
   --------------------------------------------------------------------
   Sequential           3.45843e-02 1.50682e-03 5.76053e-06 3.60969e-02  65.8%
   Combinational        1.48348e-03 2.71390e-03 4.22934e-06 4.20161e-03   7.7%
   Clock                6.11321e-03 6.81870e-03 8.17510e-07 1.29327e-02  23.6%

Power by unit
-------------

``make power-units`` splits each window by unit into ``build/power/units_WINDOW.txt``. An instance
takes its unit from its name in the flat netlist through the patterns of ``scripts/power_units.map``,
and the run fails unless every instance matches exactly one pattern and the units add up to the
reported total and to each group within 0.01%. The total must also agree with the window's report from
``make power-ratio``. Every standard cell whose outputs all carry a clock goes to the clocks unit,
whatever its name.

- Synthesis leaves the combinational cells, buffers, hold cells and leaf clock gates without a
  hierarchical name, so a core unit holds its flops and little else. Its combinational logic is in the
  top level rest.
- The clocks unit holds the clock gates, the clock muxes, the tree buffers, the root enable flops and the
  reset synchronizers of ``u_core.u_clocks``. The SRAM clock gates are in it too.
- The pads unit holds the pad cells, bond pads, pad fillers and corners.
- Each SRAM unit holds the macro alone. Its tie cells stay in the capture or partial-sum unit.

Total power in mW. The SRAM rows are estimates from the Liberty views.

=========================  ===========  =======  ==========
Unit                       full search  capture  armed idle
=========================  ===========  =======  ==========
capture                    1.439        1.097    0.050
code generators            2.351        0.000    0.000
matched filter             1.710        0.000    0.000
partial-sum store          3.474        0.001    0.001
FFT                        22.548       0.003    0.003
peak                       2.825        0.001    0.001
sequencer                  1.207        1.258    1.258
ring                       0.485        0.518    0.517
BIST                       0.004        0.000    0.000
clocks                     12.982       1.654    1.087
pads                       0.161        0.015    0.015
top level rest             4.208        0.022    0.015
SRAM u_cap0                0.580        0.002    0.001
SRAM u_cap1                0.625        0.002    0.001
SRAM u_ps0_b0              0.036        0.000    0.000
SRAM u_ps0_b1              0.036        0.000    0.000
SRAM u_ps0_b2              0.036        0.000    0.000
SRAM u_ps0_b3              0.042        0.000    0.000
SRAM u_ps1_b0              0.033        0.000    0.000
SRAM u_ps1_b1              0.033        0.000    0.000
SRAM u_ps1_b2              0.033        0.000    0.000
SRAM u_ps1_b3              0.033        0.000    0.000
sum of units               54.880       4.573    2.950
=========================  ===========  =======  ==========

The units of the full-search run end with::

   sum of units                  36096.8        4201.7   12932.7    1487.7     160.6    54879.6
   reported                      36096.9        4201.6   12932.7    1487.7     160.6    54879.2

   clock tree cells placed in clocks by the nets they drive: 2023 from top, 2 from capture, 8 from psum
   POWER-UNITS PASS: 22 units, 149772 instances, units add up to 54879.6 uW of 54879.2 uW reported

Standard-cell power in capture exceeds armed idle by 1.621 mW, of which the capture unit takes 1.047 mW
and the clocks 0.567 mW. The capture clock stays gated while armed until the first word arrives, so the
capture unit draws only 0.050 mW in idle. The sequencer and the ring read more in idle than in full
search. This fits the flop clock power described below, although we did not split that effect by unit.

``make power-units-fails`` runs the idle window with a table that lacks the FFT's pattern and repeats the
sequencer's, and once against the full-search report. Both runs must fail.

Ratios
------

The limits compare standard-cell power in capture and in armed idle with standard-cell power in full
search. From ``build/power/power_ratio.txt``::

   POWER-RATIO PASS: capture 8.6% (limit 25%), armed idle 5.5% (limit 15%)

==========  ===================  =====  =====
Window      standard cells (mW)  ratio  limit
==========  ===================  =====  =====
capture     4.552                8.6%   25%
armed idle  2.932                5.5%   15%
==========  ===================  =====  =====

Flop clock power
~~~~~~~~~~~~~~~~

The power tool counts the clock pin energy of a clocked scan flop up to twice when the flop holds D equal
to Q (``runs/power_idle.rst``). We measured the estimate with the clock counted once on this layout again,
by hand and with the probe of that record. In each window, the D pin of every sg13g2_sdfrbpq whose clock
toggles was set to duty 0 and its Q pin to duty 1, with their densities kept.

===========================  ===========  ===============  ===============
Figure                       as reported  clock once       flops forced
===========================  ===========  ===============  ===============
standard cells, full search  53.231 mW    42.950 mW        8,004
standard cells, capture      4.552 mW     3.173 mW (7.4%)  963
standard cells, armed idle   2.932 mW     2.020 mW (4.7%)  613
===========================  ===========  ===============  ===============

Both ratios stay below their limits either way, and the limit check keeps the tool's figures.

Not checked
-----------

- Only the typical corner was run, and no second power tool.
- Macro power rests on the SRAMs' Liberty tables and pin activity. It has not been compared with any
  other model of the macros.
- The combinational logic was not assigned to the core units, so their figures cover little beyond
  their flops.
- The whole-pass window and the clock-once estimate were run by hand and have no make target. The
  estimate leaves the conditioned power of the D and Q pins, the lockup latches and the clock gates as
  reported.
- The windows were not simulated again for this note. The figures come from the dumps and reports of the
  last ``make power-ratio`` run in ``build/power``.

Static drop
-----------

The core supply enters through six VDD and VSS pad pairs. The sign-off's drop check loads the
full-search power and feeds each net at its bond pads. ``make ir-scaled`` loads 1.25 times the
full-search power of ``build/power/search_window.vcd`` and feeds each net at the core-side supply pins
of its six pad cells. Both use the kit's LEF layer resistances at 1.2 V and leave the pads' own current
out. ``runs/ir_trace.rst`` traces the two models term by term.

====  ==========================  ==========================  ====================================
Rail  sign-off, full search       ``make ir-scaled``, 1.25x   worst place
====  ==========================  ==========================  ====================================
VDD   8.45 mV (0.704%), max 1.6%  10.59 mV (0.883%), max 2%   cell block between the upper SRAMs,
                                                              x 1384 to 1393 um, y 1568 um
VSS   7.13 mV (0.595%), max 1.6%  8.87 mV (0.739%), max 2%    same block, x 1571 to 1590 um,
                                                              y 1595 um
====  ==========================  ==========================  ====================================

The sign-off figures come from the closing run (``runs/signoff_closing.rst``), ours from
``make ir-scaled`` on the same layout. Our check is the pessimistic one, because it loads 25% more
current. At equal current the two agree within 0.08 mV. The straps join the core ring to the pad
ring on the east and west sides only, so the current of the north and south pads runs along the pad
ring's rails first. Fed from the second north pair alone, the drop reaches 2.6%
(``make ir-scaled-fails``), so every core supply pad must be bonded.

.. image:: images/ir_vdd.png

The VDD drop at 1.25 times full-search power (``make ir-map``), with the VDD pads in black.
