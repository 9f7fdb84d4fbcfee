# ============================================================================
# groute.tcl   dss_top global route and congestion report
# ============================================================================

source flow/lib/design.tcl
source flow/dss_top/setup.tcl

set_thread_count $threads
load_stage SS $build_dir/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The route is kept with its overflow, which is the figure this stage gives
# for judging the strips and channels.
global_route -allow_congestion -verbose -congestion_report_file $build_dir/4_groute.congestion.rpt
report_wire_length -net * -global_route -summary
write_db $build_dir/4_groute.odb
