First placements of the core
============================

The core RTL went through synthesis, floorplan, scan, grid and placement three times as it
grew, with no change to the flow settings between them but the clock entry corner. All
timing here is at the slow corner with ideal clocks, estimated wires and 5% derates.

Worst paths
-----------

In every run the worst setup paths are the reads of the capture SRAMs into their output
registers, as the plan expects (7.3 ns read, registers against the pin edge)::

   u_core.u_capture.u_cap0.dout[32]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    9.13    8.10    1.04 (MET)
   u_core.u_capture.u_cap0.dout[41]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.13    8.09    1.04 (MET)

Nothing else in core_clk comes within 1 ns. The ring and sample domains keep over 50 ns.
The set_max_delay bounds on rst_n, capture_trigger and the handshakes leave at least
3.1 ns.

Hold misses by up to 0.52 ns, all into the SRAMs' data and address pins, whose library hold
time at the slow corner is 0.83 ns. These are left to hold repair behind the clock tree,
where the SRAM clock, which comes through its own gate, arrives later than the registers'.

Congestion
----------

The placer's own estimate puts the top 1% of routing demand at 0.925 of its target (top 5%:
0.796 horizontal, 0.638 vertical). A trial global route of the placed design on Metal1 to
Metal5 ended with no overflow at 9.25% of the routing resources, and 3.39 m of wire. The
hottest edges of the map (``doc/images/congestion.png``) are the pin rows of the capture
SRAMs and the pin channels of the partial-sum buffers.

SRAM output limit
-----------------

The SRAM views give A_DOUT a capacitance limit of 6.4e-14 in pF, which no load can meet,
so repair flags every one of the 512 outputs. The constraints hold these pins to 64 fF, the
edge of their delay tables, and the sign-off configuration lists them as macro pins. The
layout repair still reports the Liberty limit, so its count of capacitance faults is 512
higher than the real one.

Clock entry corner
------------------

The first run left the corner west of the capture SRAMs empty, with the root gates wherever
their loads pulled them. The clock muxes, root gates with their enable flops and the reset
synchronizers of ``u_core.u_clocks`` (29 cells) are now held in that corner by a region,
beside the core_clk pad. The RTL changed between the two runs, so the slack figures do not
isolate the effect of the region.

==================================  ==============  ==============  ==============
Figure                              first           second          third
==================================  ==============  ==============  ==============
cells after synthesis               42,949          38,915          35,589
registers                           8,772           8,526           8,150
core side                           1,905.12 um     1,874.88 um     1,844.64 um
clock corner width                  315.8 um        285.6 um        255.4 um
clock entry region                  no              yes             yes
setup WNS                           +1.09 ns        +0.95 ns        +1.04 ns
hold WNS (ideal clocks)             -0.60 ns        -0.57 ns        -0.52 ns
lockup latches                      8               11              8
==================================  ==============  ==============  ==============

Open
----

- The clock corner narrows with the cell area: at 52% utilization it falls under the 200 um
  that the flow accepts once the cell area drops below about 0.62 mm2.
- Hold, shift-mode timing, the clock tree and IR drop are not yet judged.
- The root enable flops share the region with the gates, which the plan asks for, but their
  clock comes from the balanced tree only once the tree is built.
