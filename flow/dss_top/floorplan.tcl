# ============================================================================
# floorplan.tcl   dss_top outline, tiles, macros, pins and keep-outs
# ============================================================================

source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl

set_thread_count $threads
read_libraries SS
read_verilog $build_dir/1_synth.v
link_design $design
stage_hooks
read_constraints $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: no master $name"
    }
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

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
# Sizes
# ----------------------------------------------------------------------------
lassign [master_size dss_tile]        tile_width   tile_height
lassign [master_size fakeram_256x64]  bank_width   bank_height
lassign [master_size fakeram7_256x32] header_width header_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline was fixed at RTL freeze. The bank column (six banks and the
# gaps between them) stands on the south strip, the tile stack is centred on
# it, and the logic strips take the width that is left.
lassign $die_outline die_width die_height
set stack_height  [expr {4 * $tile_height + 3 * $channel}]

# The gaps between the banks take the height that is left below the header
# store, which stands beside the column's top in the north strip, in whole
# rows. Taller gaps put bank s0_m0's upper pins beside the store, and the
# west strip's north end then held half of the overflow (run 019).
set bank_gap [expr {floor(($die_height - $header_height - $halo_y - $south_strip - $halo_y - 6 * $bank_height)
                          / 5.0 / $row_height + 1e-6) * $row_height}]
if {$bank_gap < $bank_gap_min} {
    error "floorplan: bank gaps of $bank_gap um, less than $bank_gap_min um"
}
set column_height [expr {6 * $bank_height + 5 * $bank_gap + 2 * $halo_y}]
set spine_width   [expr {2 * $bank_width}]
set logic_strip   [expr {($die_width - 2 * $tile_width - $spine_width) / 2.0}]
if {$logic_strip < $logic_strip_min} {
    error "floorplan: logic strips of $logic_strip um in a die $die_width um wide"
}
if {$south_strip + max($stack_height, $column_height) + $north_strip > $die_height} {
    error "floorplan: the column or the tile stack does not fit a die $die_height um high"
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M8 and M9 carry only the power grid.
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: die %.3f x %.3f um, aspect %.3f, logic strips %.3f um, channels %.3f um" \
    $die_width $die_height [expr {$die_height / $die_width}] $logic_strip $channel]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Set 0 stands R0 with its pins facing the west strip and set 1 MY facing the
# east strip, back to back. The header store stands R0 in the north strip
# over the west logic strip, with its pins facing the fill engine. Heading
# the set 0 column, it would have made the column 42 um taller than the
# outline allows with the bank gaps. It keeps a halo and a pin lane clear of
# the column's edge, where the top pins of bank s0_m0 are reached on M4.
set spine_x  [expr {$tile_width + $logic_strip}]
set bank_top [expr {$south_strip + $halo_y + 6 * $bank_height + 5 * $bank_gap}]

foreach inst [instances_of fakeram_256x64] {
    if {![regexp {u_bank_s([01])_m([0-5])} [$inst getName] -> set index]} {
        error "floorplan: unexpected bank [$inst getName]"
    }
    set y [expr {$bank_top - ($index + 1) * $bank_height - $index * $bank_gap}]
    if {$set == 0} {
        place_macro -macro_name [$inst getName] -location [list $spine_x $y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] \
            -location [list [expr {$spine_x + $bank_width}] $y] -orientation MY
    }
    $inst setPlacementStatus FIRM
}

set headers [instances_of fakeram7_256x32]
if {[llength $headers] != 1 || ![string match *u_header* [[lindex $headers 0] getName]]} {
    error "floorplan: header store not found"
}
set header [lindex $headers 0]
set header_x [expr {$spine_x - $halo_x - $pin_lane - $header_width}]
set header_y [expr {$die_height - $halo_y - $header_height}]
if {$header_x < $tile_width + $halo_x} {
    error "floorplan: no room for the header store beside the column"
}
place_macro -macro_name [$header getName] -location [list $header_x $header_y] -orientation R0
$header setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Tile i decodes block row i mod 4 counted from the north. West tiles are R0
# with their spine edge east, east tiles MY with their spine edge west. The
# stack is centred on the banks and kept clear of the strips.
set tiles [instances_of dss_tile]
if {[llength $tiles] != 8} {
    error "floorplan: [llength $tiles] tiles, 8 expected"
}
# place_macro moves a block to the 0.192 um grid on which the M4 and M6
# tracks of block and top coincide, so the row pitch is rounded down to it
# to keep the channels within their limit.
set block_step   0.192
set row_pitch    [expr {floor(($tile_height + $channel) / $block_step + 1e-6) * $block_step}]
set stack_bottom [expr {$bank_top - 3 * $bank_height - 2.5 * $bank_gap - $stack_height / 2.0}]
set stack_bottom [expr {max($south_strip, min($stack_bottom, $die_height - $north_strip - $stack_height))}]
set stack_bottom [snap_up $stack_bottom $block_step]
foreach inst $tiles {
    if {![regexp {u_tile_([0-7])$} [$inst getName] -> index]} {
        error "floorplan: unexpected tile [$inst getName]"
    }
    set y [expr {$stack_bottom + (3 - $index % 4) * $row_pitch}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] \
            -location [list [expr {$die_width - $tile_width}] $y] -orientation MY
    }
    $inst setPlacementStatus FIRM
}

# Each block keeps its halo in the database, where the row cutting and the
# floorplan check find it.
foreach inst [concat $tiles [instances_of fakeram_256x64] $headers] {
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
    set box [$inst getBBox]
    puts [format "floorplan: %-22s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Corridors
# ----------------------------------------------------------------------------
# Return-bus group g (bits 128g to 128g+127) runs in the channel below tile
# row g; group 3 runs in the south strip. A corridor spans the free rows
# between the tiles that bound it.
proc tile_box {index} {
    foreach inst [instances_of dss_tile] {
        if {[string match *u_tile_$index [$inst getName]]} {
            return [$inst getBBox]
        }
    }
}

for {set group 0} {$group < 3} {incr group} {
    set corridor_low($group)  [microns [[tile_box [expr {$group + 1}]] yMax]]
    set corridor_high($group) [microns [[tile_box $group] yMin]]
}
set corridor_low(3)  0.0
set corridor_high(3) [microns [[tile_box 3] yMin]]

set west_column [list 0.0 $tile_width]
set east_column [list [expr {$die_width - $tile_width}] $die_width]
set spine_span  [list $tile_width [expr {$die_width - $tile_width}]]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The grid goes in ahead of the pins, so that pin placement keeps clear of
# the straps. Placed first, 123 pins landed on or beside M5 and M7 straps at
# the north edge, and detailed routing found no way into 17 of them.
source flow/dss_top/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc ports_matching {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

proc bus_bits {port low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$port\[$bit\]"
    }
    return $names
}

proc edge_region {edge span} {
    format "%s:%.3f-%.3f" $edge [lindex $span 0] [lindex $span 1]
}

# Request lanes: reference, u, v and taps of sample s go over the column of
# tile s. Fields shared by all lanes (tag, compare, lines, valids, line
# selects) enter beside the spine on the west column.
set lane_bits(west) {}
set lane_bits(east) {}
for {set sample 0} {$sample < 8} {incr sample} {
    set side [expr {$sample < 4 ? "west" : "east"}]
    lappend lane_bits($side) \
        {*}[bus_bits req_data [expr {55 + 32 * $sample}]  [expr {55 + 32 * $sample + 31}]] \
        {*}[bus_bits req_data [expr {311 + 16 * $sample}] [expr {311 + 16 * $sample + 15}]] \
        {*}[bus_bits req_data [expr {439 + 4 * $sample}]  [expr {439 + 4 * $sample + 3}]]
}
set request_common [concat req_valid req_ready [bus_bits req_data 0 54]]

# North edge: fill beat halves and request lanes over the tile columns,
# header writes over the spine.
set_io_pin_constraint -region [edge_region top $west_column] \
    -pin_names [concat [bus_bits fill_data 0 255] $lane_bits(west) $request_common]
set_io_pin_constraint -region [edge_region top $east_column] \
    -pin_names [concat [bus_bits fill_data 256 511] $lane_bits(east) \
                    [ports_matching fill_desc*] fill_valid fill_ready]
set_io_pin_constraint -region [edge_region top $spine_span] -pin_names [ports_matching hdr_*]

# South edge: results of lanes 0 to 3 under the west column and 4 to 7 under
# the east; result handshake, AHB-Lite, clocks, resets and scan under the
# spine.
set_io_pin_constraint -region [edge_region bottom $west_column] -pin_names [bus_bits res_data 0 127]
set_io_pin_constraint -region [edge_region bottom $east_column] -pin_names [bus_bits res_data 128 255]
set_io_pin_constraint -region [edge_region bottom $spine_span] \
    -pin_names [concat res_valid res_ready [ports_matching res_tag*] [ports_matching ahb_*] \
                    clk rst_n hclk hresetn scan_en scan_mode scan_in\[16\] scan_out\[16\]]

# Scan chain k of clk runs through tile k/2 and the top's flops beside its
# tile row, so its pins stand on that tile's die edge in the band above the
# row, where the tile's scan pins face. From the south edge the chains of
# the far rows crossed the die.
proc chain_pins {row side} {
    set pins {}
    set first [expr {2 * $row + ($side eq "east" ? 8 : 0)}]
    foreach chain [list $first [expr {$first + 1}]] {
        lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $pins
}
set north_band  [expr {[microns [[tile_box 0] yMax]] + $halo_y}]
set_io_pin_constraint -region [edge_region left [list $north_band $die_height]] -pin_names [chain_pins 0 west]
set_io_pin_constraint -region [edge_region right [list $north_band $die_height]] -pin_names [chain_pins 0 east]

# West and east edges: each return-bus group within its corridor, the valids
# with group 3, and the scan pins of the tile row below the corridor.
for {set group 0} {$group < 4} {incr group} {
    set low  [expr {128 * $group}]
    set high [expr {$low + 127}]
    set span [list [expr {$corridor_low($group) + $halo_y}] [expr {$corridor_high($group) - $halo_y}]]
    set west_pins [bus_bits rb_in_data $low $high]
    set east_pins [bus_bits rb_out_data $low $high]
    if {$group == 3} {
        lappend west_pins rb_in_valid
        lappend east_pins rb_out_valid
    } else {
        lappend west_pins {*}[chain_pins [expr {$group + 1}] west]
        lappend east_pins {*}[chain_pins [expr {$group + 1}] east]
    }
    set_io_pin_constraint -region [edge_region left $span]  -pin_names $west_pins
    set_io_pin_constraint -region [edge_region right $span] -pin_names $east_pins
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 1 -min_distance_in_tracks -corner_avoidance 0.5

# Frozen pin order
# The pins are then put back where the frozen order file has them. The pin
# placer's order follows the netlist: with the revision group's tie cells in
# it, it kept every pin on its edge but reordered 2,200 of them. Each pin
# takes the shape that the placer gave pins of its edge and layer.
proc pin_edge {box} {
    set die [$::block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set edge north
    dict for {side gap} $gaps {
        if {$gap < [dict get $gaps $edge]} {
            set edge $side
        }
    }
    return $edge
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set key [list [pin_edge $box] [[$box getTechLayer] getName]]
            set offsets [list [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
                [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
            lappend shapes($key) $offsets
        }
    }
}

# The commonest shape of each edge and layer
foreach key [array names shapes] {
    set counts [dict create]
    foreach offsets $shapes($key) {
        dict incr counts $offsets
    }
    set shape($key) [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    if {[dict size $counts] > 1} {
        puts "floorplan: pins at the [lindex $key 0] edge on [lindex $key 1] have [dict size $counts] shapes, $shape($key) taken"
    }
}

set frozen_pins 0
set pin_file [open $pin_order_file]
foreach line [split [read $pin_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> edge name layer x y]} {
        error "floorplan: unread line in $pin_order_file: $line"
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
    if {$bterm eq "NULL" || ![info exists shape([list $edge $layer])]} {
        error "floorplan: $name on $layer at the $edge edge cannot be placed from $pin_order_file"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    lassign $shape([list $edge $layer]) x_low y_low x_high y_high
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x_low}] [expr {$y + $y_low}] \
        [expr {$x + $x_high}] [expr {$y + $y_high}]
    $bpin setPlacementStatus PLACED
    incr frozen_pins
}
close $pin_file
if {$frozen_pins != [llength [$block getBTerms]] - 2} {
    error "floorplan: $frozen_pins pins placed from $pin_order_file, [llength [$block getBTerms]] ports"
}
puts "floorplan: $frozen_pins pins placed from $pin_order_file"

# ----------------------------------------------------------------------------
# Return-bus stages
# ----------------------------------------------------------------------------
# The first stage of each group sits at the west end of its corridor and the
# second at the east end, each in a fence sized for its cells.
proc stage_of {name} {
    if {![regexp {u_return_bus[./]u_group([0-3])[./](.*)$} $name -> group rest]} {
        return ""
    }
    if {[regexp {^(first_|u_first_gate)} $rest]} {
        return [list $group west]
    }
    if {[regexp {^(out_|u_second_gate)} $rest]} {
        return [list $group east]
    }
    return ""
}

foreach inst [$block getInsts] {
    set stage [stage_of [$inst getName]]
    if {$stage ne ""} {
        lappend stage_cells($stage) $inst
    }
}

# The second stage has only QN, so an inverter drives each rb_out port. It
# carries a synthesized name and is fenced with its stage: left free, global
# placement pushed these inverters out of the channel keep-out into the spine
# strips, and each bit then ran the channel twice.
foreach bterm [$block getBTerms] {
    if {![regexp {^rb_out_(data\[([0-9]+)\]|valid)$} [$bterm getName] -> field bit]} continue
    set group [expr {$field eq "valid" ? 3 : $bit / 128}]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [stage_of [[$iterm getInst] getName]] eq ""} {
            lappend stage_cells([list $group east]) [$iterm getInst]
        }
    }
}

for {set group 0} {$group < 4} {incr group} {
    set rows_high [expr {$corridor_high($group) - $corridor_low($group) - 2 * $halo_y}]
    foreach side {west east} {
        set key [list $group $side]
        if {![info exists stage_cells($key)]} {
            error "floorplan: no cells for return-bus group $group, $side stage"
        }
        set area 0.0
        foreach inst $stage_cells($key) {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set length [snap_up [expr {$area / $stage_density / $rows_high}] $site_width]
        set stage_length($key) $length
        if {$side eq "west"} {
            set x_low 0.0
            set x_high $length
        } else {
            set x_low [expr {$die_width - $length}]
            set x_high $die_width
        }
        set y_low  [expr {$corridor_low($group) + ($group == 3 ? 0.0 : $halo_y)}]
        set y_high [expr {$corridor_high($group) - $halo_y}]
        set name "return_group${group}_$side"
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
            [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
        set group_object [odb::dbGroup_create $region $name]
        foreach inst $stage_cells($key) {
            $group_object addInst $inst
        }
        puts [format "floorplan: %s %d cells %.1f um2 in %.2f x %.2f um" $name \
            [llength $stage_cells($key)] $area $length [expr {$y_high - $y_low}]]
    }
}

# ----------------------------------------------------------------------------
# Bank gaps
# ----------------------------------------------------------------------------
# The gaps between the banks are for wires across the spine and hold no
# cells, so the taps that the row cutting left in them go too.
set gap_taps 0
for {set index 0} {$index < 5} {incr index} {
    set y_high [expr {$bank_top - ($index + 1) * $bank_height - $index * $bank_gap}]
    set y_low  [expr {$y_high - $bank_gap}]
    set x_low  $spine_x
    set x_high [expr {$spine_x + $spine_width}]
    create_blockage -region [list $x_low $y_low $x_high $y_high]
    foreach inst [instances_of $tap_cell] {
        set box [$inst getBBox]
        if {[microns [$box xMax]] > $x_low && [microns [$box xMin]] < $x_high &&
            [microns [$box yMax]] > $y_low && [microns [$box yMin]] < $y_high} {
            odb::dbInst_destroy $inst
            incr gap_taps
        }
    }
}
puts "floorplan: 5 bank gaps of $bank_gap um, $gap_taps taps taken out of them"

# ----------------------------------------------------------------------------
# Beat copies
# ----------------------------------------------------------------------------
# Each tile column takes the fill beat from a copy of its own, placed in a
# band of the north strip right over the column with each flop at the x of
# the north pin that it drives, so that each bit runs straight down on M7 to
# the four pins below. Left free, global placement put the copies in the
# logic strips, and the beat ran down the strips beside the line bus; fenced
# over the column without an order, the bits ran along the channels to their
# pins. Synthesis flattens the two copies into one vector, west bits first.
foreach inst [$block getInsts] {
    if {[regexp {u_fill[./]beat_copy\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
        lappend beat_cells([expr {$bit / 512}]) [list $bit $inst]
    }
}

proc pin_centre_x {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "floorplan: no pin $pin on [$inst getName]"
    }
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# The flops have only QN, and an inverter beside each drives the first tile
# and the flop's own hold path. A repeater in each channel then drives the
# next tile down. Inverters, repeaters and their nets are kept from repair:
# slew repair put its repeaters in the channels and strips away from the
# pins, and the beat ran along channel 0 to reach them; with one inverter
# for all four tiles the slew at the far pins reached 0.82 ns against
# 0.32 ns (run 018). Until the chains are stitched, each scan input is tied
# to its own flop's output.
proc beat_driver {flop} {
    set loads {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $flop} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match INV* [[[lindex $loads 0] getMaster] getName]]} {
        error "floorplan: [$flop getName] does not drive one inverter"
    }
    set driver [lindex $loads 0]
    set net [[$driver findITerm Y] getNet]
    set tiles 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "dss_tile"} {
            incr tiles
        }
    }
    if {$tiles != 4} {
        error "floorplan: [$net getName] from [$flop getName] reaches $tiles tiles"
    }
    $driver swapMaster [[ord::get_db] findMaster $::beat_driver_cell]
    $driver setDoNotTouch 1
    lappend ::kept_nets $net
    return $driver
}

# Cells of a row band stand at the x of the pin they serve: each item, a
# list of cells placed side by side, goes to the row of the band where it
# lands nearest its target, past the cells and fences already there. Rows
# are counted from y_start, upwards or downwards.
proc place_by_pin {items y_start rows step x_low x_high {leftwards 0}} {
    set row_dbu  [expr {round($::row_height * $::dbu)}]
    set site_dbu [expr {round($::site_width * $::dbu)}]
    for {set k 0} {$k < $rows} {incr k} {
        set y($k) [expr {$y_start + $step * $k * $row_dbu}]
        set taken($k) {}
    }
    foreach row [$::block getRows] {
        for {set k 0} {$k < $rows} {incr k} {
            if {[lindex [$row getOrigin] 1] == $y($k)} {
                set orient($k) [$row getOrient]
            }
        }
    }
    set obstacles {}
    foreach inst [$::block getInsts] {
        if {[$inst isPlaced]} {
            lappend obstacles [$inst getBBox]
        }
    }
    # A fence at either end of the rows shortens them, so that the cells
    # whose pins lie beside it stand next to it.
    set y_low  [expr {min($y(0), $y([expr {$rows - 1}]))}]
    set y_high [expr {max($y(0), $y([expr {$rows - 1}])) + $row_dbu}]
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            lappend obstacles $box
            if {[$box yMin] >= $y_high || [$box yMax] <= $y_low} continue
            if {[$box xMin] <= $x_low && [$box xMax] > $x_low} {
                set x_low [$box xMax]
            }
            if {[$box xMax] >= $x_high && [$box xMin] < $x_high} {
                set x_high [$box xMin]
            }
        }
    }
    for {set k 0} {$k < $rows} {incr k} {
        if {![info exists orient($k)]} {
            error "floorplan: no row at y [microns $y($k)]"
        }
        foreach box $obstacles {
            if {[$box yMin] < $y($k) + $row_dbu && [$box yMax] > $y($k)} {
                lappend taken($k) [list [$box xMin] [$box xMax]]
            }
        }
        set taken($k) [lsort -integer -index 0 $taken($k)]
    }
    # Rows fill from the end away from a fence: rightwards by default, or
    # leftwards where the fence stands at the right end.
    for {set k 0} {$k < $rows} {incr k} {
        set free($k) [expr {$leftwards ? $x_high : $x_low}]
    }
    set moved 0.0
    set order [expr {$leftwards ? "-decreasing" : "-increasing"}]
    foreach item [lsort -real $order -index 0 $items] {
        set target [lindex $item 0]
        set cells  [lrange $item 1 end]
        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        set target [expr {min(max($target - $width / 2, $x_low), $x_high - $width)}]
        set best ""
        for {set k 0} {$k < $rows} {incr k} {
            if {$leftwards} {
                set x [expr {int(floor(double(min($target + $width, $free($k))) / $site_dbu)) * $site_dbu - $width}]
                foreach span [lsort -integer -decreasing -index 0 $taken($k)] {
                    lassign $span low high
                    if {$x < $high && $x + $width > $low} {
                        set x [expr {int(floor(double($low) / $site_dbu)) * $site_dbu - $width}]
                    }
                }
                if {$x < $x_low} continue
            } else {
                set x [expr {int(ceil(double(max($target, $free($k))) / $site_dbu)) * $site_dbu}]
                foreach span $taken($k) {
                    lassign $span low high
                    if {$x < $high && $x + $width > $low} {
                        set x [expr {int(ceil(double($high) / $site_dbu)) * $site_dbu}]
                    }
                }
                if {$x + $width > $x_high} continue
            }
            if {$best eq "" || abs($x - $target) < abs([lindex $best 1] - $target)} {
                set best [list $k $x]
            }
        }
        if {$best eq ""} {
            error "floorplan: no room in the rows from y [microns $y_start] for [[lindex $cells 0] getName]"
        }
        lassign $best k x
        set free($k) [expr {$leftwards ? $x : $x + $width}]
        set moved [expr {$moved + abs($x - $target)}]
        foreach inst $cells {
            $inst setOrient $orient($k)
            $inst setLocation $x $y($k)
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
        }
    }
    return [expr {[microns $moved] / [llength $items]}]
}

proc tile_named {index} {
    foreach inst [instances_of dss_tile] {
        if {[string match *u_tile_$index [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no u_tile_$index"
}

set row_dbu   [expr {round($row_height * $dbu)}]
set band_low  [expr {round([snap_up [expr {[microns [[tile_box 0] yMax]] + $halo_y}] $row_height] * $dbu)}]
set beat_area 0.0
foreach entry $beat_cells(0) {
    set master [[lindex $entry 1] getMaster]
    set beat_area [expr {$beat_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set band_rows [expr {int(ceil($beat_area / $beat_density / $tile_width / $row_height))}]
set repeater_master [[ord::get_db] findMaster $beat_repeater_cell]
set kept_nets {}

foreach column {0 1} side {west east} first_tile {0 4} {
    if {![info exists beat_cells($column)] || [llength $beat_cells($column)] != 512} {
        error "floorplan: beat copy $column does not have 512 flops"
    }
    set x_low  [expr {$side eq "west" ? 0 : round(($die_width - $tile_width) * $dbu)}]
    set x_high [expr {$x_low + round($tile_width * $dbu)}]

    # Copy flops and their inverters over the column
    set items {}
    foreach entry $beat_cells($column) {
        lassign $entry bit inst
        set driver [beat_driver $inst]
        set pin "beat_data\[[expr {$bit % 512}]\]"
        lappend items [list [pin_centre_x [tile_named $first_tile] $pin] $inst $driver]
        set chain($column,$bit) [list $driver $pin]
    }
    set offset [place_by_pin $items $band_low $band_rows 1 $x_low $x_high]
    puts [format "floorplan: beat copy %s in %d rows from y %.3f um, mean offset from its pin %.3f um" \
        $side $band_rows [microns $band_low] $offset]

    # One repeater in each channel, above the north pin of the tile below,
    # drives that tile and the next repeater.
    for {set row 1} {$row < 4} {incr row} {
        set tile [tile_named [expr {$first_tile + $row}]]
        set items {}
        foreach entry $beat_cells($column) {
            lassign $entry bit inst
            lassign $chain($column,$bit) source pin
            set source_net [[$source findITerm Y] getNet]
            set repeater [odb::dbInst_create $block $repeater_master "beat_repeater_${side}_${row}_$bit"]
            set net [odb::dbNet_create $block "beat_${side}_${row}_$bit"]
            [$repeater findITerm A] connect $source_net
            [$repeater findITerm Y] connect $net
            foreach later [lrange {0 1 2 3} $row end] {
                set iterm [[tile_named [expr {$first_tile + $later}]] findITerm $pin]
                $iterm disconnect
                $iterm connect $net
            }
            $repeater setDoNotTouch 1
            lappend kept_nets $net
            set chain($column,$bit) [list $repeater $pin]
            lappend items [list [pin_centre_x $tile $pin] $repeater]
        }
        set channel_low [expr {round([snap_up [expr {[microns [[$tile getBBox] yMax]] + $halo_y}] $row_height] * $dbu)}]
        set offset [place_by_pin $items $channel_low $repeater_rows 1 $x_low $x_high [expr {$side eq "east"}]]
        puts [format "floorplan: beat repeaters %s above tile %d, mean offset from its pin %.3f um" \
            $side [expr {$first_tile + $row}] $offset]
    }
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
global_connect

# ----------------------------------------------------------------------------
# Channel keep-outs
# ----------------------------------------------------------------------------
# Between the stage fences a channel is for wires. A soft blockage keeps
# global placement out, and repair may still put repeaters there.
for {set group 0} {$group < 3} {incr group} {
    set y_low  $corridor_low($group)
    set y_high $corridor_high($group)
    create_blockage -soft -region [list $stage_length([list $group west]) $y_low \
        [expr {$tile_width + $halo_x}] $y_high]
    create_blockage -soft -region [list [expr {$die_width - $tile_width - $halo_x}] $y_low \
        [expr {$die_width - $stage_length([list $group east])}] $y_high]
}

# ----------------------------------------------------------------------------
# Pin-access lanes
# ----------------------------------------------------------------------------
# A tile's spine edge holds about 1,050 pins on M4 and M6 in 55 um, and each
# macro column 846 pins on M4. Cells packed against the halo took the lower
# layers there, and global routes overflowed at those edges, so a soft
# blockage keeps global placement a lane's width back. The lane is kept out
# of the channels, which take their own keep-outs.
foreach inst [concat $tiles [instances_of fakeram_256x64] $headers] {
    set box [$inst getBBox]
    set pins_east [expr {([[$inst getMaster] getName] eq "dss_tile") == ([$inst getOrient] eq "R0")}]
    if {$pins_east} {
        set x_low  [expr {[microns [$box xMax]] + $halo_x}]
        set x_high [expr {$x_low + $pin_lane}]
    } else {
        set x_high [expr {[microns [$box xMin]] - $halo_x}]
        set x_low  [expr {$x_high - $pin_lane}]
    }
    create_blockage -soft -region [list $x_low [expr {max(0.0, [microns [$box yMin]] - $halo_y)}] \
        $x_high [expr {min($die_height, [microns [$box yMax]] + $halo_y)}]]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Last, so that every keep-out, fence and fixed band is in place and each
# cluster is laid clear of them.
set cluster 0
foreach place $spare_places {
    lassign $place x y clock region
    insert_spare_cluster $cluster $spare_masters $clock [expr {$x - $spare_width / 2}] \
        [expr {$y - 0.4}] $spare_width $region
    incr cluster
}
place_revision_pairs $revision_cells {*}$revision_place $revision_width
global_connect

save_stage $build_dir/2_floorplan
