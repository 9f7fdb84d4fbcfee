# =============================================================================
# dss_top_mends.toml   Sign-off of the top with its port mends ECO
# =============================================================================
name     = "dss_top"
include  = ["signoff/dss_top.limits.toml", "signoff/dss_top.bumps.toml", "signoff/dss_top.common.toml"]
design   = "build/dss_top/eco_mends/design.json"
patience = 4

[files]
synth = "build/dss_top/eco_mends/1_synth.v"
def   = "build/dss_top/7_eco.def"
gds   = "build/dss_top/7_eco.gds"

# -----------------------------------------------------------------------------
# Metal-only change
# -----------------------------------------------------------------------------
# The mends use spare cells in place, so every cell, the fill, the cut layer
# under M1 and the supply layers above M7 stay as the base has them.
[frozen]
start  = "build/dss_top/eco_mends/start.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the port mends wire spare cells of the routed base into the control link, the first-offer term and four scan chains on the signal layers M1 to M7, and leave the cells, fill, pins, outline and supply layers as the base has them (specification, section 18.9)"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# -----------------------------------------------------------------------------
# Crossings of the mends
# -----------------------------------------------------------------------------
# The reload flag is the spare flop that the ECO gives the fabric side.
[[crossing]]
scheme = "qualified"
from   = ["spare_c35_sdfh_0"]
reason = "the reload flag (send_reload) is a holding register, loaded only at the start of a transfer and stable while its request is high"
