# ============================================================================
# droute.tcl : filler cells and detailed route
# ============================================================================

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/spares.tcl

load_clocked_stage 5_groute
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Fill goes in ahead of routing, so the router sees the rows as they stay.
# Decap cells are left out, because they break Metal1 spacing (M1.b).
filler_placement $filler_cells
source $::env(BLOCK_DIR)/supplies.tcl
check_placement

set options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_signal_layer \
  -output_drc $layout_dir/6_route_drc.rpt -verbose 1]
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
  lappend options {*}[route_time_limit_options $::env(ROUTE_TIME_LIMIT)]
}
detailed_route {*}$options

# The routed clock wires spread the register arrivals, so the tree is evened
# out on the extracted routes and rerouted where it changed. A second pass
# from that tree, with a tighter limit and more rounds, takes the last few
# early and late leaves.
# The spare registers' clock pins may move to other leaves, as in the tree
# stage.
set rc_rules [list -ext_model_file $platform_dir/rcx_patterns.rules]
foreach inst [spare_flops] {
  $inst setDoNotTouch 0
}
even_out_clock_tree $cts_max_skew 3 $options $rc_rules
even_out_clock_tree $clock_routed_skew 5 $options $rc_rules
foreach inst [spare_flops] {
  $inst setDoNotTouch 1
}

save_stage 6_route
