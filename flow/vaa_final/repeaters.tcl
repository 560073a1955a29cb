# ============================================================================
# repeaters.tcl : feedthrough hop repeaters in the column gaps, as in the base
# ============================================================================

source [file join $base_block_dir repeaters.tcl]
