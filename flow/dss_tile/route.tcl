# ============================================================================
# route.tcl   dss_tile global and detailed routing
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_tile/setup.tcl
source flow/dss_tile/corners.tcl

set_thread_count $threads
load_corners $repair_corners $build_dir/4_cts.odb
stage_hooks
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/5_route.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corners $repair_corners $build_dir/5_route.global

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin
detailed_placement
check_legal_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route.congestion.rpt

estimate_parasitics -global_routing
report_corners $repair_corners $build_dir/5_route.repaired

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/5_route.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $build_dir/5_route.antenna.rpt]
puts "antenna: $antennas nets over the ratio"

save_stage $build_dir/5_route
