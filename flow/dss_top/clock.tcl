# ============================================================================
# clock.tcl   dss_top clock tree, port buffers and timing repair
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl
source flow/dss_top/corners.tcl

set_thread_count $threads
load_corners $repair_corners $build_dir/4_groute.odb
stage_hooks
read_constraints $sdc_func
set_dont_use [concat $::env(DONT_USE_CELLS) $weak_repeaters]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layers $estimate_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on one macro tree with the tiles, ahead
# of the registers that read them. Their clock pins are taken off here and
# hung on the register tree once it is built.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $memory_masters} {
        set pin [$inst findITerm $memory_clock_pin]
        lappend memories [list $inst [$pin getNet]]
        $pin disconnect
    }
}
puts "clock: [llength $memories] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The platform prices clock wire at the M2 to M3 average; the trunks run on
# M5 and above. The tiles' clock pins carry their internal latency in their
# views, which the tree balances against the top's registers. Only the root
# nets take the double-spaced rule, which leaves the crowded strips beside
# the tiles more of their M4 and M6 tracks.
set_wire_rc -clock -layer M5

# The clk port stands at the south edge under the spine. Fed from it alone,
# the tree builder took its first branch 186 um north of the port and sent
# the south half of the die back down from there: one level more and about
# 55 ps more insertion than release 1.2's tree, with the same registers
# (run 042). A root buffer of the design's own, hung on the port ahead of
# the tree, is split by region by the builder, which then builds each half
# from its own copy: 373 against 442 ps to the ungated registers on the
# same placement, 11 levels against 14.
set clock_port_net [[$block findBTerm clk] getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clk_root]
set clock_root_net [odb::dbNet_create $block clk_root_net]
$clock_root_net setSigType CLOCK
foreach iterm [$clock_port_net getITerms] {
    $iterm disconnect
    $iterm connect $clock_root_net
}
[$root_buffer findITerm A] connect $clock_port_net
[$root_buffer findITerm Y] connect $clock_root_net
set port_box [[$block findBTerm clk] getBBox]
$root_buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + round($halo_y * [$block getDbUnitsPerMicron])}]
$root_buffer setPlacementStatus PLACED
detailed_placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -apply_ndr root_only
detailed_placement
check_legal_placement

# ----------------------------------------------------------------------------
# Tree nets and arrivals
# ----------------------------------------------------------------------------
# The nets of the ungated tree are those reached from the clock port through
# buffers only. Arrivals are read at the slow corner on placement estimates.
source flow/dss_top/clocktree.tcl

proc net_arrival {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0.0
    }
    pin_arrival $driver
}

proc net_origin {net} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        return [[$driver getInst] getLocation]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Registers, gates and their clock arrivals under a net of the tree
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match {ICG*} [$master getName]]} {
            lappend sinks $iterm
        } elseif {[string match {BUF*} [$master getName]] || [string match {ICG*} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[sinks_below [$output getNet]]
                }
            }
        }
    }
    return $sinks
}

