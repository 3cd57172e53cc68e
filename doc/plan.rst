Badalona-ACQ design plan
========================

Badalona-ACQ is a GNSS snapshot acquisition chip in IHP SG13G2. It captures 8 ms of 2-bit I/Q samples
from an RF front-end, searches the snapshot for one GPS C/A PRN at a time with a partial matched filter
and an FFT across sub-blocks, and keeps the eight strongest code-phase and Doppler cells for the host.
The core runs at 102.4 MHz, 25 times the sample rate. The chip has about 30,000 standard cells, ten
SRAMs and a ring of 52 pads. What is seen at the ports and registers is specified in
``doc/interface.rst``, and the FFT arithmetic in ``doc/fft.rst``.

Level, clocks and modes
-----------------------

We sign off one level, ``badalona_acq``: the pad ring and a flat core in one layout. There are no
hardened partitions, so flat timing is the sign-off timing. The top holds the pad wrappers and
``acq_core``.

==============  ==============================================  ================  ====================
clock           source                                          func              shift, capture
==============  ==============================================  ================  ====================
``core_clk``    board oscillator, pad at the southwest corner   102.4 MHz         25 MHz, every flop
``sample_clk``  front-end, asynchronous                         4.096 MHz         muxed to core_clk
``ring_clk``    board, asynchronous, runs continuously          10 MHz            muxed to core_clk
==============  ==============================================  ================  ====================

The modes are ``func``, ``shift`` and ``capture``, each with its own SDC in ``constraints/``. ``test_mode``
and ``scan_en`` are held by case analysis (func 0 and 0, shift 1 and 1, capture 1 and 0). Uncertainty is
0.3 ns for setup and 50 ps for hold on every clock in every mode.

Pipeline
--------

A pass streams the whole snapshot once, 8 samples a cycle, so it takes 32,768 / 8 = 4,096 cycles (40 us).
A sub-block is 256 samples, or 32 cycles. The matched filter fills one partial-sum buffer during pass n
while the FFT empties the other, which holds pass n - 1, so passes follow each other with no gap. A
2,048-offset search is 2,048 / ``LANES`` passes.

``LANES`` is the sizing parameter, and 8 and 16 are the values that divide the 2,048 offsets and fill
the banks evenly. We set it from the first synthesis of the whole core at 102.4 MHz, with registers kept
and clock gates inferred, to the value whose cell count comes nearest 30,000 (buffers and macros not
counted):

=======  ============  ==========  =======================================
LANES    logic cells   registers   2,048-offset search
=======  ============  ==========  =======================================
16       36,148        8,394       128 passes, 524,288 cycles (5.12 ms)
8        31,895        8,043       256 passes, 1,048,576 cycles (10.24 ms)
=======  ============  ==========  =======================================

``LANES`` is therefore 8. The search time doubles, and the FFT is busy in half of each pass. The run record
is in ``runs/``.

The host can queue one search behind a running one. The queued search starts its first matched-filter
pass in the cycle after the running search's last pass, while the FFT drains. The peak list is
double-buffered, so the result set of one search and the first candidate of the next never meet.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - capture
     - ``acq_capture``
     - packs 16 samples a word in the sample domain, hands each word to the core domain, writes the
       capture store and streams it back at 8 samples a cycle in search
   * - code generator
     - ``acq_code``
     - two C/A generators stepped by a 32-bit code NCO that alternate by pass; one serves the lanes while
       the other seeks the start phase of the next pass or queued search and fills its window
   * - matched filter
     - ``acq_matched_filter``, ``acq_lane``
     - ``LANES`` lanes; lane k multiplies 8 samples a cycle by the code delayed 2k samples and accumulates
       12-bit I and Q sums over each sub-block
   * - partial-sum store
     - ``acq_psum_store``
     - write gather, bank transpose, ping-pong control, pass signature, read-out to the FFT
   * - FFT
     - ``acq_fft``
     - 128-point radix-2^2 single-path delay feedback, one point a cycle
   * - peak detector
     - ``acq_peak``
     - magnitude estimate, sorted list of eight, result set
   * - sequencer
     - ``acq_sequencer``
     - states, commands, pass and offset counters, root clock gate enables
   * - configuration ring
     - ``acq_ring``
     - ring shift frame, registers, handshakes to and from the core domain
   * - memory BIST
     - ``acq_mbist``
     - March C- on all ten SRAMs at once through the macros' BIST ports
   * - clocks and resets
     - ``acq_clocks``
     - test clock muxes, root clock gates, reset synchronizers

Code generation
~~~~~~~~~~~~~~~

Lane k delays the code by 2k samples, so in the first cycle of a pass 16 lanes would need 8 + 30 = 38
code samples of that pass (22 at 8 lanes), and over the pass 32,798 of them, while a generator makes 8 a
cycle. One generator would either feed the later lanes the old pass's code for their first 2k samples or
stretch the pass beyond 4,096 cycles. Reusing the end of the previous pass works only at the nominal NCO word, and a queued
search at another first offset needs a code state hundreds of chips away. We therefore use two
generators that alternate by pass. While one serves the lanes, the other steps its G1 and G2 registers
from their initial state to the chip at which the next pass starts (at most 1,022 steps), sets its
fractional phase, and fills its window ahead of the pass start. The chip of every code sample follows
``doc/interface.rst`` exactly for any NCO word.

Bank transpose
~~~~~~~~~~~~~~

Lane l and sub-block s (0 to 127) map to bank l[1:0], address {l[3], s} and half l[2] of the 48-bit
word, with I in the upper 12 bits of each 24-bit half. The sums of a sub-block are written eight lanes at a
time, each cycle a full word to all four banks, so the byte mask is tied to all ones. With 8 lanes that is
one write a sub-block and l[3] is 0, so each bank uses its lower 128 words. The FFT reads one lane across all
sub-blocks, one bank at a time, while the other three banks of that buffer stay disabled. It reads each lane
twice, plain and then with sub-blocks 64 to 127 negated (from the flip point on in release 2.2), so a pass is 2 x ``LANES`` FFT frames of 128
points (2,048 cycles at 8 lanes, 4,096 at 16). The FFT of pass n starts a fixed delay d after the matched
filter finishes pass n, with d below 32 cycles. Because the first write of pass n + 2 comes 32 cycles into
that pass, a bank is never read and written in the same cycle.

Word lengths
~~~~~~~~~~~~

