# ============================================================================
# dss_tile.func.sdc   Tile constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: shift off, clock gates under their own enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
source constraints/dss_tile.common.sdc

# ----------------------------------------------------------------------------
# Interface budgets
# ----------------------------------------------------------------------------
# Inputs leave top registers about 150 um away, which takes 300 ps of the
# period outside the tile. line_bus runs from the bank read registers along
# the spine and across a tile column, and gets 350 ps. Outputs are registered
# here and still need wire and setup at a top register: 450 ps.
set outside [at_mean_arrival clk]

foreach group [list $lane_inputs $decode_inputs $reset_inputs $scan_inputs] {
    set_input_delay {*}$outside -max 300 $group
    set_input_delay {*}$outside -min 0   $group
}

set_input_delay {*}$outside -max 350 $bus_inputs
set_input_delay {*}$outside -min 0   $bus_inputs

set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
