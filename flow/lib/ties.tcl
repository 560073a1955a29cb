# ============================================================================
# ties.tcl : tie cells shared by neighbouring SRAM inputs
# ============================================================================

# The floorplan gives each SRAM input its own tie cell, and the repair does
# not merge those. Where the block asks, neighbouring pins of one macro that
# carry the same constant share the tie cell of the first pin in their group.
# It runs on the global placement, so the placement of the rest is not
# changed, and the kept tie cell stands beside its group's pins. Repair
# would give each SRAM pin its own tie cell again, so the shared nets are
# kept whole by dont_touch.
proc share_macro_ties {fanout} {
  set removed 0
  set shared {}
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    # Inputs driven by a tie cell of their own, by tie master
    array unset by_master
    foreach term [$macro getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || ![$term isInputSignal]} {
        continue
      }
      set terms [$net getITerms]
      if {[llength $terms] != 2} {
        continue
      }
      foreach other $terms {
        if {$other eq $term} {
          continue
        }
        set driver [$other getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
          set pin_box [lindex [[$term getMTerm] getMPins] 0]
          set rect [lindex [$pin_box getGeometry] 0]
          lappend by_master($master) [list [$rect xMin] [$rect yMin] $term $driver]
        }
      }
    }
    # Pins in order along the edge, shared in groups
    foreach master [array names by_master] {
      set pins [lsort -integer -index 1 [lsort -integer -index 0 $by_master($master)]]
      for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
        set group [lrange $pins $first [expr {$first + $fanout - 1}]]
        set kept_net [[lindex $group 0 2] getNet]
        if {[llength $group] > 1} {
          lappend shared [$kept_net getName]
        }
        foreach pin [lrange $group 1 end] {
          lassign $pin x y term driver
          set old_net [$term getNet]
          $term disconnect
          $term connect $kept_net
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old_net
          incr removed
        }
      }
    }
  }
  if {[llength $shared] > 0} {
    set_dont_touch [get_nets $shared]
  }
  puts "macro ties: $removed tie cells removed, [llength $shared] nets shared, up to $fanout loads a tie"
}
