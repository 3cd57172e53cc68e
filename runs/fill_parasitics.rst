Metal fill in the parasitics
============================

The GDS stage adds metal fill to the merged GDS alone: the kit's ``filler.py`` outside the core,
1.5 to 2 um from wires, and ``flow/metal_fill.py`` over the core, squares of 1 to 4 um on Metal2 to
Metal5 at 0.45 um from wires and pins. The sign-off's extraction, the ECO's hold repair, the clock
check and the hand-off SPEF all start from the DEF or the database, which hold none of it. We put
the fill into the extraction and timed release 2.1's layout (``make LANES=16 FFT_BANKED=1 gds`` at
commit 8e2f1a6, ``build/lanes16_lp/``) and the 8-lane layout with it, in every mode at both corners.

How the extraction can see fill
-------------------------------

The final GDS holds 975,922 fill shapes on Metal1 to Metal5 (datatype 22, all in the top cell),
0.8 to 1.7 mm2 a layer. ``flow/fill_def.py`` writes them into a copy of ``8_eco.def`` in one of three
forms (``-rd form=net``, ``fills`` or ``blockages``), and ``flow/extract.tcl`` extracts each copy as the
ECO and the sign-off do.

===========================================  ===============  =====================================
Form in the DEF                              wires extracted  result against the DEF without fill
===========================================  ===============  =====================================
none                                         400,471          -
``FILLS`` section (``dbFill``)               400,471          SPEF equal line for line
layer ``BLOCKAGES``                          400,471          SPEF equal line for line
``RECT`` shapes of a special net,            1,376,393        total capacitance +9.5%
``USE GROUND``
===========================================  ===============  =====================================

- Only the special net reaches the extraction, which reads it as ground, as it reads the supplies.
  Coupling between signal nets falls (426,579 to 396,689 coupling capacitors) where fill stands
  between them, and ground capacitance rises more.
- The extraction takes each square as drawn. The same fill cut into quarters gave the same total
  to 0.01%, so a half-width extension of the shapes (see the router's checker below) plays no part.
- ``read_def`` of the ``FILLS`` copy makes 975,922 ``dbFill`` objects and ``write_def`` writes all
  975,922 back, one a line. The special net also survives ``read_def`` and ``write_def``, written as
  zero-extension ``ROUTED`` paths.
- The router's checker (``drt::check_drc -box``) on a 150 um window (1000 to 1150 um in x and y) gives
  1 marker without fill (a Metal1 spacing on ``scan_enable_tree_0_216_net``) and with ``FILLS``, and
  2,261 with the special net: that one, and 1,920 shorts and 340 spacings between ``metal_fill`` and
  signal wires. Every short lies where a square, extended by half its width at both ends of the path that
  the checker makes of it, meets a wire. The GDS itself has no fill over or within 0.42 um of a wire
  in that window (KLayout), so these markers belong to the checker's reading. The fill DEF is for
  extraction only, and never goes to the router.
- The extraction took 100 s with the fill and 14 s without, in 0.6 GB.

Floating fill could not be modelled, so the figures below come from grounded fill and lean to the
pessimistic side. Real fill floats, and a floating square adds the series combination of its
capacitances to the wire and to whatever lies beyond it, which is less than a grounded square adds.
Two trials on the same 150 um window failed:

- Fill squares as regular nets without pins stop the extraction (assertion in
  ``odb::tmg_conn::findConnections`` from ``orderWires``).
- With a pin on each square and a wire of the square's own width (a non-default rule for each
  size), the extraction runs, but every coupling capacitor to a square comes out as 0, so the
  reduction of a floating node cannot be computed from it.

The truth therefore lies between the figures without fill and those with grounded fill. We have no
number for where.

Nets near fill
--------------

Totals from ``scripts/spef_caps.py`` on the typical extraction, without and with fill:

