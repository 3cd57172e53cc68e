First routing
=============

The clock tree database went through global routing, repair on the global routes, antenna
repair, fill cells (sg13g2_fill_1 to _8, no decap) and detailed routing on Metal1 to Metal5,
in one run of about a minute on 8 threads. Global routing leaves Metal2 35% of its tracks
(adjustment 0.65), Metal3 half and Metal4 and Metal5 85%, since Metal2 carries most of the
pin access. Metal1 takes the same 0.65 as Metal2, because its rails and cell pins leave
little room.

Global route
------------

The first routes overflowed on 7,796 gcell edges, and five rounds took that down to edges
that still have free tracks::

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (907.2, 1670.4) (936.0, 1699.2) um: 81% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest area lies between the partial-sum columns, north of the FFT. Setup held on the
global routes (+0.98 ns) and hold missed by 0.39 ns, mostly at SRAM data inputs, which repair
there put right with 200 hold buffers.

Detailed route
--------------

Detailed routing began with 16,414 violations and had none after the first optimization
pass. Antenna repair on the global routes left one net, and the router's own antenna pass
found 175 on the detailed routes and mended them with two diodes. The antenna check after
routing finds none.

=================================  ==============  ==============  ==============
Figure                             global route    after repair    routed
=================================  ==============  ==============  ==============
setup WNS (all six scenes)         +0.98 ns        +0.98 ns        +0.98 ns
hold WNS (all six scenes)          -0.39 ns        +0.10 ns        +0.10 ns
router violations                  -               -               0
antenna violations                 -               1               0
signal wire                        3.46 m          -               2.55 m
=================================  ==============  ==============  ==============

The routed figures use the flow's extraction with the kit's pattern rules. The worst setup
path in core_clk is a code generator product bit (+0.98 ns), followed by the capture SRAM reads
into their data registers (+1.02 ns). The worst hold ends are SRAM data and enable inputs at
the 0.1 ns margin. The routed layout is in ``doc/images/routed.png``.

Not yet checked
---------------

Crosstalk, the sign-off parasitics and the DRC decks are judged only by the sign-off run
(``runs/signoff_first.rst``).
