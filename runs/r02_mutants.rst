Mutation check
==============

The first mutation run of the sign-off command (``--only lock,design,bench,mutants``, four jobs, 605 s)
caught 21 of the 30 mutants drawn over all modules, against the 26 required, and 18 of the 20 drawn in
control logic, against 14. Nine survivors were answered with tests, and the second run (six jobs, 336 s)
caught 25 of 30 and 19 of 20. The third run (``--only lock,design,bench,coverage,mutants``, three jobs,
584 s for the mutants) took the bench unchanged and caught 25 of 30 and 18 of 20. The control draw lost
one because mutant 99 is new since the capture clock gate was made to wait for the first word (commit
b743a7f).

==================================  ==========  ==========  ==========
Figure                              first run   second run  third run
==================================  ==========  ==========  ==========
all modules, caught of 30           21          25          25
control logic, caught of 20         18          19          18
bench runs                          10          12          12
bench simulation time               18.5 s      27.1 s      17.7 s
==================================  ==========  ==========  ==========

New tests
---------

These came with the second run, and the third run adds none.

- ``bist_fault``: memory models in ``tb/`` hold a bit stuck in the macros that a plusarg names, and
  BIST must report exactly those as failed (``BIST`` = 0x03FF01ED). This caught the disabled compare of
  one macro group (mutant 2).
- ``bist``: an abort in the final read step, followed by a capture and a search that must match the
  model (102), and test mode, in which the ring and the trigger work on ``core_clk`` (16 and 23).
- ``queue``: 65 passes queued behind a one-pass search, with ``pass_count`` seen to pass 3 (5).
- Searches queued late in the last pass of a running search, and a new ``seek`` case at other offsets and
  code rates, compared bit exact.

Searching at the limits
-----------------------

For the third run we simulated each survivor alone, as a copy of the RTL with its exact change, built
like the bench and run with the sign-off's start values (all ones) and without assertions. A monitor
that was bound into the bench for this study, and is not kept, hashed ``ring_out``, ``done``,
``frontend_enable`` and ``scan_out`` with the time of every change, and counted the cycles in which the
mutated expression differed from the original. Two sets of runs were compared with the unmutated RTL:

- the twelve bench runs
- an extra run, with two seeds: six searches from idle at offsets 2041, 2047, 2040, 0, 1023 and 7 with
  ``CODE_NCO`` 0x3FF00000, 0xFFFFFFFF, 0x00000001, 0, 0x80000000 and 0x0FFFFFFF, then 36 searches queued
  behind a one-pass search with start chips up to 1022 and the first three of those words, then 48
  aborts and 12 core resets of a capture with the trigger moved in 13.7 ns steps, and a capture and a
  search after them. Every pass signature, result set, ``PASS_CYCLES`` and ``STATUS`` was read.

Every mutant gave the unmutated trace in every run. The queued commands reached the core in cycles
3928 to 3959 of the pass. Cycle 3939 itself was not reached, because a command latched 400 ring periods
after the ``SEARCH`` arrives exactly 4,096 core cycles after it, and the next ring edge lands 10 cycles
later. Cycle 3938 was reached 11 times.

========  ===============================================  ===============  ================
mutant    change acts when                                 bench runs       extra run
========  ===============================================  ===============  ================
11        generator 0 loads while it runs                  0 cycles         0 cycles
91        generator 1 steps while it runs                  0 cycles         0 cycles
21        the first stage is 1 when rst_n rises            0 resets         0 resets
31        a read finds a value from before a reset         0 reads          0 reads
28        every seek from a lead-in                        33 seeks         69 seeks
99        a word arrives outside the armed state           2 words          44 words
========  ===============================================  ===============  ================

The latest seeks ended their stepping in cycle 4089 (a lead-in, start chip 1022) and in cycle 4088
(queued in cycle 3938, start chip 1022). The window fill starts in cycle 4092, and the generator runs
from cycle 4093.

Survivors
---------

No test within the specification sees the seven mutants that remain. The five in the draw over all
modules keep the check open in ``signoff/pending`` with its figure.

- 3, ``read_done`` stuck at 1 as the load enable of the read data register of ``u_ps0_b0``. The register
  then reloads on every clock, but the macro's output changes only on a read, after which the original
  loads it too. The two differ only after a reset, and then the FFT input and the BIST compare
  take the register only in the cycle after a new read of that macro.
- 11, ``~load`` stuck at 1 in the window shift of generator 0. The window would shift in a load cycle
  only if that generator also ran. A seek always loads the generator that is not serving. Its run bit
  is set at the window fill, after the seek, and the serving one stops at the end of its pass.
- 91, ``stepping`` stuck at 0 in the phase logic of generator 1, so the phase would also advance while
  the generator steps and runs. The last seek request comes in cycle 3940, so stepping ends by cycle 4089
  (19 cycles of the seek engine and at most 128 of eight steps), before the run bit rises.
- 21, the first stage of the command request synchronizer without reset. Its input is the ring's request
  toggle, which rst_n clears at once, and rst_n must stay low for 1 us with the core clock running, so the
  stage takes 0 on the first of about 100 core edges. The ring's reset bits do not reach it.
- 28, the lead-in seek condition inverted, so the seek starts in cycle 3939 instead of 3940. Offset, PRN
  and NCO word are written on the edge that starts the lead-in, so the seek is the same one cycle
  earlier, and an abort in cycle 3939 blocks it in both. Note that from idle the code unit's gated clock
  first ticks at the end of cycle 3940, which is the edge that takes the early request.
- 31, the queued first offset without reset. It is read only while a search is queued, every queued
  search writes it, and every reset empties the queue.
- 99, the capture clock opened by a word outside the armed state. A word can arrive there only just
  after a capture ends by an abort or a reset, since a complete capture sends none after word 2,047. The
  capture unit has by then taken ``capture_arm`` low once, so the extra edges load the same values and no
  SRAM is enabled.

On the RTL of releases 1.3 and 2.3 the draws hold the same survivors under new numbers: 3, 11, 21,
28 and 30 (the queued first offset, 31 above) in the draw over all modules, and 91 and 100 (the
capture clock, 99 above) in the control draw, at 25 of 30 and 18 of 20 (``make signoff-ci`` at 8
lanes, ``mend_bench.rst``).
