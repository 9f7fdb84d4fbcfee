# ============================================================================
# clock.tcl   dss_tile clock tree and timing repair
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_tile/setup.tcl
source flow/dss_tile/corners.tcl

set_thread_count $threads
load_corners $repair_corners $build_dir/3_place.odb
stage_hooks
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
# The budgets' reference registers are taken on the estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $build_dir/4_cts.skew.rpt
report_clock_latency -digits 1 >> $build_dir/4_cts.skew.rpt
report_corners $repair_corners $build_dir/4_cts.tree

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each switching port gets a buffer of its own. They go in here with the
# other repair cells, not at placement, because the outline was sized for
# 50% from the netlist and they take about 4 points more. Hold repair then
# counts their delay. Ports held by case analysis are left out.
buffer_ports -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup first at the slow corner, then hold at both corners with the margin
# that flat timing and extraction take back.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_legal_placement

estimate_parasitics -placement
report_corners $repair_corners $build_dir/4_cts
report_design_area >> $build_dir/4_cts.summary.rpt

save_stage $build_dir/4_cts
