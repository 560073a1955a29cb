# ============================================================================
# floorplan.tcl : final revision in the frozen base floorplan
# ============================================================================

# The base's floorplan gives the rows, guides and fences. Outline, pins,
# macros and feedthrough registers are then taken from the base's frozen
# DEF, which fails the stage if any of them cannot be matched. The scan
# swap comes first, because it replaces the registers that the DEF places.
source [file join $base_block_dir floorplan.tcl]
scan_swap
source $::env(FLOW_LIB)/freeze.tcl
apply_frozen $::env(FROZEN_DEF)
