Both grades from a fresh clone
==============================

With the lane count, the testbench and the flow changes of the 16-lane grade in, we ran ``make signoff``
on a fresh clone of commit 7a12c70, with an empty ``build/`` and an empty home folder, at the Makefile's
8 threads. The clone lay outside the workspace, so the lock check read N/A there. The 8-lane grade must
come out exactly as released, and only the testbench's figures may move.

8-lane grade
------------

The synthesized netlist is byte for byte release 1.2's (sha256 2540d313...), and so are the floorplan,
placement, tree, routed and ECO DEFs and the release layout's DEF. ``doc/pinout.rst`` was written again
unchanged, and the power reports, the hold area report and the 16 Liberty, LEF and SDC hand-off views
that we kept from the release 1.2 build are byte for byte the same. Every own check passed, among them
the views' read-back (``BUDGETS PASS: 9 views, 31 ports, 822 timed rows, worst view - flat +0.000
ns``), the power ratios (capture 8.5%, armed idle 5.5%) and the hold area (1.60%).

Release 1.0's configuration::

   SIGNOFF OPEN badalona_acq (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Against the fresh-clone run of release 1.2 (``release_1_2.rst``) only these figures differ:

==========================  ===============  ===============
figure                      release 1.2      this run
==========================  ===============  ===============
``bench_search_cycles``     -                1,048,576
``lines_percent``           97.50            97.76
``branches_percent``        94.31            94.92
``rtl_simulation_s``        22.7             33.9
==========================  ===============  ===============

Setup (+0.800 ns), hold (+0.109 ns), power (54.54 mW), cell area, wire length and the cell count are
unchanged, and the record check passed on ``runs/signoff.csv``. The mutants row stays open at 25 of 30.

The release configuration, with the kit's extra rules (863 rules, no marker)::

   SIGNOFF OPEN badalona_acq_straps (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

The same four figures differ, as above (``rtl_simulation_s`` 29.4 s against 18.6 s), and nothing else.
The clock report of ``make clock-tree-signoff`` is byte for byte release 1.2's, and the scan_en check
passed with the figures of ``scan_enable.rst``.

16-lane grade
-------------

The last step, ``make signoff-lanes16``, rebuilt the trial layout through global routing. Its netlist,
its floorplan, placement and tree DEFs and its slack, congestion and clock tree reports are byte for
byte those of ``lanes16_trial.rst`` (``floorplan: utilization 52.7%``, 237 floorplan checks passed,
``CLOCK-TREE PASS``). The sign-off's function and size checks on the grade then read lock as N/A in the clone and
passed design, size, bench, coverage and mutants (26 of 30 and 18 of 20, as recorded), so the
grade's run gives ``SIGNOFF PARTIAL`` with 5 passed.

The whole ``make signoff`` took 7,266 s and ended with exit 0. Not run here: ``--release``, which ``release_1_2.rst`` records on the same layout.