==========================  ==============================  =========  =========  =======
Net                         role                            no fill    fill       change
==========================  ==============================  =========  =========  =======
``_00630_``                 core_clk pad to root buffer     30.04 fF   56.17 fF   +87.0%
``clknet_0__00630_``        root buffer to the first level  17.54 fF   21.19 fF   +20.8%
``clknet_0__00636_``        capture gate's tree, trunk      79.89 fF   121.42 fF  +52.0%
``clknet_2_0__f__00636_``   the same tree, next level       179.56 fF  208.37 fF  +16.0%
all 49,767 nets             -                               406.60 pF  445.26 pF  +9.51%
==========================  ==============================  =========  =========  =======

Over the nets of 5 fF and more, the median rise is 7.3% and the 90th percentile 18.9%. The 8-lane
layout gives +9.59%, 7.6% and 19.4%.

Targets
-------

``flow/fill.mk`` adds the stages and checks, keyed like the layout stages and taking the layout of
``LANES`` (and ``FFT_BANKED``):

- ``make fill-def``: ``fill/fill.def`` beside the strapped layout that the sign-off reads, its DEF
  with its GDS's fill as the special net ``metal_fill``.
- ``make fill-extract``: the typical extraction of that DEF and of the DEF without fill, each with a
  slow and a fast copy whose ``C_UNIT`` is scaled by 1.12 and 0.88 (``rc_corner_scale``), and the
  capacitance table above (``caps.txt``).
- ``make timing-fill``: setup and hold of every mode, one session a corner
  (``scripts/corner_timing.tcl``), with and without fill, judged by ``scripts/corner_figures.py``.
- ``make clock-tree-fill``: ``scripts/clock_tree.tcl`` on the same four SPEF files, with insertion
  judged at 3.5 ns at the slow corner and the clock check's own verdict.
- ``make fill-fails``: a GDS without metal fill, a missing SPEF, a spoiled and a missing report, a
  spoiled insertion line, and tighter limits (setup slack 1 ns, and an insertion limit 0.02 ns under
  the falling edge without fill). Each must fail with its own line, and the insertion limit must
  fail on the falling edge alone, with fill and without.

Figures
-------

Release 2.1's layout (16 lanes, banked FFT), from ``make timing-fill`` and ``make clock-tree-fill``.
Without fill, slack is within 6 ps of the sign-off's for release 2.1 (+0.846, +2.704, +0.294 and
+0.106 ns) and the insertion equals the clock check's on the sign-off's parasitics:

=========================================  ===========  ============  ========
Figure                                     no fill      grounded      change
                                                        fill
=========================================  ===========  ============  ========
setup, slow, func                          +0.847 ns    +0.661 ns     -0.186
setup, slow, shift and capture             +2.710 ns    +2.537 ns     -0.173
hold, slow, every mode                     +0.295 ns    +0.272 ns     -0.022
setup, fast, func                          +3.638 ns    +3.565 ns     -0.072
hold, fast, every mode                     +0.106 ns    +0.104 ns     -0.002
core_clk insertion, rising, slow           2.858 ns     3.006 ns      +0.148
core_clk insertion, falling, slow          3.357 ns     3.495 ns      +0.138
margin of the falling edge to 3.5 ns       0.143 ns     0.005 ns      -0.138
=========================================  ===========  ============  ========

The 8-lane layout (``make LANES=8 gds``):

=========================================  ===========  ============  ========
Figure                                     no fill      grounded      change
                                                        fill
=========================================  ===========  ============  ========
setup, slow, func                          +0.800 ns    +0.606 ns     -0.194
hold, fast, every mode                     +0.109 ns    +0.108 ns     -0.001
core_clk insertion, rising, slow           2.727 ns     2.851 ns      +0.124
core_clk insertion, falling, slow          3.325 ns     3.473 ns      +0.148
margin of the falling edge to 3.5 ns       0.175 ns     0.027 ns      -0.148
=========================================  ===========  ============  ========

Both layouts pass every target with fill, and the clock check passes at both corners, skew and pulse
widths included. The falling edge passes by 5 ps at 16 lanes and 27 ps at 8 lanes::

   insertion, fall  3.495 ns at u_core.u_capture.u_cap0.dout[13]$_DFFE_PN0P_/CLK, margin 0.005 ns
   CORNER-FIGURES PASS

