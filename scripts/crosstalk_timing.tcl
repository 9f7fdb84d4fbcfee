# ============================================================================
# crosstalk_timing.tcl   Timing of a level or of the flat hierarchy, with and
#                        without the router's coupling model
# ============================================================================
# The states come from the file that XT_AIM names (tools/): plain times as
# the flow and sign-off do, coupled adds the router's coupling model alone,
# and full, for comparison only, every default term of its sign-off aim.
# Only the state XT_JUDGE (coupled) decides the verdict.

source flow/lib/design.tcl
source flow/lib/checks.tcl
source $::env(XT_AIM)

set level   $::env(XT_LEVEL)
set corner  $::env(XT_CORNER)
set mode    $::env(XT_MODE)
set out_dir $::env(XT_OUT)
set states  $::env(XT_STATES)
set judge   [expr {[info exists ::env(XT_JUDGE)] ? $::env(XT_JUDGE) : "coupled"}]
set net_count [expr {[info exists ::env(XT_NETS)] ? $::env(XT_NETS) : 20}]
set_thread_count $::env(FLOW_THREADS)
file mkdir $out_dir
set stem $out_dir/${level}_${corner}_$mode

proc fail {message} {
    puts "FAIL crosstalk timing $::level $::corner $::mode: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# The coupling model reads the routed wires of the database, so a level is
# its routed database with its extracted parasitics, and the flat hierarchy
# is the flat layout of both levels (scripts/flat_def.py), extracted here.
# Its extraction also sees the top's wires over the tiles' wires, which
# neither level's own extraction does.
read_libraries $corner
if {$level eq "flat"} {
    read_def $::env(XT_FLAT_DEF)
    foreach index {0 1 2 3 4 5 6 7} {
        if {[llength [get_cells -quiet u_tile_$index/clkbuf*]] == 0} {
            fail "no cells of u_tile_$index in the flat layout"
        }
    }
    set sdc constraints/dss_top.$mode.sdc
} else {
    read_db $::env(XT_LAYOUT)
    set sdc constraints/$level.$mode.sdc
}

# Port budgets count from the clock arrivals that the constraints read as
# they load, so a timing state kept in the database is ended first: the
# budgets are those of sign-off in every state.
xt_state plain
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
if {$level eq "flat"} {
    extract_parasitics -ext_model_file $::env(XT_RULES)
    write_spef $stem.spef
    read_spef $stem.spef
} else {
    read_spef $::env(XT_SPEF)
}
puts "crosstalk: $level $corner $mode, constraints $sdc"

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
# Each endpoint's worst path falls in the first group whose rule it meets:
#   scan        starts or ends at a scan port or ends at a scan input (SI)
#   port_in     starts at an input port
#   port_out    ends at an output port
#   tile_to_top starts in a tile and ends outside it
#   top_to_tile ends in a tile (a tile pin at the top)
#   bank_out    starts at an SRAM
#   bank_in     ends at an SRAM
#   return_bus  starts or ends in the return bus
#   internal    the rest (tile_internal in the flat hierarchy's tiles)
proc tile_of {name} {
    if {[regexp {^(u_tile_[0-7])/} $name -> tile]} {
        return $tile
    }
    return ""
}

proc pin_ref {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_property [get_property $pin instance] ref_name]
}

proc path_group {start end} {
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    set start_port [get_property $start is_port]
    set end_port   [get_property $end is_port]
    if {($start_port && [string match scan_* $start_name]) || ($end_port && [string match scan_* $end_name])
        || [string match */SI $end_name]} {
        return scan
    }
    if {$start_port} {
        return port_in
    }
    if {$end_port} {
        return port_out
    }
    set start_ref [pin_ref $start]
    set end_ref   [pin_ref $end]
    if {$::level eq "flat"} {
        set start_tile [tile_of $start_name]
        set end_tile   [tile_of $end_name]
    } else {
        set start_tile [expr {$start_ref eq "dss_tile" ? [get_full_name [get_property $start instance]] : ""}]
        set end_tile   [expr {$end_ref eq "dss_tile" ? [get_full_name [get_property $end instance]] : ""}]
    }
    if {$::level eq "flat" && $start_tile ne "" && $start_tile eq $end_tile} {
        return tile_internal
    }
    if {$start_tile ne "" && $end_tile ne ""} {
        return tile_to_tile
    }
    if {$start_tile ne ""} {
        return tile_to_top
    }
    if {$end_tile ne ""} {
        return top_to_tile
    }
    if {[string match fakeram* $start_ref]} {
        return bank_out
    }
    if {[string match fakeram* $end_ref]} {
        return bank_in
    }
    if {[string match *u_return_bus* $start_name] || [string match *u_return_bus* $end_name]} {
        return return_bus
    }
    return internal
}

set group_order {scan port_in port_out tile_to_top top_to_tile tile_to_tile bank_out bank_in
                 return_bus internal tile_internal}

# Worst slack, total negative slack, failing and timed endpoints of each
# group, one worst path an endpoint
proc group_table {side} {
    set table [dict create]
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            continue
        }
        set group [path_group [get_property $path_end startpoint] [get_property $path_end endpoint]]
        if {![dict exists $table $group]} {
            dict set table $group [list INF 0.0 0 0]
        }
        lassign [dict get $table $group] wns tns fails count
        if {$wns eq "INF" || $slack < $wns} {
            set wns $slack
        }
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr fails
        }
        incr count
        dict set table $group [list $wns $tns $fails $count]
    }
    return $table
}

