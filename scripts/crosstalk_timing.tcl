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
    set spef $stem.spef
} else {
    read_db $::env(XT_LAYOUT)
    set sdc constraints/$level.$mode.sdc
    set spef $::env(XT_SPEF)
}

# Port budgets of a level count from the register nearest the mean clock
# arrival, picked as the constraints load (the top's and the flat
# hierarchy's from those that the top's written constraints name, below), so
# the wires carry their parasitics and no timing state kept in the database
# is in force by then, as at sign-off.
# The SPEF is read once more after the constraints because a load that
# they set on a port is timed wrongly until it is.
xt_state plain
if {$level eq "flat"} {
    extract_parasitics -ext_model_file $::env(XT_RULES)
    write_spef $spef
} else {
    read_spef $spef
}
set ::clock_tree_built 1
if {$level in {flat dss_top}} {
    # The top and the flat hierarchy count their budgets from the registers
    # that the top's written constraints name, as the flat timing check and
    # the chip do.
    set ::written_references [written_references $::env(XT_REFERENCES)]
}
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "crosstalk: $level $corner $mode, constraints $sdc"

# Reference pins of the port budgets, as written back by the timer
write_sdc $stem.sdc
set references [dict create]
foreach line [split [read_file $stem.sdc] "\n"] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $references $name]} {
        puts "crosstalk: reference pin of $name: none"
        continue
    }
    foreach pin [dict keys [dict get $references $name]] {
        set object [sta::find_pin $pin]
        set early [get_property $object arrival_min_rise]
        set late  [get_property $object arrival_max_rise]
        puts [format "crosstalk: reference pin of %s: %s, clock arrival %.1f ps, mean of the registers %.1f ps" \
            $name $pin [expr {($early + $late) / 2}] [mean_clock_arrival $name]]
    }
}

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
# group, one worst path an endpoint, and the ends of the group's worst path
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
            dict set table $group [list INF 0.0 0 0 {}]
        }
        lassign [dict get $table $group] wns tns fails count worst
        if {$wns eq "INF" || $slack < $wns} {
            set wns $slack
            set worst [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
        }
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr fails
        }
        incr count
        dict set table $group [list $wns $tns $fails $count $worst]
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
# Stages of each failing group's worst path
# ----------------------------------------------------------------------------
# The check of the corner is followed (hold at FF, setup at SS and TT). The
# worst path of each group that fails in the judged state is reported pin by
# pin, and timed again in state plain through exactly the same pins and
# edges, so each stage's delay can be set against its own plain delay.
set stage_check [expr {$net_side eq "min" ? "hold" : "setup"}]

proc path_report {side args} {
    with_output_to_variable text {
        report_checks -path_delay $side {*}$args -format full_clock_expanded -fields {input_pins net} -digits 3
    }
    return $text
}

# Rows of a full_clock_expanded report: pins, nets and the check's terms,
# each in its section (launch up to the data arrival, capture up to the
# data required time). Any other line stops the check.
proc read_path {text} {
    set number {-?[0-9]+\.[0-9]+}
    set terms {{clock source latency} {clock network delay (propagated)} {clock network delay (ideal)}
               {input external delay} {output external delay} {clock uncertainty}
               {clock reconvergence pessimism} {library setup time} {library hold time}
               {clock gating setup time} {clock gating hold time} {data check setup time}
               {data check hold time} {time borrowed from endpoint} {time given to startpoint}}
    set rows {}
    set section launch
    set slack ""
    foreach line [split $text "\n"] {
        set line [string trimright $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\s*Delay\s+Time\s+Description$} $line]
            || [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner|Scene): } $line]
            || [regexp {^\s+\(.*\)$} $line]} {
            continue
        }
        if {[regexp "^\\s*($number)\\s+($number)\\s+(\\^|v)\\s+(\\S+) \\((\[^()\]+)\\)\$" $line \
                -> delay time edge pin cell]} {
            lappend rows [dict create kind pin section $section delay $delay \
                edge [expr {$edge eq "^" ? "rise" : "fall"}] pin $pin cell $cell]
        } elseif {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
            lappend rows [dict create kind net section $section net $net]
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(?:\[\\^v\]\\s+)?(.+)\$" $line -> delay time label]
                  && ($label in $terms || [regexp {^clock \S+ \((rise|fall) edge\)$} $label])} {
            lappend rows [dict create kind term section $section delay $delay label $label]
        } elseif {[regexp "^\\s*($number)\\s+data arrival time\$" $line]} {
            if {$section eq "launch"} {
                set section capture
            }
        } elseif {[regexp "^\\s*($number)\\s+data required time\$" $line]} {
            if {$section eq "capture"} {
                set section summary
            }
        } elseif {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
        } else {
            fail "unparsed line in a path report: '$line'"
        }
    }
    if {$slack eq "" || $section ne "summary"} {
        fail "incomplete path report:\n$text"
    }
    return [list $slack $rows]
}

