# ============================================================================
# freeze.tcl : outline, pins, macros and cells copied from a frozen DEF
# ============================================================================

# Reads the DEF's die area, pins and placed components, and gives the
# current block the same. Components other than macros are fixed where the
# DEF has them, so that no later stage moves them.
proc apply_frozen {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set units [[block] getDbUnitsPerMicron]
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
  if {$def_units != $units} {
    error "frozen DEF has $def_units units a micron, the block $units"
  }

  # Outline
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  set die [[block] getDieArea]
  if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $x0 $y0 $x1 $y1]} {
    error "die area differs from the frozen DEF"
  }

  # Components
  regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components
  set moved 0
  foreach {- name master status x y orient} [regexp -all -inline -- \
      {- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $components] {
    set inst [[block] findInst [string map {\\ ""} $name]]
    if {$inst eq "NULL"} {
      set inst [[block] findInst $name]
    }
    if {$inst eq "NULL"} {
      error "frozen cell $name is not in the netlist"
    }
    # A register that the base's repair resized takes the base's size
    if {[[$inst getMaster] getName] ne $master} {
      set frozen_master [[ord::get_db] findMaster $master]
      if {[[$inst getMaster] isBlock] || $frozen_master eq "NULL"} {
        error "frozen cell $name is a $master in the DEF and a [[$inst getMaster] getName] here"
      }
      $inst swapMaster $frozen_master
    }
    $inst setPlacementStatus PLACED
    $inst setOrient [string map {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    incr moved
  }

  # Signal pins, one shape each. Supply pins come with the grid.
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins
  set placed 0
  foreach entry [split $pins ";"] {
    if {![regexp {\S} $entry] || [regexp {USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {^\s*- (\S+) \+ NET \S+.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\s*$} \
        $entry -> name layer dx0 dy0 dx1 dy1 x y]} {
      error "frozen DEF pin entry not read: [string trim $entry]"
    }
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "frozen pin $name is not a port here"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbBox_create $bpin $tech_layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  set signal_ports 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$placed != $signal_ports} {
    error "frozen DEF places $placed of $signal_ports signal pins"
  }
  puts "frozen: $moved cells and $placed pins from $path"
}
