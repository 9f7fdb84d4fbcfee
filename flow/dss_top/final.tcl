# ============================================================================
# final.tcl   dss_top fill, final database and routed timing
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl
source flow/dss_top/corners.tcl

set_thread_count $threads
load_corners $repair_corners $build_dir/5_eco.odb
stage_hooks

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $filler_cells
check_legal_placement
check_supplies $supply_nets

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $build_dir/6_final.drc.rpt
set antennas [check_antennas -report_file $build_dir/6_final.antenna.rpt]
puts "antenna: $antennas nets over the ratio"

save_stage $build_dir/6_final

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

# The budgets' reference registers are taken on the extracted wires, as in
# sign-off, and the SPEF is read again for the constraints' output loads.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

report_clock_skew -digits 1 > $build_dir/6_final.skew.rpt
report_clock_latency -digits 1 >> $build_dir/6_final.skew.rpt
report_corners $repair_corners $build_dir/6_final
report_design_area >> $build_dir/6_final.summary.rpt
