# ============================================================================
# supplies.tcl : supply pins of every cell and SRAM, as in the base
# ============================================================================

source [file join $base_block_dir supplies.tcl]
