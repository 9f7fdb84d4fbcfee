# ============================================================================
# dss_tile.shift.sdc   Tile constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: scan muxes select the chain, clock gates forced open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
source constraints/dss_tile.common.sdc

# ----------------------------------------------------------------------------
# Interface budgets
# ----------------------------------------------------------------------------
# Half the shift period outside the tile on every port
set outside [at_mean_arrival clk]

foreach group [list $lane_inputs $decode_inputs $bus_inputs $reset_inputs $scan_inputs] {
    set_input_delay {*}$outside -max 5000 $group
    set_input_delay {*}$outside -min 0    $group
}

set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
