# ============================================================================
# timing_views.tcl : setup and hold reports of one mode and corner
# ============================================================================

# The mode's own SDC with its derates, on the corner's parasitics, read as
# the tables and the SDC give them

source $::env(FLOW_LIB)/common.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $layout_dir/$::env(HANDOFF_STAGE).odb
set ::clock_tree_built 1
read_sdc constraints/vaa_$mode.sdc
set_propagated_clock [all_clocks]
aim_timing_off
read_spef $views_dir/vaa_$corner.spef

set report $views_dir/timing_${mode}_$corner.rpt
set file [open $report w]
puts $file "mode $mode, corner $corner, parasitics vaa_$corner.spef"
close $file
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
