# ============================================================================
# place.tcl   dss_top placement, scan chains and repair
# ============================================================================

source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl
source flow/dss_top/scan_chains.tcl

set_thread_count $threads
load_stage SS $build_dir/2_floorplan.odb
stage_hooks
read_constraints $sdc_func
set_dont_use [concat $::env(DONT_USE_CELLS) $weak_repeaters]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The cells fill about a sixth of the area left to them before repair. A
# target density of 0.55 keeps each unit together near its pins and leaves
# the macro and tile pin edges open. Global placement leaves the netlist
# alone: its own buffering put 31,000 buffers on the broadcast nets in a
# trial, and global routing then could not finish.
global_placement -timing_driven -keep_resize_below_overflow 0 \
    -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chain_flops [stitch_top_chains $scan_core_chains $scan_band]

set report [open $build_dir/3_place.scan.rpt w]
puts $report [format "%-6s %-6s %6s %6s %6s" chain clock tile top total]
set longest 0
set shortest 1e9
for {set chain 0} {$chain <= $scan_core_chains} {incr chain} {
    set top [lindex $chain_flops $chain]
    if {$chain < $scan_core_chains} {
        set tile [expr {2 * $tile_chain_flops}]
        set total [expr {$tile + $top}]
        set longest [expr {max($longest, $total)}]
        set shortest [expr {min($shortest, $total)}]
        puts $report [format "%-6d %-6s %6d %6d %6d" $chain clk $tile $top $total]
    } else {
        puts $report [format "%-6d %-6s %6d %6d %6d" $chain hclk 0 $top $top]
    }
}
close $report
puts [read_file $build_dir/3_place.scan.rpt]
if {$longest > (1.0 + $scan_balance) * $shortest} {
    error "clk chains of $shortest to $longest flops, beyond [expr {100 * $scan_balance}]%"
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in the functional mode and still needs
# its own buffer tree for shift.
set_wire_rc -signal -layers $estimate_layers
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin -cap_margin $load_margin
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Sizing and logic rebuilding only. Setup buffering added 7,400 buffers in
# the strips and took global-route overflow from 2,300 to 15,900 tracks.
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_last_gasp
detailed_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_legal_placement
check_supplies $supply_nets
check_constraints $build_dir/3_place.check_setup.rpt

# ----------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build_dir/3_place.setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
    > $build_dir/3_place.ends.rpt
report_tns -digits 1 > $build_dir/3_place.summary.rpt
report_wns -digits 1 >> $build_dir/3_place.summary.rpt
report_design_area >> $build_dir/3_place.summary.rpt
puts [read_file $build_dir/3_place.summary.rpt]

save_stage $build_dir/3_place
