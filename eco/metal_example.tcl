# ============================================================================
# metal_example.tcl : spare NAND input moved to its tie-high net
# ============================================================================

# A change of no function for trying the metal-only stage: the spare gate's
# output stays open. Run with make eco-metal METAL_SCRIPT=eco/metal_example.tcl.

eco_connect spare_c000_nand2_0 B [eco_pin_net spare_c000_tiehi_0 L_HI]
