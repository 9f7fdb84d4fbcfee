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
