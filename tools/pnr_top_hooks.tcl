# ============================================================================
# pnr_top_hooks.tcl   laypnr settings for dss_top, read in every layout stage
# ============================================================================

# laypnr's repairs also buffer nets that run into or over hardened blocks,
# and nets that switching neighbours may slow, against crosstalk. No limit of
# the sign-off asks for it. At the top's route stage it found 13,611 such
# nets among the tiles and banks and put 24,726 buffers on 20,658 nets, and
# detailed placement then ran out of room. Slew, load and fanout limits are
# still repaired.
set_signoff_parts -noise_cures 0

# Wires between the ports and their kept buffers go first and keep near
# their straight length. Thirteen input wires of the return bus at the west
# edge were routed round the tile above their channel, 150 um for a buffer
# 12 to 23 um away, and sign-off read 321.2 ps of slew at one of those
# buffers against 320 (run 030); the repairs cannot mend a wire that a port
# drives. The stages before the port buffers find no such net.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch] || ![string match {BUF*} [[$inst getMaster] getName]]} continue
    set pin_box [$bterm getBBox]
    set cell_box [$iterm getBBox]
    set span [expr {(abs([$pin_box xCenter] - [$cell_box xCenter]) + abs([$pin_box yCenter] - [$cell_box yCenter]))
        / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set_net_routing -max_length [expr {1.25 * $span + 10.0}] \
        [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    incr held
}
puts "hooks: $held port wires held near their straight length"

# laypnr's hold repair, at a margin of 0 or more, also pads ends that meet
# the margin narrowly: on the repair stage of a trial build of run 042, one
# end 0.5 ps under a margin of 6 ps took 1,907 cells. With -hold_missed_only
# it repairs the ends under the margin alone. The flow's hold repairs of the
# stages named here take it: at the repair stage alone the top kept 5,059
# hold cells, at the clock, route and repair stages 3,122, with the same
# worst hold after the repair stage (run 042, trials 5 and 6).
proc hold_repair_options {stage} {
    if {$stage in {clock route eco}} {
        return {-hold_missed_only}
    }
    return {}
}
