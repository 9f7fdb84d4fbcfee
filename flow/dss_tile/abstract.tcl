# ============================================================================
# abstract.tcl   dss_tile LEF and timing view of one corner
# ============================================================================

source flow/lib/design.tcl
source flow/dss_tile/setup.tcl

set corner $::env(CORNER)
set view $build_dir/${design}_[string tolower $corner].lib

set_thread_count $threads
load_stage $corner $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $build_dir/abstract.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $view

# The LEF is the same at every corner; the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
