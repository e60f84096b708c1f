# ============================================================================
# picture.tcl : small PNG of a placed DEF
# ============================================================================

source flow/common/platform.tcl

read_physical_views
read_def $::env(PICTURE_DEF)

set width 400
if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} {
  set width $::env(PICTURE_WIDTH)
}

# Rails hidden, so that the cells and the straps show
save_image -width $width \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(PICTURE_PNG)
