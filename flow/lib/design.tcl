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
# Router settings
# ----------------------------------------------------------------------------
# Settings that only one router takes stand in the file that PNR_HOOKS names
# (tools/), read once the design is loaded in each stage. It may set a
# timing state, which it then gives as the procedures timing_state_lift and
# timing_state_restore.
proc stage_hooks {} {
    if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
        source $::env(PNR_HOOKS)
    }
}

# Options that a stage's hold repair passes beside its margins; the settings
# file may give some for the stages that it names (clock, route, eco).
proc hold_repair_options {stage} {
    return {}
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A constraint that names nothing only warns in the timer, so the warnings
# are caught here and turned into an error. Port budgets count from the
# clock arrivals that the constraints read as they load, so a timing state
# of the router's is lifted meanwhile: the budgets are those of sign-off.
proc read_constraints {sdc} {
    set lifted ""
    if {[llength [info procs timing_state_lift]]} {
        set lifted [timing_state_lift]
    }
    set several [expr {[llength [sta::scenes]] > 1 || [info exists ::written_references]}]
    if {$several} {
        budgets_per_corner on
    }
    set failed [catch {
        with_output_to_variable log {
            read_sdc $sdc
        }
    } message options]
    if {$several} {
        budgets_per_corner off
    }
    if {$failed} {
        return -options $options $message
    }
    if {[llength [info procs timing_state_restore]]} {
        timing_state_restore $lifted
    }
    puts -nonewline $log
    set unmatched [regexp -all -line {^.*(STA-036[0-9]|STA-0471|not found).*$} $log]
    if {$unmatched} {
        error "$sdc: $unmatched constraint lines match no object"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Port budgets in sessions with several corners
# ----------------------------------------------------------------------------
# at_mean_arrival takes one reference register for all the corners loaded,
# while sign-off, one corner a session, takes the register nearest that
# corner's own mean. With the slow and fast corners loaded the two picks
# lay 23 ps apart at the fast corner on the top. Setup budgets (-max) are
# therefore counted from the slow corner's register and hold budgets (-min)
# from the fast corner's, as sign-off counts them. Constraints that name
# their reference registers, as the timer writes them, stay as written.
set budget_corners {max SS min FF}

proc nearest_register {clock corner} {
    set key $clock,$corner
    if {![info exists ::nearest_register($key)]} {
        if {![info exists ::budget_sinks($clock)]} {
            set ::budget_sinks($clock) [::clock_arrival::sinks $clock]
        }
        set found $::budget_sinks($clock)
        if {![dict exists $found $corner]} {
            error "no clock arrivals of $clock at $corner"
        }
        set pins [dict get $found $corner]
        set mean [::clock_arrival::mean $pins]
        set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
        set ::nearest_register($key) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
        puts [format "constraints: %s budgets at %s from %s, %.1f ps from the mean" $clock $corner \
            [get_full_name $::nearest_register($key)] [lindex [lsort -real -index 0 $ranked] 0 0]]
    }
    return $::nearest_register($key)
}

proc budget_delay {command args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0 || ![llength [info commands ::clock_arrival::sinks]]} {
        return [budget_$command {*}$args]
    }
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    set loaded [lmap scene [sta::scenes] {$scene name}]
    set sides [lmap side {max min} {expr {[lsearch -exact $args -$side] >= 0 ? $side : [continue]}}]
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach side $sides {
        set corner [dict get $::budget_corners $side]
        set words $args
        if {[info exists ::written_references]} {
            if {![dict exists $::written_references $clock $side]} {
                error "the written constraints name no -$side reference register of $clock"
            }
            lset words $at+1 [get_pins [dict get $::written_references $clock $side]]
        } elseif {$corner in $loaded} {
            lset words $at+1 [nearest_register $clock $corner]
        }
        if {[lsearch -exact $words -$side] < 0} {
            set words [linsert $words 0 -$side]
        }
        budget_$command {*}$words
    }
}

# ----------------------------------------------------------------------------
# Port budgets from written constraints
# ----------------------------------------------------------------------------
# The chip is given the top's constraints as the timer writes them, which
# name the reference register of each clock's budgets: the slow corner's for
# -max and the fast corner's for -min. A session that sets
# ::written_references to what this returns counts its budgets from those
# registers at whatever corner it times. Each clock and side must name one
# register, and every budget line must be read, or this fails.
proc written_references {sdc} {
    set found [dict create]
    set lines 0
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {![string match {set_*put_delay *-reference_pin*} $line]} {
            continue
        }
        incr lines
        if {![regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{?([^\s\}\]]+)\}?\] (?:-rise |-fall )*-(min|max) .*-reference_pin \[get_pins \{?([^\s\}]+)\}?\] } \
                $line -> clock side pin]} {
            error "$sdc: unread budget line: $line"
        }
        dict set found $clock $side $pin 1
    }
    if {!$lines} {
        error "$sdc: no budget names a reference register"
    }
    set references [dict create]
    dict for {clock sides} $found {
        dict for {side pins} $sides {
            if {[dict size $pins] != 1} {
                error "$sdc: -$side budgets of $clock name [dict size $pins] reference registers"
            }
            dict set references $clock $side [lindex [dict keys $pins] 0]
        }
    }
    return $references
}

proc budgets_per_corner {state} {
    foreach command {set_input_delay set_output_delay} {
        if {$state eq "on"} {
            array unset ::nearest_register
            array unset ::budget_sinks
            rename $command budget_$command
            interp alias {} $command {} budget_delay $command
        } else {
            interp alias {} $command {}
            rename budget_$command $command
        }
    }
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
