# ============================================================================
# scan.tcl : scan flip-flop swap and chain stitching
# ============================================================================

# Plain flop to its scan twin with the same outputs
proc scan_master_of {name} {
  if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $name -> q_only drive]} {
    return "sg13g2_sdfrbp${q_only}_$drive"
  }
  return ""
}

proc scan_swap {} {
  set db [ord::get_db]
  set swapped 0
  set missing {}
  foreach inst [[block] getInsts] {
    set old_master [$inst getMaster]
    set name [scan_master_of [$old_master getName]]
    if {$name eq ""} {
      continue
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      lappend missing $name
      continue
    }

    # New cell beside the old one, same nets, then take over its name
    set inst_name [$inst getName]
    set new [odb::dbInst_create [block] $master "${inst_name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set mterm [[$iterm getMTerm] getName]
      [$new findITerm $mterm] connect $net
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $new rename $inst_name
    if {$group ne "NULL"} {
      $group addInst $new
    }
    incr swapped
  }
  if {[llength $missing] > 0} {
    error "no scan twin for [lsort -unique $missing]"
  }
  puts "scan: $swapped flip-flops swapped"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# First stage of a synchroniser must not end a chain
proc is_sync_first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|\[|$)} [plain_name $inst]]
}

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# West half goes north, east half comes back south, in bands of rows
proc strip_order {flops} {
  set band [um $::scan_band_height]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst [flop_x $inst] [flop_y $inst]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set west [lrange $keyed 0 [expr {$half - 1}]]
  set east [lrange $keyed $half end]

  set order {}
  foreach {side direction} [list $west 1 $east -1] {
    set banded {}
    foreach item $side {
      lassign $item inst x y
      set row [expr {$y / $band}]
      set along [expr {($row % 2) == 0 ? $x : -$x}]
      lappend banded [list $inst [expr {$direction * $row}] [expr {$direction * $along}]]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $banded]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Nearest neighbour from a start point
proc greedy_order {flops x y} {
  set left $flops
  set order {}
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $left {
      set distance [expr {abs([flop_x $inst] - $x) + abs([flop_y $inst] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    set left [lreplace $left $best $best]
    set x [flop_x $inst]
    set y [flop_y $inst]
  }
  return $order
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Remove a driver left without loads, and what fed only it
proc prune_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune_dangling $input
    }
  }
}

proc connect_chain {chain order} {
  set previous [port_net "scan_in\[$chain\]"]
  set scan_enable [port_net scan_en]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [net_of_output $inst Q]
  }

  # The RTL ties the scan output low: hang it on the last flop
  set bterm [[block] findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    prune_dangling $old
  }
  $bterm connect $previous
  puts [format "scan: chain %d, %d flops, ends on %s" $chain [llength $order] [[lindex $order end] getName]]
}

proc scan_stitch {} {
  set domain(clk) {}
  set domain(cfg_clk) {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![info exists domain($root)]} {
      error "scan: [$inst getName] is clocked from '$root'"
    }
    lappend domain($root) $inst
  }
  puts "scan: [llength $domain(clk)] flops on clk, [llength $domain(cfg_clk)] on cfg_clk"

  # Equal shares of the clk flops, strips west to east
  set keyed {}
  foreach inst $domain(clk) {
    lappend keyed [list $inst [flop_x $inst]]
  }
  set sorted {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend sorted [lindex $item 0]
  }
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $::scan_chains_clk} {incr chain} {
    set first [expr {$chain * $total / $::scan_chains_clk}]
    set last [expr {($chain + 1) * $total / $::scan_chains_clk - 1}]
    lappend chains [strip_order [lrange $sorted $first $last]]
  }

  # The cfg_clk chain starts at its scan input
  set pin [[block] findBTerm "scan_in\[$::scan_chains_clk\]"]
  set box [[lindex [$pin getBPins] 0] getBBox]
  lappend chains [greedy_order $domain(cfg_clk) [$box xMin] [$box yMin]]

  set chain 0
  foreach order $chains {
    # Move a synchroniser's first stage off the end
    set index [expr {[llength $order] - 1}]
    while {$index > 0 && [is_sync_first_stage [lindex $order end]]} {
      set tail [lindex $order end]
      set order [linsert [lrange $order 0 end-1] end-1 $tail]
      incr index -1
    }
    connect_chain $chain $order
    incr chain
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads in a serpentine over bands of the given height
proc serpentine {iterms band} {
  set keyed {}
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    set row [expr {$y / $band}]
    lappend keyed [list $iterm $row [expr {($row % 2) == 0 ? $x : -$x}]]
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $item 0]
  }
  return $order
}

# Groups of nearby loads get a buffer each, level by level up to the port
proc scan_enable_tree {} {
  set db [ord::get_db]
  set root [port_net scan_en]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set count [llength $loads]
  set level 0
  set buffers 0
  while {[llength $loads] > $::scan_enable_fanout} {
    set master [$db findMaster [lindex $::scan_enable_buffers [expr {min($level, [llength $::scan_enable_buffers] - 1)}]]]
    set band [um [expr {$::scan_enable_band * pow(4, $level)}]]
    set order [serpentine $loads $band]
    set loads {}
    for {set first 0} {$first < [llength $order]} {incr first $::scan_enable_fanout} {
      set group [lrange $order $first [expr {$first + $::scan_enable_fanout - 1}]]
      set name "scan_en_tree_${level}_$buffers"
      set buffer [odb::dbInst_create [block] $master $name]
      set net [odb::dbNet_create [block] "${name}_net"]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [iterm_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend loads [$buffer findITerm A]
      incr buffers
    }
    incr level
  }
  global_connect
  puts "scan: scan_en drives $count pins through $buffers buffers in $level levels"
}
