Release 2.1 trial layout
========================

Release 2.1 is the 16-lane grade with banked delay lines in the FFT's stages 1 to 3
(``ACQ_FFT_BANKED=1``, ``design_lanes16_lp.json``). We took its netlist through floorplan, scan,
grid, placement, clock tree and global routing with its repair, with the flow scripts and settings
of release 2.0 unchanged, the same pads, macros, grid and outline, and the Makefile's 8 threads
(``make LANES=16 FFT_BANKED=1 global-route``, 1 minute 27 seconds). All figures come from this run.
The release 2.0 column is its own trial (``lanes16_trial.rst``) unless it says otherwise.

Synthesis
---------

==============================================  ==============  ==============
Figure                                          release 2.0     release 2.1
==============================================  ==============  ==============
standard cells (no pads, no SRAMs)              37,853          38,333
registers                                       8,528           8,556
clock gates                                     116             136
standard-cell area                              0.6992 mm2      0.7059 mm2
==============================================  ==============  ==============

The 28 new registers are the three phase counters (3, 3 and 2 bits) and the bank enables (8, 8 and
4), and the 20 new clock gates are the bank gates. The change adds 480 cells, where the plan carried
about 1,000. Synthesis reports that the 9.77 ns clock is met with 0.06 ns to spare on its own layout
estimate (0.11 ns in release 2.0).

Floorplan
---------

The floorplan takes the fixed outline, 1,844.64 um square, and reports::

   floorplan: cell area 706067 um2, macro area 1094691 um2, core 1844.64 um, die 2570.40 um
   floorplan: 52.9% of the core used, which at 52% would be 1874.88 um

So release 2.1 starts at 52.9%, 0.2 points above release 2.0's 52.7%, against the plan's estimate of
0.5 points. ``flow/settings_lanes16_lp.tcl`` sets the grade's figure to 52.9%, and ``make
check-floorplan LANES=16 FFT_BANKED=1`` holds it there (237 checks passed). That file is read only by
the floorplan check of this grade, so no stage of releases 1.2 and 2.0 reads it.

Layout
------

=================================================  ==================  ==================
Figure                                             release 2.0         release 2.1
=================================================  ==================  ==================
utilization at the floorplan                       52.7%               52.9%
cells after placement (area)                       44,432 (0.867 mm2)  45,030 (0.874 mm2)
utilization after placement                        57.6%               57.9%
cells after the tree (area)                        47,736 (0.909 mm2)  48,582 (0.919 mm2)
utilization after the tree                         58.9%               59.2%
setup WNS / TNS, placement                         +0.95 ns / 0        +0.93 ns / 0
setup WNS / TNS, tree before repair                +0.93 ns / 0        +0.87 ns / 0
setup WNS / TNS, tree after repair                 +0.93 ns / 0        +0.93 ns / 0
setup WNS / TNS, global route after repair         +0.96 ns / 0        +0.96 ns / 0
hold WNS, global route before and after repair     -0.42 / +0.10 ns    -0.31 / +0.10 ns
placer's density overflow                          0.0998              0.0992
global route edges short of tracks                 0                   0
edges over capacity with free tracks, repaired     6                   8
tightest area, first global route                  82%                 86%
wire, first global route                           3.78 m              3.78 m
=================================================  ==================  ==================

Placed timing meets with +0.93 ns and the global route has no edge short of tracks. The router's
tightest area is the same gcell as in release 2.0, at the mouth of the channel between the
north-east partial-sum memories, 4 points fuller::

   [INFO GRT-9011] Tightest area (1569.6, 1713.6) (1598.4, 1742.4) um: 86% of what detailed routing can fill; 0.0% of the die is above 100%.

``doc/images/lanes16_lp_grt_congestion.png`` maps the router's usage (``make picture-congestion
LANES=16 FFT_BANKED=1``), and ``lanes16_lp_placed.png`` and ``lanes16_lp_congestion.png`` show the
placement density and the estimated congestion. No area overflowed, so the trial is the only run and
the flow went on to detailed routing unchanged.

The FFT's placement
-------------------

``make picture-fft-density`` maps the FFT's own cells by 100 um tile
(``doc/images/lanes16_fft_density.png`` and ``lanes16_lp_fft_density.png``, white where its cells
would fill a tile). Release 2.0's placement is that of its release build, rebuilt byte for byte from
the current RTL::

   release 2.0
   unit u_core.u_fft.: 4332 cells, 275099 um2
   extent (363, 733) to (1568, 2162) um, 1.721 mm2
   tiles of 100 um holding its cells: 122, 90% of its area in 73
   densest tile of its own cells: 52.7% of the tile at (1300, 2000) um
   densest tile it shares, all cells: 62.4% of the tile at (1200, 1400) um, 0.6% its own

   release 2.1
   unit u_core.u_fft.: 4380 cells, 277494 um2
   extent (363, 726) to (2204, 1501) um, 1.426 mm2
   tiles of 100 um holding its cells: 105, 90% of its area in 69
   densest tile of its own cells: 55.2% of the tile at (1900, 900) um
   densest tile it shares, all cells: 62.9% of the tile at (700, 900) um, 8.9% its own

The placer put the FFT in another place. In release 2.0 it ran up the west half of the core to the
partial-sum memories in the north, and in release 2.1 it lies in a band across the core above the
capture memories, with its densest tiles in the east. It holds 48
more cells of its own and 0.8% more area, in fewer tiles. No tile is fuller than 62.9% in either
release, against the placement density of 60% and the local peaks that the placer allows.

The clock tree
--------------

``make clock-tree LANES=16 FFT_BANKED=1`` on the tree with placement parasitics, slow corner:

=============================  ==============  ==============
Figure, shift and capture      release 2.0     release 2.1
=============================  ==============  ==============
sinks                          8,560           8,584
insertion, rising edge         2.764 ns        2.841 ns
insertion, falling edge        3.456 ns        3.429 ns
skew by the midpoint, rise     at most 0.318   0.284 ns
skew by the midpoint, fall     at most 0.318   0.357 ns
=============================  ==============  ==============

The 8,584 sinks are 8,556 flops, 8 lockup latches and 20 SRAM clock pins. The latest rising sink is
a stage 2 bank register, behind the FFT's root gate and its bank gate, and the falling edge keeps
0.071 ns of its 3.5 ns limit here (0.122 ns in func). At this stage release 2.0 kept 0.044 ns, and
its routed tree on the sign-off's parasitics kept 0.148 ns, so the falling edge is watched on the
routed layout of release 2.1.

Power on the first routed layout
--------------------------------

The trial's flow went on through detailed routing and the ECO unchanged (setup +0.950 ns, hold
+0.102 ns at the fast corner after the ECO), and the power bench ran on that layout (``make
LANES=16 FFT_BANKED=1 power-units power-ratio power-target``)::

   POWER-TARGET PASS: full-search standard-cell power 49.384 mW, within 57.6 mW
   POWER-RATIO PASS: capture 9.3% (limit 25%), armed idle 6.0% (limit 15%)

The FFT's registers fell from 29.83 to 14.45 mW and the clock network from 13.97 to 10.64 mW. The
figures of the release come from its closing layout (``release_2_1.rst``).