# Pin rows with their part (launch, data, capture), network, net and
# driver: a cell output or input port drives the net named after it, and
# any other pin is a load of the net driven by the pin before it.
proc path_stages {rows} {
    set stages {}
    set terms {}
    set part launch
    set driver {}
    foreach row $rows {
        set section [dict get $row section]
        switch [dict get $row kind] {
            net {
                if {[llength $stages] > 0 && [dict get [lindex $stages end] net] eq ""} {
                    lset stages end [dict replace [lindex $stages end] net [dict get $row net]]
                }
            }
            term {
                lappend terms [dict replace $row part [expr {$section eq "capture" ? "capture" : $part}]]
                if {[dict get $row label] eq "input external delay"} {
                    set part data
                }
            }
            pin {
                set name [dict get $row pin]
                set pin [sta::find_pin $name]
                if {$pin eq "NULL" || $pin eq ""} {
                    fail "pin $name of a path report not found"
                }
                set clock [sta::is_clock $pin]
                if {$section eq "capture"} {
                    set part capture
                } elseif {$part eq "launch" && !$clock} {
                    set part data
                }
                set port [get_property $pin is_port]
                set drives [expr {$port ? [dict get $row cell] eq "in" : [get_property $pin direction] eq "output"}]
                if {$drives} {
                    set driver [driver_of $pin]
                    set net ""
                } elseif {[llength $stages] > 0 && [dict get [lindex $stages end] section] eq $section} {
                    set net [dict get [lindex $stages end] net]
                } else {
                    fail "no driver before $name in a path report"
                }
                lappend stages [dict merge $row [dict create part $part network [expr {$clock ? "clock" : "data"}] \
                    object $pin net $net driver $driver]]
            }
        }
    }
    foreach index [lsearch -all -exact [lmap stage $stages {dict get $stage net}] ""] {
        fail "no net after [dict get [lindex $stages $index] pin] in a path report"
    }
    return [list $stages $terms]
}

# Driver name, cell and placement (um) of a driving pin
proc driver_of {pin} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    if {[get_property $pin is_port]} {
        set box [[sta::sta_to_db_port [sta::sta_pin_to_port $pin]] getBBox]
        set name [get_full_name $pin]
        set cell port
    } else {
        set instance [get_property $pin instance]
        set box [[sta::sta_to_db_inst $instance] getBBox]
        set name [get_full_name $instance]
        set cell [get_property $instance ref_name]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
    return [list $name $cell $x $y [structure $x $y]]
}

