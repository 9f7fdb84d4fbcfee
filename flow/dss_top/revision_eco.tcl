# ============================================================================
# revision_eco.tcl   dss_top metal-only revision change on the routed top
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_top/setup.tcl
source flow/dss_top/eco_records.tcl

set eco_dir $::env(ECO_OUT)
if {![regexp {^(?:0[xX])?([0-9a-fA-F]{1,2})$} $::env(ECO_REVISION) -> digits]} {
    error "revision eco: ECO_REVISION must be one byte in hex, not '$::env(ECO_REVISION)'"
}
scan $digits %x revision

# The touched nets are routed on M2 and M3, with M1 and its vias only at the
# tie and load pins.
set eco_layers M2-M3
set eco_redrawn_layers {M1 V1 M2 V2 M3}

set_thread_count $threads
load_stage SS $build_dir/6_final.odb
stage_hooks
set block [ord::get_db_block]

read_via_layers $block
set places_before [cell_places $block]
set wires_before  [net_wires $block]

# ----------------------------------------------------------------------------
# Revision pairs
# ----------------------------------------------------------------------------
proc revision_output {bit side} {
    set name [string map [list %d $bit %s $side] $::revision_cells]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "revision eco: no cell $name"
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        error "revision eco: $name has [llength $outputs] signal outputs"
    }
    return [lindex $outputs 0]
}

# A bit reads the value of the tie whose output net has loads. Exactly one
# tie of each pair may drive loads.
set changes {}
set value_before 0
for {set bit 0} {$bit < 8} {incr bit} {
    set high [revision_output $bit u_high]
    set low  [revision_output $bit u_low]
    set high_loads [net_loads [$high getNet]]
    set low_loads  [net_loads [$low getNet]]
    if {($high_loads > 0) == ($low_loads > 0)} {
        error "revision eco: bit $bit has $high_loads loads on its tie-high and $low_loads on its tie-low"
    }
    set now [expr {$high_loads > 0}]
    set value_before [expr {$value_before | ($now << $bit)}]
    if {$now != (($revision >> $bit) & 1)} {
        if {$now} {
            dict set changes $bit [list $high $low]
        } else {
            dict set changes $bit [list $low $high]
        }
    }
}
puts [format "revision eco: revision 0x%02X to 0x%02X, bits to move: %s" $value_before $revision \
    [join [dict keys $changes] " "]]
if {![dict size $changes]} {
    error "revision eco: the candidate already reads 0x[format %02X $revision]"
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
# The ties and their nets are dont_touch from the floorplan on, and the
# database refuses to reconnect them, so the flag is lifted for the edit and
# set again after it. Only the nets edited in the incremental session get
# new global routes, so the narrow layer range reaches them alone.
set_routing_layers -signal $eco_layers -clock $clock_layers
global_route -start_incremental

set touched {}
dict for {bit pair} $changes {
    lassign $pair old new
    set bit_net [$old getNet]
    set idle_net [$new getNet]
    set old_inst [$old getInst]
    set new_inst [$new getInst]
    if {[net_loads $idle_net]} {
        error "revision eco: [$new_inst getName] already drives loads on [$idle_net getName]"
    }
    foreach object [list $old_inst $new_inst $bit_net] {
        $object setDoNotTouch 0
    }

    # The tie that leaves the bit keeps an output net of its own, named after
    # its RTL signal. A tie with no connected pin drops out of the written
    # netlist and reads as a removed cell.
    $old disconnect
    regsub {\.u_(high|low)$} [$old_inst getName] {.\1} old_idle_name
    if {[$block findNet $old_idle_name] ne "NULL"} {
        error "revision eco: a net $old_idle_name already exists"
    }
    set old_idle_net [odb::dbNet_create $block $old_idle_name]
    $old connect $old_idle_net
    $old_idle_net setDoNotTouch 1

    if {$idle_net ne "NULL"} {
        set idle_name [$idle_net getName]
        $idle_net setDoNotTouch 0
        $new disconnect
        if {![llength [$idle_net getITerms]] && ![llength [$idle_net getBTerms]] && [$idle_net getWire] eq "NULL"} {
            odb::dbNet_destroy $idle_net
            puts "revision eco: bit $bit, idle net $idle_name removed"
        } else {
            $idle_net setDoNotTouch 1
            puts "revision eco: bit $bit, idle net $idle_name kept, it still has pins or wire"
        }
    }
    $new connect $bit_net

    set wire [$bit_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach object [list $old_inst $new_inst $bit_net] {
        $object setDoNotTouch 1
    }
    puts "revision eco: bit $bit, [$bit_net getName] moved from [$old_inst getName] to [$new_inst getName]"
    puts "revision eco: bit $bit, [$old_inst getName] drives $old_idle_name alone"
    lappend touched $bit_net
}
set touched_names [lmap net $touched {$net getName}]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set violations [route_touched $touched $eco_layers $eco_dir/7_eco]
check_legal_placement

save_stage $eco_dir/7_eco

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
set comparison [compare_layout $block $places_before $wires_before $touched_names $eco_redrawn_layers]
set wires_after [dict get $comparison wires_after]

set report [open $eco_dir/7_eco.summary.rpt w]
puts $report [format "%-22s %s" "revision" [format "0x%02X to 0x%02X" $value_before $revision]]
write_comparison $report $comparison $violations
foreach name $touched_names {
    if {[dict exists $wires_after $name]} {
        puts $report [format "%-22s %s" "wire of $name" [dict get $wires_after $name]]
    }
}
close $report
puts [read_file $eco_dir/7_eco.summary.rpt]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set faults [comparison_faults $comparison $violations $eco_redrawn_layers]
if {[llength $faults]} {
    error "revision eco: [join $faults {, }]"
}
