# ============================================================================
# clocktree.tcl   dss_top clock tree walks, arrivals and port-register skew
# ============================================================================
# Read by the clock stage, which builds and hangs the tree, and by the repair
# stage, which checks the port registers' skew again on extracted wires.

# ----------------------------------------------------------------------------
# Tree nets and arrivals
# ----------------------------------------------------------------------------
# The nets reached from a net through buffers only
proc ungated_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match {BUF*} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[ungated_tree [$output getNet]]
                }
            }
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_arrival {iterm} {
    set name [iterm_name $iterm]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "clock: no arrival at $name"
    }
    return $arrival
}

proc pin_slew {iterm} {
    get_property [get_pins [iterm_name $iterm]] slew_max
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival $iterm]}]
    }
    expr {$sum / max(1, [llength $iterms])}
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port that a clock pin hangs from, and the net below the last
# clock gate on the way (the clock port's own net where there is none):
# a pin may move only among the nets that this net reaches through buffers.
proc clock_origin {iterm} {
    set net [$iterm getNet]
    set domain ""
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            if {$domain eq ""} {
                set domain $net
            }
            set bterms [$net getBTerms]
            if {![llength $bterms]} {
                return {}
            }
            return [list [[lindex $bterms 0] getName] $domain]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {ICG*} $master]} {
            if {$domain eq ""} {
                set domain $net
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match {BUF*} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return {}
        }
        if {$net eq "NULL"} {
            return {}
        }
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers whose data come from an input port, or whose output reaches an
# output port, through logic cells only: sign-off holds their clock pins
# within a share of the period of their mean arrival (specification,
# section 8.6). Clock ports and the test controls, which case analysis
# holds in the functional mode, are left out.
proc is_register {master} {
    expr {[$master isSequential] && ![string match {ICG*} [$master getName]]}
}

proc port_registers {block skipped} {
    set registers [dict create]
    set seen [dict create]
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $skipped || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward [$bterm getNet]
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            lappend backward [$bterm getNet]
        }
    }
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        if {[dict exists $seen f$net]} continue
        dict set seen f$net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match {ICG*} [$master getName]]} continue
            if {[is_register $master]} {
                dict set registers [$inst getName] $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend forward [$output getNet]
                }
            }
        }
    }
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        if {[dict exists $seen b$net]} continue
        dict set seen b$net 1
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[is_register $master]} {
            dict set registers [$inst getName] $inst
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend backward [$input getNet]
            }
        }
    }
    set pins {}
    foreach inst [dict values $registers] {
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Port registers of each clock port with their arrivals: a dict from the
# port's name to {mean {pin arrival ...}}
proc port_arrivals {pins} {
    set groups [dict create]
    foreach pin $pins {
        set origin [clock_origin $pin]
        if {![llength $origin]} continue
        dict lappend groups [lindex $origin 0] $pin [pin_arrival $pin]
    }
    set result [dict create]
    dict for {clock pairs} $groups {
        set sum 0.0
        foreach {pin arrival} $pairs {
            set sum [expr {$sum + $arrival}]
        }
        dict set result $clock [list [expr {$sum / ([llength $pairs] / 2)}] $pairs]
    }
    return $result
}

# One line for each clock port: registers, mean, the farthest register and
# how many lie further than aim from the mean
proc report_port_skew {pins aim {path ""}} {
    set lines {}
    set worst 0.0
    dict for {clock entry} [port_arrivals $pins] {
        lassign $entry mean pairs
        set far ""
        set far_skew 0.0
        set over 0
        foreach {pin arrival} $pairs {
            set skew [expr {abs($arrival - $mean)}]
            if {$skew > $far_skew} {
                set far_skew $skew
                set far [iterm_name $pin]
            }
            if {$skew > $aim} {
                incr over
            }
        }
        set worst [expr {max($worst, $far_skew)}]
        lappend lines [format "port skew %-5s %5d registers, mean %6.1f ps, farthest %5.1f ps at %s, %d over %.1f ps" \
            $clock [expr {[llength $pairs] / 2}] $mean $far_skew $far $over $aim]
    }
    if {$path ne ""} {
        set report [open $path a]
        puts $report [join $lines \n]
        close $report
    }
    puts [join $lines \n]
    return $worst
}

# ----------------------------------------------------------------------------
# Port-register skew repair
# ----------------------------------------------------------------------------
# The tree builder serves sparse registers from far leaves: two registers of
# the request stage hung on leaf buffers 72 and 77 um from their drivers,
# whose input slew of 120 to 133 ps at the slow corner put them 37 to 49 ps
# after the port registers' mean on the flow's extraction and 65 ps on
# sign-off's (run 030). A register further than aim from the mean moves to
# another net of its own branch, or its leaf buffer does, or it gets a buffer
# of its own, whichever estimate lands nearest the mean. Candidate pins have
# at most slew_guard of slew, so that a register clock pin keeps its limit,
# and a net takes at most net_moves moves in one call, since the slew that
# they add shows only on the next extraction.
proc net_points {net slew_guard} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[catch {set arrival [pin_arrival $iterm]}]} continue
        if {![$iterm isOutputSignal] && [pin_slew $iterm] > $slew_guard} continue
        lappend points [list {*}[iterm_point $iterm] $arrival]
    }
    return $points
}

