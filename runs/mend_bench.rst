Testbench checks of the four RTL mends
======================================

Four defects were mended in the RTL: a pass end held by an ``ABORT`` or a sample reset that meets
it, ``CLEAR_FLAGS`` taken behind a command still on its way to the core, owed FFT points counted
down in BIST, and the FFT frames' epoch flipped at every ``ABORT``. The testbench is locked, so the
checks for them go into ``tests/mend/bench.patch``, a patch on the copy of ``tb/`` that ``make
mend-src`` builds in ``build/mend_src``. ``design.json`` now names that copy's files, so the 8-lane
sign-off's bench, coverage and mutants run the new checks.
Release 2.2's copy applies the same patch between ``eco/flip_rtl.patch`` and ``eco/flip_bench.patch``.
No run was added, and both grades keep their twelve.

The same patch carries the mend of ``runs/bench_latch_race.rst``. After ``@(posedge ring_clk)``,
``wait_latch()`` also waits for ``latch_pending`` to fall, so it returns only once the host's own
block has recorded the latch time. ``reset_core`` and ``reset_sample`` now pass in the simulator.

``eco/flip_bench.patch`` has no generator in the repository. We rebuilt it with ``diff -u`` between
the copy patched up to ``tests/mend/bench.patch`` and the same copy with the old patch applied. Only
its hunk lines moved (18 lines from the ``test_peaks`` hunk on, 39 in the last), and every ``+``,
``-`` and context line is unchanged. The epoch check lies in ``test_errors``, below the last hunk of
``eco/flip_bench.patch`` in the bench, so that patch still applies as it is, with no offset.

New checks
----------

==================================  ============  ==============================================
check                               run           what it drives and checks
==================================  ============  ==============================================
``ABORT`` over a pass end           errors        A one-pass search of ``ties``, ended by
                                                  ``ABORT`` reaching the core 5 to 0 cycles
                                                  after cycle 4,095 of its pass. ``ring_clk`` is
                                                  delayed once, so that the ``ABORT`` latches a
                                                  whole number of core cycles after the
                                                  ``SEARCH``. The latch time is checked to
                                                  0.01 ns.
sample reset over pass ends         reset_sample  A sample reset 6 to 1 cycles after pass 0, and
                                                  ``ABORT`` 5 to 0 cycles after pass 1 of a
                                                  two-pass search.
``CLEAR_FLAGS`` behind a command    ring          Core clock stopped, ``ARM`` (refused by the
                                                  sequencer, the part being armed), then
                                                  ``CLEAR_FLAGS``. After the clock runs:
                                                  ``STATUS`` 00000181. Then ``RELEASE`` behind a
                                                  ``BIST`` on its way, which the ring takes.
``ABORT`` in the FFT's transform    bist          A three-pass search of ``ties`` aborted 900
                                                  cycles into pass 1, then the run's BISTs and its
                                                  search. The FFT's ``frame_points`` assertion
                                                  judges that search.
two ``ABORT`` commands within the   errors        A one-pass search of ``ties`` aborted about
FFT's drain                                       750 cycles after its pass, with frames of it
                                                  inside the FFT. Then a ``SEARCH``, the core
                                                  clock stopped once it has reached the core,
                                                  ``ABORT`` in the next frame and the clock
                                                  started again. Then a third search, whose
                                                  result set must equal the case's.
==================================  ============  ==============================================

After each ending, ``pass_count``, ``SIGNATURE``, ``SIGNATURE_TAG`` and ``PASS_CYCLES`` must agree
on whether the pass counted. A counted first pass must have ``PASS_CYCLES`` of at least 4,254, a
counted later pass exactly 4,096, an uncounted pass must leave the three registers as they were, and
no result set may follow.

The bench checks agreement only and does not pin the cycle at which a pass starts to count. With the
mended RTL it counted from these endings on (8 lanes, 16 lanes): ``ABORT`` 3 and 4 cycles after
cycle 4,095, a sample reset 4 and 5. That matches the interface note's 3 and 4 cycles for
``ABORT``. A sample reset counts from one cycle later.

The epoch check runs in functional mode. With the core clock stopped between its ``SEARCH`` and its
``ABORT``, the second search runs about 20 core cycles, well short of the 272 FFT and peak edges
that the first search's frames need to drain. It is aborted in its lead-in, so it takes no search
number, and ``STATUS`` must still show ``pass_count`` 1 from the first search and no new sequence
number. After the third search ``STATUS`` must show exactly one new result set, ``done`` must have
risen once for the three searches, and all 16 result words must equal the case's list. The errors
run now simulates 4.96 ms at 8 lanes (4.72 ms before).

Before the mend
---------------

