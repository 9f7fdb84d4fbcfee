# ============================================================================
# pnr_tile_hooks.tcl   laypnr settings for dss_tile, read in every layout
#                      stage from placement on
# ============================================================================

# Timing and repairs with laypnr's coupling model (tools/timing_aim.tcl),
# unless the stage asks for another state. The blanket crosstalk cures stay
# off.
source tools/timing_aim.tcl
stage_timing_state
