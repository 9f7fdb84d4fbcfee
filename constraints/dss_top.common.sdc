# ============================================================================
# dss_top.common.sdc   Top loads, derates and port groups
# ============================================================================

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so their delays carry 10% each
# way in place of the cells' 5%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set request_inputs   [get_ports {req_valid req_data*}]
set request_outputs  [get_ports req_ready]
set fill_inputs      [get_ports {fill_valid fill_data* fill_desc* hdr_valid hdr_slot* hdr_data*}]
set fill_outputs     [get_ports {fill_ready hdr_ready}]
set result_inputs    [get_ports res_ready]
set result_outputs   [get_ports {res_valid res_data* res_tag*}]
set return_inputs    [get_ports {rb_in_valid rb_in_data*}]
set return_outputs   [get_ports {rb_out_valid rb_out_data*}]
set ahb_inputs       [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst*
                                 ahb_prot* ahb_wdata* ahb_ready}]
set ahb_outputs      [get_ports {ahb_readyout ahb_rdata* ahb_resp}]

# Chains 0 to 15 shift on clk, chain 16 on hclk
set core_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                   scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                   scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                   scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                   scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set fabric_scan_input  [get_ports {scan_in[16]}]
set fabric_scan_output [get_ports {scan_out[16]}]
set test_controls      [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Asynchronous paths
# ----------------------------------------------------------------------------
# clk and hclk are asynchronous. Every crossing passes a request and
# acknowledge handshake with two-stage synchronizers, so each path between
# the clocks is bounded by one core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asynchronous to clk and enters the core through the two-stage
# reset synchronizer, so it has no clock of its own: it is bounded by one
# core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
