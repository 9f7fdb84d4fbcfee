# ============================================================================
# floorplan.tcl   dss_tile outline, supply grid, pins and scan swap
# ============================================================================

source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/checks.tcl
source flow/dss_tile/setup.tcl

set_thread_count $threads
read_libraries SS
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_func

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
set swapped [swap_scan_flops $scan_exclude $scan_enable]
set left [unswapped_flops $scan_exclude]
if {[llength $left]} {
    error "[llength $left] flops without a scan twin, first [lindex $left 0]"
}
puts "scan: $swapped flops swapped"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Core area from the cell area after the swap. The width then follows from
# the top's arrangement: with tile core w by h and margin m, the die of the
# top is 2(w + 2m) + spine wide and 4(h + 2m) + channels + strips high.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $utilization}]

set spread [expr {$top_spine + 2 * $top_tile_columns * $core_margin}]
set stack [expr {($top_tile_rows - 1) * $top_channel + $top_north + $top_south +
                 2 * $top_tile_rows * $core_margin}]
set a [expr {$top_tile_columns * $top_aspect}]
set b [expr {$top_aspect * $spread - $stack}]
set c [expr {-$top_tile_rows * $core_area}]
# Quadratic in the core width
set core_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_height [expr {$core_area / $core_width}]

set core_width [expr {ceil($core_width / $width_step - 1e-6) * $width_step}]
set core_height [expr {ceil($core_height / $height_step - 1e-6) * $height_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
          $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# The clusters go in after the outline, which stays that of the logic alone,
# and after the taps, whose places they keep clear of.
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set cluster 0
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {$core_x + ($column + 0.5) * $core_width / $spare_columns - $spare_width / 2}]
        set y [expr {$core_y + ($row + 0.5) * $core_height / $spare_rows - 0.4}]
        insert_spare_cluster $cluster $spare_masters $spare_clock $x $y $spare_width
        incr cluster
    }
}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name tile -pins {M5 M6}
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# East edge: row decode results and bases, the line buses, row pixels to
# the banks beside the tile, and the lane result towards the result stage.
# North edge: test and reset, lane fields, the clock amid the controls, row
# cut controls and the fill beat.
dict for {edge ports} $pin_edges {
    set bits {}
    foreach port $ports {
        set bus [port_bits $port]
        # With two lines, bus A and bus B go bit by bit side by side for the
        # bus select
        if {$port eq "line_bus" && [llength $bus] == 2 * 384} {
            set bus [interleave [lrange $bus 0 383] [lrange $bus 384 end]]
        }
        lappend bits {*}$bus
    }
    place_edge_pins $edge [dict get $pin_layers $edge] $bits $pin_margin $pin_length
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
global_connect
save_stage $build_dir/2_floorplan
