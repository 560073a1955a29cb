# ============================================================================
# common.tcl : loading and saving shared by the stages
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl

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

proc load_constraints {} {
  read_sdc $::env(LAYOUT_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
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

proc timing_summary {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
}
