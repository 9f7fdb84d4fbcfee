#!/usr/bin/env bash
# ============================================================================
# merge_gds.sh   Routed DEF merged with the cell GDS
# ============================================================================
# Usage: merge_gds.sh DESIGN DEF GDS CELL_GDS...
# Environment: FLOW_HOME, PLATFORM_DIR, TECH_LEF, CELL_LEFS.
set -euo pipefail

design=$1
def=$2
gds=$3
shift 3

# KLayout takes the LEF paths of the technology file relative to the DEF's
# folder, and a wrong path only loses the vias with a warning, so the file is
# written afresh beside the DEF.
tech=$(dirname "$gds")/$design.lyt
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
    --output "$tech" \
    --lef-files $TECH_LEF $CELL_LEFS \
    --reference-dir "$(dirname "$def")"

klayout -zz \
    -rd design_name="$design" \
    -rd in_def="$def" \
    -rd in_files="$*" \
    -rd seal_file= \
    -rd layer_map= \
    -rd tech_file="$tech" \
    -rd out_file="$gds" \
    -r "$FLOW_HOME/util/def2stream.py"
