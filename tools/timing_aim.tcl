# ============================================================================
# timing_aim.tcl   laypnr's sign-off aim as timing states of the checks
# ============================================================================
# laypnr's set_signoff_aim times with a coupling model (-coupling 2: late
# edges put off and early ones hastened by each net's share of coupled wire
# and the timing windows of its neighbours, read from the routed wires of
# the database), and with further fitted terms (-share, -early, -stacks,
# -pins and the parts of set_signoff_parts -fitted_terms). The state
# 'coupled' keeps the coupling model alone: every other factor is neutral,
# the fitted terms and the layout parts are off, and the blanket cures
# (-noise_cures) stay off.

proc xt_state {state} {
    switch -- $state {
        plain {
            set_signoff_aim -off
        }
        coupled {
            set_signoff_aim -coupling 2 -share 1 -early 1 -stacks 0 -ports 0 -pins 0
            set_signoff_parts -layout 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0 \
                -noise_cures 0 -fitted_terms 0 -crosstalk_terms 1
        }
        full {
            set_signoff_parts -reset
            set_signoff_parts -noise_cures 0
            set_signoff_aim
        }
        default {
            error "unknown timing state $state"
        }
    }
}

proc xt_describe {} {
    set aim [get_signoff_aim]
    if {$aim eq ""} {
        return "aim off"
    }
    return "aim $aim; parts [get_signoff_parts]"
}

# The layout stages read their constraints with the aim lifted, so that
# port budgets count from the clock arrivals that sign-off reads; these
# give the aim and its parts back as they were.
proc timing_state_lift {} {
    set saved [list [get_signoff_aim] [get_signoff_parts]]
    if {[lindex $saved 0] ne ""} {
        set_signoff_aim -off
    }
    return $saved
}

proc timing_state_restore {saved} {
    lassign $saved aim parts
    if {$aim eq ""} {
        return
    }
    set_signoff_parts -reset
    if {$parts ne "" && $parts ne "none"} {
        set_signoff_parts {*}$parts
    }
    set_signoff_aim {*}$aim
}

# The state that a stage asks for: PNR_TIMING_STATE, else 'coupled'. The
# views and hand-off sessions ask for 'plain', as sign-off times.
proc stage_timing_state {} {
    set state coupled
    if {[info exists ::env(PNR_TIMING_STATE)] && $::env(PNR_TIMING_STATE) ne ""} {
        set state $::env(PNR_TIMING_STATE)
    }
    xt_state $state
    puts "hooks: timing state $state: [xt_describe]"
}
