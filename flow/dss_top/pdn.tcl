# ============================================================================
# pdn.tcl   dss_top power grid from M1 rails to M9 bump straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps serve the top's own rows. M5 and M6 also run over
# the macros and pick up their M4 supply pins. M7 straps are narrow and
# sparse because M7 also carries the beat and lane wires down the tile
# columns; over a tile they only join M8 to the tile's M6 straps. M8 and M9
# are power only and spread the bump current. The M9 pitch of 10 um puts two
# straps of a net under every 16 um bump pad (see scripts/bumps.tcl).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# The M7 offset keeps every strap clear of the tile edges, where a strap
# half over a tile gets no via to it.
add_pdn_stripe -grid top -layer M7 -width 0.288 -pitch 10.8 -offset 2.5 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.600 -pitch 10.0 -offset 1.7
add_pdn_stripe -grid top -layer M9 -width 1.600 -pitch 10.0 -offset 4.2

# Cut pitches: the default V6 arrays leave 34 nm between cuts where the deck
# wants 45 nm, and V8 cuts (40 nm) need 114 nm. V7 follows its via rule.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro and tile grids
# ----------------------------------------------------------------------------
# Line banks and the header store: M4 pins to the M5 straps above them.
define_pdn_grid -name memories -macro -voltage_domains CORE \
    -cells {fakeram_256x64 fakeram7_256x32} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Tiles: their M6 straps are their supply pins, reached from the M7 straps.
define_pdn_grid -name tiles -macro -voltage_domains CORE -cells {dss_tile}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_supplies {VDD VSS}
