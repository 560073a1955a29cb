# ============================================================================
# pdn.tcl : vaa power grid with SRAM straps, as in the base
# ============================================================================

source [file join $base_block_dir pdn.tcl]
