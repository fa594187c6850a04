# =============================================================================
# picture.tcl : layout picture of a slice stage
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supplies and taps are hidden, so that macros, cells and channels show.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_PNG)