A sub-block sum lies within +/-768 (256 samples of magnitude at most 3), so it fits 12 bits. No FFT
output component exceeds 128 x 768 x sqrt(2) = 139,025 before scaling. ``doc/fft.rst`` fixes the word
lengths and scaling so that the magnitude estimate fits 18 bits for any input, and the model is bit exact
to it.

Fixed latencies
~~~~~~~~~~~~~~~

- The peak list takes one candidate a cycle. Each candidate is compared against all eight entries and
  inserted, with the lower entries shifted, in the same cycle (an 18-bit compare, a priority encode and a
  2:1 select, about 4 ns at the slow corner).
- Leaving idle to the first registered snapshot data takes at most 5 cycles. The sequencer leaves idle at
  edge 0, the root enable register is set at edge 1, the read address register is loaded on the first
  gated edge (2), the capture SRAM reads at edge 3 and its data register is loaded at edge 4.

Both are checked by assertions in the RTL, which run in CI on both grades (``make bench-assert``
and ``make flip-bench-assert``).

Memories
--------

============================  ================================  ============================================
instances                     macro                             use
============================  ================================  ============================================
``u_cap0``, ``u_cap1``        RM_IHPSG13_1P_1024x64_c2_bm_bist  capture store, words 0 to 1,023 and 1,024 to
                                                                2,047
``u_ps0_b0`` to ``u_ps0_b3``  RM_IHPSG13_1P_256x48_c2_bm_bist   partial-sum buffer 0, banks 0 to 3
``u_ps1_b0`` to ``u_ps1_b3``  RM_IHPSG13_1P_256x48_c2_bm_bist   partial-sum buffer 1
============================  ================================  ============================================

In capture one word is written every 16 samples. In search the capture store is read every second cycle,
in one macro at a time. A partial-sum buffer is written in two cycles of every sub-block while the matched
filter fills it, and one of its banks is read each cycle while the FFT empties it.

Every macro sits behind ``acq_sram_1024x64`` or ``acq_sram_256x48``, which ties A_DLY to 1 and the bit
masks to all ones, and gives the macro a clock gate of its own. No macro is enabled (A_MEN) or clocked in
idle. The read data is registered inside the wrapper by flops placed against the macro's pin edge, with
no logic between.

SRAM read budget at the slow corner:

==================================================  ==========  ==========
item                                                1024x64     256x48
==================================================  ==========  ==========
period                                              9.766 ns    9.766 ns
setup uncertainty                                   0.300 ns    0.300 ns
clock to data, Liberty (about)                      7.30 ns     5.3 ns
the same with the 5% late derate                    7.67 ns     5.6 ns
left for the wire to the data flop and its setup    1.80 ns     3.9 ns
==================================================  ==========  ==========

Clocking, gating and reset
--------------------------

The core clock has at most two gating levels between the pad and any register. Root gates sit beside the
clock pad in the southwest corner, one each for capture, code and matched filter, partial-sum store, FFT,
peak detector and BIST. Only the sequencer, the synchronizers, the handshake ends and the root enable
registers are ungated. Leaf gates come from synthesis on register enables. A root gate sees the earliest
clock while its enable comes from the sequencer far away, so the enable would lose the gate's early
arrival from its cycle. Each root enable is therefore registered by a flop beside its gate, clocked from
the balanced tree like every other sink. The long path from the sequencer ends at that flop, and the flop's
short path to the gate keeps most of the cycle. That register is the one cycle that the idle exit gives it.
At least 90% of all flops sit behind a clock gate.

While the part is armed, the capture root gate stays shut until the first sample word arrives. The word
request passes one more core register after its synchronizer, and the difference between the two opens the
gate a cycle ahead of the word and holds it open for the cycle after, in which the capture starts. A word
therefore reaches the core three core cycles after its request toggles.

Core clock insertion from the pad, first estimate at the slow corner:

===========================================  =======
segment                                      delay
===========================================  =======
pad                                          0.30 ns
pad to the root gates                        0.20 ns
root gate                                    0.35 ns
run to the northeast buffer column           1.30 ns
leaf gate                                    0.35 ns
leaf tree                                    0.70 ns
total                                        3.20 ns
total with the 5% late derate                3.36 ns
===========================================  =======

This is within the 3.5 ns limit, which is held at the rising edge, the edge that times every port. Skew
must stay within 0.6 ns over every core clock sink, macro clock pins, lockup latches and root enable
flops included, in every mode.

The skew limit bounds the spread of one edge of ``core_clk`` over every sink of its tree. The rising
edge is taken over all sinks and the falling edge over all sinks, each in func, shift and capture, at
the slow corner with the SDC's on-chip variation (derates of 0.95 early and 1.05 late) and on the
sign-off's parasitics. A sink's arrival is the midpoint of its early and late arrival, the measure of
the sign-off's ``clock_skew_ns``. The falling edge reaches a sink later than the rising edge, mostly
because the input pad passes a fall more slowly than a rise, and no tree can remove that. This
difference between the two edges at a sink is the duty-cycle distortion. It is a figure of its own,
held against the cells' minimum pulse width through the shortest high and low time at any sink, and
does not count as skew.

Each domain has its own reset, released by a two-stage synchronizer on its own clock. ``rst_n`` asserts all
three asynchronously. The ring can hold the core domain or the sample domain in reset alone through a bit
each, applied at the asynchronous input of that domain's synchronizer. The handshake registers at both
ends of every crossing are reset by ``rst_n`` alone. A receiver's last-seen register is its acknowledge
and follows the synchronized request even while its domain is held in reset, so a refused transfer
completes and no stale edge is seen after the reset ends. A core reset drops the capture enable, so the
sample domain clears its capture state, and a core or sample reset alone ends any capture or search.

Crossings
~~~~~~~~~

Every crossing of held data is a toggle request and acknowledge handshake, and the sender holds its data
until the acknowledge returns.

- Sample word into the core domain, one every 16 samples.
- Commands and search settings from the ring into the core domain.
- Status, result set, signature and pass cycles from the core domain to the ring, as one transfer. The ring
  is ten times slower than the core, so separate transfers would be lost or torn.
- The capture enable into the sample domain (level, two-stage synchronizer).
- ``capture_trigger`` into the sample domain (two-stage synchronizer), so that the snapshot starts on a
  known sample.
- ``rst_n`` and the two reset bits, through the reset synchronizers.

Test
----

