# ============================================================================
# spares.tcl   Spare-cell clusters and the revision group's tie pairs
# ============================================================================
# A cluster is a compact group of unused cells that a metal-only ECO can
# wire into the logic. Cluster NN holds the cells spare_cNN_<kind>_<k>, a
# tie-high spare_cNN_tiehi and a tie-low spare_cNN_tielo of its own, whose
# nets spare_cNN_hi and spare_cNN_lo hold every input of the cluster. The
# outputs stay open. Spare flops take their domain's clock, so that the
# clock tree balances them with the registers; their D, SI and SE are tied
# low, and they are not on the scan chains. Every spare stands FIXED before
# global placement. The combinational cells, the ties and the tie nets are
# dont_touch, so that no repair resizes, buffers or removes them; the flops
# are not, since the tree builder must connect their clock pins.

# Inputs that a cluster ties high; all others are tied low. The kinds whose
# output then rests at a known level either way are split between the two
# nets, so that neither tie drives the whole cluster.
set spare_high_kinds {NAND2 AOI21 AOI22 XNOR2 AO22}

# Masters of a cluster, in the order in which they are laid into its rows,
# and the clock pin of the clocked ones
proc spare_kind {master} {
    regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {} kind
    return $kind
}

# Free spans of one row between x_low and x_high (dbu), after the cells,
# halos and hard or soft blockages that overlap it
proc spare_row_free {block row x_low x_high} {
    set box [$row getBBox]
    set y_low [$box yMin]
    set y_high [$box yMax]
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set ibox [$inst getBBox]
        set lx [$ibox xMin]
        set hx [$ibox xMax]
        set ly [$ibox yMin]
        set hy [$ibox yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set lx [expr {$lx - [$halo xMin]}]
            set hx [expr {$hx + [$halo xMax]}]
            set ly [expr {$ly - [$halo yMin]}]
            set hy [expr {$hy + [$halo yMax]}]
        }
        if {$hy <= $y_low || $ly >= $y_high || $hx <= $x_low || $lx >= $x_high} continue
        lappend taken [list $lx $hx]
    }
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox yMax] <= $y_low || [$bbox yMin] >= $y_high ||
            [$bbox xMax] <= $x_low || [$bbox xMin] >= $x_high} continue
        lappend taken [list [$bbox xMin] [$bbox xMax]]
    }
    return $taken
}

# Lays units left to right into the rows from the one holding y upward,
# starting at x, skipping taken spans. A unit is a list of instances that
# stand side by side in one row. Each row takes at most width dbu. Returns
# the bounding box of what was laid.
proc spare_lay {block units x y width} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y} continue
        if {[$box xMin] > $x || [$box xMax] < $x + $width} continue
        lappend rows [list [$box yMin] $row]
    }
    set rows [lsort -integer -index 0 $rows]
    if {![llength $rows]} {
        error "spares: no row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    }
    set site [[[lindex $rows 0 1] getSite] getWidth]
    set offset [expr {($x - [[[lindex $rows 0 1] getBBox] xMin]) % $site}]
    set x [expr {$x + ($site - $offset) % $site}]
    set pending $units
    set bounds {}
    foreach entry $rows {
        if {![llength $pending]} break
        set row [lindex $entry 1]
        set box [$row getBBox]
        if {[$box yMin] - $y > 20 * [$box dy]} break
        set taken [spare_row_free $block $row $x [expr {$x + $width}]]
        set cursor $x
        while {[llength $pending]} {
            set unit [lindex $pending 0]
            set w 0
            foreach inst $unit {
                incr w [[$inst getMaster] getWidth]
            }
            if {$cursor + $w > $x + $width} break
            set clash ""
            foreach span $taken {
                lassign $span lx hx
                if {$cursor < $hx && $cursor + $w > $lx} {
                    set clash $hx
                    break
                }
            }
            if {$clash ne ""} {
                set cursor [expr {$clash + ($site - ($clash - [$box xMin]) % $site) % $site}]
                continue
            }
            foreach inst $unit {
                $inst setOrient [$row getOrient]
                $inst setLocation $cursor [$box yMin]
                $inst setPlacementStatus FIRM
                lappend bounds [$inst getBBox]
                set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
            }
            set pending [lrange $pending 1 end]
        }
    }
    if {[llength $pending]} {
        error "spares: no room near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um for [[lindex $pending 0 0] getName]"
    }
    set lx 1e12; set ly 1e12; set hx -1e12; set hy -1e12
    foreach box $bounds {
        set lx [expr {min($lx, [$box xMin])}]
        set ly [expr {min($ly, [$box yMin])}]
        set hx [expr {max($hx, [$box xMax])}]
        set hy [expr {max($hy, [$box yMax])}]
    }
    return [list $lx $ly $hx $hy]
}

