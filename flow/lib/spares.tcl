# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Spare instances
# ----------------------------------------------------------------------------

proc spare_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string first $::spare_prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

proc clocked_master {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc spare_flops {} {
  set found {}
  foreach inst [spare_insts] {
    if {[clocked_master [$inst getMaster]]} {
      lappend found $inst
    }
  }
  return $found
}

# Runs after legalisation. The tie nets are already dont-touch.
proc fix_spares {} {
  set count 0
  foreach inst [spare_insts] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr count
  }
  puts "spares: $count cells fixed"
}

# ----------------------------------------------------------------------------
# Clock of the spare registers
# ----------------------------------------------------------------------------

# The clock port's net, as long as it still reaches registers. Otherwise the
# net that holds the most register clock pins.
proc spare_clock_net {} {
  array set pins {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![clocked_master $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL"} {
        incr pins([$net getName])
      }
    }
  }
  set busiest ""
  set most 0
  foreach name [lsort [array names pins]] {
    if {$pins($name) > $most} {
      set busiest $name
      set most $pins($name)
    }
  }

  set port_net [[[block] findBTerm $::spare_clock_port] getNet]
  set port_name [$port_net getName]
  if {[info exists pins($port_name)]} {
    puts "spares: clock net $port_name of port $::spare_clock_port, $pins($port_name) register clock pins"
    return $port_net
  }
  puts "spares: port $::spare_clock_port reaches no register, clock net $busiest with $most register clock pins"
  return [[block] findNet $busiest]
}

# ----------------------------------------------------------------------------
# Cluster layout
# ----------------------------------------------------------------------------

