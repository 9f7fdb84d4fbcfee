# ============================================================================
# route.tcl   dss_top global and detailed routing
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl
source flow/dss_top/corners.tcl

set_thread_count $threads
load_corners $repair_corners $build_dir/4_cts.odb
stage_hooks
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(DONT_USE_CELLS) $weak_repeaters]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layers $estimate_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Revision nets on the lowest metals
# ----------------------------------------------------------------------------
# The revision group's bit nets keep to M2 and M3, so that a metal revision
# changes those layers and their vias alone. Routed freely they climbed to
# M4 and M5 beside the tie pairs, and a capacity cut on the upper layers of
# the global routes did not keep them off (trial builds of run 045). M4 is
# therefore blocked over the box that holds the pairs and the cells that
# read them, which shuts every layer above it off from their pins.
set revision_box {}
foreach net [$block getNets] {
    if {![string match $revision_nets [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {![llength $revision_box]} {
            set revision_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lset revision_box 0 [expr {min([lindex $revision_box 0], [$box xMin])}]
        lset revision_box 1 [expr {min([lindex $revision_box 1], [$box yMin])}]
        lset revision_box 2 [expr {max([lindex $revision_box 2], [$box xMax])}]
        lset revision_box 3 [expr {max([lindex $revision_box 3], [$box yMax])}]
    }
}
if {![llength $revision_box]} {
    error "route: no net matches $revision_nets"
}
set margin [expr {round($revision_margin * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
lassign $revision_box x_low y_low x_high y_high
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $revision_blocked_layer] \
    [expr {max([$die xMin], $x_low - $margin)}] [expr {max([$die yMin], $y_low - $margin)}] \
    [expr {min([$die xMax], $x_high + $margin)}] [expr {min([$die yMax], $y_high + $margin)}]
puts [format "route: %s blocked over the revision nets, %.3f %.3f %.3f %.3f um" $revision_blocked_layer \
    {*}[lmap value [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] \
    [expr {$y_high + $margin}]] {expr {$value / double([$block getDbUnitsPerMicron])}}]]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow is kept here and left to the detailed router, which judges it.
global_route -allow_congestion -verbose -congestion_report_file $build_dir/5_route.congestion.rpt

estimate_parasitics -global_routing

# The budgets' reference registers are taken again on the global routes.
# Read before any wire was estimated, the constraints of release 1.4 took
# at the fast corner a register that the global routes then clocked 37 ps
# after the mean (273.4 against about 236 ps): the outputs' hold budgets
# read up to 5.3 ps short, and the repair put 279 cells on port outputs
# whose hold the routed top's fast corner, counted from its own mean,
# would have met by 17.1 ps or more without them (run 044).
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners $repair_corners $build_dir/5_route.global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $load_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffering
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin {*}[hold_repair_options route]
set_dont_use $hold_cells
detailed_placement
check_legal_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route.repaired.congestion.rpt

estimate_parasitics -global_routing
report_corners $repair_corners $build_dir/5_route.repaired

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/5_route.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $build_dir/5_route.antenna.rpt]
puts "antenna: $antennas nets over the ratio"

save_stage $build_dir/5_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The repair stage reads this SPEF. Extraction refuses a layout with router
# faults; the repair stage then times the global routes and routes again.
file delete -force $build_dir/5_route.spef
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
    puts "route: no extraction, the layout has router faults: $message"
} else {
    write_spef $build_dir/5_route.spef
    foreach corner $repair_corners {
        read_spef -corner $corner $build_dir/5_route.spef
    }
    report_corners $repair_corners $build_dir/5_route.extracted
}
