# ============================================================================
# gplace.tcl : global placement and scan stitching
# ============================================================================

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/scan.tcl

load_stage 1_floorplan
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# First placement gives the flops their places
set options [list -density $place_density -pad_left 1 -pad_right 1]
if {$place_timing_driven} {
  lappend options -timing_driven
}
if {$place_routability_driven} {
  lappend options -routability_driven {*}$place_routability_options
}
global_placement {*}$options

# Chains by location, then placement again with the scan nets
scan_stitch
global_placement -incremental -density $place_density -pad_left 1 -pad_right 1

# Scan enable gets its own tree over the placed flops
scan_enable_tree

save_stage 2_gplace
