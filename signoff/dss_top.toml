# =============================================================================
# dss_top.toml   Sign-off configuration of the top level
# =============================================================================
include  = ["signoff/dss_top.limits.toml", "signoff/dss_top.bumps.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/dss_top/1_synth.v"
def   = "build/dss_top/6_final.def"
gds   = "build/dss_top/6_final.gds"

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
reason = "core reset, asserted asynchronously and released by the two-stage reset synchronizer"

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
