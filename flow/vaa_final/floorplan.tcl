# ============================================================================
# floorplan.tcl : final revision in the base floorplan
# ============================================================================

# Rows, guides and fences are the base's. Outline, pins, macros and
# feedthrough registers come from the held abstract, as in the base.
source [file join $base_block_dir floorplan.tcl]
