include = ["signoff/badalona_acq.limits.toml", "signoff/badalona_acq.common.toml"]
design = "design.json"
patience = 2                  # a 2.6 mm die with ten SRAMs takes the decks and extraction long

# LAYOUT
# Release 1.0, the routed layout of the flow. A layout built elsewhere is judged with
# -D layout=FOLDER.
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/8_eco.def"
gds = "$layout/8_final.gds"

# DECKS
# Release 1.0 keeps the kit's extra rules off, as a release of over 10,000 cells does. Release
# 1.2, whose layout below TopMetal1 is this one, runs them.
[decks]
extra_rules = false
