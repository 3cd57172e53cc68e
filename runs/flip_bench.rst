Release 2.2 testbench: the programmable flip point
==================================================

Release 2.2 adds ``SEARCH_FLIP`` at 0x07, the first sub-block that the flip 1 transform negates (reset
64, 1 to 127). The testbench, the model and the cases change only in the copies that ``make flip-src``
builds in ``build/flip_src``, through ``eco/flip_bench.patch`` applied after the RTL patch, so that
``tb/``, ``model/`` and ``tests/cases`` still build releases 1.2 to 2.1. After patching, ``make flip-src``
runs the patched generator for the new case alone, which takes about a second. The whole recipe takes
2.2 s.

- The model's flip 1 transform negates the sums of every sub-block from the flip point on. At 64 it
  gives exactly the transform of release 2.1 (``test_flip_point``), and a flip point outside 1 to 127
  is an error.
- The new case ``flip_points`` holds a snapshot with four satellites. Each has a data-bit change at
  sub-block 1, 32, 64 or 127, and the search at that flip point finds its flip 1 cell first. Each
  search's flip point is in the case's own ``flips.hex``, and the bench writes ``SEARCH_FLIP`` only
  for cases that have that file. Every other case runs at the reset value.
- The bench expects version 2 in ``ID`` and takes 0x07 as mapped in the three checks that read it as
  unmapped. It reads its cases from the copy in ``build/flip_src``, because only that copy holds the
  new case. Every other check of the locked bench is kept as it is.

The design description keeps its twelve runs. The new cases sit in the ring and peaks runs, and the
queue run is unchanged, which keeps the longest run where it was.

New cases
---------

======================================================  =====  ===============================================
case                                                    run    how
======================================================  =====  ===============================================
reset value 64 after ``rst_n``                          ring   read with the other registers after reset, and
                                                               again after a ``rst_n`` pulse at the end of
                                                               the run with 45 written before it
written value kept through a core reset                 ring   23 written, ``CONTROL.core_reset`` set and
                                                               cleared, 23 read back
read and write at 7 bits                                ring   three random writes, the old value in each
                                                               response, and the value unchanged by the
                                                               writes to read-only and unmapped addresses
flip points 1, 32, 64 and 127                           peaks  one pass each over its satellite, every
                                                               result word and signature against the model
flip point 0 refused during a search                    peaks  0 written while the search at flip point 1
                                                               runs, then ``SEARCH``: ``cmd_refused`` set,
                                                               nothing queued
flip point 0 refused from idle                          peaks  ``cmd_refused``, idle, pass count held, and the
                                                               next search's ``SIGNATURE_TAG`` keeps its
                                                               search number
write during a search                                   peaks  96, 17, 5 and 0 written in the frame after
                                                               each ``SEARCH``, the running search's results
                                                               unchanged and the written value read back
write refused behind a command on its way               ring   core clock stopped, ``ARM`` on its way, 90
                                                               written: ``ring_refused`` set, 23 kept
queued search with another flip point                   peaks  PRN 14 at flip point 32 in the last of two
                                                               passes, PRN 31 at 127 queued behind it for
                                                               four passes, 100 written once both are taken
======================================================  =====  ===============================================

The queued search needs four passes because the bench reads the first result set while the second
search runs. With one pass the second set replaced the first before it was read, and the run failed
on ``overrun``.

Results
-------

``make flip-bench`` runs lock, design and bench under the ECO's configuration. All twelve runs pass::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 93 s

The patched copy's own model test (``make flip-model-test``) passes 12 of 12 tests, with the new case
equal to what the model writes. With the RTL's assertions built in, as ``make bench-assert`` builds
them, the ring and peaks runs pass.

``make flip-bench-fails`` runs the patched bench in the simulator on two wrong copies of the RTL, each in
the runs that must fail on it. Each step checks for the failing check by name and for ``BENCH FAIL``:

