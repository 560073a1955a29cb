# ============================================================================
# resize.tcl : electrical repair, legal placement, timing
# ============================================================================

source $::env(FLOW_LIB)/common.tcl

load_stage 2_gplace
set_routing_layers -signal $min_signal_layer-$max_signal_layer

estimate_parasitics -placement
timing_summary "before repair"

# Every port that switches gets a buffer of its own, both directions named.
# Inputs held by case analysis are skipped, so scan_mode is buffered by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports scan_mode]] \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# The east feedthrough registers are clocked about 0.16 ns before the
# ports' reference at the fast corner, so each output took a port buffer
# and one or two hold buffers among the pins, which filled the margin's
# vertical tracks. A delay cell as the port buffer meets hold alone and
# leaves over a nanosecond of setup.
set output_cell [[ord::get_db] findMaster $ft_output_cell]
foreach port [get_ports ftout_data*] {
  set net [[[block] findBTerm [get_full_name $port]] getNet]
  set buffer [[$net getFirstOutput] getInst]
  $buffer swapMaster $output_cell
  $buffer setDoNotTouch 1
}

# Repeaters that the floorplan places by hand
source $::env(BLOCK_DIR)/repeaters.tcl

# Shared tie cells on the SRAM inputs, where the block asks for them
source $::env(FLOW_LIB)/ties.tcl
if {$macro_tie_fanout > 1} {
  share_macro_ties $macro_tie_fanout
}

# Frozen cells that a base revision placed keep its sizes too
foreach inst [insts_matching $frozen_cells] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 1
  }
}

# Spare clusters among the placed logic, fixed once legal
source $::env(FLOW_LIB)/spares.tcl
insert_spares

repair_design
detailed_placement
check_placement
fix_spares

# Cells that later revisions keep stay as they are from here on, in place
# and size
foreach inst [insts_matching $frozen_cells] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

estimate_parasitics -placement
timing_summary "placed, slow corner"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $layout_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/3_place_drv.rpt

save_stage 3_place
