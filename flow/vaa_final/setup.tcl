# ============================================================================
# setup.tcl : layout settings of the final revision
# ============================================================================

# The final revision is laid out with the base's settings, in its frozen
# outline
set base_block_dir [file join [file dirname [file normalize [info script]]] .. vaa]
source [file join $base_block_dir setup.tcl]

# ----------------------------------------------------------------------------
# Area of the final revision
# ----------------------------------------------------------------------------

# Neighbouring SRAM inputs of one constant share a tie cell, eight to a
# cell. One tie cell a pin took 1.45 points of utilisation.
set macro_tie_fanout   8

# The tree is balanced on placement estimates, and on the global routes its
# registers spread by 0.34 ns more. Hold repaired there paid for skew that
# the routed tree repair then takes out, so hold is repaired only on the
# extracted routes, after that repair.
set early_hold_repair  0

# Once setup is repaired on the global routes, slack beyond 0.10 ns is
# given back as smaller cells
set recover_area       1