Full scan has eight chains of about equal length, stitched by location after global placement. Scan
inputs come from the east pads and scan outputs go to the south pads. In test mode the sample and ring
domains are clocked from ``core_clk`` through ``acq_clock_mux``, and the tree is balanced across the mux,
because in shift and capture the sample and ring port registers are timed against ``core_clk`` and must
arrive with the core's. ``scan_out`` is gated by ``test_mode`` beside its pad, so it is constant 0 in
func mode. In test mode the reset synchronizers are bypassed so that ``rst_n`` reaches every flop directly,
and each clock gate's test enable follows ``scan_en``. A lockup latch (sg13g2_dllrq_1) sits wherever a
chain passes from one clock tree to another. No chain ends on a synchronizer's first stage.

Pads and floorplan
------------------

=====  ===================================================  ====================  =====
side   signals                                              supply pads           count
=====  ===================================================  ====================  =====
west   sample_clk, sample_i[1:0], sample_q[1:0],            one core pair,        11
       capture_trigger, rst_n                               one I/O pair
north  ring_clk, ring_in, ring_out, ring_latch, done,       two core pairs,       12
       frontend_enable                                      one I/O pair
east   scan_in[7:0], scan_en, test_mode                     one core pair,        14
                                                            one I/O pair
south  core_clk (westmost, at the southwest corner),        two core pairs,       15
       scan_out[7:0]                                        one I/O pair
=====  ===================================================  ====================  =====

A core pair is one VDD and one VSS pad. The core pairs are weighted to the north and south, where the
TopMetal1 stripes meet the core ring and the macros draw most current. Inputs use sg13g2_IOPadIn and
outputs an sg13g2_IOPadOut type whose tables cover the 10 pF board load. Supply pads that would abut
another pad get an I/O filler between them.

Core size
~~~~~~~~~

The core is square, and its area is the macro area plus the cell area of the netlist entering the
floorplan, divided by 0.52.

======================================================  ==============
item                                                    value
======================================================  ==============
8 x RM_IHPSG13_1P_256x48 (596.48 x 118.78 um)           0.567 mm2
2 x RM_IHPSG13_1P_1024x64 (784.48 x 336.46 um)          0.528 mm2
macro area                                              1.095 mm2
first estimate of cell area                             0.72 mm2
core area at 52% utilization                            3.49 mm2
core side                                               about 1,870 um
die side with pads (180 um), core ring and seal ring    about 2.4 mm
======================================================  ==============

The outline is fixed at RTL freeze from the measured cell area. The RTL was frozen at commit 97a36da,
whose netlist entering the floorplan has 657,689 um2 of standard cells:

======================================================  ==================
item                                                    value
======================================================  ==================
cell area entering the floorplan                        0.6577 mm2
macro area                                              1.0947 mm2
(cells + macros) / 0.52                                 3.3700 mm2
side of that square                                     1,835.75 um
core side, up to a whole number of 63-site steps        1,844.64 um
(61 x 30.24 um, also a whole number of rows)
pads (180 um), seal ring and bond pads (140 um), core   2 x 362.88 um
ring (42.88 um), on each side
die side                                                2,570.40 um
die area                                                6.607 mm2
======================================================  ==================

After the freeze an RTL change needs a reason from a report, a review or a failing test.

The 16-lane grade keeps this outline, with the same pads, macros and grid. Its netlist enters the
floorplan with 0.049 mm2 more cells than the 8-lane netlist of release 1.2 (0.6498 mm2), mostly the
second group of lanes, so it starts at a higher utilization. The floorplan check holds each grade to its
own figure, 52% at 8 lanes and this one at 16:

======================================================  ==================
item                                                    value
======================================================  ==================
cell area entering the floorplan, 16 lanes              0.6992 mm2
macro area                                              1.0947 mm2
core area, 1,844.64 um square                           3.4027 mm2
(cells + macros) / core area                            52.7%
core side that 52% would need                           1,874.88 um
======================================================  ==================

Macro placement
~~~~~~~~~~~~~~~

Macros keep the orientations R0, MX, MY and R180, and every macro faces its pins (all on its bottom edge,
Metal2) to the logic it serves. The first cut follows the data flow from the west pads to the north pads.

- The two capture SRAMs lie side by side along the south core edge, pins facing north, with their east end
  at the east core edge. This leaves a corner of about 250 um at the southwest for the clock entry, the root
  gates, the reset synchronizers and the sample capture logic.
- Partial-sum buffer 0 is a column of four SRAMs in the northwest corner, and buffer 1 the same in the
  northeast. Each column is two pairs that face each other across a pin channel of about 80 um, with the
  read and write registers of both macros in that channel.
- The matched filter and code generator lie in the middle band just north of the capture SRAMs' pins. The
  write gather sits at the lower ends of the two columns. The FFT needs about 0.57 mm2 at 60% local
  density, more than the 0.42 mm2 between the columns, so it fills that gap and extends about 230 um below
  the columns. The peak detector lies below the FFT, the configuration ring at the top centre under the
  north pads, and the sequencer and BIST west of centre.

Power grid
~~~~~~~~~~

The grid has Metal1 followpins, horizontal Metal5 stripes, which also cross the SRAMs' Metal4 supply pins,
and vertical TopMetal1 stripes. The core ring is 10 um wide, VDD outside and VSS inside, on TopMetal2 along
the north and south sides and on TopMetal1 along the east and west sides. The two rings are 5 um apart on
TopMetal2, the kit's space for lines wider than 5 um that run side by side for more than 50 um (TM2.bR),
and 4 um apart on TopMetal1, which has no such rule. Signals route on Metal1 to Metal5.

Every core supply pad has a strap of its own from its core-side supply pin straight to its ring, within
the pad's own width, so that no core current has to run along the pad ring's rails:

- A VDD pad's TopMetal2 pin meets the outer ring directly on TopMetal2, or through TopVia2 on the east and
  west sides.
- A VSS pad's pin is the TopMetal1 rail of the pad cell. Its strap runs on TopMetal2 over the pad and on
  TopMetal1 beside it, and on the north and south sides only TopMetal1 passes under the VDD ring. It rises
  into the VSS ring through TopVia2.
- On the east and west sides the grid builder also draws straps from the ring to the rails of every pad
  cell. These stay.

