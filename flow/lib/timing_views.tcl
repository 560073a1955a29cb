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

# Nets of a metal-only change, each with the worst setup and hold through it
if {[info exists ::env(METAL_NETS)] && [file exists $::env(METAL_NETS)]} {
  set nets [open $::env(METAL_NETS)]
  set names [split [string trim [read $nets]] "\n"]
  close $nets
  set file [open $views_dir/metal_${mode}_$corner.rpt w]
  puts $file [format "%-40s %10s %10s" net setup_ns hold_ns]
  foreach name $names {
    set row [list $name]
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    foreach delay {max min} {
      set path {}
      if {[llength $pins] > 0} {
        set path [find_timing_paths -through $pins -path_delay $delay]
      }
      if {[llength $path] == 0} {
        lappend row unconstrained
      } else {
        lappend row [format "%.3f" [get_property [lindex $path 0] slack]]
      }
    }
    puts $file [format "%-40s %10s %10s" {*}$row]
  }
  close $file
}
