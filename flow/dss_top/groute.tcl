# ============================================================================
# groute.tcl   dss_top global route, congestion and timing
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl

set_thread_count $threads
load_stage SS $build_dir/3_place.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# The route is kept with its overflow, which is the figure this stage gives
# for judging the strips and channels.
global_route -allow_congestion -verbose -congestion_report_file $build_dir/4_groute.congestion.rpt
report_wire_length -net * -global_route -summary
write_db $build_dir/4_groute.odb

# ----------------------------------------------------------------------------
# Timing on the global routes, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $build_dir/4_groute.setup.rpt
report_tns -digits 1 > $build_dir/4_groute.summary.rpt
report_wns -digits 1 >> $build_dir/4_groute.summary.rpt
puts [read_file $build_dir/4_groute.summary.rpt]