# Creates cluster `index` from `masters`, clocks its flops and clock gates
# from `clock_net` (a net name), lays it out near (x, y) um in rows of
# `width` um and adds it to `region` if one is named. Returns its cells.
proc insert_spare_cluster {index masters clock_net x y width {region ""}} {
    global spare_high_kinds
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set prefix [format "spare_c%02d" $index]

    set high_net [odb::dbNet_create $block ${prefix}_hi]
    set low_net [odb::dbNet_create $block ${prefix}_lo]
    set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${prefix}_tiehi]
    set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tielo]
    [$tie_high findITerm H] connect $high_net
    [$tie_low findITerm L] connect $low_net
    set clock [$block findNet $clock_net]
    if {$clock eq "NULL"} {
        error "spares: no clock net $clock_net"
    }

    set insts [list $tie_high $tie_low]
    array set count {}
    foreach name $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        set kind [spare_kind $name]
        if {![info exists count($kind)]} {
            set count($kind) 0
        }
        set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$count($kind)]
        incr count($kind)
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] ne "INPUT"} continue
            set iterm [$inst findITerm [$mterm getName]]
            if {[$mterm getName] eq "CLK"} {
                if {[string match SDF* $name]} {
                    $iterm connect $clock
                } else {
                    # A spare clock gate's clock stays tied: hung on the tree
                    # it would be a sink that gates nothing.
                    $iterm connect $low_net
                }
            } elseif {$kind in $spare_high_kinds} {
                $iterm connect $high_net
            } else {
                $iterm connect $low_net
            }
        }
        if {![string match SDF* $name]} {
            $inst setDoNotTouch 1
        }
        lappend insts $inst
    }
    foreach inst [list $tie_high $tie_low] {
        $inst setDoNotTouch 1
    }
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1

    set bounds [spare_lay $block [lmap inst $insts {list $inst}] [expr {round($x * $dbu)}] \
        [expr {round($y * $dbu)}] [expr {round($width * $dbu)}]]
    if {$region ne ""} {
        set group [$block findGroup $region]
        if {$group eq "NULL"} {
            error "spares: no group $region"
        }
        foreach inst $insts {
            $group addInst $inst
        }
    }
    puts [format "spares: %s %d cells at %.3f %.3f %.3f %.3f um%s" $prefix [llength $insts] \
        {*}[lmap v $bounds {expr {$v / double($dbu)}}] [expr {$region ne "" ? " in $region" : ""}]]
    return $insts
}

# Lays the revision group's tie pairs side by side near (x, y) um, each bit's
# tie-high at once left of its tie-low, and fixes them with their bit nets.
proc place_revision_pairs {pattern x y width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set insts {}
    set pairs {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set pair {}
        foreach side {u_high u_low} {
            set name [string map [list %d $bit %s $side] $pattern]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "spares: no revision cell $name"
            }
            $inst setDoNotTouch 1
            lappend insts $inst
            lappend pair $inst
        }
        lappend pairs $pair
    }
    set bounds [spare_lay $block $pairs [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($width * $dbu)}]]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    puts [format "spares: revision group, 16 ties at %.3f %.3f %.3f %.3f um" \
        {*}[lmap v $bounds {expr {$v / double($dbu)}}]]
}