# The tree net near a point whose arrival, plus the wire to the point and an
# optional buffer, comes nearest a target time
proc net_for_arrival {nets x y target extra {reach ""}} {
    if {$reach eq ""} {
        set reach $::clock_reach
    }
    set best ""
    set best_cost 1e18
    foreach net $nets {
        if {[info exists ::hung($net)] && $::hung($net) >= $::hang_net_limit} continue
        lassign [net_origin $net] net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($::dbu)}]
        if {$distance > $reach} continue
        set arrival [expr {$::net_arrivals($net) + $extra + $::clock_wire_delay * $distance}]
        set cost [expr {abs($arrival - $target) + 0.1 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# Clock arrival at the slow corner of each group of clock pins
proc report_clock_groups {path} {
    set groups [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name eq "dss_tile"} {
            dict lappend groups "tile clock pins" [$inst findITerm clk]
        } elseif {$name in $::memory_masters} {
            dict lappend groups "SRAM clock pins" [$inst findITerm $::memory_clock_pin]
        } elseif {[string match {ICG*} $name]} {
            # A spare clock gate's clock pin is tied, off the tree
            if {[string match spare_* [$inst getName]]} continue
            dict lappend groups "clock gates" [$inst findITerm CLK]
        } elseif {[$master isSequential]} {
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set gated 0
            while {![llength [$net getBTerms]]} {
                set driver [net_driver $net]
                if {$driver eq ""} break
                set driver_inst [$driver getInst]
                set driver_master [[$driver_inst getMaster] getName]
                if {[string match {ICG*} $driver_master]} {
                    set gated 1
                    set net [[$driver_inst findITerm CLK] getNet]
                } elseif {[string match {BUF*} $driver_master]} {
                    set net [[$driver_inst findITerm A] getNet]
                } else {
                    break
                }
            }
            set root [lindex [$net getBTerms] 0]
            if {$root ne "" && [$root getName] eq "hclk"} {
                dict lappend groups "hclk registers" $iterm
            } else {
                dict lappend groups [expr {$gated ? "gated registers" : "ungated registers"}] $iterm
            }
        }
    }
    set report [open $path w]
    puts $report [format "%-20s %6s %8s %8s %8s" group pins min mean max]
    dict for {group iterms} $groups {
        set values {}
        foreach iterm $iterms {
            if {[catch {lappend values [pin_arrival $iterm]}]} continue
        }
        if {![llength $values]} continue
        set values [lsort -real $values]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        puts $report [format "%-20s %6d %8.1f %8.1f %8.1f" $group [llength $values] [lindex $values 0] \
            [expr {$sum / [llength $values]}] [lindex $values end]]
    }
    close $report
    puts [read_file $path]
}

# Arrivals are read with the platform's wire values, as the repairs after
# the tree read them. With the M6 and M7 estimate of the placement stages
# the SRAMs' own clock wires read 7 to 86 ps faster than at the repairs,
# which then took 3,579 hold cells instead of 2,044 (trial builds of run
# 044).
set dbu [$block getDbUnitsPerMicron]
set clock_root [[$block findBTerm clk] getNet]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set tree_nets [ungated_tree $clock_root]
foreach net $tree_nets {
    set net_arrivals($net) [net_arrival $net]
}

# Registers on ungated leaves set the reference time
set ungated_sinks {}
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match {ICG*} [$master getName]]} {
            lappend ungated_sinks $iterm
        }
    }
}
set register_arrival [mean_arrival $ungated_sinks]
puts [format "clock: %d ungated register clock pins at %.1f ps on average" \
    [llength $ungated_sinks] $register_arrival]
report_clock_groups $build_dir/4_cts.latency_built.rpt

# ----------------------------------------------------------------------------
# Gated branches and SRAM clock pins
# ----------------------------------------------------------------------------
# The gated registers take most of the ports and the return bus, whose hold
# is counted from the mean register arrival, and the SRAMs hold their inputs
# 55 ps after the edge. Hung on leaves, the banks came 75 ps after the
# registers at the slow corner and the gated branches up to 40 ps after them
# at the fast corner, which took 2,295 and about 5,300 hold cells (run 021).
# Each SRAM is hung on a buffer of its own fed from the net that clocks it
# memory_clock_lead ahead of the registers, and, where gate_passes asks for
# it, each gate on the tree net that brings its registers a little ahead of
# the ungated ones. A net takes at most hang_net_limit of these pins.
# Further gate passes correct each choice by the arrival that it gave.
set moves {}
foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set sinks [sinks_below [$output getNet]]
    if {[lsearch -exact $tree_nets [$clock_pin getNet]] < 0 || ![llength $sinks]} continue
    set late [expr {[mean_arrival $sinks] - $register_arrival}]
    set aim [expr {[pin_arrival $clock_pin] - $late - $gate_lead}]
    lappend moves [list $inst $clock_pin $sinks [expr {$register_arrival - $gate_lead}] $aim]
}

