# =============================================================================
# dss_top_eco.toml   Scratch sign-off of the top's revision ECO dry run
# =============================================================================
include  = ["signoff/dss_top.limits.toml", "signoff/dss_top.bumps.toml", "signoff/dss_top.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/dss_top/eco_revision/1_synth.v"
def   = "build/dss_top/eco_revision/7_eco.def"
gds   = "build/dss_top/eco_revision/7_eco.gds"

# -----------------------------------------------------------------------------
# Metal-only change
# -----------------------------------------------------------------------------
# The check holds the listed layers unchanged, so they are every routing and
# cut layer but those that a metal revision may redraw: M1 to M3 and the
# vias between them.
[frozen]
start  = "build/dss_top/eco_revision/start.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a revision of the ID field moves each changed bit's wire to the other tie of its pair on M1 to M3 and the vias V1 and V2, and leaves the cells, fill, pins, outline and every other layer as the candidate has them (specification, section 18.8)"
