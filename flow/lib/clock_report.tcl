# ============================================================================
# clock_report.tcl : clock skew and insertion delay per clock
# ============================================================================

source $::env(FLOW_LIB)/common.tcl

set stage $::env(LAYOUT_STAGE)
load_libraries
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

if {[regexp {route|final|metal} $stage]} {
  extract_parasitics {*}[extraction_options] -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {[regexp {groute} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Source port and first clock gate of a sink, found through the tree's
# buffers and inverters
proc clock_source {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $gated]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set gated 1
    } elseif {![regexp {_(buf|inv|dlygate\w*)_} $master]} {
      break
    }
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set input $term
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gated]
}

# Mean of early and late arrival of the rising edge
proc pin_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------

set groups {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [[block] findITerm $name]
  if {$iterm eq "NULL"} {
    continue
  }
  lassign [clock_source $iterm] port gated
  if {$port eq ""} {
    continue
  }
  set latency [pin_latency $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict lappend groups "$port sram" $latency
    continue
  }
  dict lappend groups "$port registers" $latency
  if {$gated} {
    dict lappend groups "$port gated" $latency
  } else {
    dict lappend groups "$port free" $latency
  }
  if {[string match u_feedthrough.u_stage1.* $name]} {
    dict lappend groups "$port feedthrough_west" $latency
  } elseif {[string match u_feedthrough.u_stage2.* $name]} {
    dict lappend groups "$port feedthrough_east" $latency
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts [format "%-8s %-18s %6s %8s %8s %8s %8s" clock group sinks min mean max skew]
foreach key [lsort [dict keys $groups]] {
  lassign $key port group
  set values [dict get $groups $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-8s %-18s %6d %8.3f %8.3f %8.3f %8.3f" $port $group [llength $values] $low $mean $high [expr {$high - $low}]]
}
