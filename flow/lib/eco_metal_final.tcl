# ============================================================================
# eco_metal_final.tcl : database, checks and timing of a metal-only change
# ============================================================================

# Reads the start's DEF with the changed nets spliced in (scripts/def_splice.py)
# and writes the stage as every other: database, DEF, netlist and pins, then
# antennas and timing on the extracted wires.

source $::env(FLOW_LIB)/common.tcl

set eco_to $::env(ECO_TO)

set ::clock_tree_built 1
load_corner_libraries
load_lefs
read_def $layout_dir/${eco_to}_spliced.def
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

check_placement
check_antennas -report_file $layout_dir/${eco_to}_antenna.rpt

save_stage $eco_to
write_verilog -remove_cells $filler_cells $layout_dir/${eco_to}.v
write_pin_table $layout_dir/${eco_to}_pins.txt

read_corner_parasitics $eco_to
timing_summary "after the change, slow and fast corners at the views' RC corners"
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $layout_dir/${eco_to}_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 \
  > $layout_dir/${eco_to}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/${eco_to}_drv.rpt

# Worst setup and hold through every changed net, at each corner
set nets [open $layout_dir/${eco_to}_nets.txt]
set names [split [string trim [read $nets]] "\n"]
close $nets
set file [open $layout_dir/${eco_to}_net_paths.rpt w]
puts $file [format "%-40s %-6s %10s %10s" net corner setup_ns hold_ns]
foreach name $names {
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
  foreach corner {slow fast} {
    set row [list $name $corner]
    foreach delay {max min} {
      set path {}
      if {[llength $pins] > 0} {
        set path [find_timing_paths -through $pins -path_delay $delay -corner $corner]
      }
      if {[llength $path] == 0} {
        lappend row unconstrained
      } else {
        lappend row [format "%.3f" [get_property [lindex $path 0] slack]]
      }
    }
    puts $file [format "%-40s %-6s %10s %10s" {*}$row]
  }
}
close $file
