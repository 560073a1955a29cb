# ============================================================================
# check_placed.tcl : macros, supplies and constraints of a placed DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set faults 0

# ----------------------------------------------------------------------------
# Macros: placed, inside the core, apart
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    puts "FAULT macro $name is not placed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAULT macro $name lies outside the core"
    incr faults
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      puts "FAULT macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr faults
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies: every power and ground pin on a net
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "FAULT [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "FAULT $open_supplies supply pins unconnected"
  incr faults
}

# ----------------------------------------------------------------------------
# Constraints: every name matched, every endpoint constrained
# ----------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)

# Every check of check_setup, read back line by line. Only the input ports
# named in UNTIMED_INPUTS may lack a delay; every other warning is a fault,
# and so is a line that is neither a warning nor a name under one.
set untimed $::env(UNTIMED_INPUTS)
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts -nonewline $report

set warning ""
set inputs 0
set listed 0
set expected 0
foreach line [split [string trimright $report "\n"] "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count warning]} {
    if {$listed != $expected} {
      puts "FAULT check_setup counted $expected and listed $listed"
      incr faults
    }
    set inputs [regexp {^input ports? missing set_input_delay$} $warning]
    if {!$inputs} {
      puts "FAULT $count $warning"
      incr faults
    }
    set listed 0
    set expected $count
  } elseif {$warning ne "" && [regexp {^  (\S+)$} $line -> name]} {
    incr listed
    if {$inputs && $name ni $untimed} {
      puts "FAULT input port $name has no delay"
      incr faults
    }
  } elseif {$line ne ""} {
    puts "FAULT unread line of check_setup: $line"
    incr faults
  }
}
if {$listed != $expected} {
  puts "FAULT check_setup counted $expected and listed $listed"
  incr faults
}

puts "macros [llength $macros], faults $faults"
if {$faults > 0} {
  exit 1
}
