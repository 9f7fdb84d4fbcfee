# ============================================================================
# mends_eco.tcl   dss_top port mends wired into spare cells
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/dss_top/setup.tcl
source flow/dss_top/corners.tcl
source flow/dss_top/eco_records.tcl


# Touched nets are routed on the signal layers. Cells, fill, the cut layer
# under M1 and the supply layers above M7 stay as the base has them.
set eco_redrawn_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}

set_thread_count $threads
load_corners $repair_corners $build_dir/6_final.odb
stage_hooks
set block [ord::get_db_block]

read_via_layers $block
set places_before [cell_places $block]
set wires_before  [net_wires $block]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc fail {message} {
    error "mends eco: $message"
}

proc only_inst {pattern} {
    set found [lmap inst [$::block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
    if {[llength $found] != 1} {
        fail "[llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is open"
    }
    return [$iterm getNet]
}

proc driver_or_none {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc driver_of {net} {
    set inst [driver_or_none $net]
    if {$inst eq ""} {
        fail "net [$net getName] has no cell driver"
    }
    return $inst
}

proc input_pins {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc kind_of {inst} {
    spare_kind [[$inst getMaster] getName]
}

proc expect_kind {inst kinds what} {
    if {[kind_of $inst] ni $kinds} {
        fail "$what [$inst getName] is a [[$inst getMaster] getName], not one of $kinds"
    }
}

# The input nets of a cell, by pin
proc cell_inputs {inst} {
    set inputs [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $inputs
}

# The first cell back from a net that is not a buffer or delay cell
proc logic_driver {net} {
    set inst [driver_of $net]
    while {[kind_of $inst] in {BUF HB1 HB2 HB3 HB4}} {
        set inst [driver_of [pin_net $inst A]]
    }
    return $inst
}

# Inversions from net `from` back to net `to` through inverters and buffers,
# or -1 where the chain of drivers does not reach it
proc inversions {from to} {
    set count 0
    set net $from
    while {$net ne $to} {
        set inst [driver_of $net]
        switch -glob [kind_of $inst] {
            INV     { incr count }
            BUF     {}
            default { return -1 }
        }
        set net [pin_net $inst A]
    }
    return $count
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    fail "[$inst getName] has no output"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Control link anchors
# ----------------------------------------------------------------------------
set acknowledge   [only_inst {u_regs.u_control.acknowledge$*}]
set request_stage [only_inst {u_regs.u_control.u_sync_request.stage2$*}]
set core_ready    [only_inst {u_regs.u_control.core_ready$*}]
set ready_stage   [only_inst {u_regs.u_control.u_sync_core_ready.stage2$*}]

set acknowledge_n  [pin_net $acknowledge QN]
set core_ready_n   [pin_net $core_ready QN]
set ready_fabric_n [pin_net $ready_stage QN]

# The acknowledge's next state is request_sync & core_rst_n, built as NOR2
# of the request synchronizer's QN and the inverted core reset. The load
# enable is its complement, !load = !request_sync | acknowledge, an OR2 of
# the same QN and an inverter of the acknowledge's QN.
set request_n [pin_net $request_stage QN]
set acknowledge_gate [logic_driver [pin_net $acknowledge D]]
expect_kind $acknowledge_gate NOR2 "acknowledge gate"
set reset_n [lmap net [dict values [cell_inputs $acknowledge_gate]] {expr {$net eq $request_n ? [continue] : $net}}]
if {[llength $reset_n] != 1} {
    fail "the acknowledge gate [$acknowledge_gate getName] does not take the request and one more net"
}

set load_gate ""
foreach iterm [input_pins $request_n] {
    set inst [$iterm getInst]
    if {[kind_of $inst] ne "OR2"} continue
    foreach net [dict values [cell_inputs $inst]] {
        set inverter [driver_or_none $net]
        if {$inverter ne "" && [kind_of $inverter] eq "INV" && [pin_net $inverter A] eq $acknowledge_n} {
            set load_gate $inst
        }
    }
}
if {$load_gate eq ""} {
    fail "no OR2 of the request synchronizer and the acknowledge"
}
set load_n [output_net $load_gate]

# The transfer start is the one select that every holding register's mux
# shares. Its complement, buffered in copies, is the mux input of the first
# holding register that an odd number of inverters takes from it.
set shared ""
set first_mux ""
foreach inst [$block getInsts] {
    if {![string match {u_regs.u_control.send_clear_value*} [$inst getName]]} continue
    set mux [logic_driver [pin_net $inst D]]
    set nets [dict values [cell_inputs $mux]]
    if {$first_mux eq ""} {
        set first_mux $mux
        set shared $nets
    } else {
        set shared [lmap net $shared {expr {$net in $nets ? $net : [continue]}}]
    }
}
set shared [lsort -unique $shared]
if {[llength $shared] != 1} {
    fail "the holding registers share [llength $shared] select nets, not 1"
}
set start [lindex $shared 0]
set start_n ""
foreach net [lsort -unique [dict values [cell_inputs $first_mux]]] {
    set count [inversions $net $start]
    if {$net ne $start && $count >= 0 && $count % 2 == 1} {
        lappend start_n $net
    }
}
if {[llength $start_n] > 1} {
    fail "[llength $start_n] complements of [$start getName] at [$first_mux getName]"
}
if {$start_n eq ""} {
    fail "no complement of [$start getName] at [$first_mux getName]"
}
expect_kind [logic_driver $start] {AND5 AND4 AND3} "start gate"

# ----------------------------------------------------------------------------
# Fill engine anchors
# ----------------------------------------------------------------------------
# first_offered = fill_valid & first & (!active | input_closed) is built
# with an OA21 or OA211 whose OR pins take !active and input_closed, ahead
# of hdr_ready and fill_hold. The input_closed pin, held high, leaves
# fill_valid & first.
set fill_active  [only_inst {u_fill.active$*}]
set input_closed [only_inst {u_fill.input_closed$*}]
set offer_gate ""
foreach iterm [input_pins [pin_net $input_closed QN]] {
    set inverter [$iterm getInst]
    if {[kind_of $inverter] ne "INV"} continue
    foreach load [input_pins [output_net $inverter]] {
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {[kind_of $inst] ni {OA21 OA211} || $pin ni {A1 A2}} continue
        set other [expr {$pin eq "A1" ? "A2" : "A1"}]
        if {[pin_net $inst $other] eq [pin_net $fill_active QN]} {
            set offer_gate $inst
            set closed_pin $pin
        }
    }
}
if {$offer_gate eq ""} {
    fail "no OA21 or OA211 of input_closed and !active"
}
set hdr_ready [only_inst {u_fill.u_header_port.hdr_ready$*}]
set hdr_gate [logic_driver [pin_net $hdr_ready D]]
set reaches 0
foreach net [dict values [cell_inputs $hdr_gate]] {
    set inst [driver_or_none $net]
    if {$inst ne "" && [output_net $offer_gate] in [dict values [cell_inputs $inst]]} {
        set reaches 1
    }
}
if {!$reaches} {
    fail "[$offer_gate getName] does not reach hdr_ready through one cell"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set used {}

proc clock_domain {inst} {
    expr {[string match *hclk* [[pin_net $inst CLK] getName]] ? "hclk" : "clk"}
}

# The nearest unused spare of a kind (as spares.tcl names them) to a point,
# for a flop of the given clock
proc nearest_spare {kind point {domain ""}} {
    lassign $point x y
    set best ""
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_c??_${kind}_* $name] && ![string match spare_c??_$kind $name]} continue
        if {$name in $::used} continue
        if {$domain ne "" && [clock_domain $inst] ne $domain} continue
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no unused spare $kind"
    }
    lappend ::used [$best getName]
    return $best
}

proc cluster_net {inst side} {
    regexp {^(spare_c\d\d)_} [$inst getName] -> prefix
    set net [$::block findNet ${prefix}_$side]
    if {$net eq "NULL"} {
        fail "no net ${prefix}_$side"
    }
    return $net
}

# Reconnects the named inputs of a spare and gives its output a new net.
# The spare, its tie nets and the nets it joins lose dont_touch for the
# edit; the spare and the tie nets get it back.
set touched {}
set kept [dict create]

proc touch {net} {
    if {$net ni $::touched} {
        lappend ::touched $net
        dict set ::kept [$net getName] [$net isDoNotTouch]
        $net setDoNotTouch 0
    }
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    touch $net
    $iterm connect $net
}

proc wire_spare {inst inputs output_name} {
    $inst setDoNotTouch 0
    dict for {pin value} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "[$inst getName] has no pin $pin"
        }
        switch -- $value {
            high    { set net [cluster_net $inst hi] }
            low     { set net [cluster_net $inst lo] }
            default { set net $value }
        }
        reconnect $iterm $net
    }
    if {[$::block findNet $output_name] ne "NULL"} {
        fail "a net $output_name already exists"
    }
    set net [odb::dbNet_create $::block $output_name]
    dict set ::kept $output_name 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    touch $net
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
    puts "mends eco: [$inst getName] drives $output_name"
    return $net
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Reload flag, fabric side
# ----------------------------------------------------------------------------
# send_reload <= start ? !core_ready_fabric : send_reload. Spare flops have
# QN alone, so the flop holds send_reload and an inverter gives it back.
set reload_flop [nearest_spare sdfh [center [driver_of $start]] hclk]
set reload_mux  [nearest_spare ao22 [center $reload_flop]]
set reload_inv  [nearest_spare inv [center $reload_flop]]
set reload_n    [wire_spare $reload_flop {} u_regs.u_control.send_reload_n]
set reload      [wire_spare $reload_inv [dict create A $reload_n] u_regs.u_control.send_reload]
set reload_next [wire_spare $reload_mux [dict create A1 $start A2 $ready_fabric_n B1 $start_n B2 $reload] \
    u_regs.u_control.send_reload_next]
reconnect [$reload_flop findITerm D] $reload_next

# ----------------------------------------------------------------------------
# Receiver, core side
# ----------------------------------------------------------------------------
# armed <= core_rst_n & (armed | sync_filled[1] & !request_sync)
# load   = request_sync & !acknowledge & armed & (core_ready | send_reload)
# The OR2 that drives !load keeps its load tree and takes the gated
# request in place of the synchronizer's QN.
set armed_flop [nearest_spare sdfh [center $load_gate] clk]
set armed_hold [nearest_spare oai21 [center $armed_flop]]
set armed_and  [nearest_spare ao22 [center $armed_flop]]
set request_inv [nearest_spare inv [center $armed_flop]]
set reset_inv  [nearest_spare inv [center $armed_flop]]

set load_nand   [nearest_spare nand2 [center $load_gate]]
set load_enable [nearest_spare aoi21 [center $load_nand]]

set filled_flop(1) [nearest_spare sdfh [center $armed_flop] clk]
set filled_nor     [nearest_spare nor2 [center $filled_flop(1)]]
set filled_flop(0) [nearest_spare sdfh [center $filled_flop(1)] clk]

set reset       [wire_spare $reset_inv [dict create A $reset_n] u_regs.u_control.core_rst]
set request     [wire_spare $request_inv [dict create A $request_n] u_regs.u_control.request_sync]
set armed_n     [wire_spare $armed_flop {} u_regs.u_control.armed_n]
set filled_n(0) [wire_spare $filled_flop(0) [dict create D $reset] {u_regs.u_control.sync_filled_n[0]}]
set filled_n(1) [wire_spare $filled_flop(1) {} {u_regs.u_control.sync_filled_n[1]}]
set filled_next [wire_spare $filled_nor [dict create A $reset_n B $filled_n(0)] {u_regs.u_control.sync_filled_next[1]}]
reconnect [$filled_flop(1) findITerm D] $filled_next

set hold       [wire_spare $armed_hold [dict create A1 $filled_n(1) A2 $request B $armed_n] u_regs.u_control.armed_hold]
set armed_next [wire_spare $armed_and [dict create A1 $reset A2 $hold B1 low B2 low] u_regs.u_control.armed_next]
reconnect [$armed_flop findITerm D] $armed_next

set enable   [wire_spare $load_enable [dict create A1 $core_ready_n A2 $reload_n B $armed_n] \
    u_regs.u_control.load_enable]
set take_n [wire_spare $load_nand [dict create A $request B $enable] u_regs.u_control.take_n]
foreach iterm [$load_gate getITerms] {
    if {[$iterm getNet] eq $request_n} {
        reconnect $iterm $take_n
    }
}

# ----------------------------------------------------------------------------
# First offer
# ----------------------------------------------------------------------------
set offer_tie [nearest_spare tiehi [center $offer_gate]]
regsub {_tiehi$} [$offer_tie getName] _hi tie_name
reconnect [$offer_gate findITerm $closed_pin] [$block findNet $tie_name]
puts "mends eco: [$offer_gate getName] $closed_pin on $tie_name"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's chains, traced back from each scan output through buffers,
# delay cells, inverters and the tiles' own chains: the chain of each own
# scan flop, and each chain's count of them
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set chain_of [dict create]
set chain_flops [dict create]
set chain_clock [dict create]
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    set chain [$bterm getName]
    set net [$bterm getNet]
    set own 0
    set steps 0
    while {[set pin [driver_pin $net]] ne ""} {
        if {[incr steps] > 100000} {
            fail "the trace of $chain does not end"
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict set chain_of [$inst getName] $chain
            dict set chain_clock $chain [clock_domain $inst]
            incr own
            set net [pin_net $inst SI]
        } elseif {[string match {scan_out*} [[$pin getMTerm] getName]]} {
            regsub {^scan_out} [[$pin getMTerm] getName] scan_in inside
            set net [pin_net $inst $inside]
        } else {
            set net [pin_net $inst A]
        }
    }
    dict set chain_flops $chain $own
}
if {![dict size $chain_flops]} {
    fail "no scan chain found"
}

# Each new flop joins a chain of its clock that has the fewest own flops, so
# that the chains stay within one flop of each other, between the nearest
# pair of its flops that shift into one another directly. It shares the
# second one's scan enable. Both links run through a spare buffer: at FF a
# spare flop's clock arrives up to 45 ps before its neighbours' and up to
# 25 ps after them, and the direct links read 0.6 and 4.9 ps of hold in
# trials.
proc stitch {flop} {
    set domain [clock_domain $flop]
    set fewest ""
    dict for {chain count} $::chain_flops {
        if {![dict exists $::chain_clock $chain] || [dict get $::chain_clock $chain] ne $domain} continue
        if {$fewest eq "" || $count < $fewest} {
            set fewest $count
        }
    }
    lassign [center $flop] fx fy
    set best ""
    foreach inst [$::block getInsts] {
        if {![dict exists $::chain_of [$inst getName]]} continue
        set chain [dict get $::chain_of [$inst getName]]
        if {[dict get $::chain_flops $chain] != $fewest} continue
        set link [[$inst findITerm SI] getNet]
        set previous [driver_or_none $link]
        if {$previous eq "" || ![dict exists $::chain_of [$previous getName]]} continue
        if {[clock_domain $inst] ne $domain || [clock_domain $previous] ne $domain} continue
        lassign [center $inst] nx ny
        lassign [center $previous] px py
        set distance [expr {abs($nx - $fx) + abs($ny - $fy) + abs($px - $fx) + abs($py - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $previous $inst $link $chain]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no chain link of $domain for [$flop getName]"
    }
    lassign $best previous next link chain
    set name [$flop getName]
    set scan_in  [wire_spare [nearest_spare buf [center $flop]] [dict create A $link] ${name}_scan_in]
    set scan_out [wire_spare [nearest_spare buf [center $flop]] [dict create A [pin_net $flop QN]] ${name}_scan_out]
    reconnect [$flop findITerm SI] $scan_in
    reconnect [$flop findITerm SE] [pin_net $next SE]
    reconnect [$next findITerm SI] $scan_out
    dict incr ::chain_flops $chain
    dict set ::chain_of $name $chain
    puts "mends eco: $name shifts on $chain between [$previous getName] and [$next getName]"
}

foreach flop [list $reload_flop $armed_flop $filled_flop(0) $filled_flop(1)] {
    stitch $flop
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A net left with its driver alone keeps no wire.
set routed {}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[net_loads $net]} {
        lappend routed $net
    } else {
        puts "mends eco: [$net getName] has no load left"
    }
}
foreach net $touched {
    $net setDoNotTouch [dict get $kept [$net getName]]
}
set routed_names [lmap net $routed {$net getName}]

set violations [route_touched $routed $signal_layers $build_dir/7_eco]
check_legal_placement
set antennas [check_antennas -report_file $build_dir/7_eco.antenna.rpt]

save_stage $build_dir/7_eco

# Spares in use, for the spare check
set channel [open $build_dir/7_eco.spares_in_use w]
puts $channel [join [lsort $used] \n]
close $channel

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
set comparison [compare_layout $block $places_before $wires_before $routed_names $eco_redrawn_layers]

set report [open $build_dir/7_eco.changes.rpt w]
puts $report [format "%-22s %s" "spares in use" [lsort $used]]
write_comparison $report $comparison $violations
puts $report [format "%-22s %d" "antenna faults" $antennas]
close $report

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/7_eco.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/7_eco.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/7_eco.spef
}
report_corners $repair_corners $build_dir/7_eco

# Worst paths into and out of the new flops, through the new load and into
# hdr_ready
set ends [lmap name [lsort $used] {expr {[string match *sdfh* $name] ? "$name/D" : [continue]}}]
lappend ends [$hdr_ready getName]/D
set starts [lmap name [lsort $used] {expr {[string match *sdfh* $name] ? "$name/CLK" : [continue]}}]
with_output_to_variable paths {
    foreach corner $repair_corners {
        foreach side {max min} {
            report_checks -scenes $corner -path_delay $side -to [get_pins $ends] -group_path_count 10 -format end
            report_checks -scenes $corner -path_delay $side -from [get_pins $starts] -group_path_count 10 -format end
            report_checks -scenes $corner -path_delay $side -through [get_nets [$load_n getName]] -format end
        }
    }
}
set channel [open $build_dir/7_eco.touched.rpt w]
puts $channel $paths
close $channel
puts [read_file $build_dir/7_eco.changes.rpt]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set faults [comparison_faults $comparison $violations $eco_redrawn_layers]
if {$antennas} {
    lappend faults "$antennas antenna faults"
}
if {[llength $faults]} {
    error "mends eco: [join $faults {, }]"
}
