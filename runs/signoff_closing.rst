Closing sign-off run
====================

The closing layout takes everything after the second run: the ECO stage with the clock tree's hold
margin at 0.1 ns (``hold_eco.rst``), and the RTL change that keeps the capture clock gated while armed
(``power_idle.rst``, commit b743a7f). We rebuilt the layout from synthesis with ``make gds`` at 8
threads, ran the whole sign-off with ``--record`` (``runs/signoff.csv``), and then the project's own
checks on the same layout. The sign-off took 19 minutes on 8 cores::

   PASS  slack        57 of 57 items passed, 364 s
   PASS  clocks       21 of 21 items passed, 443 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  drc          3 of 3 items passed, 913 s
   PASS  lvs          25 of 25 items passed, 1124 s
   SIGNOFF OPEN badalona_acq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every check but the mutation score passes, and the mutation score is the only row left in
``signoff/pending``. The design is not signed off.

=================================  ==============  ==============  ============
Figure                             second run      closing run     limit
=================================  ==============  ==============  ============
setup slack, func, slow corner     +0.981 ns       +0.800 ns       0
setup slack, shift, slow corner    +2.163 ns       +1.792 ns       0
hold slack, fast corner            +0.047 ns       +0.109 ns       0
hold slack, slow corner            +0.358 ns       +0.319 ns       0
power, full-search window          55.40 mW        54.54 mW        -
IR drop at that power              0.73%           0.70%           1.6%
DRC markers, router violations     0, 0            0, 0            0
cell area                          0.907 mm2       0.862 mm2       -
hold buffers, share of cell area   6.72%           1.60%           8%
utilization                        58.8%           57.5%           -
synthesized cells                  35,387          34,420          60,000
wire length                        2.611 m         2.511 m         -
mutants caught                     25 of 30        25 of 30        26
=================================  ==============  ==============  ============

The worst func setup path at the slow corner moved into the FFT rotator (``factor_sum[1]`` to
``product_re[25]``) after the new synthesis. The margin of 0.80 ns is 8% of the core period. Hold at
the fast corner now ends on a ring scan input at +0.109 ns.

Project checks
--------------

On the same layout (``build/flow/8_eco``):

=========================================  ==================  ==================  ============
Figure                                     second run layout   closing layout      limit
=========================================  ==================  ==================  ============
core clock insertion (sign-off SPEF)       2.53 ns             2.727 ns            3.5 ns
core clock skew, all sinks                 0.30 ns             0.347 ns            0.6 ns
flops behind a clock gate                  92.6%               92.6%               90%
capture / full-search cell power           8.6%                8.6%                25%
armed idle / full-search cell power        8.8%                5.5%                15%
SRAM enabled or clocked in idle            none                none                none
drop at 1.25x full search, VDD / VSS       1.650% / 1.367%     0.883% / 0.739%     2%
hold buffers (make hold-area)              6.72%               1.60%               8%
scan shift, 8 chains                       pass                pass                -
four-state reset simulation                pass                pass                -
stricter antenna deck on the GDS           not run             0 markers           -
=========================================  ==================  ==================  ============

The stricter antenna deck (``make antenna-strict``, 11 minutes on one core) treats a driver that
joins a net only through a higher metal as absent, so the nets that end on the pad cells' core-side
inputs, which the I/O cells' LEF leaves unguarded, are judged too. It found no marker on the GDS of
this layout, so no ratio needed a note or a diode. ``make antenna-strict-fails`` sees the deck flag a
plate on Metal1 (``Ant.b_Metal1: 1``).

The drop check changed between the two columns: it used to add the power that the grid tool
computed from the loaded activity to the scaled power, and it now feeds each net from the core-side
pins of its six pad pairs (``ir_trace.rst``). Each check above was also seen to fail on its bad input
on this layout (``make ir-scaled-fails power-ratio-fails sram-idle-fails hold-area-fails
antenna-strict-fails``).

Not run
-------

- The decks' extra rules, as in every whole run.
