# ============================================================================
# rc_compare.tcl : routed block extracted with several rules files
# ============================================================================

# RC_DIR is the folder of results and RC_RULES the rules files, as pairs of
# label and path. Each label gives LABEL.spef. wires.txt holds each signal
# net's wire length by layer and its vias by cut layer, layers.txt the
# routing layers of the technology, and slack.txt the worst setup slack of
# each extraction, as written and with its couplings halved by the SPEF
# reader. scripts/rc_compare.py reads them all.

source $::env(FLOW_LIB)/common.tcl

set rc_dir $::env(RC_DIR)
file mkdir $rc_dir

load_libraries
read_db $layout_dir/$::env(HANDOFF_STAGE).odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
# The tables' timing alone, without sign-off's reading of coupling
aim_timing_off

# ----------------------------------------------------------------------------
# Layers and wires
# ----------------------------------------------------------------------------

# Width, spacing, pitch and thickness in um; the database's resistance and
# capacitance are those of the flow's estimates, not the LEF's, and are left
# out
proc write_layers {path} {
  set file [open $path w]
  puts $file "# layer direction width spacing pitch thickness (um)"
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lassign [$layer getThickness] known thickness
    puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$layer getName] [$layer getDirection] \
      [to_um [$layer getWidth]] [to_um [$layer getSpacing]] [to_um [$layer getPitch]] \
      [expr {$known ? [to_um $thickness] : 0.0}]]
  }
  close $file
}

# Cut layer of a via shape: the layer above its bottom metal
proc via_cut_layer {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [[[$via getBottomLayer] getUpperLayer] getName]
}

# One line a signal net: name, then layer=length in um, then cut=count,
# each list "-" when empty, the three fields parted by tabs
proc write_wires {path} {
  set file [open $path w]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set lengths [dict create]
    set vias [dict create]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        dict incr vias [via_cut_layer $shape]
      } else {
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
    set length_list {}
    dict for {layer length} $lengths {
      lappend length_list [format "%s=%.3f" $layer [to_um $length]]
    }
    set via_list {}
    dict for {cut count} $vias {
      lappend via_list "$cut=$count"
    }
    if {![llength $length_list]} {
      set length_list -
    }
    if {![llength $via_list]} {
      set via_list -
    }
    puts $file "[$net getName]\t$length_list\t$via_list"
  }
  close $file
}

write_layers $rc_dir/layers.txt
write_wires $rc_dir/wires.txt

# ----------------------------------------------------------------------------
# Extractions
# ----------------------------------------------------------------------------

proc worst_setup_slack {} {
  return [sta::format_time [sta::worst_slack_cmd max] 3]
}

set slack_file [open $rc_dir/slack.txt w]
puts $slack_file "# label worst setup slack in ns: as written, couplings halved on reading"
foreach {label rules} $::env(RC_RULES) {
  extract_parasitics -ext_model_file $rules
  write_spef $rc_dir/$label.spef
  read_spef $rc_dir/$label.spef
  set as_written [worst_setup_slack]
  read_spef -coupling_reduction_factor 0.5 $rc_dir/$label.spef
  set halved [worst_setup_slack]
  puts $slack_file "$label $as_written $halved"
  puts "== $label: worst setup slack $as_written ns, with couplings halved $halved ns"
}
close $slack_file
