# ============================================================================
# checks.tcl   Stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# check_setup prints nothing when every endpoint is timed and every input
# and output has a delay.
proc check_constraints {report} {
    check_setup -verbose > $report
    set text [string trim [read_file $report]]
    if {$text ne ""} {
        puts $text
        error "constraint gaps, see $report"
    }
}

# ----------------------------------------------------------------------------
# Supply connection
# ----------------------------------------------------------------------------
proc check_supplies {nets} {
    global_connect
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first [lindex $open 0]"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
proc check_legal_placement {} {
    check_placement -verbose
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            error "[$inst getName] is not placed"
        }
    }
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
