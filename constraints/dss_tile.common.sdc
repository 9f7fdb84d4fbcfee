# ============================================================================
# dss_tile.common.sdc   Tile loads, derates and port groups
# ============================================================================

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set lane_inputs    [get_ports {lane_load lane_fields* tap_load lane_go}]
set decode_inputs  [get_ports {beat_data* beat_load cut_* base_valid base_tag row_base*}]
set bus_inputs     [get_ports line_bus*]
set reset_inputs   [get_ports rst_n]
set scan_inputs    [get_ports scan_in*]
