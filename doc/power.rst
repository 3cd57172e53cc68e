Power
=====

Badalona-ACQ takes its core power from the 1.2 V supply, and most of it goes into the flops and the clock
trees of the 102.4 MHz core clock. We estimate power from gate-level activity of the routed netlist in
three windows (full search, capture and armed idle) and report standard cells, SRAM macros and pads
apart. Both grades are measured with the same bench, corner, windows and unit table, which are
described with the 8-lane figures.

The 16-lane grade
-----------------

The bench reads the grade's own workload case and checks ``ID``. The full-search window again holds
passes 1 to 7, 28,672 core cycles, and at 16 lanes the FFT is busy in all but its first few cycles.
Release 2.1 is the grade's current release. Its figures come from ``make LANES=16 FFT_BANKED=1
power-ratio power-target power-units`` on the routed netlist and parasitics of ``build/lanes16_lp/``
(``runs/release_2_1.rst``), and release 2.0's from ``make LANES=16 power-ratio power-units`` on
``build/lanes16/`` (``runs/lanes16_route.rst``). Both were measured with the same bench, window,
corner and scripts.

Release 2.1 banks the delay lines of the FFT's first three stages (``doc/fft.rst``), so that 918 of
their 3,350 flops are clocked in a cycle of full search, against all of them in release 2.0. Its
target is full-search standard-cell power of at most 57.6 mW, 15% below release 2.0's 67.82 mW, and
``make power-target`` holds it there.

Full search by group
~~~~~~~~~~~~~~~~~~~~

Power in mW, by the groups of the power report, summed over the units.

=================  ===========  ===========  ==========
group              release 2.0  release 2.1  change
=================  ===========  ===========  ==========
sequential         45.96        30.49        -15.47
combinational      7.94         8.27         +0.33
clock network      13.92        10.69        -3.23
standard cells     67.82        49.45        -18.36
SRAMs (estimate)   2.13         2.13         0
pads               0.015        0.015        0
total              69.96        51.60        -18.36
=================  ===========  ===========  ==========

Full search by unit
~~~~~~~~~~~~~~~~~~~

Total power in mW. The BIST and the pads, which are not listed, make up the rest of the total.

=========================  ===========  ===========
unit                       release 2.0  release 2.1
=========================  ===========  ===========
FFT                        29.83        14.44
clocks                     13.97        10.74
top level rest             7.96         8.29
partial-sum store          3.69         3.67
matched filter             3.68         3.69
peak                       2.91         2.89
code generators            2.61         2.61
capture                    1.48         1.43
sequencer                  1.21         1.21
ring                       0.47         0.48
standard cells             67.82        49.45
SRAMs (estimate)           2.13         2.13
total                      69.96        51.60
=========================  ===========  ===========

The FFT's registers fell by 15.39 mW, close to the plan's estimate of about 17 mW for the lines. The
clock network fell by 3.23 mW, since the bank gates stop the leaf nets of the banked lines in seven
cycles of eight (three of four in stage 3). The top-level rest, the read multiplexers and the FFT's
other logic among it, rose by 0.33 mW. No other unit moved by more than 0.05 mW.

Ratios and drop
~~~~~~~~~~~~~~~

==================================================================  =======  ======================  ======================
figure                                                              limit    release 2.0             release 2.1
==================================================================  =======  ======================  ======================
full-search standard-cell power                                     57.6 mW  67.82 mW                49.45 mW
capture against full search, standard cells                         25%      6.9% (4.69 mW)          9.2% (4.56 mW)
armed idle against full search, standard cells                      15%      4.4% (2.98 mW)          5.9% (2.90 mW)
flops behind a clock gate                                           90%      92.9%                   92.9%
sign-off ``power_mw``, the testbench's own window                   59.2 mW  69.68 mW                51.49 mW
sign-off static drop at full-search power                           1.6%     0.417% VDD, 0.536% VSS  0.303% VDD, 0.415% VSS
our drop check at 1.25 times full-search power, six core pad pairs  2%       0.519% VDD, 0.661% VSS  0.377% VDD, 0.512% VSS
the same, worst with one pair unbonded                              2%       0.659% VDD, 0.757% VSS  0.469% VDD, 0.588% VSS
==================================================================  =======  ======================  ======================

Release 2.2
~~~~~~~~~~~

Release 2.2 adds the flip point's 36 registers and their logic to release 2.1's layout as an ECO
(``runs/eco_flip.rst``). Its target is full-search standard-cell power within 1% of release 2.1's
49.45 mW, which ``make power-near POWER_NEAR="49.45 1.0"`` holds on the ECO's layout (from ``make
LANES=16 FFT_BANKED=1 flip-checks``):

