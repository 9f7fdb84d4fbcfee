# ============================================================================
# revision_eco.tcl   dss_top metal-only revision change on the routed top
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl

set eco_dir $::env(ECO_OUT)
if {![regexp {^(?:0[xX])?([0-9a-fA-F]{1,2})$} $::env(ECO_REVISION) -> digits]} {
    error "revision eco: ECO_REVISION must be one byte in hex, not '$::env(ECO_REVISION)'"
}
scan $digits %x revision

# The touched nets are routed on M2 and M3, with M1 and its vias only at the
# tie and load pins.
set eco_layers M2-M3
set eco_redrawn_layers {M1 V1 M2 V2 M3}

# Settings that only one router takes: layers held for single nets, and
# requests on other nets that would have the router route them again. The
# settings file may give these (tools/); by default they do nothing.
proc hold_net_layers {nets layers} {}
proc release_other_nets {nets} {}
proc restore_other_nets {} {}

set_thread_count $threads
load_stage SS $build_dir/6_final.odb
stage_hooks
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layout records
# ----------------------------------------------------------------------------
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# Layers of each via by name, cut layer included
set via_layers [dict create]
foreach via [concat [[ord::get_db_tech] getVias] [$block getVias]] {
    dict set via_layers [$via getName] [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
}

proc net_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list [$via getName] {*}[$shape getViaXY]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

proc shape_layers {shapes} {
    set layers {}
    foreach shape $shapes {
        set name [lindex $shape 0]
        if {[dict exists $::via_layers $name]} {
            lappend layers {*}[dict get $::via_layers $name]
        } else {
            lappend layers $name
        }
    }
    return [lsort -unique $layers]
}

# Signal wires by net, and the count of special wire boxes of each supply
proc net_wires {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            set boxes 0
            foreach swire [$net getSWires] {
                incr boxes [llength [$swire getWires]]
            }
            dict set wires [$net getName] [list special $boxes]
        } elseif {[$net getWire] ne "NULL"} {
            dict set wires [$net getName] [net_shapes $net]
        }
    }
    return $wires
}

set places_before [cell_places $block]
set wires_before  [net_wires $block]

# ----------------------------------------------------------------------------
# Revision pairs
# ----------------------------------------------------------------------------
proc revision_output {bit side} {
    set name [string map [list %d $bit %s $side] $::revision_cells]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "revision eco: no cell $name"
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        error "revision eco: $name has [llength $outputs] signal outputs"
    }
    return [lindex $outputs 0]
}

proc net_loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A bit reads the value of the tie whose output net has loads. Exactly one
# tie of each pair may drive loads.
set changes {}
set value_before 0
for {set bit 0} {$bit < 8} {incr bit} {
    set high [revision_output $bit u_high]
    set low  [revision_output $bit u_low]
    set high_loads [net_loads [$high getNet]]
    set low_loads  [net_loads [$low getNet]]
    if {($high_loads > 0) == ($low_loads > 0)} {
        error "revision eco: bit $bit has $high_loads loads on its tie-high and $low_loads on its tie-low"
    }
    set now [expr {$high_loads > 0}]
    set value_before [expr {$value_before | ($now << $bit)}]
    if {$now != (($revision >> $bit) & 1)} {
        if {$now} {
            dict set changes $bit [list $high $low]
        } else {
            dict set changes $bit [list $low $high]
        }
    }
}
puts [format "revision eco: revision 0x%02X to 0x%02X, bits to move: %s" $value_before $revision \
    [join [dict keys $changes] " "]]
