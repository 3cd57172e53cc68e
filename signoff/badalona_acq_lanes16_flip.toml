include = ["signoff/badalona_acq_lanes16.limits.toml", "signoff/badalona_acq.common.toml"]
name = "badalona_acq_lanes16_flip"
design = "design_lanes16_flip.json"
patience = 2

# LAYOUT
# The 16-lane grade with banked FFT delay lines and the flip point, built from the patched copies
# of the sources by the same flow and pad straps in a folder of its own.
[vars]
layout = "build/lanes16_flip"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/straps/9_straps.def"
gds = "$layout/straps/9_final.gds"

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.search_flip"]
reason = "the flip point stays still from the ring's request toggle until the core's acknowledge returns, as the other search settings do"

# DECKS
[decks]
extra_rules = true

# POWER
# The banked grade's own goal: 85% of release 2.0's 69.68 mW.
[[goal]]
figure = "power_mw"
max = 59.2
