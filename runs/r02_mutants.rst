Mutation check
==============

The first mutation run of the sign-off command (``--only lock,design,bench,mutants``, four jobs, 605 s)
caught 21 of the 30 mutants drawn over all modules, against the 26 required, and 18 of the 20 drawn in
control logic, against 14. Nine survivors were answered with tests, and the second run (six jobs, 336 s)
caught 25 of 30 and 19 of 20.

==================================  ==========  ==========
Figure                              first run   second run
==================================  ==========  ==========
all modules, caught of 30           21          25
control logic, caught of 20         18          19
bench runs                          10          12
bench simulation time               18.5 s      27.1 s
==================================  ==========  ==========

New tests
---------

- ``bist_fault``: memory models in ``tb/`` hold a bit stuck in the macros that a plusarg names, and
  BIST must report exactly those as failed (``BIST`` = 0x03FF01ED). This caught the disabled compare of
  one macro group (mutant 2).
- ``bist``: an abort in the final read step, followed by a capture and a search that must match the
  model (102), and test mode, in which the ring and the trigger work on ``core_clk`` (16 and 23).
- ``queue``: 65 passes queued behind a one-pass search, with ``pass_count`` seen to pass 3 (5).
- Searches queued late in the last pass of a running search, and a new ``seek`` case at other offsets and
  code rates, compared bit exact.

Survivors
---------

No test within the specification sees the six mutants that remain, so the check stays open in
``signoff/pending`` with its figure.

- 3, ``read_done`` stuck at 1 in the 256x48 wrapper: the macro holds its read data between reads, so the
  output register reloads the same word.
- 11 and 91, the load and step conditions of a code generator: they matter only if a generator is loaded
  or stepped while it serves the lanes, which the alternation by pass excludes in every path (from idle,
  queued on time, queued late, queued in the drain, abort).
- 21, a synchronizer first stage without reset: rst_n must be held with all clocks running, and the
  stage's input is reset, so the first core clock edge clears it.
- 28, the lead-in seek condition inverted: the seek starts one cycle early with values that are already
  valid, and still ends before the window fills.
- 31, the queued first offset without reset: it is written by every queued search before it is read.