The straps are 20 um wide. The current sets no width here. At 1.25 times full-search power with one pad
pair unbonded, the largest strap carries about 19 mA, which 1.2 um of TopMetal2 (16 mA/um) or two TopVia2
cuts (10 mA each) would carry. A strap of 60 um and 20 um width is 0.05 ohm on TopMetal2, under 1 mV at
that current against a budget of 24 mV. The width is held below the 30 um at which wide top metal needs
slits, and it must fit in the 28.5 um between two core TopMetal1 stripes where a VSS strap passes under
the VDD ring, with 3 um of space to each. Straps keep 5 um from other TopMetal2, the spacing for wide
lines on long runs. The release 1.1 ECO draws them on the routed database (``eco/pad_straps.tcl``), and
the figures are in ``runs/pad_straps.rst``.

Static drop is linear in current, so 2% at 1.25 times the full-search power is 1.6% at that power. The
limit is therefore 1.6%, measured on the full-search workload at the typical corner and fed from the six
core pad pairs alone.

Power
-----

Standard-cell power in armed idle (clock running) must be at most 15% of standard-cell power in full search,
and in capture at most 25%. Macros and pads are reported apart. Full-search power is taken from the end of
pass 0 to the end of pass 7 of the workload, where every unit is busy. Averaged from search start to done
instead, the matched filter would be busy in only 8 of 9 pass times, which would understate the power
behind the drop limit.

Hold buffers must take under 8% of cell area.

The 16-lane grade
-----------------

The 16-lane grade is the same chip with ``LANES`` = 16, the lane count first planned. A pass covers 16
offsets, so a 2,048-offset search takes 128 passes. The define ``ACQ_LANES`` sets ``LANES`` at the top
(8 when it is not defined), and the grade is built from ``design_lanes16.json`` and signed off under
``signoff/badalona_acq_lanes16.toml`` with its layout in ``build/lanes16/``. The die, the pads and the
pinout, the macros with their places, the power grid, the straps, the clocks, the modes and every
locked limit stay as in the 8-lane grade, which remains the released part.

=====================  ===============================  ======================================
unit                   8 lanes                          16 lanes
=====================  ===============================  ======================================
matched filter         one group of 8 lanes             two groups, group 1 a cycle behind
partial-sum store      one write a sub-block, lower     two writes a sub-block, every word
                       128 words of each bank           of every bank
FFT                    16 frames, busy 2,048 of 4,096   32 frames, busy every cycle of a pass
peak detector          a candidate in half the cycles   a candidate in every cycle
code unit              window fill of 3 cycles          window fill of 6 cycles
sequencer and ring     up to 256 passes, ID 0xBA0C0108  up to 128 passes, ID 0xBA0C0110
=====================  ===============================  ======================================

Search time
~~~~~~~~~~~

In a sequence of queued searches each search of 2,048 offsets costs 128 passes, 524,288 cycles or
5.12 ms, half the 8-lane grade's 1,048,576. A single search from its command to its result adds the
lead-in, the drain of the last pass through the FFT and the peak list, and the command's crossing, at
most 528,742 cycles (5.16 ms) by the bound in ``doc/interface.rst``. The seek of a search queued at the
deadline ends in the cycle before its window starts to fill, so the grade meets the queue deadline of
the 8-lane grade with no cycle to spare (``doc/interface.rst``, seek budget).

FFT duty
~~~~~~~~

Each lane is transformed twice (flip 0 and flip 1), so a pass holds 2 x 16 = 32 frames of 128 points,
exactly the 4,096 cycles of the pass. The FFT therefore takes one point in every cycle, with no gap
between frames across lanes, passes or a search boundary. The FFT of pass n still starts d < 32 cycles
after the matched filter has written the last sub-block of pass n, and the candidate stream into the
peak list has no idle cycle. At a search boundary the last candidate of one search and the first of the
next arrive in consecutive cycles, which the double-buffered list takes.

Cells and utilization
~~~~~~~~~~~~~~~~~~~~~

Synthesis of the RTL at commit 6941fd0, and the trial layout of ``runs/lanes16_trial.rst`` through
global routing, give:

=====================================  ===========  ===========
figure                                 8 lanes      16 lanes
=====================================  ===========  ===========
standard cells (macros, pads apart)    34,388       37,853
registers                              8,152        8,528
cell area entering the floorplan       0.6498 mm2   0.6992 mm2
utilization at the floorplan           51.3%        52.7%
cells after placement and the tree     43,481       47,736
utilization after the tree             57.3%        58.9%
=====================================  ===========  ===========

The grade keeps the outline fixed at RTL freeze (core size above), so it starts at 52.7% and the
floorplan check holds it to that figure. Routing adds antenna diodes and the hold repair of the ECO,
so about 59 to 60% is expected routed. The sign-off's size check counts 35,852 logic cells in the
trial synthesis, against 60,000 planned and at most 90,000.

Power
~~~~~

Armed idle and capture do not change with the lane count. In full search the units that do twice the
work in a pass draw up to twice their 8-lane power. We estimate from the 8-lane full-search figures by
unit (``doc/power.rst``), not from a run of the grade:

==========================  ==========  ===========  ===========
unit                        8 lanes     16 lanes,    16 lanes,
                            (mW)        low (mW)     high (mW)
==========================  ==========  ===========  ===========
matched filter              1.710       3.420        3.420
partial-sum store and SRAM  3.763       7.526        7.526
FFT                         22.631      33.947       45.262
peak detector               2.824       5.648        5.648
clocks                      12.982      14.280       16.228
other units                 10.918      10.918       12.010
total                       54.828      75.739       90.094
==========================  ==========  ===========  ===========

The low case takes the FFT at 1.5 times its power, for the part of its clock and data activity that does
not follow its duty, and the clock tree 10% up. The high case doubles the FFT, raises the clocks by a
quarter and the other units (mostly the code unit and the unnamed top-level logic) by 10%. Full-search
standard-cell power then rises by 38 to 64%, and the idle and capture ratios improve in the same
proportion. Static drop is linear in current, so the sign-off's 0.73% at 55.4 mW becomes about 1.0 to
1.2% at the grade's full-search power, against the limit of 1.6%. The grade's own power and drop are
measured on its routed layout.

Estimates against the routed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed grade (``runs/lanes16_route.rst``) gives these figures beside the estimates above. Power
is the typical corner's, from the three bench runs on the routed netlist with its parasitics
(``make LANES=16 power-ratio power-units``); the drop is the sign-off's own at full-search power.

