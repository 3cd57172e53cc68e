Clock-domain crossings
======================

Sign-off's crossing check, run alone on the placed DEF, first found 3,765 crossings with no
entry. Its drafts showed the handshake toggles, the held data of each handshake, the ring's
reset bits and one design fault. The configuration now lists:

- capture_trigger as a two-stage synchronizer, and rst_n as a reset in func mode, with an
  entry of its own for the test modes, where the reset synchronizers are bypassed,
- the ring's control bits as a reset (they assert the core and sample resets),
- the request and acknowledge toggles of the sample word, command and status handshakes as
  synchronizers, and the data behind them (sample word, configuration, status and result
  set) as qualified.

Scan broke a synchronizer
-------------------------

A later placement failed the rst_n entry::

   fail reset/rst_n: rst_n to u_core.u_clocks.u_rst_core_hs.stage1: stage 1 of 2 ... must
   feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_1, ...stage2

The chain had passed from that first stage into a lockup latch, because its domain ended
there. The stitch only kept first stages off the chain tails. It now keeps each first stage
in front of its own second stage (13 pairs), so a first stage feeds nothing but that flop,
and the floorplan check holds every chain to the same rule.

==========================  =================  ======================
Run                         Items passed       Left
==========================  =================  ======================
no entries                  6 of 7             3,765 unlisted
entries, earlier stitch     10 of 12           rst_n stage 1, state
entries, pairs kept         11 of 12           state
==========================  =================  ======================

Left open
---------

Three bits of ``u_core.u_sequencer.state`` (core_clk) reach
``u_core.u_capture.u_sync_arm.stage1`` (sample_clk) through logic, so that synchronizer's
first stage sees more than one foreign signal. This is a fault of the design, not a missing
entry: the arm level must come from a single core register before it crosses. Shift mode
only shifts chains and is not searched. No routed netlist has been checked yet.
