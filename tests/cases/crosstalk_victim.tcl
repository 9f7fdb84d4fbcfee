# ============================================================================
# crosstalk_victim.tcl   Routed tile with one victim's hold repair taken out
# ============================================================================
# The crosstalk timing check must fail on the layout this writes. The victim
# is the endpoint, among the 500 with the least hold slack at the fast
# corner under the coupling model, whose hold buffers carry the most delay
# past its slack: removing them must leave a clear miss (CASE_MISS ps or
# more), not one of a fraction of a picosecond. The hold buffers on its path
# are removed; their nets keep the wires that now end at an open.

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/dss_tile/setup.tcl
source $::env(XT_AIM)

set out_dir $::env(CASE_OUT)
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)
read_libraries FF
read_db build/dss_tile/6_final.odb
read_spef build/dss_tile/6_final.spef
set ::clock_tree_built 1
read_constraints constraints/dss_tile.func.sdc
set_propagated_clock [all_clocks]
read_spef build/dss_tile/6_final.spef
xt_state coupled

# Hold buffers on each path and the delay that they carry: the arrival at
# a buffer's output less that at the point before it
set miss_wanted [expr {[info exists ::env(CASE_MISS)] ? $::env(CASE_MISS) : 5.0}]
set victim ""
set best ""
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1] {
    set found {}
    set carried 0.0
    set before ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [get_full_name [get_property $pin instance]]
            if {[string match hold* $cell] && $before ne ""} {
                lappend found $cell
                set carried [expr {$carried + $arrival - $before}]
            }
        }
        set before $arrival
    }
    if {![llength $found]} {
        continue
    }
    set left [expr {[get_property $path_end slack] - $carried}]
    if {$best eq "" || $left < $best} {
        set best $left
        set victim [get_full_name [get_property $path_end endpoint]]
        set buffers $found
        set victim_slack [get_property $path_end slack]
        set victim_carried $carried
    }
}
if {$victim eq ""} {
    puts "FAIL case: no hold buffer on the 500 worst hold paths"
    exit 1
}
puts [format "case: victim %s, slack %.2f ps, hold buffers %s carry %.2f ps, %.2f ps left without them" \
    $victim $victim_slack [join $buffers {, }] $victim_carried $best]
if {$best > -$miss_wanted} {
    puts [format "FAIL case: the best victim would miss hold by %.2f ps, under the %.1f ps wanted" [expr {-$best}] $miss_wanted]
    exit 1
}

# Removal
remove_buffers {*}$buffers
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $out_dir/6_final.spef
write_db $out_dir/6_final.odb
puts "case: victim $victim written to $out_dir"
