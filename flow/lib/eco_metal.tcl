# ============================================================================
# eco_metal.tcl : metal-only change of the routed block
# ============================================================================

# The edits in ECO_SCRIPT reconnect pins of cells already placed, spare
# cells above all, through the procedures below, which list every net they
# touch in ::eco_nets. No cell is added, moved, resized or removed, fill
# included, so the base layers stay as they are. Only the listed nets lose
# their wires and are routed again.
#
# The router also rips up and moves the wires of neighbouring nets, so every
# other net is held here as a special net made of its own routed shapes. The
# listed nets are routed around them, and their wires are spliced into the
# start's DEF afterwards (eco_metal_final.tcl).
#
# ECO_START  routed DEF that the change starts from
# ECO_TO     stage name: ECO_TO_routed.def holds the listed nets' wires
# ECO_LOGIC  1: connections and netlist only, no routing (for a proof of
#            the change before it is routed)

source $::env(FLOW_LIB)/common.tcl

set eco_to $::env(ECO_TO)
set logic_only [expr {[info exists ::env(ECO_LOGIC)] && $::env(ECO_LOGIC) eq "1"}]

load_lefs
read_def $::env(ECO_START)
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ----------------------------------------------------------------------------
# Edit procedures
# ----------------------------------------------------------------------------

set ::eco_nets {}
set ::eco_changes {}

# Instance by its name in the netlist; the database keeps the DEF's escapes
proc eco_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Net on a pin, which must have one
proc eco_pin_net {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is open"
  }
  return $net
}

# New net, which must not exist yet
proc eco_new_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  set net [odb::dbNet_create [block] $name]
  lappend ::eco_nets $name
  return $net
}

# Pin moved to a net. Spares and their tie nets are dont-touch, which also
# bars new connections, so the mark is lifted for the move and set again.
proc eco_connect {name pin net} {
  set inst [eco_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set old [$iterm getNet]
  set touched [list $inst $net]
  if {$old ne "NULL"} {
    lappend touched $old
  }
  set marks {}
  foreach object $touched {
    lappend marks [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_nets [$old getName]
  }
  $iterm connect $net
  lappend ::eco_nets [$net getName]
  lappend ::eco_changes [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
  foreach object $touched mark $marks {
    $object setDoNotTouch $mark
  }
  puts "eco: [$inst getName]/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> [$net getName]"
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

set cells {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# The script may lower the top layer of its routes, so that fewer masks change
set ::eco_top_layer $max_signal_layer
source $::env(ECO_SCRIPT)

# The change must leave every cell as it was
set changed 0
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
    puts "changed cell: [$inst getName]"
    incr changed
  }
}
if {$changed > 0 || [llength [[block] getInsts]] != [dict size $cells]} {
  error "the change adds, moves or resizes cells, so it is not metal-only"
}

# The nets to reroute and every pin moved, which the record lists
set eco_nets [lsort -unique $::eco_nets]
set file [open $layout_dir/${eco_to}_nets.txt w]
foreach name $eco_nets {
  puts $file $name
}
close $file
set file [open $layout_dir/${eco_to}_changes.txt w]
puts $file [format "%-40s %-4s %-32s %s" instance pin from to]
foreach change $::eco_changes {
  puts $file [format "%-40s %-4s %-32s %s" {*}$change]
}
close $file
puts "== [llength $eco_nets] nets changed"

if {$logic_only} {
  write_verilog -remove_cells $filler_cells $layout_dir/${eco_to}_logic.v
  exit
}

# ----------------------------------------------------------------------------
# Held nets and the route of the listed ones
# ----------------------------------------------------------------------------

set listed {}
foreach name $eco_nets {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the block"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set listed $name 1
}

set held 0
set shapes 0
set held_nets {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "== held: $held nets as special wires of $shapes shapes"

set_routing_layers -signal $min_signal_layer-$::eco_top_layer
global_route -allow_congestion
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $::eco_top_layer \
  -output_drc $layout_dir/${eco_to}_drc.rpt -verbose 1
# Only the listed nets are taken from this DEF. The held shapes are dropped
# first, because patches odd in both directions have no DEF form as special
# wires.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $layout_dir/${eco_to}_routed.def
