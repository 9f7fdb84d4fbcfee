# ============================================================================
# clock.tcl   dss_tile clock tree
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_tile/setup.tcl

set_thread_count $threads
load_stage SS $build_dir/3_place.odb
read_constraints $sdc_func
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The platform prices clock wire at the M2 to M3 average; the trunks run on
# M5, so the tree is built with M5 values.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
detailed_placement
check_legal_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $build_dir/4_cts.skew.rpt
report_clock_latency -digits 1 >> $build_dir/4_cts.skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/4_cts.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/4_cts.hold.rpt
report_tns -digits 1 > $build_dir/4_cts.summary.rpt
report_wns -digits 1 >> $build_dir/4_cts.summary.rpt
report_worst_slack -max -digits 1 >> $build_dir/4_cts.summary.rpt
report_worst_slack -min -digits 1 >> $build_dir/4_cts.summary.rpt
puts [read_file $build_dir/4_cts.summary.rpt]

save_stage $build_dir/4_cts