``make mend-bench-fails`` puts each defect back with ``tests/mend/*.patch``, at 8 lanes on ``rtl/``
and at 16 lanes on ``build/flip_src``. It greps the failing run for the whole line below and for
``BENCH FAIL``, and a cheap run must still pass:

===============  ============  =====================================================  ============
defect           run           line, 8 lanes (16 lanes)                               must pass
===============  ============  =====================================================  ============
held pass end    errors        ``ABORT 2 cycles after pass 0: pass_count 1 and        ring
                               PASS_CYCLES 1`` (3 cycles)
held pass end    reset_sample  ``sample reset 3 cycles after pass 0: pass_count 1     ring
                               and PASS_CYCLES 1`` (4 cycles)
clear behind     ring          ``CLEAR_FLAGS behind a command on its way: STATUS      idle
                               00000081 ...``, expected ``00000181``
owed in BIST     bist          the FFT's ``frame_points`` assertion, exit 1           ring
stale frames     errors        ``result word 1 of the search after two ABORTs         idle
                               within the FFT's drain is 01140000, expected
                               001407fe`` (the same)
===============  ============  =====================================================  ============

With the held pass end the errors run failed 19 checks at either grade. At the next point of the
sweep a result set followed the ``ABORT``, and every later sequence number was one ahead. The
reset_sample run also failed ``ABORT 2 cycles after pass 1: pass_count 2 and PASS_CYCLES 1``
(8 lanes).

The result set that follows also leaves ``ready`` set and the sequence number one ahead at the two
``STATUS`` checks of the epoch check.

With the epoch flipped at every ``ABORT`` (``tests/mend/stale_frames.patch``, one line of
``acq_psum_store``) the errors run failed 8 checks at either grade, all in the third search's result
set. The first search's cells at offset 0, bins 20 and 3 (``01140000`` and ``01030000``), took places
0 and 1 with the case's magnitude ``4D7D``, and the case's own eight cells moved down two places.
Nothing else in the run failed, so the result words are what catches it.

The owed points leave nothing at the ports. In the RTL the FFT counts its input positions whether
or not ``in_valid`` is high, the owed points are zeros, and the output of that frame is dropped by
its epoch. In the run the BIST bits, results and timing were as with the mend, and the bist run
ended ``BENCH PASS`` with 123 assertion lines (124 at 16 lanes). This defect is therefore caught
only where the assertions are built in: ``make mend-bench``, ``make bench-assert`` and
``make flip-bench-assert``. The sign-off's bench builds without them and cannot see it.

The greps were also run on the logs of the mended RTL, where each of them found nothing, and the
mended bist run ends with exit 0. ``make mend-bench`` on the copy with the owed points put back
passed workload, capture and idle and stopped at bist on its exit 1.

The epoch mend renamed the store's ``epoch`` to ``search_epoch``, which is in the first context line
of ``tests/mend/owed_in_bist.patch``. That patch still applied, with fuzz 1. We rebuilt it with
``diff -u`` on the mended store, so it applies without fuzz again, and its ``+`` and ``-`` lines are
unchanged. ``eco/flip_rtl.patch`` also applies to the mended store with fuzz 1 (its sixth hunk in
``acq_psum_store.sv``), and it was left as it is.

Results
-------

These figures are from the branch with the epoch check. The targets ran two or three at a time on
the same machine, so the times are longer than a target alone would take.

===============================================  ==========================================  ======
target                                           result                                      time
===============================================  ==========================================  ======
``make mend-bench``, simulator, 8 lanes          12 of 12 runs ``BENCH PASS``, exit 0        73 s
``make mend-bench-fails``, both grades           every step as above                         58 s
``make signoff-ci``, 8 lanes, ``-j 8``           lock 3/3, design 14/14, bench 17/17,        516 s
                                                 coverage 3/3 pass. Mutants open at 25 of
                                                 30 (83.3%), the five survivors of the
                                                 pending row
``make LANES=16 FFT_BANKED=1 signoff-ci``        lock 2/2, design 14/14, bench 17/17 pass    149 s
``make bench-assert``, Verilator                 12 of 12 runs at 8 lanes and 12 of 12 for   262 s
                                                 release 2.0, both from the patched copy
``make flip-bench-assert``                       12 of 12 runs pass in Verilator and 12 of   242 s
                                                 12 in the simulator
``make flip-bench-assert-fails                   each failing case as in ``flip_bench.rst``  153 s
flip-bench-fails``
===============================================  ==========================================  ======

The mended epoch changed the RTL, so the sign-off drew its mutants afresh. The five survivors are
the same changes as before, but ``queue_first`` never reset is now number 30 in ``mutants.csv``,
and the pending row gives 30 too. The mutant that was 30 before inverted the old epoch toggle,
which is gone.

At 16 lanes the sign-off's bench noted that its runs took 53 s in all, over the 40 s beyond which it
warns that gate-level runs and mutants slow down. At 8 lanes it gave no such note in this run. The
errors run simulates 4.96 ms and reset_sample 5.70 ms at 8 lanes. The new checks add nine and twelve
searches to them, counting the two that are aborted in the epoch check.

CI runs ``mend-bench-fails-8`` on the 8-lane side and ``mend-bench-fails-16`` on the 16-lane side,
after that side's ``signoff-ci``, so that each side builds only its own copies. ``make mend-bench`` is
left out of CI, because the sign-off's bench runs the same twelve runs and ``make bench-assert`` runs
them with the assertions.

In the simulator the unpatched bench on ``rtl/`` failed as the race record gives (reset_core ``ARM
after the command that met a core reset: STATUS 00001100``, reset_sample 32 errors), and with the
patch both runs pass. The unpatched bench was not run again on the mended epoch.

Not run
-------

- The whole sign-off and the layout, which ``release_2_3.rst`` records.
- The new checks on gate-level netlists.
- Release 2.0's sign-off bench. ``design_lanes16.json`` still names ``tb/``, so it runs without the new
  checks, while ``make bench-assert`` builds that grade from the patched copy.
- The test-mode form of the epoch fault, with the ring on the core clock. The bench checks it in
  functional mode only, at the 9.77 ns core period, with one time for the first ``ABORT`` and one
  length of the second search.
- A slow core clock in functional mode (below about 66 MHz), which could reach the same fault
  without a stopped clock.
- The ``done`` count of the epoch check was not seen to fail. Its two ``STATUS`` checks failed with
  the held pass end put back, and its result words with the stale frames.
