# =============================================================================
# picture.tcl : layout picture of a top stage
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and physical cells hidden so the blocks and cells show
save_image -width 1500 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
