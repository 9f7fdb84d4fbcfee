# ============================================================================
# scan.tcl   Scan flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive. Both
# have only QN, so the stored value keeps its polarity and the chains
# invert. Until the chains are stitched, SI reads the flop's own QN, which
# holds the flop in shift.
proc swap_scan_flops {exclude enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} continue

        set twin [$db findMaster SDF${edge}${drive}_${suffix}]
        if {$twin eq "NULL"} {
            error "no scan twin for $master"
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect [dict get $nets QN]
        incr swapped
    }
    return $swapped
}

# Flops left without a scan twin, other than the excluded ones
proc unswapped_flops {exclude} {
    set left {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match DFF* [$master getName]] && ![string match DHL* [$master getName]] &&
            ![string match DLL* [$master getName]]} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend left $name
        }
    }
    return $left
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# After global placement the scan flops are taken row band by row band in a
# snake and cut into chains of equal length, so each chain covers its own
# part of the block. Chain c runs from in_port[c] to out_port[c]. The tie
# cell and buffer that drove an output port before are removed.
proc stitch_scan_chains {chains in_port out_port band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band_height [expr {round($band * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        # Spare flops stay off the chains (flow/lib/spares.tcl)
        if {[string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band_height}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $along $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
        foreach entry [lrange $flops $first $last] {
            set flop [lindex $entry 2]
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        set out [$block findBTerm "$out_port\[$chain\]"]
        set old [$out getNet]
        $out disconnect
        $out connect $previous
        if {$old ne "NULL"} {
            remove_unloaded $old
        }
        lappend lengths [expr {$last - $first + 1}]
    }
    return $lengths
}

# Removes a net that nothing reads, with the buffers, inverters and tie
# cells that only drove it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set inputs {}
    if {$driver ne ""} {
        if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} return
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}
