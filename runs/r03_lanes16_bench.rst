Testbench for both lane counts
==============================

The testbench, the reference model and the cases now serve the released 8-lane grade and the 16-lane
grade. The bench takes ``LANES`` from ``ACQ_LANES``, as the RTL does, and checks ``ID`` and the
``SEARCH_PASSES`` limits against it. ``model/make_cases.py`` writes the 8-lane cases where they were, byte
for byte unchanged, and the 16-lane cases under ``tests/cases/lanes16``. The twelve runs are the same at
both lane counts. At 8 lanes the workload, capture and idle runs keep their stimulus and timing, so their
FIGURE lines and the clock and reset counts of the sign-off are those of release 1.2.

New checks
----------

- ``queue`` run, ``limits`` case: a search of all 2,048 offsets from offset 2047 (128 or 256 passes) with a
  second search queued at cycle 3,939 of its last pass, and before it a two-pass search from idle with the
  second queued at cycle 3,940. Every first offset seeks start chip 1,022, and every ``CODE_NCO`` word is
  off nominal. Every pass signature and result set is compared with the model. The queued command is
  latched a whole number of core cycles after the first, with ``ring_clk`` delayed once to put a latch
  edge there, so it reaches the core in the cycle asked for.
- ``PASS_CYCLES`` at the first queued pass is exactly 4,096 for cycle 3,939 and 4,253 for cycle 3,940.
- ``FIGURE search_cycles``, the sum of ``PASS_CYCLES`` from the second pass of the long search to the first
  pass of the next, must be 4,096 times ``2048 / LANES``.
- Every search from idle has ``done`` within 4 + 158 + 4,096 (P + 1) + 200 core cycles and four ring cycles
  of its ``SEARCH`` latch edge.
- Assertions, run by ``make bench-assert`` at both lane counts: ``readout_start`` and ``result_latency`` in
  ``acq_core``, ``fft_gapless`` and ``group_pair`` in ``acq_psum_store``, ``list_handover`` in
  ``acq_peak``. ``result_latency``, ``group_pair`` and ``list_handover`` act only at 16 lanes.

Each new check was seen to fail on a copy of the RTL with one change:

======================================================  ===============================================
change                                                  what failed at 16 lanes
======================================================  ===============================================
group 1 written at the lower address                    ``group_pair`` (peaks)
list kept at a search boundary                          ``list_handover`` (workload)
late lead-in one cycle short                            ``fft_gapless`` (queue)
FFT input one cycle early                               ``readout_start`` (peaks)
search ended one frame early                            ``result_latency`` (peaks)
queue deadline one cycle earlier                        ``PASS_CYCLES`` 4,253 at cycle 3,939, search
                                                        cycles 524,445 (queue)
======================================================  ===============================================

Results
-------

All twelve runs pass at both lane counts, in the sign-off bench check and under ``make bench-assert``. The
seek of a search queued at cycle 3,939 with start chip 1,022 ends in the cycle before the window fill at 16
lanes, as the specification derives, and ``seek_done`` holds.

============================================  ===============  ===============
figure                                        8 lanes          16 lanes
============================================  ===============  ===============
``bench_search_cycles``                       1,048,576        524,288
``bench_cycles`` (workload)                   35,164           37,212
``bench_pass_cycles``                         4,096            4,096
``SEARCH`` of a whole search to ``done``      1,050,973        528,733
bound for it (result set, then ``done``)      1,053,030 + 41   528,742 + 41
result set after the last pass                2,202            4,251
``STATUS.result_ready`` after the last pass   2,236            4,284
sign-off simulation time, all runs            33.5 s           24.0 s
============================================  ===============  ===============

The last two latencies are in core cycles from the last cycle of the last matched-filter pass, against a
bound of 4,296. At 16 lanes the result set leaves 45 cycles, and the ring's copy of it 12.

Simulation time per run, one run at a time on an idle core, in seconds:

================================  =======  ========
run                               8 lanes  16 lanes
================================  =======  ========
workload                          3.3      4.5
capture                           0.2      0.2
idle                              0.1      0.2
bist                              0.9      1.0
ring                              1.3      1.5
reset_chip                        2.0      2.5
reset_core                        2.1      2.9
reset_sample                      1.9      2.5
errors                            1.9      2.3
peaks                             1.3      1.5
bist_fault                        0.1      0.2
queue                             8.4      7.0
all                               23.5     26.1
================================  =======  ========

The simulator builds the history of every ``$past`` even with assertions off. A first version of
``fft_gapless`` kept 157 cycles of FFT input valid and made the 8-lane queue run 4 s longer, so it now reads
how late a pass started from the read count at its first write.

Coverage and mutants at 16 lanes (``--only coverage,mutants``, three jobs, 165 s and 802 s): 97.8% of
lines and 95.0% of branches, 26 of 30 mutants caught over all modules and 18 of 20 in control logic. The
survivors are 3, 12, 21 and 28 of the draw over all modules and 91 and 99 of the control draw. They are the
survivors of ``r02_mutants.rst`` (12 is 11 there, the window shift of generator 0), for the same reasons. A
seek at the deadline with start chip 1,022 still ends in the cycle before the window fill starts, so the
stepping of 91 never meets the run bit at 16 lanes either, and 28 moves the lead-in seek one cycle earlier.
The pending row of the mutation check now names ``badalona_acq`` and ``badalona_acq_straps`` alone,
because the 16-lane grade passes it. At 8 lanes the figures are those of release 1.2 or better: 25 of 30
and 18 of 20 caught, the same five survivors, and coverage of 97.8% of lines and 94.9% of branches.

At commit 82559b3 the same figures came out of the runs that ``runs/signoff.csv`` and the README take
them from. ``make test`` on a clean clone (CI, 987 s beside other runs) gave 97.8% of lines, 94.9% of
branches and 25 of 30 and 18 of 20 mutants at 8 lanes, and passed lock, design and bench at 16 lanes.
The 16-lane grade's ``--only lock,design,bench,coverage,mutants,size --record`` gave 97.8% and 95.0%,
26 of 30 and 18 of 20 mutants, 35,852 logic cells, and 40.4 s of simulation in all runs while the CI run
shared the machine. One run at a time on an idle core the runs take 26.1 s, under the
40 s of the bench's budget, but the margin under load is small. ``make synth`` at 8 and at 16 lanes gave
netlists byte for byte release 1.2's and the trial layout's, so the assertions change neither grade.

Not checked: ``STATUS.pass_count`` at 128 or 256, because the search queued behind the long one clears
it in the cycle after the last pass. ``SIGNATURE_TAG`` covers pass numbers up to 127 and 255.
