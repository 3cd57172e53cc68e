Release 1.0
===========

Release 1.0 is the layout of the closing run (``signoff_closing.rst``), built by the flow of commit
b743a7f. We cloned the repository at commit c6bab19 into an empty folder outside the working tree,
made an empty ``build/`` there, and ran ``make signoff`` with an empty ``HOME``, as a new user would.
It took 32 minutes on this machine (8 threads for the flow and the sign-off)::

   HANDOFF PASS: 14 views, 52 pads, 32 signal ports
   PINOUT PASS: 52 pads written to doc/pinout.rst
   CLOCK-TREE PASS
   GATING PASS
   SCAN-SHIFT PASS: 8 chains returned 256 bits each after their lengths
   RESET-X PASS: controls known from the end of reset through 400 core cycles
   POWER-RATIO PASS: capture 8.6% (limit 25%), armed idle 5.5% (limit 15%)
   SRAM-IDLE PASS: no enable high and no clock edge on the 10 macros in 400.0 us
   IR-SCALED PASS: VDD and VSS within 2.0% at 1.25 times full-search power
   HOLD-AREA PASS: hold buffers take 1.60% of the standard-cell area
   SIGNOFF OPEN badalona_acq (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Outside the project's folder the sign-off finds no locked limits to compare, so its lock check reads
not applicable there. In the working tree it passes (``signoff_closing.rst``).

Against the README
------------------

- The synthesized netlist and the routed DEF are byte for byte those of the closing run. The GDS
  differs only in its time stamps, and ``strmcmp`` finds the two layouts equal. ``doc/pinout.rst``
  was written again unchanged.
- Every figure of the sign-off's report equals the closing run's, apart from the bench's simulation
  time, and the record check passes (20 of 20 against ``runs/signoff.csv``).
- The project's checks print the README's figures: 92.6% gated flops, 8.6% and 5.5% power ratios,
  0.883% VDD and 0.739% VSS drop at 1.25 times, 1.60% hold buffers. ``make clock-tree-signoff``, run
  after the sign-off, gives 2.727 ns insertion and 0.347 ns skew.
- ``make antenna-strict`` was not repeated on the clone's GDS, since ``strmcmp`` found it equal to
  the one that the closing run checked.

No figure of the README differed, so nothing was corrected.

Release bars
------------

``signoff run signoff/badalona_acq.toml --release`` on the clone's layout took 18 minutes::

   FAIL  mutants      1 of 2 items passed, 844 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL badalona_acq (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The run notes that the kit's extra rules were not run, as it leaves them out of a release of over
10,000 cells.

The release bars allow nothing open, and the mutation score is still open at 25 of 30 against 26
(``r02_mutants.rst``), so the release run fails on that row alone. Release 1.0 is therefore handed
over as not signed off, with that item listed in ``signoff/pending``, in the README and in
``doc/integration.rst``.