# Floorplan of the top (specification, section 10.1): tile boxes,
# the bank column (the SRAMs beside the tile stack, so not the header
# store above it) and the tile rows from north to south. The flat layout
# has no tile instances, so its tiles are the boxes of their cells.
proc floorplan {} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set tiles [dict create]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        set box [$inst getBBox]
        set rect [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
                       [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
        if {[$master getName] eq "dss_tile" || [regexp {^u_tile_([0-9]+)/} $name]} {
            regexp {^u_tile_([0-9]+)} $name -> index
            if {[dict exists $tiles $index]} {
                lassign [dict get $tiles $index] x0 y0 x1 y1
                lassign $rect a0 b0 a1 b1
                set rect [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
            }
            dict set tiles $index $rect
        } elseif {[$master isBlock]} {
            lappend macros $rect
        }
    }
    if {[dict size $tiles] == 0} {
        return {}
    }
    set rows [lsort -real -decreasing -unique [lmap {index rect} $tiles {lindex $rect 1}]]
    set rows [lmap bottom $rows {
        set top [tcl::mathfunc::max {*}[lmap {index rect} $tiles {expr {[lindex $rect 1] == $bottom ? [lindex $rect 3] : [continue]}}]]
        list $bottom $top
    }]
    set south [lindex $rows end 0]
    set north [lindex $rows 0 1]
    set banks [lmap rect $macros {expr {[lindex $rect 3] > $south && [lindex $rect 1] < $north ? $rect : [continue]}}]
    if {$banks eq {}} {
        fail "no SRAM beside the tile stack"
    }
    set bank_box [list [tcl::mathfunc::min {*}[lmap rect $banks {lindex $rect 0}]] \
                       [tcl::mathfunc::min {*}[lmap rect $banks {lindex $rect 1}]] \
                       [tcl::mathfunc::max {*}[lmap rect $banks {lindex $rect 2}]] \
                       [tcl::mathfunc::max {*}[lmap rect $banks {lindex $rect 3}]]]
    set west [tcl::mathfunc::max {*}[lmap {index rect} $tiles {expr {[lindex $rect 2] <= [lindex $bank_box 0] ? [lindex $rect 2] : [continue]}}]]
    set east [tcl::mathfunc::min {*}[lmap {index rect} $tiles {expr {[lindex $rect 0] >= [lindex $bank_box 2] ? [lindex $rect 0] : [continue]}}]]
    return [dict create tiles $tiles rows $rows banks $bank_box west $west east $east]
}

proc structure {x y} {
    if {![info exists ::floorplan]} {
        set ::floorplan [floorplan]
    }
    if {$::floorplan eq {}} {
        return tile
    }
    dict for {index rect} [dict get $::floorplan tiles] {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return "tile $index"
        }
    }
    lassign [dict get $::floorplan banks] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return "bank column"
    }
    set rows [dict get $::floorplan rows]
    if {$y >= [lindex $rows 0 1]} {
        return "north strip"
    }
    if {$y <= [lindex $rows end 0]} {
        return "south strip"
    }
    if {$x > [dict get $::floorplan west] && $x < $x0} {
        return "west strip"
    }
    if {$x > $x1 && $x < [dict get $::floorplan east]} {
        return "east strip"
    }
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
        if {$y < [lindex $rows $index 0] && $y > [lindex $rows [expr {$index + 1}] 1]} {
            return "channel $index"
        }
    }
    return "tile row edge"
}

# Worst path of each failing group in the judged state, as report rows
proc failing_paths {table side} {
    set paths [dict create]
    foreach group $::group_order {
        if {![dict exists $table $group]} {
            continue
        }
        lassign [dict get $table $group] wns tns fails count worst
        if {$wns >= 0} {
            continue
        }
        lassign $worst start end
        lassign [read_path [path_report $side -from $start -to $end]] slack rows
        if {abs($slack - $wns) > 0.01} {
            fail "worst $group path reads $slack ps alone against $wns ps in the group"
        }
        dict set paths $group [list $slack $rows]
    }
    return $paths
}

# The same path in the current state: same start, pins, edges and end
proc path_again {side stages} {
    set launch [lmap stage $stages {expr {[dict get $stage part] eq "launch" ? $stage : [continue]}}]
    set data   [lmap stage $stages {expr {[dict get $stage part] eq "data" ? $stage : [continue]}}]
    if {[llength $data] < 2} {
        fail "a data path of fewer than two pins"
    }
    set first [lindex $data 0]
    if {[get_property [dict get $first object] is_port]} {
        set args [list -[dict get $first edge]_from [dict get $first object]]
        set through [lrange $data 1 end-1]
    } elseif {$launch ne {}} {
        set args [list -from [dict get [lindex $launch end] object]]
        set through [lrange $data 0 end-1]
    } else {
        fail "no startpoint before [dict get $first pin]"
    }
    foreach stage $through {
        lappend args -[dict get $stage edge]_through [dict get $stage object]
    }
    set last [lindex $data end]
    lappend args -[dict get $last edge]_to [dict get $last object]
    return [read_path [path_report $side {*}$args]]
}

