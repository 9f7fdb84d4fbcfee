# ============================================================================
# corners.tcl   Slow and fast libraries in one session
# ============================================================================

# Repair sees setup at the slow corner and hold at both. Corners must be
# named before any library is read.
proc load_corners {corners odb} {
    define_corners {*}$corners
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib $::env(LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
}

# Worst slack by corner, the slow corner's setup paths and each corner's
# hold paths
proc report_corners {corners stem} {
    set summary $stem.summary.rpt
    close [open $summary w]
    foreach corner $corners {
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -scenes $corner -path_delay $side -format slack_only -digits 1
            }
            set slack [lindex [regexp -all -inline -line {^clk\s+(\S+)$} $text] 1]
            set channel [open $summary a]
            puts $channel [format "%-3s %-4s worst slack %8s" $corner [dict get {max setup min hold} $side] $slack]
            close $channel
        }
        report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 \
            > $stem.hold_[string tolower $corner].rpt
    }
    report_tns -digits 1 >> $summary
    report_tns -min -digits 1 >> $summary
    report_checks -scenes [lindex $corners 0] -path_delay max -group_path_count 20 \
        -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
    puts [read_file $summary]
}