==========================  ==============  ==============  ========================================
figure                      estimate        measured        from
==========================  ==============  ==============  ========================================
matched filter              3.420 mW        3.675 mW        power units, full search
partial-sum store and SRAM  7.526 mW        4.611 mW        (store 3.686, its eight SRAMs 0.925)
FFT                         33.9 to 45.3    29.831 mW
peak detector               5.648 mW        2.911 mW
clocks                      14.3 to 16.2    13.971 mW
other units                 10.9 to 12.0    14.961 mW       code 2.614, top-level rest 7.960,
                                                            capture SRAMs 1.205, the rest 3.183
full search, total          75.7 to 90.1    69.959 mW       7.6% below the low case
capture / full search       improves        6.9%            8.5% at 8 lanes
armed idle / full search    improves        4.4%            5.5% at 8 lanes
sign-off static drop        1.0 to 1.2%     0.536%          sign-off ir, VSS (VDD 0.417%)
utilization, routed         59 to 60%       59%             ECO stage, design area 2,019,067 um2
logic cells (size check)    35,852          35,852          sign-off size, same synthesis
==========================  ==============  ==============  ========================================

The total lies within 10% of the low case, but the units moved apart from the plan. What was
measured is the power of each unit in both grades (``doc/power.rst``); why each unit
moved as it did is our reading of the RTL, not a measurement of its registers:

- The partial-sum store rose 6% and the peak detector 3%, where the plan doubled them. Both do
  twice the work per pass, so most of their power must come from registers that toggle or are
  clocked at the same rate at either lane count. The eight partial-sum SRAMs, written twice as
  often, rose 3.2 times, from 0.289 to 0.925 mW.
- The FFT rose by 32%, below the low case's 50%, although it is now busy in every cycle of a pass
  against half of them: a large part of its 8-lane power does not follow its duty.
- The top-level rest (the flattened logic and repair buffers outside the named units) nearly
  doubled, from 4.23 to 7.96 mW, and the code unit rose 11%, where the plan gave these units 10% at
  most.
- The sign-off's drop is below the estimate because the estimate scaled release 1.0's 0.73%,
  measured before the pad straps of release 1.1 (0.43% at 8 lanes with them).

Release 2.1: lower full-search power
------------------------------------

Release 2.1 is the 16-lane grade with banked delay lines in the FFT. It lowers the power of full
search and changes nothing that the ports or the host can see.

Release 2.0 draws 69.96 mW in full search at the typical corner, 67.82 mW of it in standard cells,
over passes 1 to 7 of the power bench on the routed parasitics (``make LANES=16 power-units``,
``runs/lanes16_route.rst``). The FFT unit takes 29.83 mW of it (42.6%) and the clock network
13.97 mW, and no other unit draws as much as 8 mW (``doc/power.rst`` lists them all). The FFT unit
holds the FFT's flops and little else, and 3,350 of its 4,263 flops are the delay lines of its seven
butterflies (``doc/fft.rst``). At 16 lanes the FFT takes a point in every cycle of a pass, so in full
search every line flop is clocked at every edge, and most of them change.

The banked delay line
~~~~~~~~~~~~~~~~~~~~~

A line of D words is split into k banks of D/k words, where k divides D. Every bank has a clock gate
of its own, and a phase counter runs modulo k. Bank j shifts only at the edges that end a cycle of
phase j, so it is clocked once in k cycles. In a cycle of phase j the line's output is the last word
of bank j, read through a k-to-1 multiplexer before that bank shifts. A word written in cycle t
enters bank t mod k, shifts D/k - 1 more times and leaves in cycle t + D, as in a shift register of
D words. The butterfly therefore gets the same word in every cycle, and the FFT's arithmetic, latency
and outputs do not change.

Only the long lines of stages 1 to 3 are banked:

=======  ===========  =======  =======  ============  ===================================
stage    words (D)    bits     banks    words a       line flops clocked in a cycle,
                               (k)      bank          release 2.0 and 2.1
=======  ===========  =======  =======  ============  ===================================
1        64           1,536    8        8             1,536 and 192
2        32           832      8        4             832 and 104
3        16           480      4        4             480 and 120
4 to 7   8, 4, 2, 1   502      1        8, 4, 2, 1    502 and 502
all      127          3,350                           3,350 and 918
=======  ===========  =======  =======  ============  ===================================

Phase
~~~~~

Each banked line has a phase counter of its own, clocked by the FFT's clock below the FFT's root
gate. In release 2.0 the lines shift at every edge of that clock, with no enable, and the banked
lines keep that rule. The phase advances at every edge of the FFT's clock and is never held, so a
line never holds while its clock runs, and a stop at the root gate freezes the phase and the banks
together. The phase is not taken from the frame position, which rests at 0 between frames while
the lines still drain.

The phase is reset with the FFT's control registers by the core-domain reset, so a core reset also
clears it. The delay does not depend on the phase at which a stream starts, and the lines' contents
matter only within a stream of frames, which a reset ends.

The enable of bank j's gate is decoded from the next phase into a register beside the gates, so
every gate's enable comes from a nearby flop.

Clocking and test
~~~~~~~~~~~~~~~~~

The bank gates are leaf gates built from the clock gate wrapper (``acq_clock_gate``) below the FFT's
root gate, so no register has more than two gating levels. A stage 1 gate drives 8 words (192
flops). The gates' test enable is ``scan_en``, as for every other gate, so in shift every bank
shifts at every edge and the chains pass through the banks like any other gated flops.

The new gates and their trees change the FFT's part of the clock tree. In release 2.0 the falling
edge had only 0.148 ns of margin to the 3.5 ns insertion limit in shift and capture
(``runs/lanes16_route.rst``), so both edges must be checked again on the routed layout of release
2.1.

Timing
~~~~~~

The read multiplexer lies between a bank's last register and the butterfly's adders and output
select, beside the path of the stage's input. Its select comes from the phase register through
buffers. These are single-cycle paths with no exception, even though a bank's last word stays still
for k cycles, so the constraints do not change.

Estimates
~~~~~~~~~

Synthesis of the banked 16-lane RTL at commit 97ac9a6 gives:

=============  ===========  ===========
figure         release 2.0  release 2.1
=============  ===========  ===========
cells          37,915       38,395
registers      8,528        8,556
clock gates    116          136
=============  ===========  ===========