==================================================  =======================  =======================
figure                                              release 2.1              release 2.2
==================================================  =======================  =======================
full-search standard-cell power                     49.45 mW                 49.635 mW (+0.37%)
capture and armed idle against full search          9.2%, 5.9%               9.4%, 6.0%
partial-sum store, sequencer, clock network, ring   3.674, 1.205, 10.742,    3.747, 1.269, 10.778,
(total, mW)                                         0.475                    0.478
sign-off ``power_mw``                               51.49 mW                 51.67 mW
sign-off static drop at full-search power           0.303% VDD, 0.415% VSS   0.305% VDD, 0.416% VSS
drop at 1.25 times, six pairs and worst unbonded    0.377%, 0.512%;          0.379%, 0.514%;
                                                    0.469%, 0.588%           0.471%, 0.590%
==================================================  =======================  =======================

The rise of 0.18 mW sits in the units that take the new registers. No other unit moved by more than
0.005 mW. The 21 new flops that no clock gate serves add 0.08 mW to armed idle, and no SRAM is
enabled or clocked there.

The 57.6 mW and 59.2 mW limits are release 2.1's own targets. Capture and armed idle keep the FFT's
clock stopped, so their power hardly moved and their ratios rose with the lower full-search power.
No SRAM is enabled or clocked in armed idle in either release (``make sram-idle``).

Releases 2.3 and 1.3
~~~~~~~~~~~~~~~~~~~~

Release 2.3 is release 2.2's function with four RTL mends, laid out afresh, and release 1.3 the same
RTL at 8 lanes (``runs/release_2_3.rst``). Both were measured by the same bench, windows, corner and
scripts, from ``make LANES=16 FFT_BANKED=1 checks-lanes16-lp`` and the 8-lane checks of ``make
signoff`` on their own routed netlists and parasitics:

==================================================  =======================  =======================
figure                                              release 2.3              release 1.3
==================================================  =======================  =======================
full-search power, standard cells and total         49.605 mW, 51.749 mW     53.252 mW, 54.760 mW
capture and armed idle against full search          9.5%, 6.1%               8.8%, 5.6%
sign-off ``power_mw``                               51.60 mW                 54.45 mW
sign-off static drop at full-search power           0.297% VDD, 0.391% VSS   0.342% VDD, 0.471% VSS
drop at 1.25 times, six pairs                       0.369%, 0.482%           0.426%, 0.583%
the same, worst with one pair unbonded              0.491%, 0.556%           0.545%, 0.651%
==================================================  =======================  =======================

Release 2.3 stays within release 2.1's own limits of 57.6 mW and 59.2 mW. No SRAM is enabled or
clocked in armed idle in either release. The sections below keep release 1.1's 8-lane figures and
their analysis, which release 1.3 follows within the table's differences.

Releases 2.4 and 1.4
~~~~~~~~~~~~~~~~~~~~

Releases 2.4 and 1.4 move the outer core ring's north and south segments 1 um towards the pads, so
that the two rings run 5 um apart on TopMetal2 (``runs/release_2_4.rst``). The same runs as above,
on their own layouts:

==================================================  =======================  =======================
figure                                              release 2.4              release 1.4
==================================================  =======================  =======================
full-search power, standard cells and total         49.605 mW, 51.749 mW     53.247 mW, 54.755 mW
capture and armed idle against full search          9.5%, 6.1%               8.8%, 5.6%
sign-off ``power_mw``                               51.60 mW                 54.45 mW
sign-off static drop at full-search power           0.297% VDD, 0.392% VSS   0.342% VDD, 0.473% VSS
drop at 1.25 times, six pairs                       0.369%, 0.483%           0.426%, 0.584%
the same, worst with one pair unbonded              0.492%, 0.556%           0.545%, 0.652%
==================================================  =======================  =======================

The VSS drops rose by at most 0.002 points, and the VDD drops by at most 0.001.

The 8-lane grade
----------------

Unless a figure says otherwise, the figures of this section come from ``make power-ratio power-units``
in ``make signoff`` on a fresh clone of commit 40c1171 (``runs/release_1_1.rst``), on the routed
netlist and parasitics of ``build/flow/8_eco``. Release 1.1 changes only supply metal, so its netlist
and activity are release 1.0's.

Corner and activity
~~~~~~~~~~~~~~~~~~~

