# ============================================================================
# groute.tcl : global route and antenna repair
# ============================================================================

source $::env(FLOW_LIB)/common.tcl

load_clocked_stage 4_cts
set_routing_layers -signal $min_signal_layer-$max_signal_layer

hold_back_route_capacity

set congestion_report $layout_dir/5_groute_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion
congestion_summary $congestion_report

# Diodes on the global routes, with room kept below the limits
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement

# Repair again on the routed wires, with the routes kept up to date.
# Detours round the SRAM rows make some nets far longer than placement
# estimated, so slew and load come first.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$recover_area} {
  repair_timing -recover_power 100 -setup_margin $recover_setup_margin
}
if {$early_hold_repair} {
  repair_hold
}
detailed_placement
global_route -end_incremental

# The updated routes move hold a little, so hold gets a second round
global_route -start_incremental
estimate_parasitics -global_routing
if {$early_hold_repair} {
  repair_hold
}
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
timing_summary "global route, slow and fast corners"
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $layout_dir/5_groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 \
  > $layout_dir/5_groute_hold.rpt

save_stage 5_groute
