Release 2.1's failing cases
===========================

Release 2.1 is the 16-lane grade with banked FFT delay lines and a balanced ``scan_en`` tree
(``lanes16_lp_route.rst``). The failing cases of the clock tree check, the ``scan_en`` check and the
views' read-back had run only in the 8-lane chain. We ran each of them with ``LANES=16 FFT_BANKED=1``
on the build of release 2.1's closing run: the placed database and the strapped layout in
``build/lanes16_lp/``, the parasitics of its whole sign-off in
``build/signoff/lanes16_lp/full/parasitics`` and its views in ``build/handoff_lanes16_lp/``. Before
each target, ``make -n`` showed that no flow stage would run again. The targets ran one at a time,
the timing sessions in one thread (the layout tool's default) and the views and read-back sessions
in the Makefile's 4.

Cases that held at 16 lanes
---------------------------

``make clock-tree-fails`` fails on the placed design, which has no clock tree, at both edges and at the
pulse widths in every mode::

   CLOCK-TREE FAIL: func: insertion 56.784 ns over 3.50 ns, rising edge, at u_core.u_fft.u_stage1.g_banked.u_line.g_bank[2].word[0][7]$_DFF_P_/CLK

``make clock-tree-fall-fails`` holds the insertion to 3.3 ns. Release 2.1 rises in 2.858 ns and falls
in 3.357 ns in every mode, so the limit lies between the two edges as it does at 8 lanes, and the
check fails on the falling edge alone, in func as well as in shift and capture::

   CLOCK-TREE FAIL: func: insertion 3.357 ns over 3.30 ns, falling edge, at u_core.u_capture.u_cap0.dout[13]$_DFFE_PN0P_/CLK

``make handoff-budgets-fails`` writes release 2.1's func views with release 1.1's writer and reads them
back. The same ports fail as at 8 lanes (``capture_trigger``, ``rst_n`` and ``scan_in[0]`` to
``scan_in[3]``, every corner), the missing run and the cut line stop the table with exit 2, and the
case with every ``rst_n`` path unclocked fails at the bypass mux of the sample domain's reset::

   BUDGETS FAIL: capture_trigger input setup func slow_1p08V_125C: view optimistic by 1.234 ns
   BUDGETS FAIL: rst_n input setup func slow_1p08V_125C: flat timing's path ends unclocked at u_core.u_clocks.u_rst_sample.u_bypass/A1 (+6.380 ns), and no arc can carry it

Cases that needed the grade
---------------------------

``make clock-tree-edge-fails`` found ``scan_lockup_2_4`` in release 2.1 as well and put the same two
slow stages in front of its clock pin. The check failed on the falling edge alone, as it must, but
with figures of its own. The earliest falling sink is now a reset synchronizer flop, not an FFT
flop, so the target's comparison failed::

   > CLOCK-TREE FAIL: shift: insertion 3.824 ns over 3.50 ns, falling edge, at scan_lockup_2_4/GATE_N
   > CLOCK-TREE FAIL: shift: skew 0.738 ns over 0.6 ns, falling edge, u_core.u_clocks.u_rst_core_hs.stage1$_DFF_PN0_/CLK to scan_lockup_2_4/GATE_N

The rising edge spreads 0.340 ns and passes. The Makefile now sets the insertion, the skew and the
earliest sink of this case with each grade's other variables (``LATE_FALL_INSERTION``,
``LATE_FALL_SKEW``, ``LATE_FALL_EARLY``).

``make scan-enable-arrival-fails`` stopped three times:

- The cut itself failed. The database refuses to disconnect a pin from a dont_touch net, and every
  net of the balanced tree carries that mark (here ``scan_enable_tree_0_0_net``).
  ``scripts/scan_enable_cut.tcl`` now lifts the mark on that net in the copy before it cuts the pin.
  The 8-lane net carries no mark, so nothing changes there.
- Release 2.1 has 136 clock gates, the 116 of the 8-lane grade and release 2.0 and one for each of
  the 20 delay line banks. The expected lines take the count from ``SCAN_ENABLE_GATES``, set per grade.
