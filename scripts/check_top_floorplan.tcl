# ============================================================================
# check_top_floorplan.tcl   Placed top against its floorplan targets
# ============================================================================
# Environment: CHECK_LAYOUT (.odb or .def). A failed item listed in
# signoff/pending under dss_top_floorplan_ITEM is reported as open.

source flow/lib/design.tcl
source flow/dss_top/setup.tcl
set layout $::env(CHECK_LAYOUT)

read_libraries SS
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set pending {}
if {[file exists signoff/pending]} {
    foreach line [split [read_text signoff/pending] \n] {
        if {[regexp {^\s*dss_top_floorplan_(\S+)} $line -> item]} {
            lappend pending $item
        }
    }
}
set failed 0
set passed 0
set open 0

proc verdict {ok name detail} {
    set key [string map {{ } _} $name]
    if {$ok && $key in $::pending} {
        puts "FAIL $name: $detail (passes, but signoff/pending still lists it)"
        incr ::failed
    } elseif {$ok} {
        puts "PASS $name: $detail"
        incr ::passed
    } elseif {$key in $::pending} {
        puts "OPEN $name: $detail"
        incr ::open
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
set tiles {}
set banks {}
set headers {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        dss_tile        { lappend tiles $inst }
        fakeram_256x64  { lappend banks $inst }
        fakeram7_256x32 { lappend headers $inst }
    }
}
set blocks [concat $tiles $banks $headers]

proc block_named {pattern} {
    foreach inst $::blocks {
        if {[regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no block matches $pattern"
}

set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
verdict [expr {![llength $unplaced]}] "placed" \
    "[llength [$block getInsts]] instances, [llength $unplaced] unplaced [lrange $unplaced 0 2]"

set bad {}
set grid [$tech getManufacturingGrid]
foreach inst $blocks {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "[$inst getName] outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend bad "[$inst getName] off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$inst getName] [$inst getPlacementStatus]"
    }
    foreach other $blocks {
        if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
            [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict [expr {[llength $tiles] == 8 && [llength $banks] == 12 && [llength $headers] == 1 && ![llength $bad]}] \
    "macros legal" "[llength $tiles] tiles, [llength $banks] banks, [llength $headers] header, [llength $bad] faults [lrange $bad 0 2]"
if {[llength $tiles] != 8 || [llength $banks] != 12 || [llength $headers] != 1} {
    puts "$passed passed, [incr failed] failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Arrangement and orientation
# ----------------------------------------------------------------------------
# West tiles 0 to 3 R0 against the west edge, east tiles 4 to 7 MY against
# the east edge, row k above row k + 1. Set 0 banks R0 in one column, bank
# m above bank m + 1, set 1 banks MY abutting their backs. The header store
# stands R0 west of the column and above it.
set bad {}
for {set index 0} {$index < 8} {incr index} {
    set inst [block_named "u_tile_$index\$"]
    set box [$inst getBBox]
    if {$index < 4} {
        set wanted R0
        set at_edge [expr {[$box xMin] == [$die xMin]}]
    } else {
        set wanted MY
        set at_edge [expr {[$die xMax] - [$box xMax] < round(0.1 * $dbu)}]
    }
    if {[$inst getOrient] ne $wanted || !$at_edge} {
        lappend bad "u_tile_$index [$inst getOrient]"
    }
    if {$index % 4} {
        set above [[block_named "u_tile_[expr {$index - 1}]\$"] getBBox]
        if {[$above yMin] < [$box yMax]} {
            lappend bad "u_tile_$index not below u_tile_[expr {$index - 1}]"
        }
    }
    if {$index >= 4 && [$box yMin] != [[[block_named "u_tile_[expr {$index - 4}]\$"] getBBox] yMin]} {
        lappend bad "u_tile_$index out of row"
    }
}

set header [lindex $headers 0]
set column_x [[[block_named "u_bank_s0_m0\[^0-9\]"] getBBox] xMin]
set previous_bottom [[$header getBBox] yMin]
if {[$header getOrient] ne "R0" || ![string match *u_header* [$header getName]] ||
    [[$header getBBox] xMax] > $column_x} {
    lappend bad "[$header getName] [$header getOrient]"
}
for {set index 0} {$index < 6} {incr index} {
    set first [block_named "u_bank_s0_m$index\[^0-9\]"]
    set second [block_named "u_bank_s1_m$index\[^0-9\]"]
    set box [$first getBBox]
    if {[$first getOrient] ne "R0" || [$box xMin] != $column_x || [$box yMax] > $previous_bottom} {
        lappend bad "[$first getName] [$first getOrient]"
    }
    set other [$second getBBox]
    if {[$second getOrient] ne "MY" || [$other xMin] != [$box xMax] || [$other yMin] != [$box yMin]} {
        lappend bad "[$second getName] [$second getOrient]"
    }
    set previous_bottom [$box yMin]
}
verdict [expr {![llength $bad]}] "orientation" \
    "tiles R0 west and MY east, header R0 over set 0 R0, set 1 MY back to back, [llength $bad] faults [lrange $bad 0 2]"

# ----------------------------------------------------------------------------
# Outline and channels
# ----------------------------------------------------------------------------
set width  [microns [$die dx]]
set height [microns [$die dy]]
set ratio  [expr {$height / $width}]
verdict [expr {abs($ratio - $aspect) <= $aspect_tolerance * $aspect}] "aspect" \
    [format "die %.3f x %.3f um, %.0f um2, height over width %.3f (target %.1f within %.0f%%)" \
         $width $height [expr {$width * $height}] $ratio $aspect [expr {100 * $aspect_tolerance}]]

set widths {}
foreach column {0 4} {
    for {set row 0} {$row < 3} {incr row} {
        set upper [[block_named "u_tile_[expr {$column + $row}]\$"] getBBox]
        set lower [[block_named "u_tile_[expr {$column + $row + 1}]\$"] getBBox]
        lappend widths [microns [expr {[$upper yMin] - [$lower yMax]}]]
    }
}
set widest [tcl::mathfunc::max {*}$widths]
verdict [expr {$widest <= $channel_max && [tcl::mathfunc::min {*}$widths] > 0}] "channels" \
    "[join [lmap value $widths {format %.3f $value}] {, }] um (limit $channel_max um)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The area left is the die less the union of the blocks with their halos.
# The union is summed over the grid that the block and halo edges make.
proc expanded {inst} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
         [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
}

set rectangles {}
set xs [list [$die xMin] [$die xMax]]
set ys [list [$die yMin] [$die yMax]]
set block_area 0.0
set halos 0
foreach inst $blocks {
    lassign [expanded $inst] x1 y1 x2 y2
    set x1 [expr {max($x1, [$die xMin])}]
    set y1 [expr {max($y1, [$die yMin])}]
    set x2 [expr {min($x2, [$die xMax])}]
    set y2 [expr {min($y2, [$die yMax])}]
    lappend rectangles [list $x1 $y1 $x2 $y2]
    lappend xs $x1 $x2
    lappend ys $y1 $y2
    set box [$inst getBBox]
    set block_area [expr {$block_area + [microns [$box dx]] * [microns [$box dy]]}]
    if {[$inst getHalo] ne "NULL"} {
        incr halos
    }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set covered 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys [expr {$j + 1}]]
        foreach rectangle $rectangles {
            lassign $rectangle x1 y1 x2 y2
            if {$xa >= $x1 && $xb <= $x2 && $ya >= $y1 && $yb <= $y2} {
                set covered [expr {$covered + [microns [expr {$xb - $xa}]] * [microns [expr {$yb - $ya}]]}]
                break
            }
        }
    }
}

set cell_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set die_area [expr {$width * $height}]
set left [expr {$die_area - $covered}]
set used [expr {($cell_area + $tap_area) / $left}]
puts [format "utilization: die %.1f um2, tiles and macros %.1f um2, halos %.1f um2, left %.1f um2" \
          $die_area $block_area [expr {$covered - $block_area}] $left]
puts [format "utilization: %d cells %.1f um2 and taps %.1f um2 over %.1f um2" \
          $cells $cell_area $tap_area $left]
verdict [expr {$halos == [llength $blocks] && $used >= $utilization - 0.03 && $used <= $utilization + 0.03}] \
    "utilization" [format "%.1f%% of the area left by tiles, macros and halos (target %.0f%% within 3 points, %d of %d blocks with halos)" \
                       [expr {100 * $used}] [expr {100 * $utilization}] $halos [llength $blocks]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No cell stands on a block or its halo, each return-bus stage stays inside
# its fence, and the channels carry their soft blockages.
set on_block {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend on_block [$inst getName]
            break
        }
    }
}
set outside {}
set fenced {}
foreach region [$block getRegions] {
    if {![string match return_group* [$region getName]]} continue
    set members [$region getRegionInsts]
    foreach group [$region getGroups] {
        lappend members {*}[$group getInsts]
    }
    foreach inst [lsort -unique $members] {
        lappend fenced $inst
        set box [$inst getBBox]
        set inside 0
        foreach fence [$region getBoundaries] {
            if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
                [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend outside [$inst getName]
        }
    }
}
set fenced [llength [lsort -unique $fenced]]
# A soft blockage that abuts the pin side of a block and its halo is a
# pin-access lane; the others keep the channels clear.
set channel_blockages 0
set lanes 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set lane 0
    foreach rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        set abuts [expr {abs([$box xMin] - $x2) <= 1 || abs([$box xMax] - $x1) <= 1}]
        if {$abuts && [$box yMin] <= $y1 + 1 && [$box yMax] >= $y2 - 1} {
            set lane 1
        }
    }
    if {$lane} {
        incr lanes
    } else {
        incr channel_blockages
    }
}
verdict [expr {![llength $on_block] && ![llength $outside] && $fenced > 0 && $channel_blockages >= 6 &&
               $lanes == [llength $rectangles]}] "keep-outs" \
    "[llength $on_block] cells on blocks or halos [lrange $on_block 0 1], $fenced fenced return-bus cells with [llength $outside] outside [lrange $outside 0 1], $channel_blockages channel blockages, $lanes of [llength $rectangles] pin-access lanes"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# North: fill_ and req_ over the tile columns, hdr_ over the spine. South:
# results, AHB-Lite, clocks, resets, test controls and the hclk chain. West
# and east: each return-bus group inside its corridor, and the pins of clk
# chain k above the tile row that it runs through.
set west_column_end [[[block_named {u_tile_0$}] getBBox] xMax]
set east_column_start [[[block_named {u_tile_4$}] getBBox] xMin]
proc corridor {group} {
    if {$group == 3} {
        return [list [$::die yMin] [[[block_named {u_tile_3$}] getBBox] yMin]]
    }
    list [[[block_named "u_tile_[expr {$group + 1}]\$"] getBBox] yMax] \
         [[[block_named "u_tile_$group\$"] getBBox] yMin]
}

proc pin_place {name} {
    set edge ""
    set where ""
    set layers {}
    foreach pin [[$::block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMax] == [$::die yMax]} {
                set edge north
                set where $x
            } elseif {[$box yMin] == [$::die yMin]} {
                set edge south
                set where $x
            } elseif {[$box xMin] == [$::die xMin]} {
                set edge west
                set where $y
            } elseif {[$box xMax] == [$::die xMax]} {
                set edge east
                set where $y
            }
        }
    }
    list $edge $where [lsort -unique $layers]
}

