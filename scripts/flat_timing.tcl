# ============================================================================
# flat_timing.tcl   Flat timing of the top with its tiles linked
# ============================================================================

set corner     $::env(FLAT_CORNER)
set out_dir    $::env(FLAT_OUT)
set macro_libs $::env(FLAT_MACRO_LIBS)
set_thread_count $::env(FLOW_THREADS)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------------
# A level that has no extracted parasitics yet gets estimates from its
# placed database, in a session of its own, with the wire model of the
# level's own placement.
if {[info exists ::env(FLAT_ESTIMATE)]} {
    set design $::env(FLAT_ESTIMATE)
    source flow/$design/setup.tcl

    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(FLAT_MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(LIBS_$corner) $macro_libs] {
        read_liberty $lib
    }
    read_db $::env(FLAT_LAYOUT)

    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists estimate_layers]} {
        set_wire_rc -signal -layers $estimate_layers
    }
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    puts "flat: estimated parasitics of $design written to $::env(FLAT_SPEF)"
    exit 0
}

# ----------------------------------------------------------------------------
# Both levels, linked with every tile as its netlist
# ----------------------------------------------------------------------------
# No LEF is read, so the design is linked from Liberty and the tile's
# Verilog. The hierarchy is kept for the tile parasitics and the boundary
# reports.
set mode $::env(FLAT_MODE)
foreach lib [concat $::env(LIBS_$corner) $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier dss_top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == dss_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
    puts "FAIL flat: [llength $tiles] tile instances linked, 8 expected"
    exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
puts "flat: top parasitics $::env(FLAT_TOP_SPEF)"
puts "flat: tile parasitics $::env(FLAT_TILE_SPEF), on [join $tiles {, }]"

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# FLAT_CLK_PERIOD replaces the functional clk period (ps) through a copy of
# the constraints, to show that a missed clock fails this check.
set sdc constraints/dss_top.$mode.sdc
if {$mode eq "func" && [info exists ::env(FLAT_CLK_PERIOD)] && $::env(FLAT_CLK_PERIOD) ne ""} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set count [regsub {(create_clock -name clk\s+-period)\s+\S+} $text "\\1 $::env(FLAT_CLK_PERIOD)" text]
    if {$count != 1} {
        puts "FAIL flat: no clk period to replace in $sdc"
        exit 1
    }
    set sdc $out_dir/dss_top.func.period.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
    puts "flat: clk period of the func mode set to $::env(FLAT_CLK_PERIOD) ps"
}
# Behind a built tree the port budgets count from the registers that the
# top's written constraints of the mode name (FLAT_REFERENCES): the chip is
# given those, with the slow corner's register for -max budgets and the fast
# corner's for -min, at every corner. Picked here instead, the register
# nearest the mean would be one of all the tiles' registers too, which
# neither the top's sign-off nor the chip counts from.
if {$::env(FLAT_PROPAGATED)} {
    source flow/lib/design.tcl
    set ::clock_tree_built 1
    set ::written_references [written_references $::env(FLAT_REFERENCES)]
    dict for {clock sides} $::written_references {
        dict for {side pin} $sides {
            puts "flat: $clock -$side budgets from $pin ($::env(FLAT_REFERENCES))"
        }
    }
    budgets_per_corner on
    set failed [catch {read_sdc $sdc} message options]
    budgets_per_corner off
    if {$failed} {
        return -options $options $message
    }
} else {
    read_sdc $sdc
}

if {$::env(FLAT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
    puts "flat: clocks propagated through both levels' trees"
} else {
    puts "flat: ideal clocks, since the top has no clock tree at this stage"
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The top's tree is built against the tiles' views, whose clock pins carry
# the tiles' own insertion. Here both trees are timed through, so the mean
# arrival at the top's registers and at each tile's registers shows how well
# the two levels meet.
proc mean_and_span {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]
}

if {$::env(FLAT_PROPAGATED)} {
    set arrivals [dict create]
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set group [expr {[regexp {^(u_tile_[0-7])/} $name -> tile] ? $tile : "top"}]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts "FAIL flat: no clock arrival at $name"
            exit 1
        }
        dict lappend arrivals $group $arrival
    }
    set channel [open $out_dir/clock_${corner}_$mode.rpt w]
    puts $channel [format "%-8s %6s %8s %8s %8s" registers count mean min max]
    foreach group [lsort [dict keys $arrivals]] {
        set values [dict get $arrivals $group]
        puts $channel [format "%-8s %6d %8.1f %8.1f %8.1f" $group [llength $values] {*}[mean_and_span $values]]
    }
    close $channel
    puts "flat: clk arrivals at the registers, $corner $mode (ps)"
    puts [read [set channel [open $out_dir/clock_${corner}_$mode.rpt]]]
    close $channel
}

# ----------------------------------------------------------------------------
# Slack and boundary paths
# ----------------------------------------------------------------------------
proc slack_of {command} {
    with_output_to_variable text {
        eval $command -digits 2
    }
    if {![regexp {(-?[0-9.]+|INF|-INF)\s*$} [string trim $text] -> value]} {
        error "unread slack report: $text"
    }
    return $value
}

set tile_inputs  [get_pins -of_objects [get_cells $tiles] -filter "direction == input"]
set tile_outputs [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]

set summary $out_dir/summary_${corner}_$mode.rpt
set paths   $out_dir/paths_${corner}_$mode.rpt
close [open $paths w]
set lines [list [format "%-6s %-6s %-6s %10s %12s %14s %14s" corner mode check wns tns into_tile out_of_tile]]
set negative 0

foreach {check side} {setup max hold min} {
    set wns [slack_of "report_worst_slack -$side"]
    set tns [slack_of "report_tns -$side"]
    set channel [open $paths a]
    puts $channel "# $corner $mode $check, worst paths"
    close $channel
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 2 >> $paths

    set boundary {}
    foreach {direction pins} [list into $tile_inputs out_of $tile_outputs] {
        with_output_to_variable text {
            report_checks -through $pins -path_delay $side -format slack_only -digits 2
        }
        set worst INF
        foreach {- value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
            if {$worst eq "INF" || $value < $worst} {
                set worst $value
            }
        }
        lappend boundary $worst
        set channel [open $paths a]
        puts $channel "# $corner $mode $check, worst paths $direction the tiles"
        close $channel
        report_checks -through $pins -path_delay $side -group_path_count 5 \
            -fields {slew cap fanout} -digits 2 >> $paths
    }
    lappend lines [format "%-6s %-6s %-6s %10s %12s %14s %14s" $corner $mode $check $wns $tns {*}$boundary]
    foreach value [concat $wns $boundary] {
        if {$value ne "INF" && $value < 0} {
            set negative 1
        }
    }
}

set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$negative} {
    puts "FAIL flat timing $corner $mode: negative slack (ps)"
    exit 1
}
puts "PASS flat timing $corner $mode"
