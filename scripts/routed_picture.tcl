# ============================================================================
# routed_picture.tcl   Picture of a routed block from its DEF
# ============================================================================
# Environment: PICTURE_DEF, PICTURE_PNG, PICTURE_RESOLUTION (um a pixel).

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal routing over the cells. The rails and vias would hide the rest.
set options {}
foreach layer {M1 V0 V1 V2 V3 V4 V5 V6 V7 V8 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
