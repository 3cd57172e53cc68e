16-lane trial layout
====================

The 16-lane grade is the same chip with ``ACQ_LANES=16``: a second group of eight lanes one cycle
behind the first, and a write gather that loads either group's 192 bits of sums into the register
that feeds all eight partial-sum banks. We took its netlist through floorplan, scan, grid,
placement, clock tree and global routing with its repair, with the scripts and settings of the
8-lane flow, the same pads, macros, grid and outline, and the Makefile's 8 threads. Detailed routing
was not part of the trial. All figures here come from this run (``make global-route LANES=16``)
unless a column says otherwise.

The floorplan now takes the outline fixed at RTL freeze for both grades, 1,844.64 um square. At 52%
the 16-lane netlist would need 1,874.88 um, which the floorplan only reports::

   floorplan: cell area 699217 um2, macro area 1094691 um2, core 1844.64 um, die 2570.40 um
   floorplan: 52.7% of the core used, which at 52% would be 1874.88 um

So the grade starts at 52.7%, the figure derived in ``doc/plan.rst``, and the floorplan check holds
it to that figure (``core_utilization_lanes16``).

Synthesis
---------

==============================================  ==============  ==============
Figure                                          8 lanes         16 lanes
==============================================  ==============  ==============
standard cells (no pads, no SRAMs)              34,388          37,853
registers                                       8,152           8,528
cells other than registers                      26,236          29,325
standard-cell area                              0.6498 mm2      0.6992 mm2
sign-off size: logic cells (no buffers, ties)   -               35,852
==============================================  ==============  ==============

The sign-off's size check passes on the trial netlist: 35,852 logic cells against at most 90,000
(``synth_cells`` 37,885, 8,528 registers). Synthesis reports that the 9.77 ns clock is met with
0.11 ns to spare on its own layout estimate.

Layout
------

The 8-lane column is the 8-lane flow rebuilt with the same changed scripts, whose DEFs match
release 1.2's build byte for byte. Timing is taken as in ``runs.rst``.

=================================================  ==================  ==================
Figure                                             8 lanes             16 lanes
=================================================  ==================  ==================
utilization at the floorplan                       51.3%               52.7%
cells after placement (area)                       40,766 (0.811 mm2)  44,432 (0.867 mm2)
utilization after placement                        56.0%               57.6%
cells after the tree (area)                        43,481 (0.854 mm2)  47,736 (0.909 mm2)
utilization after the tree                         57.3%               58.9%
setup WNS / TNS, placement                         +1.01 ns / 0        +0.95 ns / 0
setup WNS / TNS, tree before repair                +0.94 ns / 0        +0.93 ns / 0
setup WNS / TNS, tree after repair                 +0.95 ns / 0        +0.93 ns / 0
setup WNS / TNS, global route before repair        +0.85 ns / 0        +0.96 ns / 0
setup WNS / TNS, global route after repair         +0.85 ns / 0        +0.96 ns / 0
hold WNS, global route before and after repair     -0.30 / +0.10 ns    -0.42 / +0.10 ns
placer's density overflow                          0.0999              0.0998
global route edges short of tracks                 0                   0
edges over capacity with free tracks, repaired     4                   6
tightest area, first global route                  83%                 82%
wire, first global route                           3.41 m              3.78 m
=================================================  ==================  ==================

Placed timing meets with +0.95 ns, well inside the trial's target of -0.49 ns (5% of the period),
and the global route has no edge short of tracks. No path came near failing and no area overflowed,
so the first run is the only one, and the grade keeps the 8-lane floorplan unchanged. The core clock
tree, checked with ``make clock-tree LANES=16``, has 8,560 sinks in shift and capture (8,528 flops,
12 lockup latches and 20 SRAM clock pins), an insertion of 2.764 ns on the rising edge and 3.456 ns
on the falling edge, and at most 0.318 ns of skew by the midpoint, against 3.5 and 0.6 ns.

Worst paths
-----------

The worst setup path is the same as at 8 lanes, the capture SRAM read into its data register, which
the plan expects to bind::

   u_core.u_capture.u_cap0.u_macro/A_DOUT[25] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   7.68   10.21
   u_core.u_capture.u_cap0.dout[25]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)                     10.65
                                                                                 0.96   slack (MET)

