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
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks

puts "macros [llength $macros], faults $faults"
if {$faults > 0} {
  exit 1
}
