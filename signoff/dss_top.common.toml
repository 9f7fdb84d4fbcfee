# =============================================================================
# dss_top.common.toml   Modes, macros, scan and crossings of every top
# =============================================================================
# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dss_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dss_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros and the hardened tile
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "dss_tile"
lef  = "build/dss_tile/dss_tile.lef"
gds  = "build/dss_tile/6_final.gds"
lib  = { slow = "build/dss_tile/dss_tile_ss.lib", typical = "build/dss_tile/dss_tile_tt.lib", fast = "build/dss_tile/dss_tile_ff.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into the chains after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, sampled on both edges by the two-stage reset synchronizer, whose output is the synchronous reset of the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_control.request"]
reason = "control transfer request, a level from hclk into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_control.send_error_clear", "u_regs.u_control.send_clear_value"]
reason = "holding registers load only at the start of a transfer and stay stable while its request is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_control.acknowledge"]
reason = "control transfer acknowledge, a level from clk into hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_control.core_ready"]
reason = "core ready level; low asks for a reload and makes core-side registers answer ERROR"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_status.request"]
reason = "status snapshot request, a level from clk into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_status.snapshot_flags", "u_regs.u_status.snapshot_request_count", "u_regs.u_status.snapshot_block_count"]
reason = "snapshot registers load only at the start of a transfer and stay stable while its request is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_status.acknowledge"]
reason = "status snapshot acknowledge, a level from hclk into clk"

[[crossing]]
scheme = "static"
from   = ["u_tile_*.lane_result"]
to     = ["u_result.g_entry[*].data", "u_result.res_data"]
reason = "lane_result bits 31, 30 and 6 to 0 are tied inside the tile, because a result N/65536 with N at most 65536 has a clear sign, an exponent below 128 and at most 16 fraction bits; the tile's view gives these bits no arc, so they read as unclocked"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_burst[0]", "ahb_burst[1]", "ahb_burst[2]", "ahb_prot[0]", "ahb_prot[1]", "ahb_prot[2]",
          "ahb_prot[3]", "ahb_trans[0]"]
reason = "HBURST, HPROT and bit 0 of HTRANS are ignored, and every beat is decoded alone (Birr-DSS interface, section 2.5)"

[[allow]]
what   = "unread_input"
names  = ["ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]",
          "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "no register has bits 31:24 to write: CLEAR_VALUE holds bits 23:0 and reads 0 above (Birr-DSS interface, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["fill_desc[27]", "fill_desc[28]", "fill_desc[29]", "fill_desc[30]", "fill_desc[31]", "fill_desc[32]",
          "fill_desc[33]", "fill_desc[34]", "fill_desc[35]", "fill_desc[36]", "fill_desc[37]", "fill_desc[38]",
          "fill_desc[39]", "fill_desc[40]", "fill_desc[41]", "fill_desc[42]", "fill_desc[43]", "fill_desc[44]",
          "fill_desc[45]", "fill_desc[46]", "fill_desc[47]", "fill_desc[48]", "fill_desc[49]", "fill_desc[50]",
          "fill_desc[51]", "fill_desc[52]", "fill_desc[53]", "fill_desc[54]", "fill_desc[55]", "fill_desc[56]",
          "fill_desc[57]", "fill_desc[58]", "fill_desc[59]", "fill_desc[60]", "fill_desc[61]", "fill_desc[62]",
          "fill_desc[63]"]
reason = "descriptor bits 63:27 are reserved and ignored (Birr-DSS interface, section 3.5)"
