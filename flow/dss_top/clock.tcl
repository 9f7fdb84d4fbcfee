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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -apply_ndr root_only
detailed_placement
check_legal_placement

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM takes the nearest leaf net of the ungated register tree of its
# clock, so it is clocked with the registers around it. A leaf drives flops
# and no further buffer or clock gate: the tree feeds the gates early, and a
# net that reached gates put one bank 200 ps ahead of the rest. The walk
# follows buffers only, so an SRAM never hangs behind a clock gate, and a net
# that reaches only tiles is no leaf, because the tiles are clocked early by
# their own latency.
proc ungated_leaves {net} {
    set leaves {}
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match {ICG*} [$master getName]]} continue
        if {[$master isSequential]} {
            incr registers
        } elseif {[string match {BUF*} [$master getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[ungated_leaves [$output getNet]]
                }
            }
        }
    }
    if {$registers > 0 && $buffers == 0} {
        lappend leaves $net
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

foreach entry $memories {
    lassign $entry inst root
    set pin [$inst findITerm $memory_clock_pin]
    set box [$pin getBBox]
    set best ""
    set best_distance 1e18
    foreach leaf [ungated_leaves $root] {
        lassign [driver_location $leaf] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock: no ungated leaf for [$inst getName]"
    }

    # Each macro's clock pin (25 fF) gets a buffer of its own beside it, so
    # that the leaf carries one buffer input instead. Hung straight on the
    # leaves, two bank pins took one leaf to 70 fF, and 31 clock pins had 61
    # to 101 ps of slew at the typical corner against sign-off's 60 ps (run
    # 021).
    set name [string map {. _ / _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set x [expr {[$box xMin] + $side * round(($halo_x + $pin_lane) * [$block getDbUnitsPerMicron])}]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %-24s on %-28s %.1f um from its driver" [$inst getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

global_connect
detailed_placement
check_legal_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $build_dir/4_cts.skew.rpt
report_clock_latency -digits 1 >> $build_dir/4_cts.skew.rpt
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
# (run 018).
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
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
repair_design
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
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells
detailed_placement
check_legal_placement
check_supplies $supply_nets

estimate_parasitics -placement
report_clock_skew -digits 1 >> $build_dir/4_cts.skew.rpt
report_corners $repair_corners $build_dir/4_cts
report_design_area >> $build_dir/4_cts.summary.rpt

save_stage $build_dir/4_cts
