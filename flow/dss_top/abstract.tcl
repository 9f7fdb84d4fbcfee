# ============================================================================
# abstract.tcl   dss_top LEF and timing view of one corner
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl

set corner $::env(CORNER)
set view $build_dir/${design}_[string tolower $corner].lib
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "6_final"}]

# One corner a session: with several corners loaded, a fast view would be
# written with slow delays.
set_thread_count $threads
load_stage $corner $build_dir/$stage.odb
stage_hooks
set ::clock_tree_built 1
read_constraints $build_dir/abstract.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage.spef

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

# The obstruction of one layer, given as one rectangle over the outline, is
# cut back so that it leaves the pin shapes of that layer free: the outline
# is sliced at the pins' x edges, and each slice keeps what lies above and
# below the pins in it.
proc open_pins_in_obstruction {lef layer_name} {
    set lines [split [read_file $lef] \n]
    set pins {}
    set section ""
    set layer ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN   { set section PIN }
            OBS   { set section OBS }
            LAYER { set layer [lindex $words 1] }
            RECT  {
                if {$section eq "PIN" && $layer eq $layer_name} {
                    lappend pins [lrange $words 1 4]
                }
            }
        }
    }
    if {![llength $pins]} {
        error "abstract: no $layer_name pin shapes in $lef"
    }

    set kept {}
    set section ""
    set layer ""
    set cut 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            OBS   { set section OBS }
            LAYER { set layer [lindex $words 1] }
            END   { set section "" }
        }
        if {$section ne "OBS" || $layer ne $layer_name || [lindex $words 0] ne "RECT"} {
            lappend kept $line
            continue
        }
        lassign [lrange $words 1 4] x_low y_low x_high y_high
        set edges [list $x_low $x_high]
        foreach pin $pins {
            lappend edges [lindex $pin 0] [lindex $pin 2]
        }
        set edges [lsort -real -unique $edges]
        foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
            if {$left < $x_low || $right > $x_high} continue
            set bottom $y_low
            foreach pin [lsort -real -index 1 $pins] {
                lassign $pin pin_left pin_bottom pin_right pin_top
                if {$pin_left > $left || $pin_right < $right} continue
                if {$pin_bottom > $bottom} {
                    lappend kept [format "     RECT  %s %s %s %s ;" $left $bottom $right $pin_bottom]
                }
                set bottom [expr {max($bottom, $pin_top)}]
            }
            if {$bottom < $y_high} {
                lappend kept [format "     RECT  %s %s %s %s ;" $left $bottom $right $y_high]
            }
        }
        incr cut
    }
    if {$cut != 1} {
        error "abstract: $cut $layer_name obstructions in $lef, one expected"
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "abstract: $layer_name obstruction cut round [llength $pins] pin shapes"
}

# The LEF is the same at every corner; the slow session writes it.
if {$corner eq "SS"} {
    supply_pins_on M9
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    open_pins_in_obstruction $build_dir/$design.lef M9
}
