# ============================================================================
# repeaters.tcl : feedthrough hop repeaters in the column gaps
# ============================================================================

# Bit k of the inner hop gets one repeater just east of the west guide and
# one in each gap between the bank columns, at the height of its pins, so
# that it runs straight on Metal5 over the bank rows. Left to repair, the
# repeaters went into the middle band and the hop filled its horizontal
# tracks. They are kept from later repair for that reason.

set repeater_master [[ord::get_db] findMaster $ft_repeater]

# Gap centres between the bank columns
set column_edges {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $bank_macro} {
    set box [$inst getBBox]
    lappend column_edges [list [to_um [$box xMin]] [to_um [$box xMax]]]
  }
}
set column_edges [lsort -unique -real -index 0 $column_edges]
set gap_x {}
for {set column 1} {$column < [llength $column_edges]} {incr column} {
  set west [lindex $column_edges [expr {$column - 1}] 1]
  set east [lindex $column_edges $column 0]
  lappend gap_x [expr {($west + $east) / 2.0}]
}
set core_x0 [to_um [[[block] getCoreArea] xMin]]
set gap_x [linsert $gap_x 0 [expr {$core_x0 + $ft_region_width + $ft_west_hop_offset}]]

# Pin heights by bit
set pin_y {}
foreach bterm [[block] getBTerms] {
  if {[regexp {^ftin_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    dict set pin_y $bit [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set kept {}
foreach inst [insts_matching {^u_feedthrough\.u_stage2\.q\[[0-9]+\][$]_DFF_P_$}] {
  regexp {q\[([0-9]+)\]} [plain_name $inst] -> bit
  set load [$inst findITerm D]
  set net [$load getNet]
  set stage1 [[block] findInst [string map {stage2 stage1} [$inst getName]]]
  if {[$net getName] ne [[[$stage1 findITerm Q] getNet] getName]} {
    error "feedthrough bit $bit has cells between its stages before the hop repeaters"
  }
  set y [dict get $pin_y $bit]
  $load disconnect

  # Chain from the far gap back to stage 1
  set driven $load
  for {set gap [expr {[llength $gap_x] - 1}]} {$gap >= 0} {incr gap -1} {
    set name "ft_hop_${bit}_$gap"
    set repeater [odb::dbInst_create [block] $repeater_master $name]
    set hop [odb::dbNet_create [block] "${name}_out"]
    [$repeater findITerm X] connect $hop
    $driven connect $hop
    set driven [$repeater findITerm A]
    $repeater setLocation [um [lindex $gap_x $gap]] [um $y]
    $repeater setPlacementStatus PLACED
    lappend kept $repeater $hop
  }
  $driven connect $net
}

foreach object $kept {
  $object setDoNotTouch 1
}

# Supplies of the new repeaters
global_connect
puts "feedthrough: [expr {[llength $kept] / 2}] repeaters at [llength $gap_x] places"
