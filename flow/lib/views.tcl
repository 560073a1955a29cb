# ============================================================================
# views.tcl : timing view, parasitics and abstract of one corner
# ============================================================================

# One corner a session, so no view takes another corner's clock-to-output

source $::env(FLOW_LIB)/common.tcl

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $layout_dir/$::env(HANDOFF_STAGE).odb

# The views' SDC has no driving cell, which would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $platform_dir/setRC.tcl

# The sign-off aim is kept in the database. Views carry the tables' timing
# alone, since the chip's own timing adds its factors on top.
aim_timing_off
set_propagated_clock [all_clocks]

# Parasitics of the corner's own RC, scaled from the nominal extraction
read_spef $views_dir/vaa_$corner.spef

write_timing_model -library_name vaa_$corner -cell_name vaa $views_dir/vaa_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/vaa.lef
}
