Release 1.1
===========

Release 1.1 is release 1.0 with the pad straps of ``pad_straps.rst``. We cloned the repository at
commit 40c1171 into an empty folder outside the working tree, made an empty ``build/`` there, and ran
``make signoff`` with an empty ``HOME`` and a bare environment, following the README as a new user
would. It rebuilt release 1.0, drew the straps, wrote the hand-off views and ran both sign-offs and
every own check in 88 minutes on this machine (8 threads for the flow and the sign-offs)::

   HANDOFF PASS: 14 views, 52 pads, 32 signal ports
   PINOUT PASS: 52 pads written to doc/pinout.rst
   CLOCK-TREE PASS
   GATING PASS
   SCAN-SHIFT PASS: 8 chains returned 256 bits each after their lengths
   RESET-X PASS: controls known from the end of reset through 400 core cycles
   POWER-RATIO PASS: capture 8.5% (limit 25%), armed idle 5.5% (limit 15%)
   SRAM-IDLE PASS: no enable high and no clock edge on the 10 macros in 400.0 us
   IR-SCALED PASS: VDD and VSS within 2.0% at 1.25 times full-search power
   HOLD-AREA PASS: hold buffers take 1.60% of the standard-cell area
   PAD-STRAPS PASS: each of the 12 core supply pads reaches its own core ring through a strap of its own
   GDS-FROZEN PASS: 330 cells and 2116 cell layers compared, every layer but 126, 133, 134 unchanged
   IR-SCALED PASS: VDD and VSS within 2.0% at 1.25 times full-search power
   SIGNOFF OPEN badalona_acq (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN badalona_acq_straps (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   CLOCK-TREE PASS
   0.728 ns   8159 pins  shift    midpoint at the active edge, latches at the falling edge

The second ``IR-SCALED`` line is ``make straps-ir`` on release 1.1, and ``make straps-unbonded`` printed
a pass for each of the six cases. Outside the project's folder the sign-off finds no locked limits to
compare, so its lock check reads not applicable there. In the working tree it passes for both
configurations.

Against the README
------------------

- The synthesized netlist, release 1.0's routed DEF and release 1.1's DEF are byte for byte those of
  the working tree. Release 1.1's GDS differs only in its time stamps, and ``strmcmp`` finds the two
  layouts equal. ``doc/pinout.rst`` was written again with the same pads, now naming release 1.1's
  DEF as its source.
- Every figure of both sign-off reports equals the working tree's runs, apart from the bench's
  simulation time, and the record check passes for each configuration against ``runs/signoff.csv``.
- The project's checks print the README's figures: 92.6% gated flops (7,547 of 8,152 flops), 8.5% and
  5.5% power ratios, 0.435% VDD and 0.532% VSS at 1.25 times on release 1.1 (0.884% and 0.741% on
  release 1.0), at most 0.571% VDD and 0.595% VSS with one pair unbonded, 1.60% hold buffers.
  ``make clock-tree-signoff``, run after the sign-off on its parasitics, gives 2.727 ns insertion and
  0.347 ns skew, and ``make clock-skew-steps`` the sign-off measure's 0.728 ns.
- Since commit 40c1171 only documents and report targets changed (``make handoff-compare``,
  ``make straps-ir-map``, the stricter antenna deck on release 1.1's GDS). Those were run in the working
  tree on the same layouts, and the drop map was drawn from the clone's drop run.

No figure of the README differed, so nothing was corrected. The frozen check passed in the clone
too (19 of 19 items), and release 1.1's sign-off reads the same 0.43% drop, +0.800 ns setup and
+0.109 ns hold as in the working tree.

After ``make signoff`` we ran the failing cases of the ECO's checks in the clone
(``make pad-straps-check-fails gds-frozen-fails straps-ir-fails straps-unbonded-fails``, 4 minutes).
Each failed where it should::

   PAD-STRAPS FAIL: u_pad_vss_north_0 reaches the VSS ring only through the pad ring's rails
   GDS-FROZEN FAIL: 126/0 differs in badalona_acq: 4 pieces within (770.000, 300.000) to (1920.880, 2270.000) um
   IR-SCALED FAIL: VDD drops 0.884% at 1.25 times full-search power, not below 0.883%
   IR-SCALED FAIL: VDD drops 2.699% at 1.25 times full-search power, above 2.0%

The first is one of ten pads of release 1.0, and the last is release 1.0 without its east pad straps
and with the west pair unbonded.

Not run here: ``signoff run --release`` on release 1.1, which would fail on the open mutation score
alone, as release 1.0's did (``release_1_0.rst``).
