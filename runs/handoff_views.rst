Hand-off views
==============

Chip integration takes the die as a whole, so ``make handoff`` writes each of its views into
``build/handoff/`` from the routed database and the GDS of ``make gds``, and runs
``scripts/check_handoff.py`` on them at the end. It reads the ECO stage's database
(``build/flow/8_eco.odb``). The figures in this record come from its first runs, on the second
run's layout (``build/flow/7_route.odb`` of the flow at 7bd15f9), and
``doc/integration.rst`` gives the budgets of the closing layout. Every layout-tool
session runs on 4 threads, and the whole target took 15 s on the routed layout that the last whole
sign-off run judged.

==========================  ==================================  ==================================================
View                        File                                How it is made
==========================  ==================================  ==================================================
GDS                         ``badalona_acq.gds``                copy of ``build/flow/8_final.gds``, with seal ring
                                                                and fill
LEF abstract                ``badalona_acq.lef``                ``write_abstract_lef -bloat_occupied_layers``,
                                                                then ``scripts/abstract_pins.py``
netlist                     ``badalona_acq.v``                  ``write_verilog -remove_cells``
netlist with supplies       ``badalona_acq_pg.v``               ``write_verilog -include_pwr_gnd -remove_cells``
Liberty, one per corner     ``badalona_acq_CORNER.lib``         ``write_timing_model``, a session per corner
SPEF, one per corner        ``badalona_acq_CORNER.spef``        one extraction, its capacitance scaled per corner
SDC, one per mode           ``func.sdc``, ``shift.sdc``,        ``write_sdc`` after reading the sign-off's SDC
                            ``capture.sdc``                     files of the mode
SDC of the Liberty views    ``func_liberty.sdc``                ``func.sdc`` without ``set_driving_cell``
==========================  ==================================  ==================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Logs and the
unscaled extraction stay in ``build/handoff/logs/``.

Views
-----

The abstract has the 2,570.4 um outline and one pin for each port on its bond pad, a 70 um
square on TopMetal2. The supply pads are ports of the pins ``VDD`` (6), ``VSS`` (6),
``IOVDD`` (4) and ``IOVSS`` (4), named as the database's supply nets, which with the 32
signal pins makes 52. The layout tool blocks every layer in use, but its TopMetal2
obstruction covers the pins too, and the check found all 52 pins covered in that file.
``scripts/abstract_pins.py`` therefore blocks Metal1 to TopMetal2 over the whole outline, since
the seal ring and fill reach the edge, and cuts the pins out of TopMetal2 (130 rectangles on
that layer).

