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
