# ============================================================================
# dss_top.shift.sdc   Top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: scan muxes select the chains, clock gates forced open, flop resets
# taken from the port
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# rst_n is held high through shift, as the tester holds it. The port
# handshakes are masked by the synchronized reset, so a reset asserted in
# shift would have to reach them within its 943 ps bound against the 5 ns
# output budget of this mode, which no path can meet.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
source constraints/dss_top.common.sdc

# ----------------------------------------------------------------------------
# Interface budgets
# ----------------------------------------------------------------------------
# Half the shift period outside the block on every port
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set core_inputs [concat $request_inputs $fill_inputs $result_inputs $return_inputs $core_scan_inputs \
                     $test_controls]
set core_outputs [concat $request_outputs $fill_outputs $result_outputs $return_outputs $core_scan_outputs]
set fabric_inputs [concat $ahb_inputs [get_ports hresetn] $fabric_scan_input]
set fabric_outputs [concat $ahb_outputs $fabric_scan_output]

# rst_n gets a clock reference only; the max delay in the common file is
# its bound. The reference is the clock edge, not the mean arrival at the
# registers, because rst_n is asynchronous and meets only the reset
# synchronizer's first stage and its scan bypass cell.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
set_input_delay  {*}$fabric -max 5000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs
