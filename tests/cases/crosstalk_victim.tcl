# ============================================================================
# crosstalk_victim.tcl   Routed tile with one victim's hold repair taken out
# ============================================================================
# The crosstalk timing check must fail on the layout this writes. The victim
# is the endpoint with the least hold slack at the fast corner under the
# coupling model whose path holds hold buffers. The hold buffers on its path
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

# Hold buffers on the worst path that has any
set victim ""
set buffers {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_property $pin instance]
        if {[string match hold* [get_full_name $cell]]} {
            lappend buffers [get_full_name $cell]
        }
    }
    if {$buffers ne {}} {
        set victim [get_full_name [get_property $path_end endpoint]]
        break
    }
}
if {$buffers eq {}} {
    puts "FAIL case: no hold buffer on the 200 worst hold paths"
    exit 1
}
puts "case: victim $victim, slack [format %.2f [get_property $path_end slack]] ps, hold buffers [join $buffers {, }]"

# Removal
remove_buffers {*}$buffers
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $out_dir/6_final.spef
write_db $out_dir/6_final.odb
puts "case: victim $victim written to $out_dir"
