# ============================================================================
# cts.tcl : clock trees, timing repair, legal placement
# ============================================================================

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/spares.tcl

load_corner_libraries
read_db $layout_dir/3_place.odb
load_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Both clocks get a tree. The SRAM clock pins stay on the register tree, so a
# bank is clocked with the lane and egress flops around it, and the clock
# gates' branches are balanced against the free ones. The spare registers
# are sinks too, and the tree builder refuses a dont-touch sink, so they are
# released for its call alone.
foreach inst [spare_flops] {
  $inst setDoNotTouch 0
}
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none \
  {*}[clock_tree_options $cts_max_skew]
foreach inst [spare_flops] {
  $inst setDoNotTouch 1
}

# Scan shift runs both clocks from one tester clock, and times paths
# between them. The cfg_clk tree is short, so delay cells at its root bring
# its insertion delay up to that of clk.
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

estimate_parasitics -placement
set root_net [get_nets -of_objects [get_ports cfg_clk]]
for {set step 0} {$step < $cts_delay_steps} {incr step} {
  set gap [expr {[mean_latency clk] - [mean_latency cfg_clk]}]
  puts [format "cfg_clk behind clk by %.3f ns" $gap]
  if {$gap < $cts_delay_step_ns / 2.0} {
    break
  }
  insert_buffer -buffer_cell $cts_delay_cell -net $root_net \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
  estimate_parasitics -placement
}

# Port budgets follow the built tree from here on
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
aim_timing_at_signoff
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary "after the tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
detailed_placement

estimate_parasitics -placement
if {$early_hold_repair} {
  repair_hold
}

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
timing_summary "clock trees, slow and fast corners"
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $layout_dir/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 \
  > $layout_dir/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/4_cts_drv.rpt

save_stage 4_cts
