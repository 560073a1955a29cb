# ============================================================================
# metal_example.tcl : spare NAND input moved to its tie-high net
# ============================================================================

# Exercises the metal-only stage and sign-off's base-layers check without a
# change of function, because the spare gate's output stays open. A real
# change connects spare inputs to logic nets and a spare output to the loads
# it takes over, in the same way.

set gate [[block] findInst spare_c000_nand2_0]
set pin [$gate findITerm B]
set low [$pin getNet]
set high [[block] findNet spare_c000_hi_0]

# Spares and their tie nets are dont-touch, which also bars new connections
foreach object [list $gate $low $high] {
  $object setDoNotTouch 0
}
$pin disconnect
$pin connect $high
foreach object [list $gate $low $high] {
  $object setDoNotTouch 1
}

lappend ::eco_nets [$low getName] [$high getName]
