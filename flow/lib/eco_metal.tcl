# ============================================================================
# eco_metal.tcl : metal-only change of the routed block
# ============================================================================

# The edits in ECO_SCRIPT reconnect pins of cells already placed, spare
# cells above all, and list the nets they touch in ::eco_nets. No cell is
# added, moved, resized or removed, fill included, so the base layers stay
# as they are. Only the listed nets lose their wires and are routed again.

source $::env(FLOW_LIB)/common.tcl

load_clocked_stage 7_final
set_routing_layers -signal $min_signal_layer-$max_signal_layer
read_corner_parasitics 7_final
timing_summary "before the change, at the views' RC corners"
report_worst_slack -min -digits 3

set cells {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

global_route -start_incremental
set ::eco_nets {}
source $::env(ECO_SCRIPT)

# The change must leave every cell as it was
set changed 0
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
    puts "changed cell: [$inst getName]"
    incr changed
  }
}
if {$changed > 0 || [llength [[block] getInsts]] != [dict size $cells]} {
  error "the change adds, moves or resizes cells, so it is not metal-only"
}

foreach name [lsort -unique $::eco_nets] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the block"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_signal_layer \
  -output_drc $layout_dir/8_metal_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/8_metal_antenna.rpt

save_stage 8_metal
write_verilog -remove_cells $filler_cells $layout_dir/8_metal.v

read_corner_parasitics 8_metal
timing_summary "after the change, at the views' RC corners"
report_worst_slack -min -digits 3
