# ============================================================================
# pins.tcl   Port placement by interface along an edge
# ============================================================================

# ----------------------------------------------------------------------------
# Port bits of a bus, in index order
# ----------------------------------------------------------------------------
proc port_bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bit [$bterm getName]
        if {$bit eq $name} {
            lappend found [list 0 $bit]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $bit -> base index] && $base eq $name} {
            lappend found [list $index $bit]
        }
    }
    if {![llength $found]} {
        error "port $name not found"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Bits of two buses taken in turn, a0 b0 a1 b1 ..
proc interleave {first second} {
    set bits {}
    foreach a $first b $second {
        lappend bits {*}[concat $a $b]
    }
    return $bits
}

# ----------------------------------------------------------------------------
# Free tracks of one layer along an edge
# ----------------------------------------------------------------------------
# Tracks that a supply strap of the same layer covers, with spacing, are
# left out. Coordinates are in database units.
proc free_tracks {layer_name axis low high} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$axis eq "y"} {
                    lappend blocked [list [$box yMin] [$box yMax]]
                } else {
                    lappend blocked [list [$box xMin] [$box xMax]]
                }
            }
        }
    }

    set free {}
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        set clear 1
        foreach span $blocked {
            if {$track + $keep > [lindex $span 0] && $track - $keep < [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    return $free
}

# ----------------------------------------------------------------------------
# One edge
# ----------------------------------------------------------------------------
# Places the bits in the given order along the edge (west to east on north
# and south, north to south on east and west), spread evenly over the span
# and dealt to the layers in turn.
proc place_edge_pins {edge layers bits margin length} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set inset [expr {round($margin * $dbu)}]

    if {$edge in {north south}} {
        set axis x
        set low [expr {[$die xMin] + $inset}]
        set high [expr {[$die xMax] - $inset}]
    } else {
        set axis y
        set low [expr {[$die yMin] + $inset}]
        set high [expr {[$die yMax] - $inset}]
    }

    set shares [dict create]
    set index 0
    foreach bit $bits {
        dict lappend shares [lindex $layers [expr {$index % [llength $layers]}]] $bit
        incr index
    }

    dict for {layer share} $shares {
        set tracks [free_tracks $layer $axis $low $high]
        if {$axis eq "y"} {
            set tracks [lreverse $tracks]
        }
        set count [llength $share]
        if {$count > [llength $tracks]} {
            error "$edge edge: [llength $tracks] free tracks on $layer for $count pins"
        }
        set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}]
        set step [expr {double([llength $tracks]) / $count}]
        for {set k 0} {$k < $count} {incr k} {
            set track [lindex $tracks [expr {int(($k + 0.5) * $step)}]]
            set along [expr {double($track) / $dbu}]
            switch $edge {
                north { set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]] }
                south { set location [list $along [expr {[$die yMin] / double($dbu) + $length / 2}]] }
                east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along] }
                west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $along] }
            }
            if {$axis eq "x"} {
                set size [list $width $length]
            } else {
                set size [list $length $width]
            }
            place_pin -pin_name [lindex $share $k] -layer $layer -location $location -pin_size $size
        }
    }
}
