# ============================================================================
# corners.tcl   dss_top slow and fast corners in one session
# ============================================================================

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# Corners must be named before any library is read. The tiles come with one
# view a corner, the SRAMs with their typical view at every corner.
proc load_corners {corners odb} {
    define_corners {*}$corners
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) [env_words MACRO_LEFS]] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [concat $::env(LIBS_$corner) [env_words MACRO_LIBS_$corner]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Worst setup and hold slack of each clock at each corner, the slow corner's
# setup paths and each corner's hold paths
proc report_corners {corners stem} {
    set summary [open $stem.summary.rpt w]
    foreach corner $corners {
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -scenes $corner -path_delay $side -format slack_only -digits 1
            }
            foreach line [split $text \n] {
                if {[regexp {^(clk|hclk)\s+(\S+)$} $line -> clock slack]} {
                    puts $summary [format "%-3s %-5s %-4s worst slack %8s" $corner $clock \
                        [dict get {max setup min hold} $side] $slack]
                }
            }
        }
        report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 \
            > $stem.hold_[string tolower $corner].rpt
    }
    close $summary
    with_output_to_variable text {
        report_tns -digits 1
        report_tns -min -digits 1
        report_wns -digits 1
    }
    set summary [open $stem.summary.rpt a]
    puts $summary [string trim $text]
    close $summary
    report_checks -scenes [lindex $corners 0] -path_delay max -group_path_count 20 \
        -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
    puts [read_file $stem.summary.rpt]
}
