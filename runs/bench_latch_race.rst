Testbench race at the ring latch edge
=====================================

Release 2.2's patched testbench passes all 12 runs in Verilator, but in the simulator the
``reset_core`` and ``reset_sample`` runs end in ``BENCH FAIL``. Release 2.1's sources and the 8-lane
grade fail in the same two runs. We traced both failures to a race in the testbench's ring host, not
to the RTL and not to unknown state.

Cause
-----

``command()`` returns at the latch edge of its frame through ``host.wait_latch()``, which waits on
``@(posedge ring_clk)``, and then reads ``host.latched_time``. That time is written by the host's own
``always @(posedge ring_clk)`` block at the same edge. The two processes are woken by one event, and
the language leaves their order open. Verilator happens to run the host block first. The simulator
resumes the waiting task first, so ``command()`` returns the latch time of the frame before, one frame
(4.1 us) early, or -1 ns for the first frame after reset. We printed the returned time against
``$realtime`` in a copy of the testbench:

========================  ===================  ================  ===================  ================
run                       simulator, commands  simulator, stale  Verilator, commands  Verilator, stale
========================  ===================  ================  ===================  ================
``reset_sample +seed=7``  41                   39                41                   0
``reset_core +seed=5``    44, to the hang      44                79                   0
``queue +seed=11``        14                   6                 14                   0
``capture``               4                    4                 4                    0
========================  ===================  ================  ===================  ================

Most callers only wait less than they meant to, and their checks still pass. Two loops turn the stale
time into a wrong stimulus.

- ``reset_sample``, the sweep over word phases. The trigger is placed at ``latched + 1300 + k * 20.3``
  ns, which is already past, so it rises at the ``ARM`` latch edge itself. The sample domain then sees
  ``trigger_sync`` and ``trigger_seen`` both high when ``arm_sync`` rises (2,021,205.49 ns for k = 0),
  so there is no rising edge and the part stays armed. The interface note allows exactly this for a
  trigger within 1 us of the latch edge. All 32 points fail with ``STATUS 00021001``.
- ``reset_core``, the sweep over a command on its way with the core clock stopped. At k = -3 the core
  clock stops at 3,058,056.11 ns and ``ARM`` latches at 3,062,203.42 ns, but ``latched`` reads
  3,058,103.42 ns. The restart delay ``latched + FRAME + k * RING_PERIOD + 3.3 - $realtime`` is then
  -396.7 ns. A negative delay is taken as a very large unsigned time, as the language requires, so the
  core clock never restarts. ``cmd_request_core`` keeps its old value, the ``ARM`` stays on its way,
  ``rst_core_n`` stays low, and the ring refuses the next ``ARM`` at 3,082,703.42 ns with
  ``ring_refused``, as specified. The run then hangs until the watchdog.

The same race also empties the ``reset_core`` sweep over the capture-start status transfer. Its 30
triggers all rise at the latch edge that ends the status read, about 4.1 us before the core reset,
instead of 300 to 2,069 ns before it. That loop passes, but in the simulator it sweeps nothing.

::

  ERROR at 3090848.4 ns: ARM after the command that met a core reset: STATUS 00001100 (... ring_refused 1 ...)
  ERROR at 30000000.0 ns: watchdog: the run did not finish
  ERROR at 2029248.4 ns: capture before the sample reset: STATUS 00021001 (state 1 ...), expected 00000002

Results
-------

We tried the mend below on a copy of the host, with ``tb/`` and the patched copy left as they are.
Every simulator run has the RTL's assertions.

==========================================  ============================  ============================
sources                                     host as it is                 host waits for its own update
==========================================  ============================  ============================
release 2.2, simulator, 12 runs             10 pass, 2 fail               12 pass
release 2.2, Verilator, 12 runs             12 pass                       12 pass
release 2.1, simulator, the two runs        2 fail                        2 pass
8-lane grade, simulator, the two runs       2 fail                        2 pass
==========================================  ============================  ============================

The mend is one line in ``acq_ring_host.sv``. After ``@(posedge ring_clk)``, ``wait_latch()`` should
also ``wait (!latch_pending)``, so that it returns only once the host block has recorded the latch.

What we ruled out:

- An RTL defect. With the mend the same RTL passes every run in four states. In the failing runs the
  signals that we followed (the command handshake, the reset synchronizer outputs, the sequencer state
  and the capture handshake) did what the interface note requires.
- Unknown state. None of those signals was unknown in either failing window.
- The random draws. They do differ between the simulators (the first ring clock edge is at 3.420 ns
  in the simulator and 83.240 ns in Verilator), but ``reset_sample`` fails in the same way under the
  simulator's seeds 2, 3 and 7 as under 1, because no seed changes the process order.
- A simulator fault. Both the order of the two processes and the negative delay follow the language.

Verilator's pass is not guaranteed either. In a small module with the same host pattern, Verilator
also resumed the waiting task first and then stopped on the negative delay, while Icarus ran the
bookkeeping first. The mend removes the dependence on the order.

Not checked: the two failing runs with bench seeds other than their own, and the other runs of the
8-lane grade and of release 2.1 in the simulator.
