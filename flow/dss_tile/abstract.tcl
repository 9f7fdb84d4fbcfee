# ============================================================================
# abstract.tcl   dss_tile LEF and timing view of one corner
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_tile/setup.tcl

set corner $::env(CORNER)
set view $build_dir/${design}_[string tolower $corner].lib

set_thread_count $threads
load_stage $corner $build_dir/6_final.odb
stage_hooks
set ::clock_tree_built 1
read_constraints $build_dir/abstract.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $view

# ----------------------------------------------------------------------------
# Clock tree at this corner
# ----------------------------------------------------------------------------
set clock_report $build_dir/${design}_[string tolower $corner].clock.rpt
set slowest 0.0
foreach pin [all_registers -clock_pins] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
set channel [open $clock_report w]
puts $channel [format "largest slew at a register clock pin %.1f" $slowest]
close $channel
report_clock_skew -digits 1 >> $clock_report
report_clock_latency -digits 1 >> $clock_report
puts [read_file $clock_report]

# The LEF is the same at every corner; the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