# Estimated arrival at a point hung on a net, and the distance to the net
proc arrival_at {points x y wire_delay dbu} {
    set best 1e18
    set best_distance 1e18
    foreach point $points {
        lassign $point px py arrival
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        set estimate [expr {$arrival + $wire_delay * $distance}]
        if {$estimate < $best} {
            set best $estimate
            set best_distance $distance
        }
    }
    list $best $best_distance
}

proc repair_port_skew {block pins aim reach slew_guard net_moves wire_delay buffer_cell buffer_delay} {
    set dbu [$block getDbUnitsPerMicron]
    set moves {}
    set taken [dict create]
    set points [dict create]
    set branches [dict create]
    set moved_leaves [dict create]
    dict for {clock entry} [port_arrivals $pins] {
        lassign $entry mean pairs
        foreach {pin arrival} $pairs {
            set error [expr {$arrival - $mean}]
            if {abs($error) <= $aim} continue
            lassign [iterm_point $pin] x y
            set net [$pin getNet]
            set domain [lindex [clock_origin $pin] 1]
            if {![dict exists $branches $domain]} {
                dict set branches $domain [ungated_tree $domain]
            }
            set candidates [dict get $branches $domain]

            # The register's own move, and its leaf buffer's
            set best_cost [expr {abs($error)}]
            set best {}
            set leaf [net_driver $net]
            set leaf_input ""
            set below {}
            if {$leaf ne "" && [string match {BUF*} [[[$leaf getInst] getMaster] getName]]
                && ![dict exists $moved_leaves [[$leaf getInst] findITerm A]]} {
                set leaf_input [[$leaf getInst] findITerm A]
                set below [ungated_tree $net]
                lassign [iterm_point $leaf_input] leaf_x leaf_y
                set leaf_delay [expr {$arrival - [pin_arrival $leaf_input]}]
            }
            foreach candidate $candidates {
                if {[dict exists $taken $candidate] && [dict get $taken $candidate] >= $net_moves} continue
                if {![dict exists $points $candidate]} {
                    dict set points $candidate [net_points $candidate $slew_guard]
                }
                set candidate_points [dict get $points $candidate]
                if {$candidate ne $net} {
                    lassign [arrival_at $candidate_points $x $y $wire_delay $dbu] estimate distance
                    set cost [expr {abs($estimate - $mean)}]
                    if {$distance <= $reach && $cost < $best_cost - 5.0} {
                        set best_cost $cost
                        set best [list register $pin $candidate $estimate]
                    }
                }
                if {$leaf_input ne "" && $candidate ne [$leaf_input getNet] && [lsearch -exact $below $candidate] < 0} {
                    lassign [arrival_at $candidate_points $leaf_x $leaf_y $wire_delay $dbu] estimate distance
                    set estimate [expr {$estimate + $leaf_delay}]
                    set cost [expr {abs($estimate - $mean)}]
                    if {$distance <= $reach && $cost < $best_cost - 5.0} {
                        set best_cost $cost
                        set best [list leaf $leaf_input $candidate $estimate]
                    }
                }
            }

            # A late register gets a buffer of its own beside it, fed from
            # the branch net that brings it nearest the mean at any distance.
            # Early ones do not: on placement estimates such buffers put more
            # registers further out than they brought in (the first trial
            # build after run 030).
            if {$best_cost > $aim && $error > 0} {
                set target [expr {$mean - $buffer_delay}]
                set chosen ""
                set chosen_cost 1e18
                foreach candidate $candidates {
                    if {[dict exists $taken $candidate] && [dict get $taken $candidate] >= $net_moves} continue
                    lassign [arrival_at [dict get $points $candidate] $x $y $wire_delay $dbu] estimate distance
                    set cost [expr {abs($estimate - $target) + 0.1 * $distance}]
                    if {$cost < $chosen_cost} {
                        set chosen $candidate
                        set chosen_cost $cost
                        set chosen_estimate [expr {$estimate + $buffer_delay}]
                    }
                }
                if {$chosen ne ""} {
                    set best [list buffer $pin $chosen $chosen_estimate]
                }
            }
            if {![llength $best]} continue

            lassign $best kind moved target_net estimate
            set from [$moved getNet]
            dict incr taken $target_net
            if {$kind eq "buffer"} {
                set name [string map {. _ / _ [ _ ] _ $ _} [[$pin getInst] getName]]
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] skewbuf_$name]
                set buffer_net [odb::dbNet_create $block skewnet_$name]
                $buffer_net setSigType CLOCK
                [$buffer findITerm Y] connect $buffer_net
                [$buffer findITerm A] connect $target_net
                $pin disconnect
                $pin connect $buffer_net
                $buffer setLocation {*}[[$pin getInst] getLocation]
                $buffer setPlacementStatus PLACED
                set moved [$buffer findITerm A]
            } else {
                if {$kind eq "leaf"} {
                    dict set moved_leaves $moved 1
                }
                $moved disconnect
                $moved connect $target_net
            }
            puts [format "clock: port register %s %.1f ps from the mean, %s moved to %s (estimate %.1f ps)" \
                [iterm_name $pin] $error $kind [$target_net getName] [expr {$estimate - $mean}]]
            lappend moves [list $kind $moved $from $pin [expr {abs($error)}]]
        }
    }
    return $moves
}

