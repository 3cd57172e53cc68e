Release 2.2
===========

Release 2.2 is release 2.1's layout with the programmable flip point added as a functional ECO
(``eco_flip.rst``). ``make signoff`` now runs it: release 2.2's ECO, GDS and checks on the layout
alone go beside release 2.1's sign-off runs, and its own sign-off runs follow them. That whole
``make signoff`` has not been run on a fresh clone with release 2.2 in it; at about five hours it
did not fit the session. What ran instead is release 2.2's chain of it on a fresh clone.

We cloned the repository at commit fb724b2 into an empty folder outside the working tree and ran,
with no ``build/``, an empty ``HOME`` and a bare environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT``
and ``PYTHON_EXE`` alone)::

   make signoff-side-2-2 && make LANES=16 FFT_BANKED=1 flip-signoff-runs

The first builds release 2.1 from synthesis to its strapped layout, since the ECO starts from it,
and then the patched synthesis, the ECO, its GDS, its equivalence and its checks on the layout alone.
The second runs the whole sign-off of ``badalona_acq_lanes16_flip``, the clock tree, ``scan_en`` and
views checks on that run's parasitics, and the ``--release`` run, with the Makefile's 8 threads. It
took 8,262 s (138 minutes) and exited 0. Its verdicts and checks' last lines::

   EQUIVALENT (exit 0)
   GATING PASS
   SCAN-SHIFT PASS: 8 chains returned 256 bits each after their lengths
   RESET-X PASS: controls known from the end of reset through 400 core cycles
   POWER-RATIO PASS: capture 9.4% (limit 25%), armed idle 6.0% (limit 15%)
   POWER-TARGET PASS: full-search standard-cell power 49.635 mW, +0.37% from 49.45 mW, within 1.0%
   SRAM-IDLE PASS: no enable high and no clock edge on the 10 macros in 400.0 us
   HOLD-AREA PASS: hold buffers take 1.50% of the standard-cell area
   IR-SCALED PASS: VDD and VSS within 2.0% at 1.25 times full-search power
   PAD-STRAPS PASS: each of the 12 core supply pads reaches its own core ring through a strap of its own
   ANTENNA-STRICT PASS: no marker
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS badalona_acq_lanes16_flip: 30 passed; not applicable: lock, rebuilt, levels, faults
   CLOCK-TREE PASS
   SCAN-ENABLE PASS
   HANDOFF PASS: 22 views, 52 pads, 32 signal ports
   BUDGETS PASS: 9 views, 31 ports, 822 timed rows, worst view - flat +0.000 ns, ring_in input setup func slow_1p08V_125C
   PINOUT SAME: build/handoff_probe_lanes16_flip/pinout.rst equals doc/pinout.rst
   release run:
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS badalona_acq_lanes16_flip: 30 passed; not applicable: lock, rebuilt, levels, faults

Outside the project folder the sign-off finds no locked files to compare with, so lock reads not
applicable; it passes in the working tree. The whole run's figures lie within 2% of the rows that
the closing run recorded (record 21 of 21).

The fresh clone rebuilt the working tree's release 2.1 strapped DEF, the patched synthesis and the
ECO's DEF and netlist byte for byte, and its GDS equal by ``strmcmp``.

The run found one fault of the scripts. Under ``flip-checks-layout`` the stricter antenna deck's
target found release 2.1's strapped GDS not yet built, which a whole ``make signoff`` builds first,
and streamed it with the ECO's variables: the ECO's GDS was written a second time from its own DEF
(equal by ``strmcmp`` to the first) and release 2.1's GDS stamp was written without its file.
Commit 805a19b builds release 2.1's GDS first with its own variables and gives the ECO's database
and GDS only to the checks that read them; ``make LANES=16 FFT_BANKED=1 flip-checks-timing`` passed
again after it in the working tree. The clone's figures all come from the ECO's own files, which the
fault left as they were.
