# ============================================================================
# handoff.tcl   dss_top mode constraints and database copies
# ============================================================================

source flow/lib/design.tcl
source flow/dss_top/setup.tcl
source flow/dss_top/corners.tcl

set mode    $::env(HANDOFF_MODE)
set step    $::env(HANDOFF_STEP)
set work    $::env(HANDOFF_WORK)
set sdc     $::env(HANDOFF_OUT)/$design.$mode.sdc
set corners {SS TT FF}
set stage   [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "6_final"}]

set_thread_count $threads
load_corners $corners $build_dir/$stage.odb
stage_hooks

# ----------------------------------------------------------------------------
# Copies of the database's own views
# ----------------------------------------------------------------------------
# Written before anything else touches the database, so that they can be
# compared byte for byte with the final stage's DEF and netlist.
if {[env_words HANDOFF_COPIES] ne ""} {
    write_def $work/$stage.def
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) $work/$stage.v
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, so
# the tree and its extracted wires are in place before the constraints are
# read. One mode a session, because a budget tied to a register pin cannot
# be replaced.
set ::clock_tree_built 1
foreach corner $corners {
    read_spef -corner $corner $build_dir/$stage.spef
}

# A metal-only ECO keeps the base's clock tree and registers, so its
# budgets count from the registers that the base's written constraints
# name, and the chip's constraints do not move with the revision. Counted
# afresh, the nearest register to the mean changed on a shift of 0.0006 ps.
if {$step eq "write" && [env_words HANDOFF_REFERENCES] ne ""} {
    set ::written_references [written_references $::env(HANDOFF_REFERENCES)]
}

if {$step eq "write"} {
    read_constraints constraints/$design.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $sdc

    # The writer ties each driving cell to the slow library by name, which
    # a session at another corner does not have. The cell name alone finds
    # it at every corner, so the library is dropped.
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set channel [open $sdc w]
    puts -nonewline $channel [regsub -all -- {-library \S+ } $text {}]
    close $channel
} else {
    read_constraints $sdc
}

# ----------------------------------------------------------------------------
# Worst slack by corner
# ----------------------------------------------------------------------------
# The written file must time the database exactly as the constraint files do.
set channel [open $work/$mode.$step.slack.rpt w]
foreach corner $corners {
    foreach side {max min} {
        with_output_to_variable text {
            report_checks -scenes $corner -path_delay $side -format slack_only -digits 3
        }
        foreach {line clock slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+|INF)$} $text] {
            puts $channel [format "%-3s %-4s %-5s %s" $corner $side $clock $slack]
        }
    }
}
close $channel

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The final stage's extraction, repeated on the same database, must give
# the same SPEF.
if {[env_words HANDOFF_COPIES] ne ""} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $work/$stage.spef
}
