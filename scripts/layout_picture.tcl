# ============================================================================
# layout_picture.tcl   Placement picture of a level from its DEF
# ============================================================================
# Environment: PICTURE_DEF, PICTURE_PNG.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, blocks and pins only: the grid would cover them.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