# Each SRAM gets a buffer of its own at its clock pin. Aimed by the wire
# and buffer estimates alone (net arrival, 0.2 ps a micron, 20 ps for the
# buffer), the SRAMs of release 1.4 landed 3 ps early to 108 ps late
# against their aim of 313 ps at the slow corner (run 044): the estimate
# leaves out the buffer's load at the macro's clock pin and the wire on
# the leaf's layers. Each buffer stands within memory_stub um of the
# driver of the net that feeds it and drives the wire to its SRAM itself:
# at the SRAM's pin, the wire from a trunk net slowed every register below
# that net, and the port registers spread to 31.4 ps from their mean on
# the route stage's extraction (a trial build of run 044). The step
# therefore times its choice. In each round the
# memory_candidates tree nets whose estimate, corrected by the mean error
# of the nets timed so far, comes nearest the aim are each tried on the
# buffer's input and the arrival at the SRAM's clock pin is read; the
# nearest wins. Rounds stop once one comes within memory_tolerance; the
# last round takes nets at any distance. Ranked by the plain estimate, ten
# of the thirteen SRAMs came 25 to 44 ps late after twelve nets each (a
# trial build of run 044).
proc memory_trial {input pin net} {
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }

    # The output net is joined again too, so that its wire is estimated
    # from where the buffer now stands.
    set output [[$input getInst] findITerm Y]
    set output_net [$output getNet]
    $output disconnect
    lassign [net_origin $net] net_x net_y
    lassign [iterm_point $pin] pin_x pin_y
    set distance [expr {abs($pin_x - $net_x) + abs($pin_y - $net_y)}]
    set share [expr {$distance > 0 ? min(1.0, $::memory_stub * $::dbu / double($distance)) : 0.0}]
    [$input getInst] setLocation [expr {round($net_x + $share * ($pin_x - $net_x))}] \
        [expr {round($net_y + $share * ($pin_y - $net_y))}]
    detailed_placement
    $output connect $output_net
    $input connect $net
    estimate_parasitics -placement
    return [pin_arrival $pin]
}

# A net that clocks a tile keeps its load: an SRAM hung on a tile's leaf
# moves the clock of every register in that tile.
proc clocks_block {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Tree nets within reach that may take a pin, each with its estimated
# arrival at a point
proc memory_estimates {nets x y reach} {
    set estimates {}
    foreach net $nets {
        if {[info exists ::hung($net)] && $::hung($net) >= $::hang_net_limit} continue
        if {[clocks_block $net]} continue
        lassign [net_origin $net] net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($::dbu)}]
        if {$distance > $reach} continue
        lappend estimates [list $net [expr {$::net_arrivals($net) + $::clock_wire_delay * $distance}]]
    }
    return $estimates
}

