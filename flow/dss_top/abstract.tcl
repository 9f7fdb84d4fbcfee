# ============================================================================
# abstract.tcl   dss_top LEF and timing view of one corner
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl

set corner $::env(CORNER)
set view $build_dir/${design}_[string tolower $corner].lib

# One corner a session: with several corners loaded, a fast view would be
# written with slow delays.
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
report_clock_skew -digits 1 > $clock_report
report_clock_latency -digits 1 >> $clock_report
puts [read_file $clock_report]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The chip connects to the M9 straps under the bumps, so the supply pins of
# the abstract are those straps alone. The grid's pins on the lower layers
# are dropped in this session only; the database keeps them.
proc supply_pins_on {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    foreach net_name $::supply_nets {
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        if {$net eq "NULL" || $bterm eq "NULL"} {
            error "abstract: no supply port $net_name"
        }
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        set straps 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
                incr straps
            }
        }
        if {!$straps} {
            error "abstract: no $layer_name straps on $net_name"
        }
        puts "abstract: $net_name pins on $straps $layer_name straps"
    }
}

# The LEF is the same at every corner; the slow session writes it.
if {$corner eq "SS"} {
    supply_pins_on M9
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
