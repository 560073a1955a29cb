# ============================================================================
# groute.tcl : global route of the placed block
# ============================================================================

source $::env(FLOW_LIB)/common.tcl

load_stage 3_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Crowded Metal2 slows detailed routing most
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4 $route_adjust_upper
set_global_routing_layer_adjustment Metal5 $route_adjust_upper

global_route -congestion_report_file $layout_dir/4_groute_congestion.rpt -allow_congestion

estimate_parasitics -global_routing
timing_summary "global route, slow corner"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $layout_dir/4_groute_paths.rpt

save_stage 4_groute
