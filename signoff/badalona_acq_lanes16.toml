include = ["signoff/badalona_acq_lanes16.limits.toml", "signoff/badalona_acq.common.toml"]
name = "badalona_acq_lanes16"
design = "design_lanes16.json"
patience = 2

# LAYOUT
# The grade's own flow, with the pad straps of release 1.1 drawn by eco/pad_straps.tcl on its
# routed database.
[vars]
layout = "build/lanes16"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/straps/9_straps.def"
gds = "$layout/straps/9_final.gds"

# DECKS
# The kit's extra rules run too, as on the 8-lane release layout.
[decks]
extra_rules = true
