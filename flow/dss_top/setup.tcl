# ============================================================================
# setup.tcl   dss_top flow settings by stage
# ============================================================================

set design     dss_top

set build_dir  build/dss_top
set sdc_func   constraints/dss_top.func.sdc
set threads    $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site            asap7sc7p5t
set site_width      0.054
set row_height      0.27

# The north strip carries the 512-bit fill beat from one tile column to the
# other on M4 and M6 (36 tracks per um, about 70% left beside straps and pin
# vias), so 512 / 25 = 20 um. The south strip carries return-bus group 3
# (129 wires), the result and register logic and the south pins.
set north_strip     20.25
set south_strip     12.15

# A channel carries one return-bus group (129 wires) and the wires that land
# on the north pins of the tile below it. Global routes of an unbuffered
# placement overflowed by 1,596, 183 and 8 tracks with channels of 7.9, 10
# and 12 um, so the channels take the 12 um limit.
set channel         12.0
set channel_max     12.0

# Logic strip between a tile's spine edge and the macro pins: read-data
# registers, write-data muxes and hold buffers for about 400 macro pins a
# side, and M3 tracks for the buses along the spine. It takes the width
# that the outline leaves.
set logic_strip_min 6.48

# Outline fixed at RTL freeze (plan, section 16), 1.600:1
set die_outline     {204.714 327.510}
set aspect          1.6

# Wire gaps between the banks of each column. Only M6 crosses a bank, and
# the line bus, the bank read data, the write data and the return groups
# that cross the spine overflowed it beside tile rows 1 and 2 at LINE_READS
# = 1 (run 015). The gaps hold no cells and share the height that the
# outline leaves above the column; 15 rows each was the least tried (run
# 016).
set bank_gap_min    4.05

# Halos: M4 pin access beside macros and tiles, two rows above and below.
# The two macro columns abut back to back, where no pins face.
set halo_x          1.08
set halo_y          0.54

# Soft keep-out beside the pin edges of tiles and macros, outside the halo
set pin_lane        2.5

set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}

# Release 1.4's pin order, which chip integration has frozen
set pin_order_file  doc/pins/dss_top.pins

# The first and second stages of each return-bus group are fenced at the
# ends of their corridor at this density.
set stage_density   0.5

# Each tile column's copy of the fill beat stands in a band of the north
# strip over its column, sized for this density.
set beat_density    0.5
set beat_driver_cell INVx8_ASAP7_75t_L
set beat_repeater_cell BUFx4f_ASAP7_75t_L
set repeater_rows   12

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable     scan_en
set scan_exclude    {*sync*.stage1* *sync*.stage2*}

# Chains 0 to 15 run through two tile chains each before the top's own clk
# flops, and chain 16 holds the hclk flops. The tile's chain length comes
# from its placement and enters only the balance check.
set scan_core_chains  16
set scan_band         5.4
set tile_chain_flops  583
set scan_balance      0.10

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Each cluster holds one cell of every kind below and a tie pair of its own,
# laid from its place in rows of spare_width um (specification, section 18).
# A place is the cluster's centre in um, its clock net and the return-bus
# fence that holds it, if any. In the spine strips one cluster stands at the
# height of each channel, at the strip's tile side, so that it and the
# cluster in the fence at the channel's outer end reach every repeater in
# the channel, and the others at the heights of the bank gaps. Ten stand in
# the north strip over and beside the beat band and three in the south
# strip, of which the one beside the AHB registers takes hclk. On release
# 1.4's placement no logic cell lies more than 36.3 um from a place, within
# the bound of spare_bound um that the spare check applies.
set spare_masters {
    INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
    AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
    AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_L
}
set spare_width     2.7
set spare_bound     40
set spare_places {
    {69.75  82.8  clk  {}}
    {69.75 148.6  clk  {}}
    {69.75 214.5  clk  {}}
    {78.0   17.0  clk  {}}
    {78.0   56.7  clk  {}}
    {78.0  102.8  clk  {}}
    {78.0  194.9  clk  {}}
    {78.0  240.9  clk  {}}
    {134.9  82.8  clk  {}}
    {134.9 148.6  clk  {}}
    {134.9 214.5  clk  {}}
    {126.7  17.0  clk  {}}
    {126.7  56.7  clk  {}}
    {126.7 102.8  clk  {}}
    {126.7 194.9  clk  {}}
    {126.7 240.9  clk  {}}
    {7.45   82.8  clk  return_group2_west}
    {7.45  148.6  clk  return_group1_west}
    {7.45  214.5  clk  return_group0_west}
    {197.3  82.8  clk  return_group2_east}
    {197.3 148.6  clk  return_group1_east}
    {197.3 214.5  clk  return_group0_east}
    {2.4    11.0  clk  return_group3_west}
    {202.2  11.0  clk  return_group3_east}
    {18.0  287.5  clk  {}}
    {58.0  287.5  clk  {}}
    {100.0 287.5  clk  {}}
    {145.0 287.5  clk  {}}
    {187.0 287.5  clk  {}}
    {18.0  313.0  clk  {}}
    {58.0  313.0  clk  {}}
    {100.0 313.0  clk  {}}
    {145.0 313.0  clk  {}}
    {187.0 313.0  clk  {}}
    {35.0    5.0  clk  {}}
    {90.0    5.0  hclk {}}
    {165.0   5.0  clk  {}}
}

# The revision group's tie pairs stand side by side beside the AHB
# registers, which read them, from this point in um, in rows of this width.
set revision_cells  {u_regs.u_ahb.u_revision.g_bit[%d].%s}
set revision_place  {72.5 10.0}
set revision_width  1.3

