# ============================================================================
# power_sources.tcl : chip feed points on the block's supply pins
# ============================================================================

# The chip's TopMetal2 straps run west to east, one VDD and one VSS each
# pitch. Each crossing with a TopMetal1 pin of the same net is a feed point.

source $::env(FLOW_LIB)/common.tcl

load_lefs
read_def $::env(LAYOUT_DEF)

set die [[block] getDieArea]
set die_y0 [to_um [$die yMin]]
set die_y1 [to_um [$die yMax]]

foreach net {VDD VSS} offset [list $chip_vdd_offset $chip_vss_offset] {
  set points {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getName] ne $net} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2.0}]
        set y0 [to_um [$box yMin]]
        set y1 [to_um [$box yMax]]
        for {set y [expr {$die_y0 + $offset}]} {$y < $die_y1} {set y [expr {$y + $chip_strap_pitch}]} {
          if {$y >= $y0 && $y <= $y1} {
            lappend points [list $x $y]
          }
        }
      }
    }
  }
  set lines {}
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lappend lines [format {  ["TopMetal1", %.3f, %.3f],} {*}$point]
  }
  puts "sources.$net = \["
  puts [join $lines "\n"]
  puts "\]"
  puts stderr "$net: [llength $points] feed points"
}