if {![dict size $changes]} {
    error "revision eco: the candidate already reads 0x[format %02X $revision]"
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
# The ties and their nets are dont_touch from the floorplan on, and the
# database refuses to reconnect them, so the flag is lifted for the edit and
# set again after it. Only the nets edited in the incremental session get
# new global routes, so the narrow layer range reaches them alone.
set_routing_layers -signal $eco_layers -clock $clock_layers
global_route -start_incremental

set touched {}
dict for {bit pair} $changes {
    lassign $pair old new
    set bit_net [$old getNet]
    set idle_net [$new getNet]
    set old_inst [$old getInst]
    set new_inst [$new getInst]
    if {[net_loads $idle_net]} {
        error "revision eco: [$new_inst getName] already drives loads on [$idle_net getName]"
    }
    foreach object [list $old_inst $new_inst $bit_net] {
        $object setDoNotTouch 0
    }

    # The tie that leaves the bit keeps an output net of its own, named after
    # its RTL signal. A tie with no connected pin drops out of the written
    # netlist and reads as a removed cell.
    $old disconnect
    regsub {\.u_(high|low)$} [$old_inst getName] {.\1} old_idle_name
    if {[$block findNet $old_idle_name] ne "NULL"} {
        error "revision eco: a net $old_idle_name already exists"
    }
    set old_idle_net [odb::dbNet_create $block $old_idle_name]
    $old connect $old_idle_net
    $old_idle_net setDoNotTouch 1

    if {$idle_net ne "NULL"} {
        set idle_name [$idle_net getName]
        $idle_net setDoNotTouch 0
        $new disconnect
        if {![llength [$idle_net getITerms]] && ![llength [$idle_net getBTerms]] && [$idle_net getWire] eq "NULL"} {
            odb::dbNet_destroy $idle_net
            puts "revision eco: bit $bit, idle net $idle_name removed"
        } else {
            $idle_net setDoNotTouch 1
            puts "revision eco: bit $bit, idle net $idle_name kept, it still has pins or wire"
        }
    }
    $new connect $bit_net

    set wire [$bit_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach object [list $old_inst $new_inst $bit_net] {
        $object setDoNotTouch 1
    }
    puts "revision eco: bit $bit, [$bit_net getName] moved from [$old_inst getName] to [$new_inst getName]"
    puts "revision eco: bit $bit, [$old_inst getName] drives $old_idle_name alone"
    lappend touched $bit_net
}
set touched_names [lmap net $touched {$net getName}]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
hold_net_layers $touched $eco_layers
global_route -end_incremental -verbose
set_routing_layers -signal $signal_layers -clock $clock_layers

set others [lmap net [$block getNets] {expr {[$net isSpecial] || $net in $touched ? [continue] : $net}}]
release_other_nets $others
detailed_route -output_drc $eco_dir/7_eco.route.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
restore_other_nets

detailed_route -check_only -output_drc $eco_dir/7_eco.drc.rpt
set violations [regexp -all -line {^\s*violation type} [read_file $eco_dir/7_eco.drc.rpt]]
if {!$violations && [string trim [read_file $eco_dir/7_eco.drc.rpt]] ne ""} {
    error "revision eco: $eco_dir/7_eco.drc.rpt is not empty but names no violation"
}
check_legal_placement

save_stage $eco_dir/7_eco

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
set places_after [cell_places $block]
set wires_after  [net_wires $block]

set added   [lmap name [dict keys $places_after] {expr {[dict exists $places_before $name] ? [continue] : $name}}]
set removed [lmap name [dict keys $places_before] {expr {[dict exists $places_after $name] ? [continue] : $name}}]
set moved {}
set resized {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} continue
    set after [dict get $places_after $name]
    if {[lindex $place 0] ne [lindex $after 0]} {
        lappend resized $name
    }
    if {[lrange $place 1 end] ne [lrange $after 1 end]} {
        lappend moved $name
    }
}

set rerouted {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
    set after  [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
    if {$before ne $after} {
        lappend rerouted $name
    }
}
set others [lmap name $rerouted {expr {$name in $touched_names ? [continue] : $name}}]

set old_shapes {}
set new_shapes {}
foreach name $touched_names {
    if {[dict exists $wires_before $name]} {
        lappend old_shapes {*}[dict get $wires_before $name]
    }
    if {[dict exists $wires_after $name]} {
        lappend new_shapes {*}[dict get $wires_after $name]
    }
}
set old_layers [shape_layers $old_shapes]
set new_layers [shape_layers $new_shapes]

# The detailed router may move a neighbour's wire aside to fit a touched
# net: in a trial build with M4 blocked over the revision nets it moved
# four. Such a change is allowed on the layers that a revision may redraw.
set other_shapes {}
foreach name $others {
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
    set after  [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
    foreach shape [concat $before $after] {
        if {($shape in $before) != ($shape in $after)} {
            lappend other_shapes $shape
        }
    }
}
set other_layers [shape_layers $other_shapes]
set outside [lmap layer [concat $new_layers $other_layers] {expr {$layer in $eco_redrawn_layers ? [continue] : $layer}}]

set report [open $eco_dir/7_eco.summary.rpt w]
puts $report [format "%-22s %s" "revision" [format "0x%02X to 0x%02X" $value_before $revision]]
puts $report [format "%-22s %d" "cells added" [llength $added]]
puts $report [format "%-22s %d" "cells removed" [llength $removed]]
puts $report [format "%-22s %d" "cells moved" [llength $moved]]
puts $report [format "%-22s %d" "cells resized" [llength $resized]]
puts $report [format "%-22s %d %s" "nets rerouted" [llength $rerouted] $rerouted]
puts $report [format "%-22s %d %s" "other nets changed" [llength $others] [lrange $others 0 9]]
puts $report [format "%-22s %s" "their changed layers" $other_layers]
puts $report [format "%-22s %s" "old wire layers" $old_layers]
puts $report [format "%-22s %s" "new wire layers" $new_layers]
puts $report [format "%-22s %d" "router violations" $violations]
foreach name $touched_names {
    puts $report [format "%-22s %s" "wire of $name" [dict get $wires_after $name]]
}
close $report
puts [read_file $eco_dir/7_eco.summary.rpt]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set faults {}
foreach {count words} [list [llength $added] "cells added" [llength $removed] "cells removed" \
        [llength $moved] "cells moved" [llength $resized] "cells resized" [llength [lsort -unique $outside]] \
        "layers changed outside [join $eco_redrawn_layers {, }]" \
        $violations "router violations"] {
    if {$count} {
        lappend faults "$count $words"
    }
}
foreach name $touched_names {
    if {![dict exists $wires_after $name]} {
        lappend faults "$name has no wire"
    }
}
if {[llength $faults]} {
    error "revision eco: [join $faults {, }]"
}
