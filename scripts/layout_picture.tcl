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
save_image -width $width $::env(LAYOUT_PNG)