# Layer blocked over the revision nets at routing, and the margin in um of
# the box of their cells
set revision_nets          {u_regs.u_ahb.u_revision.revision*}
set revision_blocked_layer M4
set revision_margin        1.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.55
set place_seed      1

# The long wires are the broadcasts to the tiles, which the floorplan routes
# on M5 to M7 with M4 and M6 across. Estimates take M6 and M7. The router
# picks layers by resistance, and timing on its routes is read at global
# route.
set estimate_layers {M6 M7}

# Repeaters of x4 and weaker are left out of this stage, so the broadcasts
# get about one strong repeater for each tile and the strips hold fewer cells.
set weak_repeaters  {BUFx2_* BUFx3_* BUFx4_*}

# Rounds of repair and full global route at the judged global route
set route_repair_rounds 2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew    30
set memory_masters    {fakeram_256x64 fakeram7_256x32}
set memory_clock_pin  clk
set memory_clock_buffer BUFx8_ASAP7_75t_L

# Clock arrivals aimed at after the tree is built, in ps at the slow corner:
# the SRAMs memory_clock_lead ahead of the registers (specification, section
# 8.6), and, where gate_passes is 1 or more, the gated registers gate_lead
# ahead of the ungated ones. A tree net serves a pin within clock_reach um,
# at an estimated 0.2 ps a micron of wire, and takes at most hang_net_limit
# of these pins: each adds its load to the net, and on the tree built from
# the root buffer five gates and SRAM buffers on one mid-level net put the
# ungated registers below it up to 32 ps late (run 042). A gate whose
# registers land more than gate_tolerance from their aim is put back.
#
# The SRAM lead is bounded by hold at the SRAM inputs at the fast corner
# and by setup into them at the slow corner; release 1.4's routed top had
# 191 ps or more of setup into every SRAM and 100 ps or more from their
# outputs, and its hold at the SRAM inputs, with no hold cell on those
# paths, would have been -2.3 ps at the worst SRAM clocked with the
# registers at the fast corner (run 044). At the fast corner the tree's
# delays are 0.61 of the slow corner's, so 25 ps here is 15 ps there, for
# 10 ps of hold. The 60 ps lead of release 1.4 put one SRAM 68 ps ahead on
# an unbuffered address wire, and the clock stage's setup repair, started
# on that one miss, resized 17,228 cells and added 2,706 buffers (run 044).
# The buffer of each SRAM is hung on whichever of the memory_candidates
# nets nearest the aim by estimate, timed in turn, brings its clock pin
# nearest the aim; beyond memory_tolerance, nets at any distance are tried.
#
# The gates stay where the tree builder put them (gate_passes 0). On the
# tree built from the root buffer the builder's gated and ungated registers
# lay within 25 ps of each other, and the gates hung 15 ps ahead put the
# request registers 26 ps before the port registers' mean and spread the
# port registers to 41 to 50 ps after the route, which the repair stage did
# not bring back inside its aim in three rounds (run 042, trials 1 and 3).
set gate_lead           15
set gate_tolerance      20
set memory_clock_lead   25
set memory_buffer_delay 20
set memory_candidates   6
set memory_tolerance    8
set memory_stub         5
set clock_reach         60
set clock_wire_delay    0.2

# Registers on port paths are held within port_skew_aim of their mean, in ps
# at the slow corner on extracted wires (sign-off's limit is 47.15 ps, and
# its extraction read the spread a third wider than the flow's in run 030).
# The repair stage moves a register or its leaf buffer to a net of its own
# branch within port_skew_reach um whose pins have at most port_skew_slew of
# slew; a late register with no such net gets a buffer of its own. A net
# takes at most port_skew_net_moves moves a round: in a build on the coupled
# tile one round put 47 early registers on one leaf net, whose 65 clock pins
# then saw 92 ps of slew at TT against sign-off's 60 ps. With 8 a round the
# spread stayed at 46 ps after three rounds; 16 brought it to 30 ps.
set clock_ports             {clk hclk}
set test_control_ports      {scan_en scan_mode}
set port_skew_aim           30
set port_skew_reach         40
set port_skew_slew          50
set port_skew_net_moves     16
set port_skew_buffer        BUFx4_ASAP7_75t_L
set port_skew_buffer_delay  20
set hang_net_limit      1
set gate_passes         0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner, hold at both. Margins in ps. The
# route stage repairs hold again on the global routes with the same margin
# as the clock stage: at 10 ps it added 4,451 hold cells (run 027), and the
# repair stage mends what extraction then finds short.
set repair_corners    {SS FF}
set setup_margin      10
set hold_margin       5
set route_hold_margin 5
set port_buffer       BUFx2_ASAP7_75t_L

# Slew and load are repaired 15% inside their limits: sign-off's extraction
# put two lane-field pins of the far tiles at 335 ps against the tile's
# 320 ps limit, where the flow's own read 303 ps (run 025).
set slew_margin       15
set load_margin       15
set hold_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signal wires stay on M2 to M7; M1 serves only for pin access, and M8 and
# M9 carry power.
set route_bottom_layer M2
set route_top_layer    M7
set filler_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

# Global routes leave a quarter of each layer's tracks to the detailed
# router, as the tile and the platform do. With every track counted, the
# strips beside the spine read as open and then failed detailed routing.
set route_adjustment   0.25

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set supply_nets     {VDD VSS}
set utilization     0.46
set aspect_tolerance 0.1
