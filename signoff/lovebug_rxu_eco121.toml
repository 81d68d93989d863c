# ============================================================================
# lovebug_rxu_eco121.toml
# Sign-off configuration of release 1.2.1, the metal-only ECO of release 1.2
# ============================================================================
#
# Release 1.2.1 is release 1.2's final database with one functional change
# (an accepted START clears DONE and TRUNCATED) made on spare cells and
# M1 to M4 (make eco121, flow/eco_status.tcl). Its RTL, bench and model are
# release 1.2's with the patches in eco/, copied to build/eco121/src.

include = ["signoff/lovebug_rxu.limits.toml", "signoff/power_sources.toml", "signoff/lovebug_rxu.common.toml"]
design  = "build/eco121/design.json"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
# synth is the patched RTL's netlist, the reference for equivalence
[files]
synth = "build/eco121/synth/lovebug_rxu.v"
def   = "build/eco121/final/lovebug_rxu.def"
gds   = "build/eco121/final/lovebug_rxu.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views of release 1.2.1
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/eco121/*.lef"
built     = "build/eco121/handoff/*.lef"

[[rebuilt]]
committed = "views/eco121/*.lib"
built     = "build/eco121/handoff/*.lib"

# ----------------------------------------------------------------------------
# What the ECO keeps of release 1.2
# ----------------------------------------------------------------------------
# The start is release 1.2's final DEF, as make finish eco writes it. Every
# cell stays where it is (base layers, fill too), and so do the ports, their
# pins and order, the outline and the clock tree. Only the nets that the
# change touches are routed again, on M2 to M4, so every wire, via and fill
# shape from V4 up is release 1.2's.
[frozen]
start  = "build/final/lovebug_rxu.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only ECO: the masks of the base layers and of V4 and above are release 1.2's"

# ----------------------------------------------------------------------------
# The ECO's own targets
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Recorded, with no bound
[[goal]]
figure = "nets_rerouted"
