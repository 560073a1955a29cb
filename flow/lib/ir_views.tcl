# ============================================================================
# ir_views.tcl : static drop of each supply rail
# ============================================================================

# Feed by a 150 um grid of sources over the block, the pitch of the chip's
# TopMetal2 straps. Sign-off's IR check uses the exact crossings instead.

source $::env(FLOW_LIB)/common.tcl

set views_dir $::env(VIEWS_DIR)
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $layout_dir/$::env(HANDOFF_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_pdnsim_source_settings -bump_dx $chip_strap_pitch -bump_dy $chip_strap_pitch
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $views_dir/ir_$net.voltage
}