The 28 new registers are the phases (3, 3 and 2 bits) and the bank enables (8, 8 and 4), and the
20 new gates are the bank gates. The read multiplexers come to 440 two-input multiplexers (24 x 7,
26 x 7 and 30 x 3 bits). We carry an estimate of about 1,000 cells and 0.5 points of utilization at
the floorplan, which leaves room for the select buffers and the repair that placement adds, all of
it in the FFT, in the same outline. Release 2.1 would then enter the floorplan at about 53.2%. Its
trial sets the figure that the floorplan check holds it to.

In full search the line flops clocked in a cycle fall from 3,350 to about 920. If the FFT unit's
29.83 mW were spread evenly over its 4,263 flops, the lines would draw about 23.4 mW. With 918 of
their 3,350 flops clocked at each edge, the estimated saving is about 17 mW, plus part of the FFT's
clock tree below the new gates. The target below needs a saving of 10.2 mW. Armed idle and capture
do not change, because the FFT's root gate stops its clock in both, so their ratios rise with the
lower full-search power. At 57.6 mW they would be about 5.2% and 8.1%, against 15% and 25%. The
static drop falls with the power.

Configuration and names
~~~~~~~~~~~~~~~~~~~~~~~

- The define ``ACQ_FFT_BANKED`` (0 when it is not defined) sets ``BANKED`` of ``acq_fft``, which
  gives stages 1 to 3 their 8, 8 and 4 banks. With the define off, synthesis gives the 8-lane and
  16-lane netlists of releases 1.2 and 2.0 byte for byte (sha256 2540d313... and 1bb9ed4b...).
- ``design_lanes16_lp.json`` sets ``ACQ_LANES`` = 16 and ``ACQ_FFT_BANKED`` = 1 for the RTL and the
  testbench. ``make LANES=16 FFT_BANKED=1 ...`` builds the layout under ``build/lanes16_lp/``.
- The sign-off configuration is ``signoff/badalona_acq_lanes16_lp.toml`` (name
  ``badalona_acq_lanes16_lp``). It includes the locked ``signoff/badalona_acq_lanes16.limits.toml``
  unchanged and adds a goal on the sign-off's ``power_mw``.
- The die, pads, pinout, macros and their places, power grid, pad straps, clocks, modes,
  constraints, locked limits, testbench and cases stay as in release 2.0.
- A setting that only release 2.1 needs sits in a file or variable that its design description
  selects. Every script change must leave the synthesized netlists and routed DEFs of releases 1.2
  and 2.0 byte for byte as released.
- Release 2.0 stays signed off in ``make signoff`` until release 2.1 passes. From then on ``make
  signoff`` signs off the 8-lane chain and release 2.1, and it still builds release 2.0 to its
  strapped DEF and compares its netlist and DEFs with the released ones.
- The trial through global routing is recorded in ``runs/lanes16_lp_trial.rst`` and the release in
  ``runs/release_2_1.rst``.

The locked testbench sees the FFT mostly through the peak list, so it cannot show on its own that the
banked lines equal the shift registers. The block test ``make fft-banked`` (``tests/unit/fft_banked/``,
run in CI by ``make test``) runs a shift-register line beside each banked line on the same inputs and
compares the two outputs in every cycle, through back-to-back frames, the drain, root gate stops in
mid-stream, resets and aborts. ``make fft-banked-fails`` runs it on a copy whose banks are read in the
wrong order, and it must fail.

Target
~~~~~~

Full-search standard-cell power is measured as for release 2.0, in the same window, at the same
corner and with the same scripts. The sign-off measures its ``power_mw`` in the testbench's own
window, where release 2.0 read 69.68 mW (``runs/lanes16_route.rst``).

===============================================  ====================  ==================================
target                                           limit                 checked by
===============================================  ====================  ==================================
full-search standard-cell power, passes 1 to 7   at most 57.6 mW,      the project's power check
                                                 15% below 67.82 mW
sign-off ``power_mw``                            at most 59.2 mW,      goal of ``badalona_acq_lanes16_lp``
                                                 85% of 69.68 mW
armed idle, capture against full search          15%, 25%              ``make power-ratio``
flops behind a clock gate                        at least 90%          ``make gating-share``
core clock insertion, each edge                  at most 3.5 ns        ``make clock-tree-signoff`` on the
                                                                       sign-off's parasitics
core clock skew, each edge                       under 0.6 ns          the same
===============================================  ====================  ==================================

Every other limit is the grade's locked one.

Estimates against the routed release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured on release 2.1's trial (``runs/lanes16_lp_trial.rst``) and its routed layout
(``runs/lanes16_lp_route.rst``):

====================================  =======================  =========================================
figure                                estimate                 measured
====================================  =======================  =========================================
cells added by synthesis              about 1,000              480 (38,395 against 37,915)
utilization at the floorplan          +0.5 points, 53.2%       +0.2 points, 52.9%
line flops clocked a cycle            about 920                918
full-search standard-cell power       at most 57.6 mW          49.45 mW (release 2.0: 67.82 mW)
saving                                about 17 mW and part     18.36 mW: FFT 15.39, clock network 3.23
                                      of the clock tree
armed idle, capture ratios            about 5.2%, 8.1%         5.9%, 9.2%
====================================  =======================  =========================================

The saving is larger than the estimate because the clock network below the bank gates fell by
3.23 mW. The ratios come out higher than estimated because full search fell further than the target.

The trial showed one thing the plan did not foresee. The ``scan_en`` tree, which placement builds
for slew alone, reached its latest SCE pin 11.236 ns after the tester's edge on the first routed
layout, over release 2.0's tester rule of 11 ns. Release 2.1's placement therefore rebuilds the
tree as a balanced one of 1,244 buffers, which brings that arrival to 3.033 ns and lets release 2.1
take the 8-lane rule of 10 ns. The setting lies in release 2.1's own settings file, so the released
layouts do not change.

Release 2.2: a programmable flip point
--------------------------------------

Release 2.2 lets the host choose the sub-block from which the flip 1 transform negates, in a new
register ``SEARCH_FLIP`` at 0x07 (``doc/interface.rst``). Its reset value, 64, gives release 2.1's
behaviour. The change is made as a functional ECO on release 2.1's final layout, so release 2.1's
RTL and scripts stay as they are and ``make`` still rebuilds its database byte for byte.

Reason
~~~~~~