# ----------------------------------------------------------------------------
# Arrivals around every net, for the coupling delta of each net
# ----------------------------------------------------------------------------
# The model moves a stage's edge in the driving cell's arc and in the wire,
# so a net's delta is the change of its stage delay: from the inputs of the
# driving cell (their latest arrival, or earliest at the fast corner; the
# clock pins alone where it has any) to each load, the largest change on
# either edge. Late arrivals are read at
# the slow and typical corners, early ones at the fast corner.
set net_side [expr {$corner eq "FF" ? "min" : "max"}]
set net_pins [dict create]
foreach net [get_nets -hierarchical *] {
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $pin
        } else {
            lappend loads $pin
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers $port
        } else {
            lappend loads $port
        }
    }
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
        continue
    }
    set driver [lindex $drivers 0]
    if {[get_property $driver is_port]} {
        set inputs [list $driver]
    } else {
        set inputs [get_pins -quiet -of_objects [get_property $driver instance] -filter "direction == input"]
        set clocks [lmap pin $inputs {expr {[get_property $pin is_clock] ? $pin : [continue]}}]
        if {$clocks ne {}} {
            set inputs $clocks
        }
    }
    dict set net_pins [get_full_name $net] [list $inputs $loads]
}
puts "crosstalk: [dict size $net_pins] nets with one driver"

proc arrival {pin edge} {
    set value [get_property $pin arrival_${::net_side}_$edge]
    if {[string is double -strict $value] && ![regexp -nocase {inf|nan} $value] && abs($value) < 1e9} {
        return $value
    }
    return ""
}

# Stage delays of every net: input reference and the arrival at each load
proc stage_delays {} {
    set delays [dict create]
    dict for {net pins} $::net_pins {
        lassign $pins inputs loads
        set start ""
        foreach pin $inputs {
            foreach edge {rise fall} {
                set value [arrival $pin $edge]
                if {$value eq ""} {
                    continue
                }
                if {$start eq "" || ($::net_side eq "max" ? $value > $start : $value < $start)} {
                    set start $value
                }
            }
        }
        if {$start eq ""} {
            continue
        }
        set values {}
        foreach edge {rise fall} {
            foreach load $loads {
                set stop [arrival $load $edge]
                if {$stop ne ""} {
                    lappend values [get_full_name $load] $edge [expr {$stop - $start}]
                }
            }
        }
        if {$values ne {}} {
            dict set delays $net $values
        }
    }
    return $delays
}

# ----------------------------------------------------------------------------
# States
# ----------------------------------------------------------------------------
set groups_file [open $stem.groups.rpt w]
puts $groups_file [format "%-8s %-8s %-6s %-6s %-6s %-13s %10s %12s %7s %8s" \
    level state corner mode check group wns tns failing timed]
set negative {}
set delays [dict create]
foreach state $states {
    xt_state $state
    puts "crosstalk: state $state: [xt_describe]"
    foreach {check side} {setup max hold min} {
        set table [group_table $side]
        if {[dict size $table] == 0} {
            fail "no timed endpoints for $check in state $state"
        }
        foreach group $group_order {
            if {![dict exists $table $group]} {
                continue
            }
            lassign [dict get $table $group] wns tns fails count
            puts $groups_file [format "%-8s %-8s %-6s %-6s %-6s %-13s %10.2f %12.2f %7d %8d" \
                $level $state $corner $mode $check $group $wns $tns $fails $count]
            if {$state eq $judge && $wns < 0} {
                lappend negative "$check $group [format %.2f $wns] ps ($fails endpoints)"
            }
        }
        report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 2 \
            > $stem.$state.$check.rpt
    }
    if {$state in {plain coupled}} {
        dict set delays $state [stage_delays]
    }
}
close $groups_file
puts [read_file $stem.groups.rpt]

# ----------------------------------------------------------------------------
# Nets with the largest coupling delta
# ----------------------------------------------------------------------------
proc by_size {a b} {
    set x [expr {abs([lindex $a 1])}]
    set y [expr {abs([lindex $b 1])}]
    expr {$x > $y ? -1 : ($x < $y ? 1 : 0)}
}

if {[dict exists $delays plain] && [dict exists $delays coupled]} {
    set plain [dict get $delays plain]
    set rows {}
    dict for {net values} [dict get $delays coupled] {
        if {![dict exists $plain $net]} {
            continue
        }
        set before [dict create]
        foreach {load edge delay} [dict get $plain $net] {
            dict set before $load,$edge $delay
        }
        set best ""
        foreach {load edge delay} $values {
            if {![dict exists $before $load,$edge]} {
                continue
            }
            set delta [expr {$delay - [dict get $before $load,$edge]}]
            if {$best eq "" || abs($delta) > abs([lindex $best 0])} {
                set best [list $delta $load $edge [dict get $before $load,$edge]]
            }
        }
        if {$best ne ""} {
            lappend rows [list $net {*}$best]
        }
    }
    set rows [lsort -command by_size $rows]
    set channel [open $stem.nets.rpt w]
    puts $channel "# $level $corner $mode: nets by the change of their stage delay under the coupling model"
    puts $channel "# ($net_side arrivals; delta and plain stage delay in ps, from the driving cell's inputs"
    puts $channel "# to the load that moved most)"
    puts $channel [format "%-60s %8s %8s %-5s %s" net delta plain edge load]
    foreach row [lrange $rows 0 [expr {$net_count - 1}]] {
        lassign $row net delta load edge plain_delay
        puts $channel [format "%-60s %8.2f %8.2f %-5s %s" $net $delta $plain_delay $edge $load]
    }
    close $channel
    puts [read_file $stem.nets.rpt]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$judge ni $states} {
    fail "the judged state $judge was not timed"
}
if {$negative ne {}} {
    fail "negative slack in state $judge: [join $negative {; }]"
}
puts "PASS crosstalk timing $level $corner $mode"
