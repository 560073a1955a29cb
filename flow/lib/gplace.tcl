# ============================================================================
# gplace.tcl : global placement and scan stitching
# ============================================================================

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/scan.tcl

load_stage 1_floorplan
set_routing_layers -signal $min_signal_layer-$max_signal_layer
hold_back_route_capacity

# First placement gives the flops their places
set options [list -density $place_density -pad_left 1 -pad_right 1]
if {$place_timing_driven} {
  lappend options -timing_driven
}
if {$place_routability_driven} {
  lappend options -routability_driven {*}$place_routability_options
}
# Timing-driven placement buffers the long feedthrough hop, and
# legalisation then drops the inverter pairs into the middle band. The hop
# gets its own repeaters after placement, so its nets are held here.
set hop_nets {}
foreach inst [insts_matching {^u_feedthrough\.u_stage2\.q\[[0-9]+\][$]_DFF_P_$}] {
  set net [[$inst findITerm D] getNet]
  $net setDoNotTouch 1
  lappend hop_nets $net
}
global_placement {*}$options
foreach net $hop_nets {
  $net setDoNotTouch 0
}

# Chains by location, then placement again with the scan nets
scan_stitch
global_placement -incremental -density $place_density -pad_left 1 -pad_right 1

# Scan enable gets its own tree over the placed flops
scan_enable_tree

save_stage 2_gplace