# Fixed-width table: a header and rows of equal length; numbers right-aligned
proc table_lines {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set lines {}
    foreach row [linsert $rows 0 $header] {
        set cells {}
        foreach width $widths cell $row {
            lappend cells [format [expr {[string is double -strict $cell] ? "%${width}s" : "%-${width}s"}] $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    return $lines
}

# ----------------------------------------------------------------------------
# States
# ----------------------------------------------------------------------------
set groups_file [open $stem.groups.rpt w]
puts $groups_file [format "%-8s %-8s %-6s %-6s %-6s %-13s %10s %12s %7s %8s" \
    level state corner mode check group wns tns failing timed]
set negative {}
set delays [dict create]
set stage_paths [dict create]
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
        if {$state eq $judge && $check eq $stage_check} {
            set stage_paths [failing_paths $table $side]
        }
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
# Stages of the failing groups, plain against the judged state
# ----------------------------------------------------------------------------
# A positive delta is a later edge. The slack effect counts it against the
# check: launch and data later cost setup slack and add hold slack, and the
# capture side the other way round.
proc effect {part delta} {
    set sign [expr {$part eq "capture" ? 1 : -1}]
    if {$::stage_check eq "hold"} {
        set sign [expr {-$sign}]
    }
    return [expr {$sign * $delta}]
}

if {$judge in $states} {
    set stage_side [expr {$stage_check eq "hold" ? "min" : "max"}]
    xt_state plain
    set channel [open $stem.stages.rpt w]
    puts $channel "# $level $corner $mode $stage_check: worst path of each group that fails in state $judge,"
    puts $channel "# stage by stage, against state plain through the same pins and edges. Delays in ps, a"
    puts $channel "# positive delta is later. Driver: the cell or port that drives the stage's net, placed"
    puts $channel "# at its centre (um)."
    dict for {clock pins} $references {
        puts $channel "reference pin of $clock: [join [dict keys $pins] {, }]"
    }
    if {[dict size $stage_paths] == 0} {
        puts $channel "\nNo group fails $stage_check in state $judge."
    }
    set part_names {launch "launch clock" data data capture "capture clock"}
    dict for {group found} $stage_paths {
        lassign $found coupled_slack coupled_rows
        lassign [path_stages $coupled_rows] coupled_stages coupled_terms
        lassign [path_again $stage_side $coupled_stages] plain_slack plain_rows
        lassign [path_stages $plain_rows] plain_stages plain_terms
        set coupled_keys [lmap stage $coupled_stages {list [dict get $stage part] [dict get $stage pin] [dict get $stage edge]}]
        set plain_keys   [lmap stage $plain_stages {list [dict get $stage part] [dict get $stage pin] [dict get $stage edge]}]
        if {$coupled_keys ne $plain_keys} {
            fail "the worst $group path takes other pins in state plain"
        }
        set coupled_labels [lmap term $coupled_terms {list [dict get $term part] [dict get $term label]}]
        set plain_labels   [lmap term $plain_terms {list [dict get $term part] [dict get $term label]}]
        if {$coupled_labels ne $plain_labels} {
            fail "the worst $group path has other check terms in state plain"
        }

        set sums {launch 0.0 data 0.0 capture 0.0 terms 0.0}
        set effects {launch 0.0 data 0.0 capture 0.0 terms 0.0}
        set net_deltas [dict create]
        set rows {}
        foreach coupled $coupled_stages plain $plain_stages {
            set part [dict get $coupled part]
            set delta [expr {[dict get $coupled delay] - [dict get $plain delay]}]
            dict set sums $part [expr {[dict get $sums $part] + $delta}]
            dict set effects $part [expr {[dict get $effects $part] + [effect $part $delta]}]
            lassign [dict get $coupled driver] driver cell x y place
            set key [list $part [dict get $coupled net] $driver $cell $place]
            dict set net_deltas $key [expr {([dict exists $net_deltas $key] ? [dict get $net_deltas $key] : 0.0) + $delta}]
            lappend rows [list [dict get $part_names $part] [dict get $coupled network] [dict get $coupled pin] \
                [dict get $coupled edge] [format %.2f [dict get $plain delay]] [format %.2f [dict get $coupled delay]] \
                [format %+.2f $delta] [dict get $coupled net] $driver $cell [format %.1f $x] [format %.1f $y] $place]
        }
        set term_rows {}
        foreach coupled $coupled_terms plain $plain_terms {
            set part [dict get $coupled part]
            set delta [expr {[dict get $coupled delay] - [dict get $plain delay]}]
            dict set sums terms [expr {[dict get $sums terms] + $delta}]
            dict set effects terms [expr {[dict get $effects terms] + [effect $part $delta]}]
            lappend term_rows [list [dict get $part_names $part] [dict get $coupled label] \
                [format %.2f [dict get $plain delay]] [format %.2f [dict get $coupled delay]] [format %+.2f $delta]]
        }

        puts $channel "\n[string repeat = 78]\n$group\n[string repeat = 78]"
        set data_pins [lmap key $coupled_keys {expr {[lindex $key 0] eq "data" ? [lindex $key 1] : [continue]}}]
        set launch_pins [lmap key $coupled_keys {expr {[lindex $key 0] eq "launch" ? [lindex $key 1] : [continue]}}]
        set first [lindex $data_pins 0]
        puts $channel [format "%-12s %s" startpoint [expr {[get_property [sta::find_pin $first] is_port] ? $first : [lindex $launch_pins end]}]]
        puts $channel [format "%-12s %s" endpoint [lindex $data_pins end]]
        puts $channel [format "%-12s plain %.2f, $judge %.2f, change %+.2f" slack $plain_slack $coupled_slack \
            [expr {$coupled_slack - $plain_slack}]]
        puts $channel ""
        puts $channel [join [table_lines [list part network pin edge plain $judge delta net driver cell x y structure] $rows] "\n"]
        puts $channel ""
        puts $channel [join [table_lines [list part "check term" plain $judge delta] $term_rows] "\n"]
        puts $channel ""
        set part_rows {}
        foreach part {launch data capture terms} {
            lappend part_rows [list [expr {$part eq "terms" ? "check terms" : [dict get $part_names $part]}] \
                [format %+.2f [dict get $sums $part]] [format %+.2f [dict get $effects $part]]]
        }
        set total [tcl::mathop::+ {*}[dict values $effects]]
        lappend part_rows [list total "" [format %+.2f $total]]
        puts $channel [join [table_lines {part "delay delta" "slack effect"} $part_rows] "\n"]
        set measured [expr {$coupled_slack - $plain_slack}]
        if {abs($total - $measured) > 0.05 + 0.002 * [llength $rows]} {
            fail "the $group path's stage deltas sum to [format %.2f $total] ps of slack against [format %.2f $measured] ps"
        }
        puts $channel ""
        set nets [lsort -real -decreasing -index 0 [lmap {key delta} $net_deltas {list [expr {abs($delta)}] $delta {*}$key}]]
        set nets [lmap entry $nets {expr {[lindex $entry 0] >= 0.005 ? $entry : [continue]}}]
        set net_rows [lmap entry [lrange $nets 0 4] {
            lassign $entry size delta part net driver cell place
            list [dict get $part_names $part] $net [format %+.2f $delta] $driver $cell $place
        }]
        if {$net_rows eq {}} {
            puts $channel "No net of this path changes its delay."
        } else {
            puts $channel "Nets of the largest delta (the driving arc and the wire summed):"
            puts $channel [join [table_lines {part net delta driver cell structure} $net_rows] "\n"]
        }
    }
    close $channel
    puts [read_file $stem.stages.rpt]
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
