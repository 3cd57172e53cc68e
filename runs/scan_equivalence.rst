Scan and the equivalence check
==============================

The equivalence check of the placed netlist against the RTL failed at first, with 8,521
points that differ, the scan_out pad inputs among them. The synthesized netlist proved
equal to the same reference, so the fault came in with scan.

Two causes stacked:

- The top RTL built each scan_out gate from a kit cell. A cell instantiated in the RTL is
  compared at its pins, and the gate's second input is the core's scan_out, tied low in
  the RTL but driven by the chain tail in the layout.
- The pad cells are read as boxes whose outputs are free. Holding scan_en at 0 at the port
  therefore never reached the scan flops, and the trace showed the test_mode pad output
  at 1 with test_mode held at 0.

The top now writes the gate as a plain AND, which synthesis folds away against the tied
core output, and the stitch puts an and2 cell back beside each scan_out pad, fed by
test_mode and the chain tail. For the check, the reference and the placed netlist are both
copied with each pad turned into the wire that its Liberty function states, and the
placed copy loses scan_out. scan_en alone is held at 0.

==============================================  ==============================
Check                                           Outcome
==============================================  ==============================
synthesized netlist, pads as cells              equivalent
placed, kit gate in the RTL, pads as cells      not equivalent, 8,521 points
placed, gate from the stitch, pads as cells     not equivalent, 8,351 points
as before, SCE pins tied low in the copy        not equivalent, 24 points
placed, gate from the stitch, pads as wires     equivalent, 10 boxes (SRAMs)
==============================================  ==============================

The check takes about 10 seconds. Its verdict lines are in ``tools/logs.rst``.
