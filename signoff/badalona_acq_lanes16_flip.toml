include = ["signoff/badalona_acq_lanes16.limits.toml", "signoff/badalona_acq.common.toml"]
name = "badalona_acq_lanes16_flip"
design = "design_lanes16_flip.json"
patience = 2

# LAYOUT
# Release 2.2: the programmable flip point, a functional ECO on release 2.1's strapped layout.
# The netlist that equivalence compares with is the patched RTL, synthesized again.
[vars]
layout = "build/eco_flip"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/9_flip.def"
gds = "$layout/9_final.gds"

# ECO
[frozen]
start = "build/lanes16_lp/straps/9_straps.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = [
  # cells of the old next state of fft_negate and ring_refused, left with no load
  "_37117_", "_59815_", "_59816_", "_59867_", "_59868_", "_59869_", "_59870_", "_59871_", "hold12524", "hold12530",
  # the new registers of the flip point, on clock leaves with fewer than 8 pins
  "u_core.u_psum.buffer_flip[0][0]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[0][1]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[0][2]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[0][3]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[0][4]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[0][5]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[0][6]$_DFFE_PN1P_",
  "u_core.u_psum.buffer_flip[1][0]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[1][1]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[1][2]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[1][3]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[1][4]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[1][5]$_DFFE_PN0P_",
  "u_core.u_psum.buffer_flip[1][6]$_DFFE_PN1P_",
  "u_core.u_psum.stage_negate$_DFFE_PN0P_",
  "u_core.u_ring.search_flip[0]$_DFFE_PN0P_",
  "u_core.u_ring.search_flip[1]$_DFFE_PN0P_",
  "u_core.u_ring.search_flip[2]$_DFFE_PN0P_",
  "u_core.u_ring.search_flip[3]$_DFFE_PN0P_",
  "u_core.u_ring.search_flip[4]$_DFFE_PN0P_",
  "u_core.u_ring.search_flip[5]$_DFFE_PN0P_",
  "u_core.u_ring.search_flip[6]$_DFFE_PN1P_",
  "u_core.u_sequencer.queue_flip[0]$_DFFE_PN0P_",
  "u_core.u_sequencer.queue_flip[1]$_DFFE_PN0P_",
  "u_core.u_sequencer.queue_flip[2]$_DFFE_PN0P_",
  "u_core.u_sequencer.queue_flip[3]$_DFFE_PN0P_",
  "u_core.u_sequencer.queue_flip[4]$_DFFE_PN0P_",
  "u_core.u_sequencer.queue_flip[5]$_DFFE_PN0P_",
  "u_core.u_sequencer.queue_flip[6]$_DFFE_PN1P_",
  "u_core.u_sequencer.run_flip[0]$_DFFE_PN0P_",
  "u_core.u_sequencer.run_flip[1]$_DFFE_PN0P_",
  "u_core.u_sequencer.run_flip[2]$_DFFE_PN0P_",
  "u_core.u_sequencer.run_flip[3]$_DFFE_PN0P_",
  "u_core.u_sequencer.run_flip[4]$_DFFE_PN0P_",
  "u_core.u_sequencer.run_flip[5]$_DFFE_PN0P_",
  "u_core.u_sequencer.run_flip[6]$_DFFE_PN1P_",
]
reason = "release 2.2 adds the flip point's logic in free sites of release 2.1's routed and strapped layout; the ECO removes only the gates of the two rebuilt next states and adds the 36 new flops to existing clock leaves"

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.search_flip"]
reason = "the flip point stays still from the ring's request toggle until the core's acknowledge returns, as the other search settings do"

# DECKS
[decks]
extra_rules = true

# GOALS
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "power_mw"
max = 59.2
