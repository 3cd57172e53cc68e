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
except = []
reason = "release 2.2 adds the flip point's logic in free sites of release 2.1's routed and strapped layout"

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