set target [expr {$register_arrival - $memory_clock_lead}]
foreach entry $memories {
    lassign $entry inst root
    set pin [$inst findITerm $memory_clock_pin]
    set name [string map {. _ / _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] clkbuf_$name]
    set buffer_net [odb::dbNet_create $block clknet_$name]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net
    set box [$pin getBBox]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {[$box xMin] + $side * round(($halo_x + $pin_lane) * $dbu)}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y

    set best ""
    set best_error 1e18
    set bias 0.0
    set errors {}
    array unset timed
    foreach reach [list $clock_reach $clock_reach 1e9] {
        set ranked {}
        foreach estimate [memory_estimates $tree_nets $x $y $reach] {
            lassign $estimate net arrival
            if {[info exists timed($net)]} continue
            lappend ranked [list $net $arrival [expr {abs($arrival + $bias - $target)}]]
        }
        foreach candidate [lrange [lsort -real -index 2 $ranked] 0 [expr {$memory_candidates - 1}]] {
            lassign $candidate net arrival
            set timed($net) [memory_trial $input $pin $net]
            lappend errors [expr {$timed($net) - $arrival}]
            set error [expr {$timed($net) - $target}]
            if {abs($error) < abs($best_error)} {
                set best $net
                set best_error $error
            }
        }
        if {abs($best_error) <= $memory_tolerance} break
        if {[llength $errors]} {
            set bias [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
        }
    }
    memory_trial $input $pin $best
    incr hung($best)
    set line [format "clock: SRAM %-28s aimed at %6.1f ps, at %6.1f ps (%d nets timed, estimates %.1f ps early)" \
        [$inst getName] $target [expr {$target + $best_error}] [array size timed] $bias]
    puts $line
}

for {set pass 1} {$pass <= $gate_passes} {incr pass} {
    set next {}
    foreach move $moves {
        lassign $move inst input sinks target aim
        lassign [$inst getLocation] x y
        set net [net_for_arrival $tree_nets $x $y $aim 0.0]

        # A gate with no tree net in reach stays where the tree put it.
        if {$net eq ""} {
            puts "clock: no tree net within $clock_reach um of [$inst getName], left as built"
            continue
        }
        set built [$input getNet]
        if {$built ne $net} {
            if {$built ne "NULL"} {
                $input disconnect
            }
            $input connect $net
            incr hung($net)
        }
        lappend next [list $inst $input $sinks $target $aim $built]
    }
    estimate_parasitics -placement

    # A gate whose registers land further than gate_tolerance from their aim
    # goes back to the net the tree gave it: the port registers must stay
    # within 47 ps of their mean, and one gate moved 76 ps ahead of it
    # failed sign-off's port skew (run 027).
    set restored 0
    foreach move $next {
        lassign $move inst input sinks target aim built
        if {![string match {ICG*} [[$inst getMaster] getName]]} continue
        if {abs([mean_arrival $sinks] - $target) > $gate_tolerance && [$input getNet] ne $built} {
            incr hung([$input getNet]) -1
            $input disconnect
            $input connect $built
            incr restored
        }
    }
    if {$restored} {
        estimate_parasitics -placement
    }
    set moves {}
    foreach move $next {
        lassign $move inst input sinks target aim built
        set error [expr {[mean_arrival $sinks] - $target}]
        puts [format "clock: pass %d %-44s %4d pins aimed at %6.1f ps, at %6.1f ps" $pass [$inst getName] \
            [llength $sinks] $target [expr {$target + $error}]]
        lappend moves [list $inst $input $sinks $target [expr {$aim - $error}]]
    }
    puts "clock: $restored gates put back on the nets the tree gave them"
}

global_connect
detailed_placement
check_legal_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The budgets' reference registers are taken on the estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $build_dir/4_cts.skew.rpt
report_clock_latency -digits 1 >> $build_dir/4_cts.skew.rpt
report_clock_groups $build_dir/4_cts.latency.rpt
report_memory_arrivals $block $memory_masters $memory_clock_pin $memory_clock_lead $build_dir/4_cts.memory.rpt

# Registers on port paths, against sign-off's limit of 5% of the period from
# their mean (47.15 ps). On placement estimates the spread does not show
# what extraction finds: moves aimed here at 25 ps from the mean made it
# wider (the first trial build after run 030), so the repair stage holds it.
set port_pins [port_registers $block [concat $clock_ports $test_control_ports]]
file delete -force $build_dir/4_cts.port_skew.rpt
report_port_skew $port_pins $port_skew_aim $build_dir/4_cts.port_skew.rpt
report_corners $repair_corners $build_dir/4_cts.tree

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each switching port gets a buffer of its own; ports held by case analysis
# and the clocks are left out. They go in behind the tree, so hold repair
# counts their delay.
unset_dont_use $port_buffer
buffer_ports -buffer_cell $port_buffer
set_dont_use $port_buffer

# Later repairs may not take a port's buffer away: setup repair on the
# routed top removed 24 of them, and fill_data pins then met logic directly
# (run 018). A port whose only load was already a buffer from placement's
# repairs gets no new one, and that buffer is kept the same way: the clock
# stage's setup repair of a trial build removed 12 of them, and the pins
# then met logic (run 042, trial 8).
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $port_buffer
            || ([llength $iterms] == 1 && [string match {BUF*} [$master getName]])} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup at the slow corner, then hold at both corners.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $load_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffering

# The gated registers at the ports and in the result queue are clocked 30 to
# 50 ps after the mean arrival, which the input budgets and the scan links
# count from. With buffers alone hold repair ran out of room beside them, so
# the platform's delay cells, barred with the other xp cells, are freed for
# this repair. Hold paths are short wires on M2 and M3, which the platform's
# own values describe better than the M6 and M7 estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}[hold_repair_options clock]
set_dont_use $hold_cells
detailed_placement
check_legal_placement
check_supplies $supply_nets

estimate_parasitics -placement
report_clock_skew -digits 1 >> $build_dir/4_cts.skew.rpt
report_corners $repair_corners $build_dir/4_cts
report_design_area >> $build_dir/4_cts.summary.rpt

save_stage $build_dir/4_cts
