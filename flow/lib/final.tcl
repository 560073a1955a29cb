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

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

set die [[block] getDieArea]
set die_x1 [to_um [$die xMax]]
set die_y1 [to_um [$die yMax]]

set pins {}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2.0}]
      set y [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2.0}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edge top
        set position $x
      } elseif {$x < 5.0} {
        set edge west
        set position $y
      } elseif {$x > $die_x1 - 5.0} {
        set edge east
        set position $y
      } elseif {$y < 5.0} {
        set edge south
        set position $x
      } else {
        set edge north
        set position $x
      }
      lappend pins [list $edge $position [$bterm getName] $layer $x $y]
    }
  }
}

# West and east count from the south, north, south and top from the west
set file [open $layout_dir/7_final_pins.txt w]
puts $file [format "%-24s %-6s %5s %-10s %10s %10s" pin edge order layer x_um y_um]
foreach edge {north east south west top} {
  set order 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position name layer x y
    puts $file [format "%-24s %-6s %5d %-10s %10.3f %10.3f" $name $edge $order $layer $x $y]
    incr order
  }
}
close $file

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
