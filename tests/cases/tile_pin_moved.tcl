# ============================================================================
# tile_pin_moved.tcl   Placed tile with one beat pin on the south edge
# ============================================================================
# The floorplan check must fail on the layout this writes (pins north).

source flow/lib/design.tcl
load_stage SS build/dss_tile/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [lindex [[$block findBTerm {beat_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
odb::dbBPin_destroy $pin
place_pin -pin_name {beat_data[0]} -layer M5 -location [list $x 0.1] -force_to_die_boundary

file mkdir build/dss_tile/cases
write_def build/dss_tile/cases/tile_pin_moved.def
