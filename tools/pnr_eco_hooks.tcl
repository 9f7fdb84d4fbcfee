# ============================================================================
# pnr_eco_hooks.tcl   laypnr settings for the top's ECO stages
# ============================================================================

# The top's own settings, as in every other layout stage of the top
source tools/pnr_top_hooks.tcl

# laypnr's global and detailed routers keep a net to the layers that
# set_net_routing gives it. A range set by set_routing_layers reached the
# global routes of the touched nets but not their wires: the detailed router
# still took the revision bits up to M5.
proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets [lmap net $nets {$net getName}]]
}

# laypnr's detailed router routes again every net that misses a length of
# set_net_routing, however far from the edit. On the 1.5 candidate it took
# rb_in_data[47], one of 19 port wires over the length that the top's
# settings ask, off its route 100 um away from the revision group. The
# requests are dropped while the touched nets are routed and given again
# by the top's settings afterwards.
proc release_other_nets {nets} {
    set_net_routing -reset [get_nets [lmap net $nets {$net getName}]]
}

proc restore_other_nets {} {
    source tools/pnr_top_hooks.tcl
}