GPS data bits last 20 ms and change only at a code epoch, every 1 ms or 16 sub-blocks, so an 8 ms
snapshot holds a bit edge about two times in five, at one of its epochs. With the edge at the start
of sub-block e, the signal changes sign from sub-block e on:

- Flip 0 sums the e sub-blocks before the edge against the 128 - e after it and keeps
  abs(128 - 2e)/128 of the amplitude.
- Flip 1 with flip point f takes only the abs(e - f) sub-blocks between the edge and the flip point
  with the wrong sign. It keeps abs(128 - 2 abs(e - f))/128, the figure of its own split, and full
  gain at e = f.

Release 2.1 fixes f at 64. An edge at e = 32 or 96 leaves both transforms at half the amplitude,
6 dB below a snapshot without an edge. A tracker with time aiding knows the bit edge to within a
millisecond, and so its epoch, and can put the flip point on it. The table gives the amplitude kept,
as a fraction of that without an edge, for epochs that fall on multiples of 16:

=====  ========  ==============  ============  ==============
e      flip 0    flip 1, f = 64  release 2.1,  flip 1, f = e
                                 the better    (release 2.2)
=====  ========  ==============  ============  ==============
16     0.75      0.25            0.75          1
32     0.50      0.50            0.50          1
48     0.25      0.75            0.75          1
64     0         1               1             1
80     0.25      0.75            0.75          1
96     0.50      0.50            0.50          1
112    0.75      0.25            0.75          1
=====  ========  ==============  ============  ==============

Release 2.1 therefore loses 2.5 dB at four of these edges and 6 dB at two. Flip 0 still runs in
release 2.2, so a snapshot without an edge keeps full gain wherever the flip point is.

The flip point takes 1 to 127, and the sequencer refuses a ``SEARCH`` with flip point 0. Negating
every sub-block is not exact, because the FFT rounds half up. With one lane holding 128 in sub-block
16 and 0 elsewhere, 32 bins come out with M = 135 for flip 0 and 136 for flip 1, so every strong
cell would fill two entries of the peak list, with flip 1 ranked first.

Logic
~~~~~

- The ring gets a 7-bit register ``search_flip`` beside ``SEARCH_OFFSET``, decoded and read back
  with the other search registers, so a write while a command is in flight is refused and flagged in
  the same way. It crosses to the core like them and stays still from the request toggle until the
  acknowledge returns. The qualified crossing entry of ``signoff/badalona_acq.common.toml`` names
  the search and command registers of releases up to 2.1, and a name that matches nothing fails, so
  the ECO's configuration gives ``search_flip`` a qualified entry of its own and the common settings
  stay as they are.
- The sequencer gets a running copy ``run_flip`` and a queued copy ``queue_flip``, loaded where the
  other search fields are. The flip point is checked with the PRN and the pass count.
- In the partial-sum store, a search's last pass is read out to the FFT during the following pass,
  which can be the first pass of a queued search with another flip point. The flip point therefore
  travels with the pass. The store keeps a copy for each buffer (``buffer_flip``), written with that
  buffer's ``buffer_last`` at the first write of a pass, and the read-out compares the sub-block with
  its buffer's copy.
- The compare is registered one stage ahead of ``fft_negate`` (``stage_negate``), and ``fft_negate``
  stays a register, so no path from the SRAM data to the first butterfly grows. The compare is 7 bits
  wide and starts from the read pipeline's registers and the buffer's copy.
- The ``ID`` constant reads version 2.

The paths from ``search_flip`` to the sequencer fall under the bound between the ring and core
clocks that the other search registers have, so the constraints do not change. Every new flop is a
scan flop. The ring's register has no gate, and the sequencer's copies have none because the
sequencer is never gated. The store's copies and ``stage_negate`` take the store's clock below its
root gate. ``doc/interface.rst`` names each of them.

The ECO
~~~~~~~

Release 2.1's RTL, testbench and scripts stay as released. ``eco/flip_rtl.patch`` holds the RTL
change, and ``make flip-src`` applies it to copies in ``build/flip_src/``, which the design
description ``design_lanes16_flip.json`` reads. The testbench, model and case changes will be a
second patch in ``eco/``, applied to the same copies. The locked testbench reads ``ID`` version 1
and treats 0x07 as unmapped in three checks of its ring run (the read after reset, the write to every
unmapped address and its read-back). The patched copy changes the ``ID`` value and those three checks
and puts the new cases into its existing ring, queue and peak runs, because the design description
already holds the twelve runs that the sign-off accepts.

The ECO is a script on release 2.1's final database (routed, hold ECO and pad straps), which finds
its objects by query. In order:

- The new cells are placed in free sites near the logic that they serve. No existing cell moves.
- Only the connections that the patch asks for change, in the ring's read multiplexer and decode,
  the ``ID`` constant, the sequencer's load enables and the store's negate input.
- The new scan flops are stitched into the nearest chains, and the eight chains stay balanced
  (1,068 to 1,075 flops in release 2.1).
- The new flops' SCE pins get a ``scan_en`` branch of their own, with leaves of at most 8 loads fed
  from a buffer of the tree that has a free load. Every leaf of release 2.1's balanced tree but one
  already drives 8 pins, the Liberty fanout limit, and the tree is kept from repair.
- The new flops hang only on clock tree leaves that drive fewer than 8 pins, or on a new leaf.
- Hold is repaired on the new paths, the changed nets are routed incrementally, and the layout is
  filled and written to GDS with its seal ring as release 2.1 is.

The sign-off configuration is ``signoff/badalona_acq_lanes16_flip.toml`` (name
``badalona_acq_lanes16_flip``), with the layout under ``build/eco_flip/``. It includes the locked
``signoff/badalona_acq_lanes16.limits.toml`` unchanged, and its ``[frozen]`` table starts from
release 2.1's strapped DEF and keeps the ports, pins and pin order, the outline, the placement, the
clock tree and the wires on TopMetal1 and TopMetal2. Equivalence is proved against the patched RTL,
synthesized again.

Estimates
~~~~~~~~~

We carry about 45 flops and 200 cells, about 0.15 points of utilization in the same outline. The 45
scan flops alone take about 3,100 um2, 0.09 points of the 3.403 mm2 core. The patch adds 36 flops:
7 in the ring, 14 in the sequencer and 15 in the store. Of these, 21 have no gate and 15 sit below
the store's root gate, so release 2.1's 92.9% of 8,556 flops behind a gate becomes about 92.7%.

