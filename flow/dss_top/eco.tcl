# ============================================================================
# eco.tcl   dss_top repair on the routed database
# ============================================================================
# Setup and hold are repaired on extracted wires, where the route stage saw
# only global routes and repaired setup without buffers. The nets that the
# router left in violations lose their wires and are routed again with the
# nets that the repair touched.

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl
source flow/dss_top/corners.tcl
source flow/dss_top/clocktree.tcl

# Setup aims a little past zero, in ps. Hold is repaired up to
# eco_hold_margin at the ends under it, and a round passes only with hold at
# that much or more. Repaired where it failed only (a margin of -0.5 ps),
# release 1.3's top left the last round's port-register moves to decide its
# margin, and sign-off read +0.44 ps at the fast corner (run 040). Sign-off
# picks the budgets' reference register on its own extraction and read hold
# 2.8 and 3.9 ps under the flow's in two trial builds of run 042, so the
# margin is 10 ps for at least 4 ps at sign-off. The ends above the margin
# get no padding (the settings file gives the repair that option).
set eco_setup_margin 25
set eco_hold_margin  10
set eco_rounds       3

# Sign-off's extraction read a port path 21 ps slower than the flow's (run
# 029's trial build), so a database passes through only with this much setup
# slack on the flow's own extraction.
set eco_pass_setup   20

# Sign-off read the slew at a port buffer's input 7% over the flow's
# extraction (321.2 against 299.5 ps, run 030) and the port registers'
# spread a third wider (65.0 against 49.2 ps), so both are held here with
# room: slew within 90% of each limit, port registers within port_skew_aim
# of their mean.
set eco_slew_aim     10

set_thread_count $threads
load_corners $repair_corners $build_dir/5_route.odb
stage_hooks

# The budgets' reference registers are taken on the route stage's extracted
# wires, as in sign-off.
if {[file exists $build_dir/5_route.spef]} {
    foreach corner $repair_corners {
        read_spef -corner $corner $build_dir/5_route.spef
    }
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(DONT_USE_CELLS) $weak_repeaters]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Timing on extracted wires before the repair
# ----------------------------------------------------------------------------
# The route stage's SPEF is read, not made again here.
if {[file exists $build_dir/5_route.spef]} {
    foreach corner $repair_corners {
        read_spef -corner $corner $build_dir/5_route.spef
    }
} else {
    puts "eco: the route stage left router faults and no SPEF; timing on global routes"
    estimate_parasitics -global_routing
}
report_corners $repair_corners $build_dir/5_eco.before
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
# The test controls are held by case analysis, so the timer gives their nets
# no slew; sign-off judges them all the same. They are counted and repaired
# with the case analysis lifted (run 029's trial build: 358 ps at a tile's
# scan_mode pin).
set test_controls [get_ports $test_control_ports]
proc slew_faults {} {
    unset_case_analysis $::test_controls
    with_output_to_variable text {
        report_check_types -max_slew -max_count 1000 -digits 1
    }
    set_case_analysis 0 $::test_controls
    set count 0
    set rows 0
    set ::slew_pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
            incr rows
            if {$slew > (1.0 - $::eco_slew_aim / 100.0) * $limit} {
                puts [format "eco: slew %.1f ps at %s against %.1f" $slew $pin $limit]
                lappend ::slew_pins $pin
                incr count
            }
        }
    }
    if {!$rows} {
        error "eco: no slew rows in the timer's report"
    }
    return $count
}
set slew_before  [slew_faults]
set load_before  [sta::max_capacitance_violation_count]
puts "eco: $slew_before pins over $eco_slew_aim% inside their slew limit and $load_before over their load limit"
set block [ord::get_db_block]
set port_pins [port_registers $block [concat $clock_ports $test_control_ports]]
file delete -force $build_dir/5_eco.port_skew.rpt
set skew_before [report_port_skew $port_pins $port_skew_aim $build_dir/5_eco.port_skew.rpt]

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
# Each net that a router report names gives up its wires.
proc violation_nets {report_path} {
    set names {}
    set report [open $report_path]
    foreach line [split [read $report] \n] {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {[lsearch -exact $names $name] < 0} {
                lappend names $name
            }
        }
    }
    close $report
    return $names
}

proc rip_violations {report_path} {
    set ripped {}
    set report [open $report_path]
    foreach line [split [read $report] \n] {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$::block findNet $name]
            if {$net eq "NULL" || [lsearch -exact $ripped $name] >= 0} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend ripped $name
        }
    }
    close $report
    puts "eco: [llength $ripped] nets in router violations lose their wires: [lrange $ripped 0 9]"
    return $ripped
}
set ripped [rip_violations $build_dir/5_route.drc.rpt]

# A net over its slew limit whose wire runs more than detour_ratio times the
# span of its pins also gives up its wire. In trial 1.6 of run 044 two
# return-bus nets left the crowded west end of their channel through another
# channel on M7 (325.6 um of wire for 73.8 um of span, and 274.7 um for
# 138.0 um); the repair buffered them at the fence, the router kept the
# detour, and both stayed over 320 ps after three rounds.
set detour_ratio 2.0
proc rip_detours {pins} {
    set ripped {}
    foreach pin $pins {
        if {[catch {get_full_name [get_nets -of_objects [get_pins $pin]]} name]} {
            puts "eco: no net found at $pin, its wire stays"
            continue
        }
        set net [$::block findNet $name]
        if {$net eq "NULL" || [lsearch -exact $ripped [$net getName]] >= 0} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$net getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / 1000.0}]
        set length [expr {[odb::dbWire_getLength $wire] / 1000.0}]
        if {$length <= $::detour_ratio * $span + 10.0} continue
        odb::dbWire_destroy $wire
        puts [format "eco: %s loses its detour, %.1f um of wire for %.1f um of span" [$net getName] $length $span]
        lappend ripped [$net getName]
    }
    return $ripped
}