# Moves that left their register further from the mean than before go back.
proc undo_worse_moves {block moves pins} {
    set means [dict create]
    dict for {clock entry} [port_arrivals $pins] {
        dict set means $clock [lindex $entry 0]
    }
    set undone 0
    foreach move $moves {
        lassign $move kind moved from pin before
        set mean [dict get $means [lindex [clock_origin $pin] 0]]
        set after [expr {abs([pin_arrival $pin] - $mean)}]
        if {$after <= $before} continue
        if {$kind eq "buffer"} {
            set buffer [$moved getInst]
            set buffer_net [$pin getNet]
            $pin disconnect
            $pin connect $from
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
        } else {
            $moved disconnect
            $moved connect $from
        }
        incr undone
    }
    return $undone
}

# ----------------------------------------------------------------------------
# SRAM clock arrivals
# ----------------------------------------------------------------------------
# Each SRAM's clock arrival at the slow corner and its lead on the mean
# arrival at the top's clk registers, against the lead aimed at
proc report_memory_arrivals {block masters clock_pin lead path} {
    set registers {}
    set memories {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $masters} {
            lappend memories $inst
            continue
        }
        if {![is_register $master] || [$master isBlock]} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        if {[lindex [clock_origin $pin] 0] eq "clk"} {
            lappend registers $pin
        }
    }
    set mean [mean_arrival $registers]
    set report [open $path w]
    puts $report [format "clk registers %d, mean arrival %.1f ps; SRAM lead aimed at %.1f ps" \
        [llength $registers] $mean $lead]
    puts $report [format "%-28s %8s %8s %8s" SRAM arrival lead error]
    foreach inst $memories {
        set arrival [pin_arrival [$inst findITerm $clock_pin]]
        set got [expr {$mean - $arrival}]
        puts $report [format "%-28s %8.1f %8.1f %8.1f" [$inst getName] $arrival $got [expr {$got - $lead}]]
    }
    close $report
    puts [read_file $path]
}
