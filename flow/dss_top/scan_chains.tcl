# ============================================================================
# scan_chains.tcl   dss_top scan chains behind the tile chains
# ============================================================================

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Chain k of clk leaves tile k/2 (two tile chains in series) and then takes
# the top's own flops before scan_out[k]. Pieces of the top's flops are cut
# from their clock groups in turn, north to south, so the pieces of a tile
# row go to the chains of that row: tile r and tile r + 4.
proc chain_order {} {
    set order {}
    for {set row 0} {$row < 4} {incr row} {
        lappend order [expr {2 * $row}] [expr {2 * $row + 1}] [expr {2 * $row + 8}] [expr {2 * $row + 9}]
    }
    return $order
}

proc snake_order {flops band} {
    set block [ord::get_db_block]
    set band_height [expr {round($band * [$block getDbUnitsPerMicron])}]
    set entries {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {-($y / $band_height)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend entries [list $row $along $flop]
    }
    set entries [lsort -integer -index 1 $entries]
    set entries [lsort -integer -index 0 $entries]
    set ordered {}
    foreach entry $entries {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# The flops are grouped by the net at their clock pin, so that a chain
# changes clock gate only where a group ends. The gated branches arrive late,
# and in run 009 hold repair put cells on 2,761 of the 2,928 links between
# groups, against 193 of the 4,790 links within one. Groups follow one
# another north to south by their centre, and each is snaked on its own.
proc clock_group_order {flops band} {
    set block [ord::get_db_block]
    set band_height [expr {round($band * [$block getDbUnitsPerMicron])}]
    set names {}
    foreach flop $flops {
        set name [[[$flop findITerm CLK] getNet] getName]
        if {![info exists members($name)]} {
            lappend names $name
            set sum_x($name) 0
            set sum_y($name) 0
        }
        lappend members($name) $flop
        lassign [$flop getLocation] x y
        set sum_x($name) [expr {$sum_x($name) + $x}]
        set sum_y($name) [expr {$sum_y($name) + $y}]
    }

    set groups {}
    foreach name $names {
        set count [llength $members($name)]
        set row [expr {-round($sum_y($name) / $count / $band_height)}]
        lappend groups [list $row [expr {round($sum_x($name) / $count)}] $name]
    }
    set groups [lsort -integer -index 1 $groups]
    set groups [lsort -integer -index 0 $groups]

    set ordered {}
    foreach group $groups {
        lappend ordered {*}[snake_order $members([lindex $group 2]) $band]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Links the flops from the net start_net to the output port, whose old
# driver is removed when nothing else reads it.
proc link_chain {flops start_net out_port} {
    set block [ord::get_db_block]
    set previous $start_net
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set out [$block findBTerm $out_port]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL" && $old ne $start_net} {
        remove_unloaded $old
    }

    # The tiles' chain end keeps the port's name once the port moves on, and
    # a netlist then reads it as a second driver of the port.
    if {[$start_net getName] eq $out_port} {
        regsub {^scan_out\[([0-9]+)\]$} $out_port {scan_tile_out_\1} name
        $start_net rename $name
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_flops_of {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        # Spare flops stay off the chains (flow/lib/spares.tcl)
        if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Returns the count of the top's own flops on each chain, chain 16 last.
proc stitch_top_chains {core_chains band} {
    set core_flops   [clock_group_order [scan_flops_of clk] $band]
    set fabric_flops [clock_group_order [scan_flops_of hclk] $band]
    set total [llength $core_flops]
    set order [chain_order]

    for {set piece 0} {$piece < $core_chains} {incr piece} {
        set chain [lindex $order $piece]
        set first [expr {$piece * $total / $core_chains}]
        set last  [expr {($piece + 1) * $total / $core_chains - 1}]
        set tile_end [port_net "scan_out\[$chain\]"]
        link_chain [lrange $core_flops $first $last] $tile_end "scan_out\[$chain\]"
        set counts($chain) [expr {$last - $first + 1}]
    }

    link_chain $fabric_flops [port_net "scan_in\[$core_chains\]"] "scan_out\[$core_chains\]"

    set lengths {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        lappend lengths $counts($chain)
    }
    lappend lengths [llength $fabric_flops]
    return $lengths
}