proc box_clear {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Cells from widest down, each into the nearest row level around the centre
# that still has room, alternately east and west of the centre. Returns
# {master x y orient} in database units, or nothing when the cells do not fit.
proc plan_cluster {x centre_level cells levels span keepouts} {
  set order {0 1 -1 2 -2 3 -3}
  array set east {}
  array set west {}
  array set width {}
  set plan {}
  foreach cell $cells {
    lassign $cell master cell_width
    set placed 0
    foreach offset $order {
      set level [expr {$centre_level + $offset}]
      if {![dict exists $levels $level]} {
        continue
      }
      if {![info exists width($level)]} {
        set width($level) 0
        set east($level) [um $x]
        set west($level) [um $x]
      }
      if {$width($level) > 0 && $width($level) + $cell_width > $span} {
        continue
      }
      foreach segment [dict get $levels $level] {
        lassign $segment row_x0 row_x1 row_y site orient
        if {[um $x] < $row_x0 || [um $x] > $row_x1} {
          continue
        }
        set snapped [expr {$row_x0 + (([um $x] - $row_x0) / $site) * $site}]
        if {$width($level) == 0} {
          set east($level) $snapped
          set west($level) $snapped
        }
        set sides [expr {$east($level) - $snapped <= $snapped - $west($level) ? {east west} : {west east}}]
        foreach side $sides {
          if {$side eq "east"} {
            set cell_x0 $east($level)
          } else {
            set cell_x0 [expr {$west($level) - $cell_width}]
          }
          set cell_x1 [expr {$cell_x0 + $cell_width}]
          set cell_y1 [expr {$row_y + [$master getHeight]}]
          if {$cell_x0 < $row_x0 || $cell_x1 > $row_x1 || ![box_clear $cell_x0 $row_y $cell_x1 $cell_y1 $keepouts]} {
            continue
          }
          if {$side eq "east"} {
            set east($level) $cell_x1
          } else {
            set west($level) $cell_x0
          }
          incr width($level) $cell_width
          lappend plan [list $master $cell_x0 $row_y $orient]
          set placed 1
          break
        }
        break
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      return {}
    }
  }
  return $plan
}

# Logic cells not yet covered within the radius of a candidate at bin ix iy,
# taken off the pending bins when asked. Bins wholly inside the radius count
# whole, the ring of cut bins cell by cell.
proc cover {ix iy x y offsets nx ny radius pending_name take} {
  upvar 1 $pending_name pending
  set limit [expr {$radius * $radius}]
  set gain 0
  foreach {di dj whole} $offsets {
    set i [expr {$ix + $di}]
    set j [expr {$iy + $dj}]
    set k [expr {$j * $nx + $i}]
    if {$i < 0 || $i >= $nx || $j < 0 || $j >= $ny || ![info exists pending($k)]} {
      continue
    }
    if {$whole} {
      incr gain [llength $pending($k)]
      if {$take} {
        unset pending($k)
      }
      continue
    }
    set left {}
    foreach point $pending($k) {
      lassign $point cell_x cell_y
      if {($cell_x - $x) ** 2 + ($cell_y - $y) ** 2 <= $limit} {
        incr gain
      } else {
        lappend left $point
      }
    }
    if {$take && $left eq {}} {
      unset pending($k)
    } elseif {$take} {
      set pending($k) $left
    }
  }
  return $gain
}

proc logic_master {name} {
  foreach pattern {*fill* *decap* *tap* *antenna*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

proc insert_spares {} {
  set start [clock milliseconds]
  set block [block]
  set db [ord::get_db]
  set prefix $::spare_prefix
  set radius [expr {double($::spare_radius)}]

  # Logic cells are kept in 10 um bins, and candidates stand on every second
  # bin centre (20 um grid). A 10 um grid gave the same 126 clusters at four
  # times the run time.
  set bin 10.0
  set stride 2
  set core [$block getCoreArea]
  set core_x0 [to_um [$core xMin]]
  set core_y0 [to_um [$core yMin]]
  set nx [expr {int(ceil(([to_um [$core xMax]] - $core_x0) / $bin))}]
  set ny [expr {int(ceil(([to_um [$core yMax]] - $core_y0) / $bin))}]

  # Cells of one cluster
  set gates {}
  set low_pins 0
  set high_pins 0
  foreach {name count} $::spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend gates $master
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "RESET_B"} {
        incr high_pins $count
      } else {
        incr low_pins $count
      }
    }
  }
  set tielo [$db findMaster sg13g2_tielo]
  set tiehi [$db findMaster sg13g2_tiehi]
  set low_ties [expr {($low_pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  set high_ties [expr {($high_pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  set cells {}
  foreach master [concat $gates [lrepeat $low_ties $tielo] [lrepeat $high_ties $tiehi]] {
    lappend cells [list $master [$master getWidth]]
  }
  set cells [lsort -integer -decreasing -index 1 $cells]
  set cluster_width 0
  foreach cell $cells {
    incr cluster_width [lindex $cell 1]
  }
  set row_height [to_um [[lindex $cells 0 0] getHeight]]
  set cluster_area [expr {[to_um $cluster_width] * $row_height}]
  set span [expr {max([lindex $cells 0 1], $cluster_width / 3)}]

  # Keep-outs: macros with their halo, and every region box
  set keepouts {}
  set halo [um $::macro_halo]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Row pieces by level, and row area by bin
  set levels [dict create]
  set row_area [lrepeat [expr {$nx * $ny}] 0.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set level [expr {int(round(([to_um [$box yMin]] - $core_y0) / $row_height))}]
    dict lappend levels $level [list [$box xMin] [$box xMax] [$box yMin] [$row getSpacing] [$row getOrient]]
    set row_x0 [expr {[to_um [$box xMin]] - $core_x0}]
    set row_x1 [expr {[to_um [$box xMax]] - $core_x0}]
    set j [expr {min($ny - 1, int((([to_um [$box yMin]] - $core_y0) + $row_height / 2.0) / $bin))}]
    for {set i [expr {int($row_x0 / $bin)}]} {$i < $nx && $i * $bin < $row_x1} {incr i} {
      set overlap [expr {min($row_x1, ($i + 1) * $bin) - max($row_x0, $i * $bin)}]
      set k [expr {$j * $nx + $i}]
      lset row_area $k [expr {[lindex $row_area $k] + $overlap * $row_height}]
    }
  }
  foreach level [dict keys $levels] {
    dict set levels $level [lsort -integer -index 0 [dict get $levels $level]]
  }

  # Logic cells by bin
  set used [lrepeat [expr {$nx * $ny}] 0.0]
  array set members {}
  array set pending {}
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}
        || ![logic_master [$master getName]] || [string first $prefix [$inst getName]] == 0} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2.0 - $core_x0}]
    set y [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2.0 - $core_y0}]
    set i [expr {max(0, min($nx - 1, int($x / $bin)))}]
    set j [expr {max(0, min($ny - 1, int($y / $bin)))}]
    set k [expr {$j * $nx + $i}]
    lset used $k [expr {[lindex $used $k] + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    lappend members($k) [list [$inst getName] $x $y]
    lappend pending($k) [list $x $y]
    incr logic
  }

  # Bins that a candidate reaches, and whether wholly
  set reach [expr {int(ceil($radius / $bin))}]
  set offsets {}
  for {set dj -$reach} {$dj <= $reach} {incr dj} {
    for {set di -$reach} {$di <= $reach} {incr di} {
      set near [expr {hypot(max(0, abs($di) - 0.5), max(0, abs($dj) - 0.5)) * $bin}]
      set far [expr {hypot(abs($di) + 0.5, abs($dj) + 0.5) * $bin}]
      if {$near <= $radius} {
        lappend offsets $di $dj [expr {$far <= $radius}]
      }
    }
  }

  # Candidates inside a row, clear of keep-outs, with room for a cluster in
  # the 50 um window around them
  set queue {}
  set candidates 0
  for {set iy 0} {$iy < $ny} {incr iy $stride} {
    set y [expr {$core_y0 + ($iy + 0.5) * $bin}]
    set level [expr {int(floor(($y - $core_y0) / $row_height))}]
    if {![dict exists $levels $level]} {
      continue
    }
    for {set ix 0} {$ix < $nx} {incr ix $stride} {
      set x [expr {$core_x0 + ($ix + 0.5) * $bin}]
      set inside 0
      foreach segment [dict get $levels $level] {
        if {[um $x] >= [lindex $segment 0] && [um $x] <= [lindex $segment 1]} {
          set inside 1
          break
        }
      }
      if {!$inside || ![box_clear [um $x] [um $y] [um $x] [um $y] $keepouts]} {
        continue
      }
      set free 0.0
      for {set j [expr {max(0, $iy - 2)}]} {$j <= min($ny - 1, $iy + 2)} {incr j} {
        for {set i [expr {max(0, $ix - 2)}]} {$i <= min($nx - 1, $ix + 2)} {incr i} {
          set k [expr {$j * $nx + $i}]
          set free [expr {$free + [lindex $row_area $k] - [lindex $used $k]}]
        }
      }
      if {$free < 2.0 * $cluster_area} {
        continue
      }
      incr candidates
      set gain [cover $ix $iy [expr {$x - $core_x0}] [expr {$y - $core_y0}] $offsets $nx $ny $radius pending 0]
      lappend queue [list $gain $ix $iy]
    }
  }
  set queue [lsort -integer -decreasing -index 0 $queue]

  # Greedy cover with lazy gains: a stored gain never rises, so the head of
  # the queue is taken once its fresh gain still leads
  set clusters {}
  while {[llength $queue] > 0 && [lindex $queue 0 0] > 0} {
    lassign [lindex $queue 0] stored ix iy
    set x [expr {$core_x0 + ($ix + 0.5) * $bin}]
    set y [expr {$core_y0 + ($iy + 0.5) * $bin}]
    set gain [cover $ix $iy [expr {$x - $core_x0}] [expr {$y - $core_y0}] $offsets $nx $ny $radius pending 0]
    if {[llength $queue] > 1 && $gain < [lindex $queue 1 0]} {
      lset queue 0 0 $gain
      set queue [lsort -integer -decreasing -index 0 $queue]
      continue
    }
    set queue [lrange $queue 1 end]
    set level [expr {int(floor(($y - $core_y0) / $row_height))}]
    set plan [plan_cluster $x $level $cells $levels $span $keepouts]
    if {$plan eq {}} {
      continue
    }
    cover $ix $iy [expr {$x - $core_x0}] [expr {$y - $core_y0}] $offsets $nx $ny $radius pending 1
    foreach cell $plan {
      lassign $cell master cell_x cell_y
      lappend keepouts [list $cell_x $cell_y [expr {$cell_x + [$master getWidth]}] [expr {$cell_y + [$master getHeight]}]]
    }
    lappend clusters [list $y $x $plan]
  }
  set uncovered 0
  foreach k [lsort -integer [array names pending]] {
    foreach point $pending($k) {
      lassign $point x y
      if {$uncovered < 10} {
        puts [format "spares: no candidate reaches the cell at %.1f %.1f" [expr {$x + $core_x0}] [expr {$y + $core_y0}]]
      }
      incr uncovered
    }
  }

  # Cells, numbered south to north and west to east
  set clock_net [spare_clock_net]
  set clusters [lsort -real -index 1 $clusters]
  set clusters [lsort -real -index 0 $clusters]
  set digits [expr {max(2, [string length [llength $clusters]])}]
  set kept {}
  set flops 0
  set centres {}
  set number 0
  foreach cluster $clusters {
    set tag [format "%sc%0*d" $prefix $digits $number]
    array unset serial
    set low {}
    set high {}
    set ties {}
    set sum_x 0.0
    set sum_y 0.0
    foreach cell [lindex $cluster 2] {
      lassign $cell master x y orient
      set short [regsub {_[0-9]+$} [regsub {^sg13g2_} [$master getName] ""] ""]
      if {![info exists serial($short)]} {
        set serial($short) 0
      }
      set inst [odb::dbInst_create $block $master "${tag}_${short}_$serial($short)"]
      incr serial($short)
      $inst setOrient $orient
      $inst setLocation 0 0
      set box [$inst getBBox]
      $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
      $inst setPlacementStatus PLACED
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]

      if {$master eq $tielo || $master eq $tiehi} {
        lappend ties $inst
        continue
      }
      if {[clocked_master $master]} {
        incr flops
      } else {
        lappend kept $inst
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getSigType] ne "SIGNAL"} {
          continue
        } elseif {[$mterm getName] eq "RESET_B"} {
          lappend high $iterm
        } else {
          lappend low $iterm
        }
      }
    }
    set count [llength [lindex $cluster 2]]
    lappend centres [list $tag [to_um [expr {$sum_x / $count}]] [to_um [expr {$sum_y / $count}]]]

    # Ties, up to the fanout limit each
    set lo_index 0
    set hi_index 0
    foreach tie $ties {
      if {[$tie getMaster] eq $tielo} {
        set pins [lrange $low [expr {$lo_index * $::spare_tie_fanout}] [expr {($lo_index + 1) * $::spare_tie_fanout - 1}]]
        set net [odb::dbNet_create $block "${tag}_lo_$lo_index"]
        [$tie findITerm L_LO] connect $net
        incr lo_index
      } else {
        set pins [lrange $high [expr {$hi_index * $::spare_tie_fanout}] [expr {($hi_index + 1) * $::spare_tie_fanout - 1}]]
        set net [odb::dbNet_create $block "${tag}_hi_$hi_index"]
        [$tie findITerm L_HI] connect $net
        incr hi_index
      }
      foreach iterm $pins {
        $iterm connect $net
      }
      lappend kept $tie $net
    }
    incr number
  }

  # Supply pins through the block's own connection rules
  global_connect
  set floating 0
  foreach inst [spare_insts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    error "spares: $floating supply pins left unconnected"
  }

  # Repair must leave gates, ties and tie nets alone. The registers stay
  # open until fix_spares, because the tree builder connects their clocks.
  foreach object $kept {
    $object setDoNotTouch 1
  }

  # Largest distance of a logic cell to its nearest cluster, from the bin
  # centres first and exactly only where it can matter
  set nearest {}
  set bin_max 0.0
  foreach k [array names members] {
    set x [expr {($k % $nx + 0.5) * $bin + $core_x0}]
    set y [expr {($k / $nx + 0.5) * $bin + $core_y0}]
    set best Inf
    foreach centre $centres {
      set best [expr {min($best, hypot($x - [lindex $centre 1], $y - [lindex $centre 2]))}]
    }
    lappend nearest $k $best
    set bin_max [expr {max($bin_max, $best)}]
  }
  set half_diagonal [expr {$bin / sqrt(2.0)}]
  set farthest 0.0
  set far_cell ""
  foreach {k best} $nearest {
    if {$best + $half_diagonal < $bin_max - $half_diagonal} {
      continue
    }
    foreach member $members($k) {
      lassign $member name x y
      set x [expr {$x + $core_x0}]
      set y [expr {$y + $core_y0}]
      set closest Inf
      foreach centre $centres {
        set closest [expr {min($closest, hypot($x - [lindex $centre 1], $y - [lindex $centre 2]))}]
      }
      if {$closest > $farthest} {
        set farthest $closest
        set far_cell $name
      }
    }
  }

  set cells_total [expr {[llength $clusters] * [llength $cells]}]
  puts [format "spares: %d clusters from %d candidates, %d cells (%d registers), %.1f um2" \
    [llength $clusters] $candidates $cells_total $flops [expr {[llength $clusters] * $cluster_area}]]
  puts [format "spares: %d logic cells, %d out of reach of any candidate, largest distance %.1f um (%s)" \
    $logic $uncovered $farthest $far_cell]
  puts [format "spares: inserted in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}
