# ============================================================================
# final.tcl : routed checks, final database, netlist and pins
# ============================================================================

source $::env(FLOW_LIB)/common.tcl

load_clocked_stage 6_repair
set_routing_layers -signal $min_signal_layer-$max_signal_layer

check_placement
check_antennas -report_file $layout_dir/7_final_antenna.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage 7_final
write_verilog -remove_cells $filler_cells $layout_dir/7_final.v

write_pin_table $layout_dir/7_final_pins.txt

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

read_corner_parasitics 7_final
timing_summary "routed, slow and fast corners at the views' RC corners"
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $layout_dir/7_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 \
  > $layout_dir/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/7_final_drv.rpt
report_design_area
