# ============================================================================
# dss_top.func.sdc   Top constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 943  [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: shift off, clock gates and resets under their own logic
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
source constraints/dss_top.common.sdc

# ----------------------------------------------------------------------------
# Interface budgets, clk
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 377 $request_inputs
set_output_delay {*}$core -max 377 $request_outputs
set_input_delay  {*}$core -max 472 $fill_inputs
set_output_delay {*}$core -max 472 $fill_outputs
set_input_delay  {*}$core -max 424 $result_inputs
set_output_delay {*}$core -max 424 $result_outputs
set_input_delay  {*}$core -max 472 $return_inputs
set_output_delay {*}$core -max 472 $return_outputs
set_input_delay  {*}$core -max 471.5 $core_scan_inputs
set_input_delay  {*}$core -max 471.5 $test_controls
set_output_delay {*}$core -max 471.5 $core_scan_outputs

# rst_n gets a clock reference only; the max delay in the common file is
# its bound. The reference is the clock edge, not the mean arrival at the
# registers, because rst_n is asynchronous and meets only the reset
# synchronizer's first stage and its scan bypass cell.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

set core_inputs [concat $request_inputs $fill_inputs $result_inputs $return_inputs $core_scan_inputs \
                     $test_controls]
set core_outputs [concat $request_outputs $fill_outputs $result_outputs $return_outputs $core_scan_outputs]
set_input_delay  {*}$core -min 0 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs

# ----------------------------------------------------------------------------
# Interface budgets, hclk
# ----------------------------------------------------------------------------
# hresetn is synchronous to hclk by the AHB-Lite rules and is timed as an
# input at half the period.
set fabric [at_mean_arrival hclk]

set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_input_delay  {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay  {*}$fabric -max 1250 $fabric_scan_input
set_output_delay {*}$fabric -max 1250 $fabric_scan_output

set fabric_inputs [concat $ahb_inputs [get_ports hresetn] $fabric_scan_input]
set fabric_outputs [concat $ahb_outputs $fabric_scan_output]
set_input_delay  {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
