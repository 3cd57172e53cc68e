Release 2.1 routed
==================

Release 2.1's trial (``lanes16_lp_trial.rst``) went on through detailed routing, the ECO stage, fill,
seal ring, GDS and the pad straps with release 2.0's scripts. Two layouts decided something: the
first, whose whole sign-off passed but whose ``scan_en`` tree missed the grade's tester rule, and the
second, with a balanced ``scan_en`` tree, which is the release. All runs used the Makefile's 8
threads. Detailed routing took under a minute and the ECO stage about one.

First layout
------------

Detailed routing ended with no router and no antenna violation. The ECO stage on the extracted
wires found no setup miss and 9 hold ends, inserted 218 hold buffers and resized 45 cells. The whole
sign-off (``signoff run signoff/badalona_acq_lanes16_lp.toml``, 55 minutes at ``-j 8``) passed every
check but record, which had no row of the configuration to compare with yet::

   PASS  drc          3 of 3 items passed, 3293 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL badalona_acq_lanes16_lp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.951 ns, hold +0.102 ns, ``power_mw`` 51.39 against the release's goal of
59.2 mW, 38,365 synthesized cells, 2.77 m of wire, drc clean on 863 rules. The clock check on that
run's parasitics passed with a rise of 2.715 ns and a fall of 3.248 ns (margin 0.252 ns), and the
stricter antenna deck found no marker. The ``scan_en`` check failed::

   settle before the edge, every SCE pin: 11.382 ns slow, 4.392 ns fast, rule 11.0 ns
   SCAN-ENABLE FAIL: settle before the edge needs 11.382 ns at the slow corner, over the rule's 11.0 ns

The tree is the one that timing-driven placement builds while it repairs for slew, and every mode
holds ``scan_en`` by case analysis, so no repair times it. It had 1,501 drivers, and the latest SCE
pin, ``u_core.u_sequencer.offset[4]``, took ``scan_en`` 11.236 ns after the tester's edge. We did
not trace that tree's paths; release 2.0's, built the same way, had chains of up to 20 of the
smallest buffers and inverters (``scan_enable.rst``). Release 2.1 adds 28 scan flops and 20 clock gates to release
2.0's loads, and release 2.0 already needed 10.835 ns against its 11 ns rule.

The balanced scan_en tree
-------------------------

``flow/scan_enable_tree.tcl`` runs in placement after timing-driven global placement, when the
grade's settings file asks for it. The Makefile passes ``flow/settings_lanes16_lp.tcl`` to
placement for ``FFT_BANKED=1`` alone, so releases 1.2 and 2.0 keep their trees. The script removes
the buffers and inverters behind the ``scan_en`` pad cell, checks that no sink was inverted, and
builds a tree bottom up: the 8,692 sinks (8,556 scan flops and 136 clock gates) are split by place
into groups of at most 8, a buffer (``sg13g2_buf_4``) drives each group from its centre, those
buffers are grouped again under ``sg13g2_buf_8``, and one ``sg13g2_buf_16`` at the pad drives the
top. That gives 1,244 buffers in five levels.

The first try left the tree to the later repairs. They sized its untimed buffers down to
``sg13g2_buf_1`` and buffered its upper nets into inverter chains again, and the latest SCE pin was
still 9.489 ns after the edge on the ECO stage's extraction. The script therefore marks the tree's
cells and nets, and the pad's net, dont-touch. With that, the latest pin is reached through the pad
cell and five buffers::

   1.056 v u_pad_scan_en.u_cell/p2c (sg13g2_IOPadIn)
   1.248 v scan_enable_tree_4_0/X (sg13g2_buf_16)
   1.728 v scan_enable_tree_3_2/X (sg13g2_buf_8)
   2.064 v scan_enable_tree_2_16/X (sg13g2_buf_8)
   2.412 v scan_enable_tree_1_135/X (sg13g2_buf_8)
   2.624 v scan_enable_tree_0_1079/X (sg13g2_buf_4)

After the change the synthesized netlists and the DEFs after routing, the ECO and the pad straps of
releases 1.2 and 2.0 were rebuilt and matched their released files (``make released-1-2
released-2-0``).

Second layout, the release
--------------------------

Detailed routing again ended with no router or antenna violation. The ECO stage found no setup miss
and 5 hold ends, inserted 291 hold buffers and resized 35 cells. We ran the sign-off with every check
but mutants, drc and lvs, with ``--record``, which wrote the configuration's 19 figures into
``runs/signoff.csv``; those three checks ran in the release run (``release_2_1.rst``)::

   SIGNOFF PARTIAL badalona_acq_lanes16_lp (not signed off): 26 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: mutants, drc, lvs

============================================  ==================  ==================
figure                                        first layout        release layout
============================================  ==================  ==================
setup slack, func, slow                       +0.951 ns           +0.846 ns
hold slack, fast                              +0.102 ns           +0.106 ns
sign-off ``power_mw``                         51.39 mW            51.49 mW
standard-cell area, routed                    929,570 um2         941,180 um2
wire                                          2.77 m              2.81 m
hold buffers (``make hold-area``)             1.54%               1.51%
``scan_en`` settle and hold, slow             11.382, 1.483 ns    3.125, 1.238 ns
core_clk insertion, slow, rise and fall       2.715, 3.248 ns     2.858, 3.357 ns
core_clk skew by midpoint, rise and fall      0.286, 0.298 ns     0.298, 0.293 ns
full-search standard-cell power               49.384 mW           49.454 mW
============================================  ==================  ==================

The worst setup path now runs from the sequencer's state into the partial-sum store's FFT output
register (+0.846 ns). The capture memory's read into its data register, which bound release 2.0,
follows at +0.917 ns.

The clock tree changed with the placement. Its latest falling sink moved from a stage 3 bank
register to the capture memory's data registers, and the falling edge keeps 0.143 ns of its 3.5 ns
limit in every mode, against 0.252 ns on the first layout and 0.148 ns in release 2.0. The limit
holds, so the tree was not changed. The falling edge lags the rising one because the ``core_clk``
pad cell stretches the high phase by 0.611 ns at the slow corner (``doc/integration.rst``).