Targets
~~~~~~~

- Every locked limit of the grade.
- Both edges of the core clock within 20 ps of release 2.1's insertion (rise 2.858 ns, fall
  3.357 ns) and at most 3.5 ns, and skew under 0.6 ns on each edge, on the sign-off's parasitics in
  every mode.
- Full-search standard-cell power within 1% of release 2.1's 49.45 mW, with the idle and capture
  ratios within 15% and 25%.
- No SRAM active in idle, and at least 90% of flops behind a clock gate.
- Hold buffers under 8% of the cell area.
- The drop at 1.25 times full-search power, and with each pad pair unbonded, within 2% per rail, and
  the pad straps of all 12 core supply pads.
- Scan shift through the eight chains, and the ``scan_en`` rule of 10 ns before and 2.5 ns after the
  edge.
- The four-state reset and memory BIST in netlist simulation.
- The views' read-back and the stricter antenna deck.
- The floorplan figure, about 0.15 points above release 2.1's 52.9%, held by the floorplan check on
  the ECO's layout.
- At most 500 cells added (the configuration's ``cells_added`` goal), and no existing cell moved.

Measured
~~~~~~~~

Measured on the ECO's layout: the sign-off's figures from its closing run, the others from ``make
LANES=16 FFT_BANKED=1 flip-checks`` (``runs/eco_flip.rst``, ``runs/flip_bench.rst``).

============================================  ==============================  ==========================================
figure                                        target                          measured
============================================  ==============================  ==========================================
new flops, cells added                        about 45 and 200, at most 500   36 flops, 388 cells added, 10 removed
setup and hold slack, every mode and corner   at least 0                      +0.757 ns, +0.106 ns
core clock insertion, rise and fall           within 20 ps of 2.1, <= 3.5 ns  2.858 ns, 3.357 ns (release 2.1's)
core clock skew, rise and fall                under 0.6 ns                    0.298 ns, 0.293 ns
full-search standard-cell power               48.96 to 49.94 mW               49.635 mW
armed idle and capture ratios                 at most 15% and 25%             6.0%, 9.4%
SRAM active in idle                           none                            none
flops behind a clock gate                     at least 90%                    92.7%
hold buffers                                  under 8% of cell area           1.50%
drop at 1.25 times, worst unbonded pair       at most 2% per rail             0.379%/0.514%, 0.471%/0.590%
pad straps                                    12 of 12                        12 of 12
scan shift, ``scan_en`` settle and hold       pass, 10 ns and 2.5 ns          pass, 3.154 ns and 1.483 ns
four-state reset, memory BIST                 pass                            pass, 24 of 24
views' read-back, stricter antenna deck       pass                            822 rows worst +0.000 ns, no marker
utilization at the floorplan check            52.9% and about 0.15 points     +0.16 points (5,380 um2)
patched testbench on RTL and ECO netlist      pass, and fail on 2.1's RTL     pass; fails on 2.1's RTL and the variant
sign-off, ``badalona_acq_lanes16_flip``       ``SIGNOFF PASS``                ``SIGNOFF PASS``, 30 passed
============================================  ==============================  ==========================================

The estimates held but for the cells. Synthesis gave 36 new flops, not about 45, and the ECO 388
cells, not about 200, because it copies each new register's fan-in whole from the patched netlist,
including the logic that it shares with release 2.1's own (``runs/eco_flip.rst``). Synthesis gated
``search_flip`` by clock gates of its own, which the ECO replaces by hold multiplexers, so 21 of the
new flops are ungated as planned and the gated share fell from 92.9% to 92.7%.

Release 2.3: four RTL mends, laid out afresh
--------------------------------------------

Release 2.3 is release 2.2's function with four RTL defects mended (``doc/design_review.rst``, D1 to
D4). The mends are in ``rtl/``, which both grades share, and release 2.2's patch applies to them
unchanged, so the 8-lane grade takes them too as release 1.3. Nothing changes at the ports or in the
registers. The store gains one flop and the peak loses one:

- The partial-sum store's ``pass_end`` and signature copy need ``search_active``.
- The ring refuses ``CLEAR_FLAGS`` while a command is on its way to the core.
- The store sends the FFT's owed points only on edges that the FFT clock takes (``fft_running``,
  exported by ``acq_clocks``).
- One FFT epoch, in the store, which the peak reads, and which flips only at an abort after a point
  of it went to the FFT. The peak's own copy goes.

An ECO on release 2.2's layout would touch the store's read pipeline, the ring's command decode and
the peak's candidate compare, spread over the core, on top of the 388 cells of the flip point's ECO.
We lay the banked grade out afresh instead, from the patched copies of the sources
(``build/flip_src``) with the same scripts, die, pads, macro placement, grid and pad straps, as the
8-lane grade is. The ECO's scripts stay in ``eco/`` and run at commit 8e2f1a6.

The targets are every locked limit and release 2.2's own (the clock edges within 3.5 ns and 0.6 ns,
power, the drop, gating, hold buffers, scan and the views). The clock edges now also hold with the
GDS's metal fill in the extraction (``runs/fill_parasitics.rst``).

Releases 2.4 and 1.4: core rings 5 um apart on TopMetal2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Along the north and south sides the two core rings are TopMetal2 lines 10 um wide that ran 4 um apart
over 1,879 um, under the kit's recommended space of 5 um for lines wider than 5 um that run side by side
for more than 50 um (TM2.bR). The sign-off's deck run does not count the recommended rules. The ring's
spacing is now set per layer, 5 um on TopMetal2 and 4 um on TopMetal1, so the outer (VDD) ring's north
and south segments move 1 um towards the pads, into the 13.9 um left between the ring and the pad cells.
The core, rows, macros, pads, pad straps and the grid inside the core stay, and both grades are laid
out again from the floorplan with the same scripts. The targets are those of releases 2.3 and 1.3, and
``make tm2-wide-space`` must find no marker on any sign-off GDS (``runs/release_2_4.rst``).

Checks
------

The installed ``signoff`` command is the sign-off. The project's own scripts cover what it does not
measure: idle and capture power ratios, drop at 1.25 times full-search power, clock insertion and skew over
all core clock sinks, the share of flops behind clock gates, SRAM enables in idle, hold buffer area,
utilization, a scan shift simulation through every chain, a four-state simulation in which no control
output is unknown after reset, and the kit's recommended TopMetal2 space beside wide lines.
