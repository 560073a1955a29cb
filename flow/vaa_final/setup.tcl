# ============================================================================
# setup.tcl : layout settings of the final revision
# ============================================================================

# The final revision is laid out with the base's settings, in its frozen
# outline
set base_block_dir [file join [file dirname [file normalize [info script]]] .. vaa]
source [file join $base_block_dir setup.tcl]
