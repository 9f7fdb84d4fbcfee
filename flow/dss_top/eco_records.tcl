# ============================================================================
# eco_records.tcl   Records, routing and checks of metal-only ECOs
# ============================================================================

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
proc read_via_layers {block} {
    set ::via_layers [dict create]
    foreach via [concat [[ord::get_db_tech] getVias] [$block getVias]] {
        dict set ::via_layers [$via getName] [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
    }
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

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# The hooks of tools/ may hold single nets to a layer range and take other
# nets' routing requests off while the touched nets are routed; by default
# they do nothing. Returns the number of router violations left.
proc hold_net_layers {nets layers} {}
proc release_other_nets {nets} {}
proc restore_other_nets {} {}

proc route_touched {touched layers stem} {
    set block [ord::get_db_block]
    hold_net_layers $touched $layers
    global_route -end_incremental -verbose
    set_routing_layers -signal $::signal_layers -clock $::clock_layers

    set others [lmap net [$block getNets] {expr {[$net isSpecial] || $net in $touched ? [continue] : $net}}]
    release_other_nets $others
    detailed_route -output_drc $stem.route.drc.rpt \
        -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1
    restore_other_nets

    detailed_route -check_only -output_drc $stem.drc.rpt
    set violations [regexp -all -line {^\s*violation type} [read_file $stem.drc.rpt]]
    if {!$violations && [string trim [read_file $stem.drc.rpt]] ne ""} {
        error "eco: $stem.drc.rpt is not empty but names no violation"
    }
    return $violations
}

# ----------------------------------------------------------------------------
# Comparison with the start
# ----------------------------------------------------------------------------
# Cells added, removed, moved and resized, nets rerouted, and the layers on
# which the touched nets and any neighbour's wire changed
proc compare_layout {block places_before wires_before touched_names redrawn} {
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

    # The detailed router may move a neighbour's wire aside to fit a touched
    # net. Such a change is allowed on the layers that the ECO may redraw.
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
    set new_layers [shape_layers $new_shapes]
    set outside [lsort -unique [lmap layer [concat $new_layers $other_layers] \
        {expr {$layer in $redrawn ? [continue] : $layer}}]]

    set unrouted [lmap name $touched_names {expr {[dict exists $wires_after $name] ? [continue] : $name}}]
    return [dict create added $added removed $removed moved $moved resized $resized rerouted $rerouted \
        others $others other_layers $other_layers old_layers [shape_layers $old_shapes] new_layers $new_layers \
        outside $outside unrouted $unrouted wires_after $wires_after]
}

proc write_comparison {channel comparison violations} {
    foreach {key words} {added "cells added" removed "cells removed" moved "cells moved" resized "cells resized"} {
        puts $channel [format "%-22s %d" $words [llength [dict get $comparison $key]]]
    }
    puts $channel [format "%-22s %d %s" "nets rerouted" [llength [dict get $comparison rerouted]] \
        [dict get $comparison rerouted]]
    puts $channel [format "%-22s %d %s" "other nets changed" [llength [dict get $comparison others]] \
        [lrange [dict get $comparison others] 0 9]]
    puts $channel [format "%-22s %s" "their changed layers" [dict get $comparison other_layers]]
    puts $channel [format "%-22s %s" "old wire layers" [dict get $comparison old_layers]]
    puts $channel [format "%-22s %s" "new wire layers" [dict get $comparison new_layers]]
    puts $channel [format "%-22s %d" "router violations" $violations]
}

# Stops the stage on any cell change, a layer outside the redrawn ones, a
# router violation or a touched net left without wire
proc comparison_faults {comparison violations redrawn} {
    set faults {}
    foreach {key words} {added "cells added" removed "cells removed" moved "cells moved" resized "cells resized"} {
        set count [llength [dict get $comparison $key]]
        if {$count} {
            lappend faults "$count $words"
        }
    }
    if {[llength [dict get $comparison outside]]} {
        lappend faults "[llength [dict get $comparison outside]] layers changed outside [join $redrawn {, }]"
    }
    if {$violations} {
        lappend faults "$violations router violations"
    }
    foreach name [dict get $comparison unrouted] {
        lappend faults "$name has no wire"
    }
    return $faults
}
