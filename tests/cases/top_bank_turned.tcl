# ============================================================================
# top_bank_turned.tcl   Placed top with one set 1 bank turned to R0
# ============================================================================
# The top floorplan check must fail on the layout this writes (set 1 is MY).

source flow/lib/design.tcl
load_stage SS build/dss_top/3_place.odb

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_bank_s1_m2* [$inst getName]]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

file mkdir build/dss_top/cases
write_def build/dss_top/cases/top_bank_turned.def
