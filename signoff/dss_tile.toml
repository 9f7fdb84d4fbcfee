# =============================================================================
# dss_tile.toml   Sign-off configuration of the tile
# =============================================================================
include = "signoff/dss_tile.limits.toml"
design  = "designs/dss_tile.json"

[files]
synth = "build/dss_tile/1_synth.v"
def   = "build/dss_tile/6_final.def"
gds   = "build/dss_tile/6_final.gds"

# -----------------------------------------------------------------------------
# Macros of the bench
# -----------------------------------------------------------------------------
# The tile is tested inside the top's testbench, whose banks and header
# store are the kit's SRAMs.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# -----------------------------------------------------------------------------
# Bench at the tile's ports
# -----------------------------------------------------------------------------
# The top's bench cannot see the tile's valid outputs, so this bench checks
# every tile output against its own model in every cycle.
[[extra_bench]]
top      = "dss_tile_tb"
files    = ["tb/dss_model_pkg.sv", "tb/dss_tile_tb.sv"]
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dss_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dss_tile.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Inputs come from registers of the top about 150 um away, and the line
# buses from the spine's bus registers, which leave less of the cycle.
[[timing.port]]
name      = ["line_bus*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_ns   = [0.0, 0.30]
output_ns  = [0.0, 0.45]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["lane_result[31]", "lane_result[30]", "lane_result[6]", "lane_result[5]", "lane_result[4]",
          "lane_result[3]", "lane_result[2]", "lane_result[1]", "lane_result[0]"]
reason = "a result N/65536 with N at most 65536 has a clear sign, exponent below 128 and at most 16 fraction bits"

[[allow]]
what   = "unread_input"
names  = ["lane_fields[56]"]
reason = "the lane format keeps its bus-select bit at LINE_READS = 1, where there is one line bus; the top drives it 0 and the tile reads it only at LINE_READS = 2"
