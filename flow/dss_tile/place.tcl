# ============================================================================
# place.tcl   dss_tile timing-driven global and detailed placement
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/dss_tile/setup.tcl

set_thread_count $threads
load_stage SS $build_dir/2_floorplan.odb
stage_hooks
read_constraints $sdc_func
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set lengths [stitch_scan_chains $scan_chains scan_in scan_out $scan_band]
puts "scan: chains of [join $lengths {, }] flops"

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_legal_placement
check_supplies $supply_nets
check_constraints $build_dir/3_place.check_setup.rpt

# ----------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build_dir/3_place.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/3_place.hold.rpt
report_tns -digits 1 > $build_dir/3_place.summary.rpt
report_wns -digits 1 >> $build_dir/3_place.summary.rpt
report_worst_slack -max -digits 1 >> $build_dir/3_place.summary.rpt
report_worst_slack -min -digits 1 >> $build_dir/3_place.summary.rpt
report_design_area >> $build_dir/3_place.summary.rpt
puts [read_file $build_dir/3_place.summary.rpt]

save_stage $build_dir/3_place

# ----------------------------------------------------------------------------
# Shift mode constraints
# ----------------------------------------------------------------------------
read_constraints $sdc_shift
check_constraints $build_dir/3_place.shift.check_setup.rpt
