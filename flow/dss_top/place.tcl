# ============================================================================
# place.tcl   dss_top global placement of the top's own cells
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl

set_thread_count $threads
load_stage SS $build_dir/2_floorplan.odb
read_constraints $sdc_func
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The cells fill about a seventh of the area left to them before repair. A
# target density of 0.55 keeps each unit together near its pins and leaves
# the macro and tile pin edges open. Global placement leaves the netlist
# alone: its own buffering put 31,000 buffers on the broadcast nets in a
# trial, and global routing then could not finish.
global_placement -timing_driven -keep_resize_below_overflow 0 \
    -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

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
report_tns -digits 1 > $build_dir/3_place.summary.rpt
report_wns -digits 1 >> $build_dir/3_place.summary.rpt
report_design_area >> $build_dir/3_place.summary.rpt
puts [read_file $build_dir/3_place.summary.rpt]

save_stage $build_dir/3_place
