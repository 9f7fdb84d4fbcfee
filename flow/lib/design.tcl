# ============================================================================
# design.tcl   Library, database and constraint loading
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries of one corner (SS, TT or FF)
# ----------------------------------------------------------------------------
# Macros and hardened blocks come from MACRO_LEFS and MACRO_LIBS_<corner>,
# which a level without them leaves unset.
proc read_libraries {corner} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) [env_words MACRO_LEFS]] {
        read_lef $lef
    }
    foreach lib [concat $::env(LIBS_$corner) [env_words MACRO_LIBS_$corner]] {
        read_liberty $lib
    }
}

proc env_words {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A constraint that names nothing only warns in the timer, so the warnings
# are caught here and turned into an error.
proc read_constraints {sdc} {
    with_output_to_variable log {
        read_sdc $sdc
    }
    puts -nonewline $log
    set unmatched [regexp -all -line {^.*(STA-036[0-9]|STA-0471|not found).*$} $log]
    if {$unmatched} {
        error "$sdc: $unmatched constraint lines match no object"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Saved stages
# ----------------------------------------------------------------------------
proc load_stage {corner odb} {
    read_libraries $corner
    read_db $odb
}

proc save_stage {stem} {
    write_db $stem.odb
    write_def $stem.def
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) $stem.v
}