set bad {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr count
    lassign [pin_place $name] edge where layers
    set low ""
    set high ""
    if {[regexp {^(fill_|req_)} $name]} {
        set wanted north
        if {$where ne "" && $where > $west_column_end && $where < $east_column_start} {
            set wanted "north over a tile column"
        }
    } elseif {[regexp {^hdr_} $name]} {
        set wanted north
        set low $west_column_end
        set high $east_column_start
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 16} {
        set wanted [expr {$chain < 8 ? "west" : "east"}]
        set row [expr {($chain % 8) / 2}]
        if {$row == 0} {
            set low [[[block_named {u_tile_0$}] getBBox] yMax]
            set high [$die yMax]
        } else {
            lassign [corridor [expr {$row - 1}]] low high
        }
    } elseif {[regexp {^(res_|ahb_|scan_)} $name] || $name in {clk rst_n hclk hresetn}} {
        set wanted south
    } elseif {[regexp {^rb_(in|out)_(valid|data\[([0-9]+)\])$} $name -> side field bit]} {
        set wanted [expr {$side eq "in" ? "west" : "east"}]
        set group [expr {$bit eq "" ? 3 : $bit / 128}]
        lassign [corridor $group] low high
    } else {
        set wanted "a listed interface"
    }
    set layers_wanted [expr {$edge in {north south} ? $pin_layers_vertical : $pin_layers_horizontal}]
    if {$edge ne $wanted} {
        lappend bad "$name on '$edge', wanted $wanted"
    } elseif {$low ne "" && ($where < $low || $where > $high)} {
        lappend bad "$name at [format %.3f [microns $where]] outside [format %.3f-%.3f [microns $low] [microns $high]]"
    } elseif {![llength $layers] || [llength [lmap layer $layers {expr {$layer in $layers_wanted ? [continue] : $layer}}]]} {
        lappend bad "$name on $layers"
    }
}
verdict [expr {$count > 0 && ![llength $bad]}] "pin sides" "$count signal pins, [llength $bad] misplaced [lrange $bad 0 2]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals up to the limit's top layer, supply straps up to its supply layer.
set limits [read_text signoff/dss_top.limits.toml]
if {![regexp -line {^\s*top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer] ||
    ![regexp -line {^\s*top_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply]} {
    verdict 0 "routing layers" "no top_layer or top_supply_layer in signoff/dss_top.limits.toml"
} else {
    set level [[$tech findLayer $top_layer] getRoutingLevel]
    set supply_level [[$tech findLayer $top_supply] getRoutingLevel]
    set flow_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
    set clock_level [[$tech findLayer [lindex [split $clock_layers -] end]] getRoutingLevel]
    set above {}
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        set ceiling [expr {$supply ? $supply_level : $level}]
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getRoutingLevel] > $ceiling} {
                        lappend above [$net getName]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $ceiling} {
                    lappend above [$net getName]
                }
            }
        }
    }
    verdict [expr {$flow_level <= $level && $clock_level <= $level && ![llength $above]}] "routing layers" \
        "flow routes $signal_layers (clock $clock_layers), limit $top_layer and supply $top_supply, [llength [lsort -unique $above]] nets above [lrange [lsort -unique $above] 0 2]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$passed passed, $failed failed, $open open"
exit [expr {$failed ? 1 : 0}]
