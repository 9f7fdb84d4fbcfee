# =============================================================================
# dss_top.toml   Sign-off configuration of the top level
# =============================================================================
include  = ["signoff/dss_top.limits.toml", "signoff/dss_top.bumps.toml", "signoff/dss_top.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/dss_top/1_synth.v"
def   = "build/dss_top/6_final.def"
gds   = "build/dss_top/6_final.gds"
