Second whole sign-off run
=========================

The first whole run (``signoff_first.rst``) left one hold end at -6 ps at the fast corner, on an SRAM
BIST address pin where the flow read +0.10 ns, and measured power over the whole workload. We raised the
flow's hold margin from 0.1 to 0.2 ns, gave the sign-off configuration the full-search window (from the
end of pass 0 to the end of pass 7, by the bench's FIGURE lines), rebuilt the layout from the floorplan
on and ran the whole sign-off with ``--record``, which wrote ``runs/signoff.csv``. It took 20 minutes on
8 cores.

::

   SIGNOFF FAIL badalona_acq (not signed off): 26 passed; failed: slack, record; open: mutants, routing

Both failures were pending rows under which nothing failed any more (the hold row and the missing
record), and the rows are now removed. With the remaining list the verdict is open on the mutation
score and on the routing top-layer check. That row was first listed as a fault of the check; it was
not one. The check counts every port, as its help says, and the signal ports of a padded die are its
bond pads on TopMetal2, so it was the Metal5 limit that misstated the specification for this die. The
limit now bounds the signal wire on TopMetal1 and TopMetal2 by two goals instead, and the row is gone.

=================================  ==============  ==============  ============
Figure                             first run       second run      limit
=================================  ==============  ==============  ============
setup slack, func, slow corner     +0.966 ns       +0.981 ns       0
setup slack, shift, slow corner    +2.076 ns       +2.163 ns       0
hold slack, fast corner            -0.006 ns       +0.047 ns       0
hold slack, slow corner            +0.173 ns       +0.358 ns       0
power (window)                     6.80 mW         55.40 mW        -
                                   (whole run)     (full search)
IR drop at that power              0.10%           0.73%           1.6%
DRC markers                        24              0               0
router violations                  0               0               0
cell area                          0.860 mm2       0.907 mm2       -
hold buffers, share of cell area   1.56%           6.72%           8%
utilization                        57.4%           58.8%           -
=================================  ==============  ==============  ============

The hold margin cost 47,000 um2 of delay cells, most of them on SRAM inputs, which moved the hold
buffers from 1.6% to 6.7% of cell area, still under the 8% target. The sign-off drop (0.73% at
full-search power) is lower than the project's own scaled-drop check reads (1.625% at 1.25 times that
power, about 1.3% at 1.0 times). We have not traced where the two models of the feed and the current
differ. Both stay within their limits.

The project's own checks, run again on this layout:

=========================================  ==============  ==============  ============
Figure                                     first layout    this layout     limit
=========================================  ==============  ==============  ============
standard-cell power, full search           53.31 mW        54.13 mW        -
armed idle / full search                   8.9%            8.8%            15%
capture / full search                      8.8%            8.6%            25%
drop at 1.25x full search, VDD / VSS       1.625 / 1.342%  1.650 / 1.367%  2%
clock insertion, worst mode                2.53 ns         2.53 ns         3.5 ns
clock skew, worst mode                     0.30 ns         0.30 ns         0.6 ns
=========================================  ==============  ==============  ============

No SRAM is enabled or clocked in 400 us of armed idle, and the scan shift and four-state reset
simulations pass on the routed netlist.

Not run: the decks' extra rules and the stricter antenna deck.
