include = ["signoff/badalona_acq.limits.toml", "signoff/badalona_acq.common.toml"]
design = "design.json"
patience = 2                  # a 2.6 mm die with ten SRAMs takes the decks and extraction long

# LAYOUT
# Release 1.2, the layout of release 1.1: release 1.0 with the pad straps drawn by
# eco/pad_straps.tcl. The kit's extra rules found no marker on it, so no later step changes it.
# The netlist is release 1.0's, since the change is metal only.
[vars]
release = "build/flow"
layout = "build/eco_straps"

[files]
synth = "$release/synth/synth.v"
def = "$layout/9_straps.def"
gds = "$layout/9_final.gds"

# FROZEN
# Only TopMetal1, TopVia2 and TopMetal2 may change: every cell, pin and wire of release 1.0
# up to Metal5 and TopVia1 must stay where it is.
[frozen]
start = "$release/8_eco.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]

# DECKS
# The kit's extra rules run too. They add about 25 minutes to the deck on this die.
[decks]
extra_rules = true
