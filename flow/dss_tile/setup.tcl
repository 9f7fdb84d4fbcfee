# ============================================================================
# setup.tcl   dss_tile flow settings by stage
# ============================================================================

set design          dss_tile
set build_dir       build/dss_tile
set sdc_func        constraints/dss_tile.func.sdc
set sdc_shift       constraints/dss_tile.shift.sdc
set threads         $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization     0.50
set utilization_tolerance 0.03
set core_margin     1.08
set site            asap7sc7p5t

# The width goes in steps that hold whole sites and whole M3 to M5 tracks,
# the height in pairs of rows.
set width_step      0.432
set height_step     0.54

# Top arrangement that sets the aspect: two tile columns beside the spine,
# four tile rows with channels between them, north and south strips, and a
# die about 1.6 times taller than wide.
set top_aspect      1.6
set top_spine       48.0
set top_channel     12.0
set top_north       20.0
set top_south       12.0
set top_tile_rows   4
set top_tile_columns 2

# Supply grid: M1 and M2 rails, M5 and M6 straps that are the tile's pins
set supply_nets     {VDD VSS}
set supply_pin_layers {M5 M6}
set strap_pitch     5.4

set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25

# Pins by edge, in order: the east edge faces the spine and runs north to
# south, the north edge runs west to east.
set pin_edges {
    east  {first_delta delta_valid delta_tag row_base base_valid base_tag
           line_bus row_pixels lane_result}
    north {scan_in scan_out scan_en scan_mode rst_n
           lane_load lane_fields tap_load lane_go clk
           cut_valid cut_tag cut_offset cut_width cut_bits pixels_valid
           beat_load beat_data}
}
set pin_layers {
    east  {M4 M6}
    north {M5}
}
set pin_margin      1.0
set pin_length      0.192

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable     scan_en
set scan_exclude    {*sync*.stage1* *sync*.stage2*}
set scan_chains     4
set scan_band       5.4

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Twelve clusters at the centres of a 4 x 3 grid over the core (specification,
# section 18), each of one cell of every kind below and a tie pair of its own,
# laid in rows of spare_width um. At a pitch of 15.66 x 17.28 um no point of
# the core lies more than 16.5 um from a cluster's centre, within the bound of
# spare_bound um that the spare check applies.
set spare_masters {
    INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
    AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
    AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_columns   4
set spare_rows      3
set spare_width     2.7
set spare_clock     clk
set spare_bound     20

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers   M2-M6
set clock_layers    M4-M6
set place_density   0.60
set place_seed      1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set repair_corners  {SS FF}
set setup_margin    10
set hold_margin     6
set port_buffer     BUFx2_ASAP7_75t_L

# Margins are in ps. Setup is repaired at the slow corner, hold at both,
# under the router's coupling model, which carries the coupling part of the
# margin. The global routes read hold about 5 ps better at FF than extraction
# does, so the repair after global route aims further.
set route_hold_margin 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_bottom_layer M2
set route_top_layer  M6
set route_adjustment 0.25
set filler_cells    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
