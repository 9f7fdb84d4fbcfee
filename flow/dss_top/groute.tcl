# ============================================================================
# groute.tcl   dss_top global route, repair on its wires
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl

set_thread_count $threads
load_stage SS $build_dir/3_place.odb
stage_hooks
read_constraints $sdc_func
set_dont_use [concat $::env(DONT_USE_CELLS) $weak_repeaters]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layers $estimate_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The route is kept with its overflow, which is the figure this stage gives
# for judging the strips and channels.
global_route -allow_congestion -verbose -congestion_report_file $build_dir/4_groute.congestion.rpt
report_wire_length -net * -global_route -summary

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $build_dir/4_groute.setup.rpt
report_tns -digits 1 > $build_dir/4_groute.summary.rpt
report_wns -digits 1 >> $build_dir/4_groute.summary.rpt

# ----------------------------------------------------------------------------
# Repair on the global routes, ideal clocks
# ----------------------------------------------------------------------------
# The placed estimate prices every wire at M6 and M7, while the late paths of
# the fill engine and the row prefix run on M2 to M4 and read 100 to 150 ps
# worse here. A repair on one route is undone in part when the router next
# takes the moved cells, so repair and a full route go twice, and the second
# route is the one judged. Slew and load were repaired at placement, where
# long wires are judged on the same M6 and M7 values as here.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    detailed_placement
    check_legal_placement
    global_route -allow_congestion -congestion_report_file $build_dir/4_groute.repaired.congestion.rpt
    estimate_parasitics -global_routing
    puts "global route: repair round $round"
    report_tns -digits 1
    report_wns -digits 1
}

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $build_dir/4_groute.repaired.setup.rpt
report_tns -digits 1 >> $build_dir/4_groute.summary.rpt
report_wns -digits 1 >> $build_dir/4_groute.summary.rpt
report_design_area >> $build_dir/4_groute.summary.rpt
puts [read_file $build_dir/4_groute.summary.rpt]

save_stage $build_dir/4_groute
