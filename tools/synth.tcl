# ============================================================================
# synth.tcl   gatesyn synthesis script for both levels
# ============================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set netlist  $::env(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT is read first: it sets the units and gives the flops and clock buffers.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# The platform's congestion list, scan flops (swapped in after the
# floorplan), inferred clock gates, and every flop or latch without a scan
# twin. The SLVT sequential library is not read, so no flop is SLVT. The
# asynchronous flop stays for the reset synchronizer, which is off the chains.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_* DFFLQx4_* DHLx* DLLx*
}

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their RTL names, values and polarity, so that sign-off's
# register checks and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# The revision group's tie cells stay, the unread one of each pair too, and
# their bits reach the ID register's read mux as signals, not as constants,
# so that a metal revision can rewire them. Neither pattern matches in the
# tile, which has no revision group.
set_dont_touch [get_cells -hierarchical {*u_revision.g_bit*}]
set_dont_touch [get_nets -hierarchical {*u_revision.revision*}]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, but on a
# real clock gatesyn adds its estimate of the tree to every input. A zero
# network latency ends that estimate, so ports are timed as written.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $netlist
