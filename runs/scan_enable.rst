Scan enable arrival
===================

Every mode holds ``scan_en`` by case analysis (0 in func and capture, 1 in shift), and the sign-off
holds the SCE pins of the scan flops and clock gates as well, so no mode times the ``scan_en`` tree
and the tester had no rule for it. We timed the tree from its pad on the release layout
(``build/eco_straps/9_straps.odb``, release 1.1's layout) with the slow and the fast SPEF of its
sign-off run (``build/signoff/straps/parasitics``), one timing session per corner, and derived the
rule that ``doc/integration.rst`` now gives under "Test access".

Method
------

``scripts/scan_enable_arrival.tcl`` reads ``constraints/capture.sdc`` in a copy without its case
analysis on ``scan_en``. Shift and capture then constrain alike. It propagates the clocks, gives
``scan_en`` an input delay of 0 on ``core_clk``, so that its edge leaves the tester with the clock's,
and reads the SPEF. For each pin class it finds the late and the early path from ``scan_en`` to every
SCE pin, counts the pins against the cells in the netlist, and reports arrivals, the clock arrival
at the same registers, setup and hold times and slacks. The settle and hold times are taken pin by
pin from the slacks and, for the rule, from the extremes of each class. It also fails where a driver
of the tree has no parasitics, where ``scan_en`` reaches any pin besides the SCE pins, or where a
clock gate has no test pin. ``scripts/scan_enable_rule.py`` reads both corner reports, fails on a
missing section or a line it cannot parse, and holds the bound over all 8,268 pins to the rule.

From ``build/checks/scan_enable/slow.rpt``::

   tree: 1456 drivers, 0 without parasitics
   scan_en late arrival: 9.252 ns at u_core.u_code.bank_nco_3[0][29]$_DFFE_PN0P_/SCE
   scan_en early arrival: 0.476 ns at u_core.u_fft.u_stage1.line_re[45][1]$_DFF_P_/SCE
   setup slack at 40.000 ns: 31.353 ns at u_core.u_clocks.u_gate_fft.u_cell/SCE
   setup slack at 9.766 ns: 1.119 ns at u_core.u_clocks.u_gate_fft.u_cell/SCE
   hold slack: -1.773 ns at u_core.u_fft.u_stage1.line_re[45][1]$_DFF_P_/SCE

The hold slack is negative because ``scan_en`` switches exactly at the clock edge here. It is the
time that the tester must hold ``scan_en`` after the edge, not a fault of the layout.

Results
-------

=========================================  ==============  =============  =============
figure, every SCE pin                      before          slow           fast
=========================================  ==============  =============  =============
SCE pins reached (8,152 flops, 116 gates)  not timed       8,268          8,268
latest ``scan_en`` arrival                 not timed       9.252 ns       3.397 ns
earliest ``scan_en`` arrival               not timed       0.476 ns       0.185 ns
settle before the edge, by pin             no rule         8.647 ns       3.219 ns
settle before the edge, from the extremes  no rule         9.521 ns       3.634 ns
hold after the edge, by pin                no rule         1.773 ns       0.826 ns
hold after the edge, from the extremes     no rule         2.217 ns       0.990 ns
=========================================  ==============  =============  =============

The slow corner binds both sides, and the rule rounds its bounds up to 10 ns before and 2.5 ns
after the rising ``core_clk`` edge, both at the pads. At 25 MHz that leaves ``scan_en`` free to change
from 2.5 to 30 ns after an edge. The per-class figures are in ``doc/integration.rst``.

Two points stand out. The tree is a chain of up to 20 buffers and inverters of the smallest drive
behind the pad cell, and its latest arrival is 95% of the func period. One scan flop,
``u_core.u_fft.u_stage1.line_re[45][1]``, takes ``scan_en`` straight from the pad cell's output net,
which sets the hold need. In an interactive session with the same inputs, the next flop needed
1.077 ns (``u_core.u_psum.u_ps1_b0.dout[6]``).

Command::

   make scan-enable-arrival scan-enable-arrival-fails

Each corner takes about 2 s in one thread, and both targets now follow the clock checks in ``make
signoff``. The targets were run on the build of release 1.2's sign-off, not from a fresh clone.

Failing cases
-------------

``make scan-enable-arrival-fails`` disconnects ``u_core.u_clocks.u_gate_fft.u_cell/SCE`` in a copy of
the database. Both corners end with exit 1, and the rule script with exactly these lines::

   SCAN-ENABLE FAIL: clock gates: 1 of 116 SCE pins unreached, first u_core.u_clocks.u_gate_fft.u_cell/SCE (slow)
   SCAN-ENABLE FAIL: clock gates at the slow corner: 115 of 116 SCE pins reached on 116 cells
   SCAN-ENABLE FAIL: clock gates: 1 of 116 SCE pins unreached, first u_core.u_clocks.u_gate_fft.u_cell/SCE (fast)
   SCAN-ENABLE FAIL: clock gates at the fast corner: 115 of 116 SCE pins reached on 116 cells

The same target then requires exit 2 on a slow report without its clock gate section and on one
with an unreadable setup time line, and exit 1 against a rule of 9 and 2 ns (9.406 and 2.217 ns
needed). A SPEF copy without the pad cell's output net was run by hand once. The check failed on
``u_pad_scan_en.u_cell/p2c drives the scan_en tree without parasitics``, and the latest arrival
read 0.297 ns early without that net's wire.

Not checked
-----------

- The typical corner was not run.
- The net from the port to the pad cell has no parasitics in the sign-off's SPEF, for ``scan_en`` and
  ``core_clk`` alike, and both pads are driven by the SDC's sg13g2_buf_4, not by a tester model.
- The bound from the extremes mixes pins and is pessimistic by 0.874 ns before the edge and
  0.444 ns after it. Nothing was simulated with ``scan_en`` switching inside the window.