- The tighter rule of 9.0 ns before and 2.0 ns after the edge, just under the 8-lane grade's needs
  of 9.406 and 2.217 ns on the cut copy, did not fail at 16 lanes. Release 2.1's tree needs only
  2.856 and 1.238 ns there (3.125 and 1.238 ns on the release layout), so it keeps more than 6 ns of
  the tester's 10 ns rule. We set that rule per grade, just under each grade's needs, at 2.5 and
  1.0 ns for release 2.1 (``SCAN_ENABLE_TIGHT_SETTLE``, ``SCAN_ENABLE_TIGHT_HOLD``).

With these changes the target fails as it must::

   SCAN-ENABLE FAIL: clock gates: 1 of 136 SCE pins unreached, first u_core.u_clocks.u_gate_fft.u_cell/SCE (slow)
   SCAN-ENABLE FAIL: clock gates at the slow corner: 135 of 136 SCE pins reached on 136 cells
   SCAN-ENABLE FAIL: settle before the edge needs 2.856 ns at the slow corner, over the rule's 2.5 ns
   SCAN-ENABLE FAIL: hold after the edge needs 1.238 ns at the slow corner, over the rule's 1.0 ns

The fast corner gives the same two clock gate lines, and the spoiled reports stop the rule script
with exit 2 (``lacks section clock gates`` and ``line 20 can't be parsed``).

Results
-------

Each target in the table ended with exit 0, so each check failed where the target requires it.

==============================  ===========  ==============================  ==============================  ======
case                            grade        expected failure                printed                         time
==============================  ===========  ==============================  ==============================  ======
``clock-tree-fails``            release 2.1  func insertion over 3.50 ns     56.784 ns rising, 48.492 ns     11 s
                                                                             falling, pulse widths
``clock-tree-edge-fails``       release 2.1  late fall at                    insertion 3.824 ns, skew        14 s
                                             ``scan_lockup_2_4``, shift and  0.738 ns, falling edge only
                                             capture, exactly four lines
``clock-tree-fall-fails``       release 2.1  falling edge over 3.30 ns,      3.357 ns falling in each mode,  12 s
                                             no rising edge                  rise 2.858 ns passes
``scan-enable-arrival-fails``   release 2.1  1 of 136 SCE pins unreached at  the four gate lines, exit 2 on  7 s
                                             both corners, spoiled reports,  both spoiled reports, 2.856
                                             tighter rule                    and 1.238 ns over 2.5 and 1.0
``handoff-budgets-fails``       release 2.1  ``capture_trigger`` optimistic  1.234 ns, exit 2 twice,         35 s
                                             at slow, exit 2 twice, one      ``rst_n`` unclocked at
                                             port unclocked                  ``u_rst_sample.u_bypass/A1``
cut script, by hand             release 1.2  the four 116-gate lines, 9.0    the four lines of the last      -
                                             and 2.0 ns broken               8-lane run, 9.406 and 2.217 ns
==============================  ===========  ==============================  ==============================  ======

The last row checks the changed cut script on release 1.2's strapped database and sign-off SPEF,
with the target's commands run by hand and their outputs kept outside the 8-lane build. It was not
timed. Its lines equal those of the 8-lane chain's last run.

In ``make signoff``
-------------------

``checks-lanes16-lp`` now runs ``clock-tree-fails`` and ``handoff-budgets-fails`` after the power
target and the antenna deck. The other three cases read the parasitics of release 2.1's whole
sign-off, which ``make signoff`` writes only afterwards, so they follow the clock tree and ``scan_en``
checks in ``signoff-runs-lanes16``, with ``FFT_BANKED=1`` alone. ``make -n`` of the five 8-lane
targets, ``signoff-side-8`` and ``signoff-8`` prints exactly the commands of the previous commit.

Not run
-------

- ``make signoff`` itself, and the 8-lane targets, which would have written into the 8-lane build.
- ``handoff-fails`` at 16 lanes, the failing cases of the views check rather than of their
  read-back. It writes the views again first.
- Release 2.0. Its late-fall figures and its tighter rule were never taken, so those two cases stop
  at ``LANES=16`` alone. Its own ``scan_en`` report gives a hold need of 1.811 ns, which would not
  break the 8-lane tighter rule either.
