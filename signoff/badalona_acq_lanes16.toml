include = ["signoff/badalona_acq_lanes16.limits.toml", "signoff/badalona_acq.common.toml"]
name = "badalona_acq_lanes16"
design = "design_lanes16.json"
patience = 2

[vars]
layout = "build/lanes16"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/8_eco.def"
gds = "$layout/8_final.gds"