The latest 16-lane sink is the same with fill and without. Along its falling edge at the slow corner,
the pad cell (``sg13g2_IOPadIn``, driving ``_00630_``) is 41 ps slower and that wire 3 ps, the root
``sg13g2_buf_16`` 16 ps, and the first three levels of the capture gate's tree (from
``clkbuf_0__00636_`` through ``clknet_0__00636_`` to ``clkbuf_leaf_0__00636_``) 54 ps, which makes up
114 of the 138 ps. Both are long trunks over the core, ``_00630_`` on Metal4 for 385 um
and ``clknet_0__00636_`` on Metal5 for 790 um, with our 0.45 um fill beside and below them.

Releases 2.3 and 1.3
--------------------

``make signoff`` now runs the three targets and ``fill-fails`` on both grades' strapped layouts. On
the layouts of releases 2.3 and 1.3 every target passes with grounded fill (``release_2_3.rst``). The
falling edge keeps 0.050 ns of its limit at 16 lanes (3.450 ns, 3.316 ns without fill) and 0.187 ns
at 8 lanes (3.313 ns, 3.174 ns), func setup is +0.926 and +0.976 ns, and fast-corner hold +0.105 and
+0.108 ns. The fixed insertion limit of the failing case, first 3.3 ns and then 3.2 ns, passed the
8-lane grade's falling edge without fill, so it is now taken from the grade's own figure.

Keep-out from clock wires
-------------------------

As a trial for a fix, we removed the fill near every ``USE CLOCK`` net's wires from the fill DEF and
ran the clock check again at the slow corner. This changes neither the layout nor the GDS.

===============================================  ================  ==============  ========
Fill removed                                     shapes removed    falling edge    margin
===============================================  ================  ==============  ========
none (grounded fill as above)                    0                 3.495 ns        0.005
within 2 um on the wire's own layer              119,140           3.456 ns        0.044
within 2 um on its own layer and those next      214,962           3.367 ns        0.133
to it
===============================================  ================  ==============  ========

A keep-out on the wire's own layer alone brings back less than a third, since most of the added
capacitance comes from the squares above and below the trunks. The second trial is within 10 ps of
the layout without fill, but it takes 22% of the squares, and the density windows were not checked
on it.

Hand-off SPEF
-------------

``flow/handoff.tcl`` extracts from ``HANDOFF_LAYOUT``'s database, with the via resistances of the
technology LEF, and scales the result for each corner. A database read from the fill DEF
(``read_def`` and ``write_db``) and extracted by the same commands gives a SPEF equal line for line,
after the header, to ``fill-extract``'s ``fill.spef``, so the views can carry the fill. Two changes
are needed, and neither was made:

- ``make fill-def fill-extract`` must run on the layout of the views, with
  ``FILL_LAYOUT=$(STRAPS_DB)`` and ``FILL_GDS=$(STRAPS_GDS)``.
- ``flow/handoff.tcl`` should read that typical SPEF in place of its own extraction and scale it as
  now. Pointing ``HANDOFF_LAYOUT`` at a database with the fill net instead would also work, but the
  netlist with supplies then gains ``wire metal_fill;`` and the abstract and the timing sessions
  carry a million more shapes.

Not done
--------

- The sign-off does not read this fill. The figures come from our own timing script and the clock
  check, whose no-fill figures equal the sign-off's, not from the sign-off.
- Release 2.2 (``build/eco_flip``) was not run. The targets now read the strapped layouts.
- TopMetal1 and TopMetal2 fill are left out of the fill DEF.
- Density with a clock keep-out, and DRC of the GDS after it.
- The ECO's hold repair cannot read the fill, which is drawn after it. Fast-corner hold moved by 2 ps
  with fill, so it was left as it is.
- Run by KLayout, ``sys.exit`` with a message ends with status 0 and prints nothing (tried on a
  three-line script). ``flow/gds.py``, ``flow/fill.py`` and ``flow/metal_fill.py`` stop so on their
  faults, so a fault there would pass unseen. ``flow/fill_def.py`` prints its fault and exits 1.
  The GDS scripts have since been changed to print their faults and exit 1.
