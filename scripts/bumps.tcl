# ============================================================================
# bumps.tcl   Flip-chip bump array as sign-off supply sources
# ============================================================================
# Environment: BUMP_LAYOUT (.odb with the power grid), BUMP_OUTPUT (.toml).

source flow/lib/design.tcl
load_stage SS $::env(BUMP_LAYOUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Array
# ----------------------------------------------------------------------------
# Each rail has its bumps on a 50 um square lattice, and the VSS lattice is
# offset by half a pitch in x and y, so the nearest pads of the two rails
# are 35 um apart. At the planned 1.6 W/mm2 and 0.7 V one bump feeds
# 50 x 50 um, 4 mW or 5.7 mA. M8 and M9 give each rail 16% of their area
# at 0.4 ohm a square, 2.5 ohm a square in all, and from a 16 um pad to the
# farthest point 35 um away the drop is I R / 2 pi ln(35 / 8), 3.4 mV or
# 0.5% of the supply. The rails, M5 to M7 and the via stacks share the rest
# of the 2.4% budget. A 100 um pitch carries four times the current per
# bump and leaves too little for them.
set pitch 50.0
set pad   16.0
set half  [expr {$pitch / 2}]

# M9 straps of each net, by centre line
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [list \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box dx]) / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {![llength [dict get $straps $net]]} {
        error "bumps: no M9 straps on $net"
    }
}

# Columns and rows every half pitch, centred on the die. The first column
# moves onto the nearest VSS strap, so that a VDD pad there spans the two
# VDD straps beside it, and a VSS pad half a pitch on spans two VSS straps.
set columns [expr {int(floor(($width - $pad) / $half)) + 1}]
set rows    [expr {int(floor(($height - $pad) / $half)) + 1}]
set x_first [expr {($width - ($columns - 1) * $half) / 2}]
set y_first [expr {($height - ($rows - 1) * $half) / 2}]
set nearest ""
foreach strap [dict get $straps VSS] {
    set x [lindex $strap 0]
    if {$nearest eq "" || abs($x - $x_first) < abs($nearest - $x_first)} {
        set nearest $x
    }
}
set x_first $nearest
if {$x_first < $pad / 2 || $x_first + ($columns - 1) * $half > $width - $pad / 2} {
    incr columns -1
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# A pad joins every strap of its net that lies wholly under it; each such
# strap gets up to five points spread along the pad, where the strap runs.
set points [dict create VDD {} VSS {}]
set bumps  [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
    for {set row [expr {$column % 2}]} {$row < $rows} {incr row 2} {
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        set x [expr {$x_first + $column * $half}]
        set y [expr {$y_first + $row * $half}]
        set joined 0
        foreach strap [dict get $straps $net] {
            lassign $strap center strap_width low high
            if {abs($center - $x) + $strap_width / 2 > $pad / 2} continue
            set on_strap 0
            foreach offset {-6 -3 0 3 6} {
                set point_y [expr {$y + $offset}]
                if {$point_y >= $low && $point_y <= $high} {
                    dict lappend points $net [format {["M9", %.3f, %.3f]} $center $point_y]
                    incr on_strap
                }
            }
            if {$on_strap} {
                incr joined
            }
        }
        if {$joined < 2} {
            error [format "bumps: %s pad at %.3f %.3f spans %d straps of its net" $net $x $y $joined]
        }
        dict incr bumps $net
    }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set output [open $::env(BUMP_OUTPUT) w]
puts $output "# [string repeat = 76]"
puts $output "# [file tail $::env(BUMP_OUTPUT)]   dss_top bump feed points on M9"
puts $output "# [string repeat = 76]"
puts $output [format "# %d VDD and %d VSS bumps, %.0f um pitch per rail, %.0f um pads, die %.3f x %.3f um" \
    [dict get $bumps VDD] [dict get $bumps VSS] $pitch $pad $width $height]
puts $output ""
puts $output "\[power\]"
foreach net {VDD VSS} {
    puts $output "sources.$net = \["
    puts $output "    [join [dict get $points $net] ",\n    "],"
    puts $output "\]"
}
close $output
puts [format "bumps: %d VDD and %d VSS bumps, %d and %d feed points, written to %s" \
    [dict get $bumps VDD] [dict get $bumps VSS] [llength [dict get $points VDD]] \
    [llength [dict get $points VSS]] $::env(BUMP_OUTPUT)]