- The power runs read the typical Liberty views at 1.2 V and 25 °C: sg13g2_stdcell_typ_1p20V_25C,
  sg13g2_io_typ_1p2V_3p3V_25C and the typ_1p20V_25C views of both SRAMs.
- Parasitics come from OpenROAD's extraction of the routed layout (``build/power/route.spef``), and the
  clocks from ``constraints/func.sdc``. A dump whose clocks run at other periods is refused.
- Activity comes from the simulation of the routed netlist in ``tests/gate/power_tb.sv``. Every cell pin
  gets the activity of its net.
- 161,641 of 161,673 pins (99.98%) are annotated in each window. The other 32 are the pad pins of the
  signal bond pads, which have no Liberty view and draw no power.

Windows
~~~~~~~

The bench logs give the start and end of each window, and we counted the core and sample clock edges
in the window dumps (``build/power/*_window.vcd``).

===========  =============  =============  ==========  ==================  ===================
Window       start (ns)     end (ns)       length      core clock cycles   sample clock cycles
===========  =============  =============  ==========  ==================  ===================
full search  1,389,618.789  1,669,629.541  280.011 us  28,672              1,147
capture      13,964.790     413,964.790    400.000 us  40,958              1,638
armed idle   14,853.170     414,853.170    400.000 us  40,958              1,639
===========  =============  =============  ==========  ==================  ===================

All three windows come from one run of the bench. The capture and armed idle reports equal those of the
bench's earlier version to the digits given here. All three run the sample clock at its real period of
244.140625 ns. The bench's core half period is rounded to the simulator's 1 ps precision, so the
simulated core clock runs at 9.766 ns and a pass lasts 40,001.536 ns instead of 40 us.

Full search
^^^^^^^^^^^

The bench captures the workload snapshot with a 40 ns sample clock, returns the sample clock to its real
period and queues the workload's two searches of four passes each. The second search starts at the edge
that ends the first, and the eight passes run back to back. A pass is 4,096 core cycles (the design's
``bench_pass_cycles``).

The window covers passes 1 to 7, seven whole passes or 28,672 core cycles. Pass 0 is left out because
the FFT has no finished pass to transform while it runs. From pass 1 on the
FFT transforms the pass before, and the transform of pass 7 falls in the drain after the window. We
read the eight search passes of the specification as the bench's run, from which the window takes the
seven passes in which every unit works. Adding pass 0 would average in a pass without the FFT and
understate the power behind the drop limit.

The bench finds the pass boundaries in the routed netlist from the sequencer's cycle counter
(``u_core.u_sequencer.cycle[11:0]``), which it reads half a core cycle after each edge. The counter wraps
from 4,095 to 0 at the edge that starts a pass, and once more at the edge that ends pass 7, where
``in_pass`` falls. The window opens at the edge that starts pass 1 and closes at the edge that ends
pass 7. From ``build/power/search_bench.log``::

   bench: pass 0 starts at 1349617.253 ns, core cycle 138196
   bench: pass 1 starts at 1389618.789 ns, core cycle 142292
   bench: pass 7 ends at 1669629.541 ns, core cycle 170964
   bench: window of passes 1 to 7, 28672 core cycles

The bench fails (POWER-BENCH FAIL) unless it finds all nine edges within ten pass times and 100 us
after the searches are queued, every pass lasts exactly 4,096 core cycles, ``in_pass`` is high after the
first eight edges and low after the last, and the window spans a whole number of passes (seven). After
the window it waits for the search to end and checks that STATUS reads idle with four passes ended. The
window dump leaves out the changes at the closing edge (``scripts/vcd_window.py``) and holds 28,672
rising core clock edges.

Both searches are queued during pass 0 and STATUS is read again only after the window. Like the
capture and idle windows, this one therefore holds no ring traffic, although the ring clock runs.

``make power-bench-fails`` runs the bench on two copies of the netlist in which the counter's top flop
and its loads move to a new net, which leaves the design's function unchanged. With the probed net left open the bench
finds no boundary. Fed from the next lower bit, it sees passes of 2,048 cycles and a window of 14,336
cycles. Both runs must fail.

The bench used to open and close the window at STATUS reads on the ring. That window spanned 6.75 pass
times (from cycle 776 of pass 1 to cycle 3,834 of pass 7) and held 65 STATUS frames. Both columns come
from ``make power-ratio`` on the same layout:

============================  =============  ===========
Full search                   STATUS reads   passes 1-7
============================  =============  ===========
core clock cycles             27,634         28,672
standard cells (mW)           53.231         53.319
pads (mW)                     0.161          0.015
total (mW)                    54.879         54.828
============================  =============  ===========

Capture and armed idle
^^^^^^^^^^^^^^^^^^^^^^

- The capture window opens 2 us after sample 0 of a triggered capture and lasts 0.4 ms at the real sample
  rate. It holds 1,638 of the snapshot's 32,768 samples, and the part still reads CAPTURE after it.
- The armed idle window opens 5 us after the ARM command is latched and lasts 400 us, with no trigger
  and no ring traffic. The part still reads ARMED after it, with ``done`` low and ``frontend_enable``
  high.

Power by group
~~~~~~~~~~~~~~

Total power in mW from ``build/power/search.rpt``, ``capture.rpt`` and ``idle.rpt``. Standard cells are the
sequential, combinational and clock groups. Macro power rests on the SRAMs' Liberty views and is an
estimate.

======================  ===========  =======  ==========
Group                   full search  capture  armed idle
======================  ===========  =======  ==========
sequential              36.167       2.931    1.882
combinational           4.219        0.014    0.010
clock                   12.933       1.607    1.040
standard cells          53.319       4.552    2.932
macro (estimate)        1.493        0.006    0.003
pad                     0.015        0.015    0.015
total                   54.828       4.573    2.950
======================  ===========  =======  ==========

The full-search report reads::

   Group                   Internal   Switching     Leakage       Total
                              Power       Power       Power       Power (Watts)
   --------------------------------------------------------------------
   Sequential           3.46427e-02 1.51850e-03 5.75878e-06 3.61670e-02  66.0%
   Combinational        1.49013e-03 2.72511e-03 4.22859e-06 4.21947e-03   7.7%
   Clock                6.11339e-03 6.81876e-03 8.17501e-07 1.29330e-02  23.6%

Power by unit
~~~~~~~~~~~~~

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
code generators            2.347        0.000    0.000
matched filter             1.710        0.000    0.000
partial-sum store          3.474        0.001    0.001
FFT                        22.631       0.003    0.003
peak                       2.824        0.001    0.001
sequencer                  1.206        1.258    1.258
ring                       0.476        0.518    0.517
BIST                       0.004        0.000    0.000
clocks                     12.982       1.654    1.087
pads                       0.015        0.015    0.015
top level rest             4.226        0.022    0.015
SRAM u_cap0                0.602        0.002    0.001
SRAM u_cap1                0.602        0.002    0.001
SRAM u_ps0_b0              0.040        0.000    0.000
SRAM u_ps0_b1              0.040        0.000    0.000
SRAM u_ps0_b2              0.040        0.000    0.000
SRAM u_ps0_b3              0.040        0.000    0.000
SRAM u_ps1_b0              0.032        0.000    0.000
SRAM u_ps1_b1              0.032        0.000    0.000
SRAM u_ps1_b2              0.033        0.000    0.000
SRAM u_ps1_b3              0.032        0.000    0.000
sum of units               54.828       4.573    2.950
=========================  ===========  =======  ==========

The units of the full-search run end with::

   sum of units                  36167.1        4219.5   12933.0    1493.2      15.2    54828.0
   reported                      36167.0        4219.5   12933.0    1493.2      15.2    54827.6

   clock tree cells placed in clocks by the nets they drive: 2023 from top, 2 from capture, 8 from psum
   POWER-UNITS PASS: 22 units, 149772 instances, units add up to 54828.0 uW of 54827.6 uW reported

Standard-cell power in capture exceeds armed idle by 1.621 mW, of which the capture unit takes 1.047 mW
and the clocks 0.567 mW. The capture clock stays gated while armed until the first word arrives, so the
capture unit draws only 0.050 mW in idle. The sequencer and the ring read more in idle than in full
search. This fits the flop clock power described below, although we did not split that effect by unit.

``make power-units-fails`` runs the idle window with a table that lacks the FFT's pattern and repeats the
sequencer's, and once against the full-search report. Both runs must fail.

Ratios
~~~~~~

The limits compare standard-cell power in capture and in armed idle with standard-cell power in full
search. From ``build/power/power_ratio.txt``::

   POWER-RATIO PASS: capture 8.5% (limit 25%), armed idle 5.5% (limit 15%)

==========  ===================  =====  =====
Window      standard cells (mW)  ratio  limit
==========  ===================  =====  =====
capture     4.552                8.5%   25%
armed idle  2.932                5.5%   15%
==========  ===================  =====  =====

Flop clock power
^^^^^^^^^^^^^^^^

The power tool counts the clock pin energy of a clocked scan flop up to twice when the flop holds D equal
to Q (``runs/power_idle.rst``). We measured the estimate with the clock counted once on this layout again,
by hand and with the probe of that record. In each window, the D pin of every sg13g2_sdfrbpq whose clock
toggles was set to duty 0 and its Q pin to duty 1, with their densities kept.

===========================  ===========  ===============  ===============
Figure                       as reported  clock once       flops forced
===========================  ===========  ===============  ===============
standard cells, full search  53.319 mW    43.055 mW        8,004
standard cells, capture      4.552 mW     3.173 mW (7.4%)  963
standard cells, armed idle   2.932 mW     2.020 mW (4.7%)  613
===========================  ===========  ===============  ===============

Both ratios stay below their limits either way, and the limit check keeps the tool's figures.

Not checked
~~~~~~~~~~~

- Only the typical corner was run, and no second power tool.
- Macro power rests on the SRAMs' Liberty tables and pin activity. It has not been compared with any
  other model of the macros.
- The combinational logic was not assigned to the core units, so their figures cover little beyond
  their flops.
- The clock-once estimate was run by hand and has no make target. It leaves the conditioned power of
  the D and Q pins, the lockup latches and the clock gates as reported.

Static drop
~~~~~~~~~~~

The core supply enters through six VDD and VSS pad pairs. In release 1.1 every one of the twelve pads
has a strap of its own to its core ring (``runs/pad_straps.rst``). The sign-off's drop check loads the
full-search power and feeds each net at its bond pads. ``make straps-ir`` loads 1.25 times the
full-search power of ``build/power/search_window.vcd`` and feeds each net at the core-side supply pins
of its six pad cells. Both use the kit's LEF layer resistances at 1.2 V and leave the pads' own current
out. ``runs/ir_trace.rst`` traces the two models term by term.

====  ==========================  ==========================  ===================================
Rail  sign-off, full search       ours, 1.25x                 worst place (ours)
====  ==========================  ==========================  ===================================
VDD   4.19 mV (0.35%), max 1.6%   5.22 mV (0.435%), max 2%    centre of the core, x 1415 um,
                                                              y 1349 um
VSS   5.16 mV (0.43%), max 1.6%   6.38 mV (0.532%), max 2%    below the centre, x 1244 um,
                                                              y 937 um
====  ==========================  ==========================  ===================================

The sign-off figures come from its run on release 1.1 (``build/signoff/straps/ir``), ours from
``make straps-ir``, both in ``make signoff`` on the clone. Ours must also stay below release 1.0's
0.883% VDD and 0.739% VSS, and release 1.0 itself fails that bound (``make straps-ir-fails``). On
release 1.0 and the same power table our check reads 0.884% and 0.741% (``make ir-scaled``). The
sign-off takes its full-search activity from the testbench's own window (``FIGURE power_from_ns`` and
``power_to_ns`` of ``tb/badalona_acq_tb.sv``), from 8,106,345.089 to 8,380,263.839 ns, where it reads
54.54 mW. That window still opens and closes at STATUS reads and is not cut on whole passes. The
testbench is frozen, so the window stays as it is. Our check is the pessimistic one, because it loads
25% more current.

``make straps-unbonded`` runs our check with each core pad pair left out in turn:

==============  ================  ================
unbonded pair   VDD               VSS
==============  ================  ================
east_0          5.42 mV (0.451%)  7.10 mV (0.591%)
west_0          5.28 mV (0.440%)  6.96 mV (0.580%)
north_0         6.06 mV (0.505%)  7.14 mV (0.595%)
north_1         6.85 mV (0.571%)  6.94 mV (0.578%)
south_0         5.27 mV (0.439%)  6.44 mV (0.537%)
south_1         5.30 mV (0.442%)  6.42 mV (0.535%)
==============  ================  ================

Every case stays below 0.6%, against the 2% limit. Release 1.0 without its east pad straps, fed from
all pairs but the west one, reaches 2.699% VDD (``make straps-unbonded-fails`` on the clone).

The current that each pad feeds and the part of it that leaves its cell through its own strap are in
``runs/pad_straps.rst``. On the east and west sides the grid builder's straps over every pad cell stay,
so 23.1% of the VDD current and 43.6% of the VSS current still cross the pad ring's edge outside the
supply pads' own cells (100% and 86.1% in release 1.0).

.. image:: images/ir_vdd.png

The VDD drop of release 1.1 at 1.25 times full-search power (``make straps-ir-map``), with the VDD pads
in black.