Both netlists leave out bond pads, pad corners, pad fillers and fill cells, as the flow's own
routed netlist does. The one without supplies is byte for byte the routed netlist that the flow writes. The
other adds ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` as inout ports and holds the 52 pad cells.

Each mode's SDC is read as the sign-off reads it, with ``::clock_tree_built`` set and every
clock propagated, and written out again with its objects named. The sign-off's configuration
gives the files (``[[mode]]`` in ``signoff/badalona_acq.toml``), so a new mode or file needs no
change here.

Each Liberty view is written in a session that loads only its corner's cell, pad and SRAM
libraries and its own SPEF, from ``func_liberty.sdc``. The model gave every supply the core
voltage, so the pad supplies are set afterwards from the pad library's ``voltage_map``:

==========================  ===========  ===========  ===========
Figure                      slow         typ          fast
==========================  ===========  ===========  ===========
nom_voltage, VDD            1.08 V       1.20 V       1.32 V
IOVDD                       3.0 V        3.3 V        3.6 V
nom_temperature             125 C        25 C         -40 C
ring_out clock to output    6.690 ns     4.027 ns     2.657 ns
==========================  ===========  ===========  ===========

The clock-to-output figure is the first entry of the late rising table (no clock slew,
0.026 pF),
and its spread shows that no view took another corner's delays. The ``scan_out`` pins have no
arcs, because ``scan_en`` holds them low in func mode. Each session warns that the model
leaves out exceptions with ``-to`` (quoted in ``tools/README.rst``). In these constraints
those are the clock to clock bounds inside the die, which no port path crosses.

Parasitics
----------

The platform's ``rcx_patterns.rules`` is a link to ``IHP_rcx_patterns.rules``, the same file
as the kit's ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, and it holds one model
(``DensityRate 1 0``). The kit's LibreLane set-up uses it for the nominal corner alone. Beside
it lie min, nom and max rules made with open tools, which that set-up leaves commented out.
On this layout their nominal set gave 2.53 times the capacitance of the pattern rules, so we
did not use them. Their min and max sets lie 12% below and above their own nominal in
capacitance, and within 2.5% in resistance.

The sign-off's log in ``build/signoff/full/parasitics/`` shows a single extraction with the
pattern rules::

   set ::so::cuts [list "Cont" "22.0" "Via1" "20.0" "Via2" "20.0" "Via3" "20.0" "Via4" "20.0" "TopVia1" "4.0" "TopVia2" "2.2"]
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $::so::rules

Its three SPEF files differ only in the capacitance unit (``*C_UNIT 1.12 PF`` slow,
``1 PF`` typical, ``0.88 PF`` fast), with the resistance unchanged, which matches that 12%
spread. We make ours the same way
from the routed database. The via resistances are first set from the technology LEF, as the
sign-off sets them, because the database holds a tenth of those values from ``setRC.tcl``.
The handoff log reads::

   parasitics slow_1p08V_125C: *C_UNIT 1.12 PF
   parasitics typ_1p20V_25C: *C_UNIT 1 PF
   parasitics fast_1p32V_m40C: *C_UNIT 0.88 PF

The extraction runs before any Liberty is read. In a first session with the slow libraries
loaded, each of the 32 port nets came out at 1.62 pF, 1.554 pF of it at the pad cell's pad
pin, against 0.023 pF without them. The sign-off's SPEF has no parasitics for these nets at
all (the timer reports 32 nets unannotated when it is read).

==============================================  ===============  ===============
Typical corner, 50,444 nets in both             ours             sign-off
==============================================  ===============  ===============
total capacitance                               393.10 pF        380.39 pF
median net, ours over sign-off                  1.060            -
port nets (only ours)                           0.75 pF          none
==============================================  ===============  ===============

Check
-----

``scripts/check_handoff.py`` finds each view by name and fails on one that is missing or
empty. It takes the LEF as the reference (52 pads on TopMetal2, none under an obstruction,
32 signal pins with their directions, four supplies) and compares the rest with it:

- the GDS has 52 ``bondpad_70x70`` cells and one TopMetal2 pin label (134/25, from the
  kit's layer map) inside each LEF pin of the same name;
- the Liberty views have the same signal pins and directions, the four supplies as
  ``pg_pin``, and the voltage and temperature that their corner's name gives;
- both netlists have the same ports and directions, the one with supplies the four supplies
  as well, and the other none;
- each SPEF names the design and lists the same ports with the same directions;
- every port that an SDC names is a signal port, delays and clocks on inputs, output delays
  and loads on outputs, and ``func_liberty.sdc`` has no ``set_driving_cell``.

On the views of ``make handoff``::

   HANDOFF PASS: 14 views, 52 pads, 32 signal ports

``make handoff-fails`` runs it on three copies of the views, and each fails for its own
reason::

   HANDOFF FAIL: badalona_acq.v: lacks signal port ring_latch
   HANDOFF FAIL: empty view: build/handoff_probe/cases/empty/badalona_acq_typ_1p20V_25C.spef
   HANDOFF FAIL: missing view: build/handoff_probe/cases/missing/badalona_acq.lef
   HANDOFF FAIL: badalona_acq.lef: no reference, so no view was compared

By hand we also saw it fail on a Liberty view with ``done`` turned into an input, on a
netlist with a renamed supply, on an SDC naming a port that does not exist, and on the tool's
abstract before the pins were cut out.

Budgets
-------

``make handoff-budgets`` reads the slow view in a top of its own, with ``func_liberty.sdc``
less the 512 ``set_max_capacitance`` lines on SRAM pins, which do not exist there. Flat timing
reads the routed database with the slow libraries and the slow SPEF of the hand-off, once with
``func_liberty.sdc`` and once with ``func.sdc`` and its board drivers. The last column reads
the view without the 5% derates. Each figure is the worst slack in ns of the paths from an
input or to an output.

===============  ============  ==============  ========  ========  ===========  ===============
Port             Check         Flat, board     Flat      View      View - flat  View, no derate
                               driver
===============  ============  ==============  ========  ========  ===========  ===============
ring_in          input setup   +52.071         +52.237   +52.237   +0.000       +52.237
ring_in          input hold    +0.658          +0.739    +0.739    +0.000       +0.739
ring_latch       input setup   +48.862         +49.027   +49.027   +0.000       +49.027
ring_latch       input hold    +1.272          +1.349    +1.349    +0.000       +1.349
sample_i[0]      input setup   +131.466        +131.633  +131.633  +0.000       +131.633
sample_i[0]      input hold    +0.835          +0.913    +0.913    +0.000       +0.913
sample_i[1]      input setup   +131.090        +131.258  +131.258  +0.000       +131.258
sample_i[1]      input hold    +1.284          +1.363    +1.363    +0.000       +1.363
sample_q[0]      input setup   +131.485        +131.654  +131.654  +0.000       +131.654
sample_q[0]      input hold    +0.972          +1.052    +1.052    +0.000       +1.052
sample_q[1]      input setup   +130.884        +131.053  +131.053  +0.000       +131.053
sample_q[1]      input hold    +1.278          +1.355    +1.355    +0.000       +1.355
capture_trigger  input setup   +7.584          +8.007    +9.508    +1.501       +9.508
capture_trigger  input hold    none            none      none      none         none
ring_out         output setup  +50.362         +50.706   +50.699   -0.007       +51.127
ring_out         output hold   +7.700          +7.440    +7.440    +0.000       +7.834
done             output setup  +50.971         +51.315   +51.308   -0.007       +51.707
done             output hold   +7.431          +7.171    +7.171    +0.000       +7.551
frontend_enable  output setup  +50.008         +50.351   +50.343   -0.008       +50.789
frontend_enable  output hold   +8.070          +7.810    +7.810    +0.000       +8.224
===============  ============  ==============  ========  ========  ===========  ===============

The view gives the ring and sample inputs exactly their flat budgets, and the outputs within
8 ps. Three things follow for the top:

- ``capture_trigger`` is bounded by ``set_max_delay 9.7 -ignore_clock_latency`` and has no
  input delay. Flat timing takes 1.284 ns to the first synchronizer stage plus 0.409 ns of
  setup. The view folds the sample_clk arrival at that flop (1.50 ns early, 1.66 ns late)
  into its setup arc, which the top's bound cannot take out, so it reads 1.501 ns optimistic.
  At the top, bound this input at 8.2 ns on the view, or leave it to the die's sign-off.
- The view's input checks carry the derates, but its clock-to-output arcs do not. Read
  without them, the outputs gain 0.40 to 0.45 ns of setup and 0.38 to 0.41 ns of hold
  slack, so the top must keep the 5% derates on the die's cell.
- With the board's sg13g2_buf_4 on every input, the clock pins too, inputs lose 0.08 to
  0.17 ns, outputs lose 0.34 ns of setup and gain 0.26 ns of hold, and ``capture_trigger``
  loses 0.42 ns. A view written with the drivers would carry that into each arc, on top of
  the drivers of the integration.

Flat timing on the sign-off's own slow SPEF (``flow/handoff_budgets.tcl`` with
``BUDGET_SPEF`` set to ``build/signoff/full/parasitics/slow_1p08V_125C.spef``) stays within
0.037 ns of the flat column at every port above (``ring_latch`` hold, +1.386 ns).

The target now reads back the typical and fast views too, each corner in sessions of its own
with that corner's libraries and SPEF. On the release layout (``build/flow/8_eco``) with 4
threads it took 18 s with the views, against 14 s for the slow corner alone. The views match
flat timing within 7 ps at every corner, hold included, but ``capture_trigger`` reads 1.188,
0.762 and 0.512 ns optimistic at the slow, typical and fast corners, the early sample_clk
arrival at its first synchronizer stage at each (``doc/integration.rst`` has the tables). A view
of another corner stops its session, and ``scripts/budget_table.py`` refuses runs of different
corners::

   Error: handoff_budgets.tcl, 55 build/handoff_c/badalona_acq_slow_1p08V_125C.lib is not the view of fast_1p32V_m40C
   BUDGETS ERROR: the runs are of different corners: slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m40C fast_1p32V_m40C

By hand, with the fast libraries read before the slow ones in one session, flat timing on the
fast SPEF read ``ring_latch`` hold at +1.030 ns instead of +0.348 ns, because every cell takes
its delays from the library read last.

Pinout
------

``make pinout`` writes ``doc/pinout.rst`` from ``build/flow/8_eco.def`` with
``scripts/pinout.py``. Pads are numbered counter-clockwise from the southwest corner, and each
row gives the side, the net, the pad cell and its instance, and the centre of the bond pad
(``IO_BOND_`` and the pad cell's name), whose net must be that of the pad cell's pad pin. It
writes nothing, and fails, when a pad cell has no bond pad or there are not 52 of either.
``make pinout-fails`` removes the bond pad of ``ring_in`` from a copy of the DEF::

   PINOUT FAIL: pad u_pad_ring_in.u_cell has no bond pad IO_BOND_u_pad_ring_in.u_cell
   PINOUT FAIL: 51 bond pads, not 52

Test modes and bounded arcs
---------------------------

The views of the shift and capture modes are written beside the func ones, one session for each
mode and corner, from each mode's SDC without the board drivers (``shift_liberty.sdc``,
``capture_liberty.sdc``), which makes 22 views::

   HANDOFF PASS: 22 views, 52 pads, 32 signal ports

The check now also reads each view's library name and fails on a view written for another mode.
``make handoff-fails`` has two more cases, a missing test-mode view and a capture view that holds
the shift library::

   HANDOFF FAIL: missing view: build/handoff_probe/cases/mode_missing/badalona_acq_capture_fast_1p32V_m40C.lib
   HANDOFF FAIL: badalona_acq_capture_slow_1p08V_125C.lib: library badalona_acq_shift_slow_1p08V_125C, not badalona_acq_capture_slow_1p08V_125C of capture mode

The model writer takes the clock's arrival at the capturing register off every input setup arc.
That is right where the top counts clock latency, but not under ``set_max_delay 9.7
-ignore_clock_latency``, whose bound the top applies to the data path alone. Read back at every
signal port and at every clock of a port, the func views were optimistic at ``capture_trigger``
(1.188 ns slow), at ``rst_n`` (up to 1.976 ns) and at ``scan_in[0]`` to ``scan_in[3]``
(1.339 ns), whose chains begin in the sample domain, so that the func clock-to-clock bounds time
them. The shift and capture views written the same way were optimistic at ``capture_trigger``
and ``rst_n`` by up to 2.153 ns.

Each session now also writes the model with ideal clocks, and ``scripts/ideal_clock_arcs.py``
finds the inputs under such bounds in the mode's SDC and puts their setup and recovery arcs into
the view from that model, each with a comment naming the script. Hold arcs keep the arrival, as
flat timing does. A func view differs from release 1.1's in exactly eight setup arcs. The
replaced arcs read 1 to 13 ps pessimistic, because the ideal clock reaches the register with no
transition and the setup time there is slightly longer (0.39 against 0.38 ns at the first
synchronizer stage of ``capture_trigger``, slow).

``make handoff-budgets`` now reads all nine views at every signal port but the mode's clocks, on
the worst path of each port and of each port and clock, and fails on any view more than 10 ps
optimistic or without an arc where flat timing has a path. On the release layout::

   BUDGETS PASS: 9 views, 31 ports, 822 timed rows, worst view - flat +0.000 ns, ring_in input setup func slow_1p08V_125C

``make handoff-budgets-fails`` writes the views as release 1.1 did (func only, arcs as written)
and requires the failure, and stops with exit 2 on a missing run and on a cut line::

   BUDGETS FAIL: capture_trigger input setup func slow_1p08V_125C: view optimistic by 1.188 ns
   BUDGETS ERROR: [Errno 2] No such file or directory: 'build/handoff_probe/budget_cases/run_missing/func_typ_1p20V_25C_view.tsv'

``make handoff-compare`` writes release 1.1's views again from the same database and lists the
three func Liberty views as changed, the six test-mode views and their two SDC files as new, and
every other view as the same. ``doc/integration.rst`` gives the tables.

Not yet checked
---------------

- The views were compared with flat timing on the worst path of each port and of each clock at
  the port, not path by path.
- The SDC files are in the kit's units (ns, pF) and do not state them.
- Each corner's SPEF carries its scale in the ``C_UNIT`` line, as the sign-off's do. A reader
  that takes only 1, 10 or 100 there has not been tried.
- The netlist with supplies has not been through LVS, and the abstract's obstructions were
  compared with the GDS only at the pin labels.
- In func mode flat timing also ends the ``rst_n`` bound at the reset bypass mux input of the
  sample reset synchronizer (6.75 ns slack, slow), which the view cannot show. Its slack is above
  the view's recovery row.
