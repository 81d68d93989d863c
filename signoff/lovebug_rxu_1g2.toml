# ============================================================================
# lovebug_rxu_1g2.toml
# Sign-off configuration of release 2.0, the 1.2 GHz grade
# ============================================================================

include = ["signoff/lovebug_rxu_1g2.limits.toml", "signoff/power_sources.toml", "signoff/lovebug_rxu.common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/lovebug_rxu.v"
def   = "build/final/lovebug_rxu.def"
gds   = "build/final/lovebug_rxu.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views, equal to the ones that make handoff builds
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/*.lef"
built     = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/handoff/*.lib"