The 16-lane paths keep a large margin. These figures come from the saved database read again, with
the global routes made anew, at the func mode's slow corner (its worst slack, +0.96 ns, is the flow's):

==========================================================  ============  ==============================
Path                                                        setup slack   what lies on it
==========================================================  ============  ==============================
code window into a group 1 lane's products                  +3.08 ns      the code select and the
(``u_code.lagging`` to ``g_lane[12]`` product_i[5])                       eight-product sum, with one
                                                                          o21ai stage of 1.19 ns into
                                                                          0.09 pF
group 1 accumulators (``g_lane[8]`` sum_i[11])              +4.56 ns      the 12-bit add
group 1 lane sum into the gather (``g_lane[9]`` sum_q[2]    +7.97 ns      one a22oi and one o21ai
to ``gather[50]``)                                                        (the group select)
group 0 lane sum into the gather                            +7.89 ns      the same
gather into a bank (``gather[29]`` to ``u_ps0_b0``          +7.08 ns      the register and four
A_DIN[29])                                                                inverters, 3.2 ns in all
==========================================================  ============  ==============================

The placer keeps both lane groups and the gather registers together, east of centre and south-west
of buffer 1's column (from about x 1,470 to 1,980 um and y 1,300 to 1,760 um), while the FFT spreads
west of them. No guide puts them there, in either grade. The gather register drives a pin of each
column, so one of its two runs to the banks is long whatever its place; at 7 ns of slack that is
harmless. The tightest area of the first global route lies in the gather, and the congested edge
beside it carries group 0's sums and ``gather[57]``::

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1569.6, 1713.6) (1598.4, 1742.4) um: 82% of what detailed routing can fill; 0.0% of the die is above 100%.

The placement density and the estimated congestion are in ``doc/images/lanes16_placed.png`` and
``doc/images/lanes16_congestion.png``. Their hottest parts are the pin rows of the capture SRAMs,
the pin channels of the partial-sum columns and the code unit east of centre.

Checks
------

- ``make check-floorplan LANES=16``: 237 checks passed, utilization 52.7% against 52.7%. With the
  figure that scaled the macros with the logic (55.6%) the same check fails:
  ``FAIL floorplan: utilization 52.7% is not near 55.6%``. The check's tolerance was then narrowed
  from two points to one, because an outline one 63-site step larger (1,874.88 um) would give 51.0%
  and had still passed against 52.7%. The 8-lane grade reads 51.3% against 52%.
- ``make check-flow LANES=16``: 30 checks passed, with no unmatched constraint, no unconstrained
  endpoint, no illegal macro and both supplies connected in every mode.
- ``make equiv LANES=16``: the placed 16-lane netlist is equivalent to the 16-lane RTL
  (``Verdict: EQUIVALENT``, 11 s).
- ``make route`` at 8 lanes after every script change: ``2_floorplan.def``, ``5_place.def``,
  ``6_cts.def`` and ``7_route.def`` are identical to release 1.2's build.

Not run
-------

Detailed routing, antenna repair, the ECO stage, extraction and every sign-off check but size were
not run at 16 lanes, so hold, slew and capacitance at sign-off, power, drop, the scan shift
simulation and the testbench at 16 lanes are unjudged. Hold into the SRAM data pins sits at the
flow's 0.1 ns margin, as at 8 lanes, and is left to the ECO stage. The congestion picture is the
placement's RUDY estimate, not the router's own map.

The trial was run again with ``make LANES=16 global-route check-floorplan clock-tree`` at commit
82559b3, after the testbench's assertions were added to the RTL. The 16-lane netlist, the floorplan,
placement and tree DEFs and the timing and congestion reports are byte for byte those above.
``make signoff-lanes16``, the last step of ``make signoff``, repeats it with the sign-off's checks.

To reproduce::

   make global-route clock-tree check-flow check-floorplan equiv picture LANES=16
   signoff run signoff/badalona_acq_lanes16.toml --only size --out build/signoff/lanes16/size -j 4
