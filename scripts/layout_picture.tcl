# ============================================================================
# layout_picture.tcl : PNG of a placed DEF
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width 1200
if {[info exists ::env(LAYOUT_PNG_WIDTH)]} {
  set width $::env(LAYOUT_PNG_WIDTH)
}
# Cells and straps show once the rails and SRAM straps are hidden
save_image -width $width \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} \
  $::env(LAYOUT_PNG)
