# ============================================================================
# frozen_def.tcl : outline, pins, macros and frozen cells of a placed stage
# ============================================================================

# The start of a later revision: the base's placed stage with every cell but
# the macros and the cells that the settings name frozen taken out, and no
# wires

source $::env(FLOW_LIB)/common.tcl

load_libraries
read_db $layout_dir/3_place.odb

# Nothing is kept from later repair here
foreach net [[block] getNets] {
  $net setDoNotTouch 0
}

set kept 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp -- $frozen_cells [plain_name $inst]]} {
    incr kept
    continue
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

puts "frozen: $kept cells kept"
write_def $::env(FROZEN_DEF)
