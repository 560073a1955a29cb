# ============================================================================
# route_repair.tcl : timing repair on the extracted routes, as in the base
# ============================================================================

source [file join $base_block_dir route_repair.tcl]
