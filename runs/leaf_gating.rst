Leaf clock gates from synthesis, second attempt
===============================================

The first placed design had only the gates that the RTL instantiates, and 86.7% of its flops
behind a clock gate, against the 90% that the plan asks for (``runs/clock_gating.rst``).
Freeing sg13g2_slgcp_1 from the synthesis dont-use list and naming it as the gate was not
enough: under the func constraints synthesis still put in no gate.

Cause
-----

Small test designs beside the real one showed three things that stop gate inference:

- An asynchronous reset that comes through logic from a register of another clock. Every
  core and sample register is reset through its reset synchronizer from
  ``rst_n & ~(reset bit & ~test_mode)``, where the reset bit is a ring register, so no core
  or sample register can take a gate, whatever the constraints.
- An enable on a path that a constraint exception covers. The ring's result copy registers
  take their data from the core under the handshake bound (set_max_delay), and these were
  the 304 bits that synthesis named as late or untimed.
- An enable fed by a port while the registers are clocked through the test clock mux, as
  the ring's frame and configuration registers are from ring_latch.

With no mode constraints and every register timed at the core period, the ring registers
take gates and the rest stay as before.

Fix
---

Synthesis now reads no mode constraints and times every register at 9.765625 ns. The layout
still times each mode against its own constraints. Synthesis infers sg13g2_slgcp_1 on register
enables with its test enable tied low, and the scan stage moves the test enable of every clock
gate, inferred or instantiated, onto scan_en (100 moved, 116 gates in all).

The inferred gates also took the enable multiplexers off the ring's handshake data registers,
so each of them is now fed straight by a core flop and counts as a first stage for the scan
stitch. One chain strip then held only such registers in its ring part and could not end
legally. The stitch now tries the domains in the other order for such a strip.

==========================================  ==============  ==============
Figure                                      before          after
==========================================  ==============  ==============
inferred clock gates (bits)                 0 (0)           100 (479)
flops behind a clock gate                   7,068 (86.7%)   7,547 (92.6%)
most gating levels from the core_clk pad    1               1
ungated flops, ring                         630             151
setup WNS after placement                   +1.07 ns        +1.10 ns
equivalence, RTL to placed                  equivalent      equivalent
==========================================  ==============  ==============

The gating share check reads::

   flops behind a clock gate: 7547 (92.6%)
   ungated flops by unit: u_core.u_sequencer 282, u_core.u_capture 155, u_core.u_ring 151, u_core.u_clocks 16
   GATING PASS

Open
----

- The sequencer, capture and core registers stay without leaf gates as long as their resets
  come through the ring's reset bits. Taking the bits into the reset synchronizers in another
  way (for example through a register of the domain they reset) would let synthesis gate them.
- Synthesis no longer sees the port budgets, so only the layout repairs paths from and to
  the pads.
