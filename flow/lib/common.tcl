# ============================================================================
# common.tcl : loading and saving shared by the stages
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl
source $::env(LAYOUT_HOOKS)

set layout_dir $::env(LAYOUT_DIR)
set_thread_count $threads

proc load_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc load_stage {name} {
  load_libraries
  read_db $::layout_dir/$name.odb
  load_constraints
}

# Slow and fast corners in one session, so that repairs see both
proc load_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Stages after the tree: both corners, and ports count from the mean clock
# arrival
proc load_clocked_stage {name} {
  set ::clock_tree_built 1
  load_corner_libraries
  read_db $::layout_dir/$name.odb
  load_constraints
  set_propagated_clock [all_clocks]
}

# Repair and reports aim at sign-off's reading of setup, through the hook
# of the tool layer
proc load_constraints {} {
  read_sdc $::env(LAYOUT_SDC)
  aim_timing_at_signoff
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# Pins by edge and order, with layer and centre
proc write_pin_table {path} {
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
  set file [open $path w]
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
}

proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

# Hierarchical name without the netlist's escapes
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Instances whose full name matches a regular expression
proc insts_matching {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp -- $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Parasitics of the hand-off views' corners: the nominal extraction, scaled
# to the maximum RC for setup at slow and the minimum RC for hold at fast.
# Nets that a repair changes later are estimated at nominal RC.
proc read_corner_parasitics {label} {
  set nominal $::layout_dir/${label}_nominal.spef
  extract_parasitics {*}[extraction_options] -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $nominal
  foreach corner {slow fast} variable {RC_SLOW RC_FAST} {
    lassign $::env($variable) res cap
    set spef $::layout_dir/${label}_$corner.spef
    exec python3 scripts/scale_spef.py --res $res --cap $cap $nominal $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
  file delete $nominal
  puts "== parasitics: slow at RC $::env(RC_SLOW), fast at RC $::env(RC_FAST)"
}

# Crowded Metal2 slows detailed routing most. Placement judges its routes
# against the same capacity as global route.
proc hold_back_route_capacity {} {
  set_global_routing_layer_adjustment Metal2 $::route_adjust_metal2
  set_global_routing_layer_adjustment Metal3 $::route_adjust_metal3
  set_global_routing_layer_adjustment Metal4 $::route_adjust_upper
  set_global_routing_layer_adjustment Metal5 $::route_adjust_upper
}

proc timing_summary {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
}

# Gcells over capacity in a congestion report, and their excess tracks
proc congestion_summary {report} {
  set cells 0
  set excess 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> count]} {
        incr cells
        incr excess $count
      }
    }
    close $file
  }
  puts "== overflow: $cells gcells over capacity, $excess tracks in excess"
}

# Hold repair with a wider margin into the SRAMs, given as extra hold
# uncertainty on their clock pins for the length of the repair
proc repair_hold {} {
  set clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
  set extra [expr {$::hold_uncertainty + $::sram_hold_margin - $::hold_margin}]
  set_clock_uncertainty -hold $extra $clock_pins
  repair_timing -hold -hold_margin $::hold_margin
  unset_clock_uncertainty -hold $clock_pins
}