======================================  =====  ======================================  ==================
RTL                                     run    first failing check                     got, expected
======================================  =====  ======================================  ==================
release 2.1 (``rtl/``)                  ring   ``register 07 after reset``             00000000, 00000040
release 2.1 (``rtl/``)                  peaks  ``RESULT_MAG 0 of search 1 of case      80001ccc, 8000398a
                                               flip_points``
read time (``read_time.patch``)         peaks  ``RESULT_MAG 0 of search 4 of case      80001ccc, 8000398a
                                               flip_points``
======================================  =====  ======================================  ==================

The read-time copy compares with the sequencer's current flip point, so the last pass of search 4 is
negated from sub-block 127, the queued search's flip point. It fails 12 result words of search 4 and
no other check, and the target requires that no other search of the case fails. With the patched RTL
in place of either wrong copy, both steps ran to ``BENCH PASS`` and the target failed, as it must.

We also ran the ring and peaks runs by hand on twelve single changes to the new logic. Ten failed:

======================================================  ==================================================
change                                                  failed on
======================================================  ==================================================
``config_write`` without 0x07                           ring (write response), peaks (search 1)
ring register reset to 0                                ring (read after reset), peaks (case ``ties``)
read multiplexer gives 0 at 0x07                        ring (read after reset), peaks (read back)
``search_valid`` without the flip point                 peaks (refusal during the search)
queued copy never loaded                                peaks (search 5)
running copy never loaded from the queued one           peaks (search 5)
running copy never loaded at ``SEARCH`` from idle       peaks (search 1)
store writes the other buffer's copy                    peaks (search 1)
``>`` for ``>=`` in the compare                         peaks (case ``flip``, flip point 64)
compare without ``stage_flip``                          peaks (case ``flip``, flip 0 negated)
======================================================  ==================================================

The other two, the reset values of the sequencer's running copy and of the store's copies, passed. No
input can show them, because each copy is loaded before any pass reads it.

Coverage and mutants
--------------------

``signoff run ... --only coverage,mutants`` under the ECO's configuration, four jobs, took 704 s for the
mutants and 206 s for coverage:

================================  ===========  ===========
figure                            release 2.1  release 2.2
================================  ===========  ===========
lines covered                     97.8%        98.1%
branches covered                  95.0%        95.6%
mutants caught, all modules       26 of 30     26 of 30
mutants caught, control logic     18 of 20     18 of 20
================================  ===========  ===========

The survivors are 3, 12, 22 and 29 of the draw over all modules and 91 and 101 of the control draw.
They are the six changes that survived in release 2.1, where they were numbered 3, 12, 21, 28, 91
and 99: the read-done flag of a partial-sum macro, the window load of generator 0, the command
synchronizer's first stage without reset, the lead-in seek one cycle early, the stepping of generator
1 and the capture clock opened outside the armed state. ``r02_mutants.rst`` gives why no test within
the specification sees them. One mutant of the draw lies in the new logic, 94 of the control draw
(``end_search`` stuck at 1 in the load of the queued flip point), and the peaks run caught it.

Run times
---------

Sign-off bench runs at four jobs, on a machine that other runs shared, in seconds:

================  ===========  ===========
run               release 2.1  release 2.2
================  ===========  ===========
ring              2.8          2.5
peaks             1.9          3.8
queue             9.8          8.8
all twelve        36.7         36.8
================  ===========  ===========

The peaks run gains one capture and ten passes (2.7 ms of simulated time, about 2 s), and the ring
run 0.13 ms. The other runs are unchanged, and their differences come from the load.
``make flip-bench`` took 95 s, ``make flip-bench-fails`` 13 s and ``make flip-model-test`` 16 s.

Not run
-------

- Gate-level simulation on the ECO's netlists, since no netlist was built here. The patched bench must
  pass on them before the release.
- The patched copy at 8 lanes. The generator writes the 8-lane case, but no design description
  runs it.
- The RTL's assertions in the other ten runs.
- The whole sign-off of the ECO's configuration.

``doc/interface.rst`` does not describe ``SEARCH_FLIP`` or version 2 yet.
