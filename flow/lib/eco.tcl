# ============================================================================
# eco.tcl : incremental edit and reroute of a routed stage
# ============================================================================

# The edits come from the file in ECO_SCRIPT, applied to the stage ECO_FROM
# and saved as ECO_TO. They change cells and connections only, and may
# append the nets whose pins they touched to ::eco_nets, so that their old
# wires are taken out before rerouting. Edits made by the repair commands
# are followed by the incremental global route itself.

source $::env(FLOW_LIB)/common.tcl

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_clocked_stage $from
set_routing_layers -signal $min_signal_layer-$max_signal_layer
read_corner_parasitics $from
timing_summary "before the edit, at the views' RC corners"
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental

set masters {}
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set ::eco_nets {}
source $::env(ECO_SCRIPT)

# Unchanged cells stay where they are, new and resized ones are legalised
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} {
    continue
  }
  if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach name [lsort -unique $::eco_nets] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Antenna repair before fill, since rerouted nets can break the rules again
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
filler_placement $filler_cells
source $::env(BLOCK_DIR)/supplies.tcl
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_signal_layer \
  -output_drc $layout_dir/${to}_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/${to}_antenna.rpt

save_stage $to

read_corner_parasitics $to
timing_summary "after the edit, at the views' RC corners"
report_worst_slack -min -digits 3
