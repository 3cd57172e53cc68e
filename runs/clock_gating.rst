Leaf clock gates from synthesis
===============================

The plan takes its leaf clock gates from synthesis, on register enables, with the gate's
test enable on scan_en. The placed design of the current RTL has only the gates that the
RTL instantiates (six root gates and one per SRAM), and the gating share check reads::

   flops behind a clock gate: 7068 (86.7%)
   ungated flops by unit: u_core.u_ring 630, u_core.u_sequencer 282, u_core.u_capture 154, u_core.u_clocks 16
   GATING FAIL: 86.7% of flops gated, below 90%

We tried to have synthesis infer the leaf gates with sg13g2_slgcp_1. Under the func
constraints it put in none, and named only 304 register bits as candidates, all with a late
or untimed enable. Taking the constraints apart did not change that: clocks alone, clocks
on the pad outputs, one clock, and a single period in place of the constraints' timing all
gave no gate. Only a run with no constraints at all and a single period gated 471 bits
behind 98 gates, which is no basis for a sign-off netlist.

==========================================  ===========================
Synthesis run                               Inferred gates (bits)
==========================================  ===========================
func constraints                            0 (0)
func constraints without crossings          0 (0)
three clocks alone                          0 (0)
three clocks on the pad outputs             0 (0)
core_clk alone                              0 (0)
func constraints, single period             0 (0)
no constraints, single period               98 (471)
==========================================  ===========================

The synthesis script is back as it was, with no gate inference. The 3.3 points missing are
in domains that the root gates do not cover: the ring's configuration and status registers
and the sequencer. Gating them in the RTL through acq_clock_gate, as the root gates are, is
the likely way to 90%. Synthesis messages are in ``tools/logs.rst``.

The leaf gates came later, from synthesis without the mode constraints (``runs/leaf_gating.rst``).
