include = ["signoff/badalona_acq_lanes16.limits.toml", "signoff/badalona_acq.common.toml"]
name = "badalona_acq_lanes16_lp"
design = "design_lanes16_lp.json"
patience = 2

# LAYOUT
# Release 2.1: the 16-lane grade with banked FFT delay lines, built by the same flow and pad
# straps in a folder of its own.
[vars]
layout = "build/lanes16_lp"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/straps/9_straps.def"
gds = "$layout/straps/9_final.gds"

# DECKS
[decks]
extra_rules = true

# POWER
# The release's own goal: 85% of release 2.0's 69.68 mW.
[[goal]]
figure = "power_mw"
max = 59.2