# A routed database that meets setup, hold, slew and load limits and has no
# router violation passes through unchanged.
if {$setup_before >= $eco_pass_setup && $hold_before >= $eco_hold_margin && !$slew_before && !$load_before && ![llength $ripped]
    && $skew_before <= $port_skew_aim} {
    puts [format "eco: setup %.1f ps and hold %.1f ps met, nothing to repair" $setup_before $hold_before]
    foreach suffix {odb def v spef} {
        file copy -force $build_dir/5_route.$suffix $build_dir/5_eco.$suffix
    }
    foreach suffix {summary.rpt setup.rpt hold_ss.rpt hold_ff.rpt} {
        file copy -force $build_dir/5_eco.before.$suffix $build_dir/5_eco.$suffix
    }
    exit
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# The return-bus stages are fenced for placement only. On extracted wires
# their rb_in paths still need hold cells, which found no room inside the
# fences (run 021), so the fences go and the cells stand beside them.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Setup may buffer here: the worst late paths left by the route stage are
# long wires (ports to the far beat copy, chain ends to scan_out ports, cut
# controls to the far tiles). Slew is repaired first: on extracted wires two
# lane-field pins of the far tiles came 15 ps over the tile's 320 ps limit
# (run 025). Each round routes what it changed and is judged on a new
# extraction; a round can leave a detoured wire over its slew limit, as the
# first round did on two return-bus nets of run 026's trial build, so the
# next one repairs what is left.
# Port registers further than port_skew_aim from their mean move within
# their branch; a move that the next extraction finds worse goes back.
set skew $skew_before
set moves {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {$round > 1} {
        rip_violations $build_dir/5_eco.drc.rpt
    }
    rip_detours $::slew_pins
    global_route -start_incremental
    if {[llength $moves]} {
        puts "eco: round $round put back [undo_worse_moves $block $moves $port_pins] port-register moves"
        set moves {}
    }
    if {$skew > $port_skew_aim} {
        set moves [repair_port_skew $block $port_pins $port_skew_aim $port_skew_reach $port_skew_slew $port_skew_net_moves \
            $clock_wire_delay $port_skew_buffer $port_skew_buffer_delay]
        puts "eco: round $round moved [llength $moves] port registers or their leaves"
        global_connect
    }
    unset_case_analysis $test_controls
    repair_design -slew_margin $slew_margin -cap_margin $load_margin
    set_case_analysis 0 $test_controls
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}[hold_repair_options eco]
    set_dont_use $hold_cells
    detailed_placement
    check_legal_placement
    global_route -end_incremental -allow_congestion

    detailed_route -output_drc $build_dir/5_eco.drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

    set faults [llength [violation_nets $build_dir/5_eco.drc.rpt]]
    if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
        puts "eco: round $round left router faults, no extraction: $message"
        continue
    }
    write_spef $build_dir/5_eco.spef
    foreach corner $repair_corners {
        read_spef -corner $corner $build_dir/5_eco.spef
    }
    report_corners $repair_corners $build_dir/5_eco
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set slew  [slew_faults]
    set load  [sta::max_capacitance_violation_count]
    set skew  [report_port_skew $port_pins $port_skew_aim $build_dir/5_eco.port_skew.rpt]
    puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d slew and %d load faults, %d router faults, port skew %.1f ps" \
        $round $setup $hold $slew $load $faults $skew]
    if {$setup >= 0 && $hold >= $eco_hold_margin && !$slew && !$load && !$faults && $skew <= $port_skew_aim} break
}

# Slew passes
# A round's routing can detour other nets of a crowded channel end: in the
# rebuilt trial 1.6 the second round left no slew fault, and the third,
# which put one hold cell in, left two new detoured nets over the limit. The
# nets over their slew limit are then buffered and routed again without
# timing repair, until none is left.
set slew_passes 2
for {set pass 1} {$pass <= $slew_passes && $slew} {incr pass} {
    rip_detours $::slew_pins
    global_route -start_incremental
    unset_case_analysis $test_controls
    repair_design -slew_margin $slew_margin -cap_margin $load_margin
    set_case_analysis 0 $test_controls
    detailed_placement
    check_legal_placement
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $build_dir/5_eco.drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
    set faults [llength [violation_nets $build_dir/5_eco.drc.rpt]]
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/5_eco.spef
    foreach corner $repair_corners {
        read_spef -corner $corner $build_dir/5_eco.spef
    }
    report_corners $repair_corners $build_dir/5_eco
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set slew  [slew_faults]
    set load  [sta::max_capacitance_violation_count]
    puts [format "eco: slew pass %d, setup %.1f ps, hold %.1f ps, %d slew and %d load faults, %d router faults" \
        $pass $setup $hold $slew $load $faults]
}

report_memory_arrivals $block $memory_masters $memory_clock_pin $memory_clock_lead $build_dir/5_eco.memory.rpt

set antennas [check_antennas -report_file $build_dir/5_eco.antenna.rpt]
puts "antenna: $antennas nets over the ratio"

# Extraction leaves the routed shapes as they are: a DEF written before and
# after it matched byte for byte (run 026).
save_stage $build_dir/5_eco
