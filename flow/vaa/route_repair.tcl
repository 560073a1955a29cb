# ============================================================================
# route_repair.tcl : timing repair on the extracted routes
# ============================================================================

# Coupling on the detailed routes loads some weak cells with far more than
# the global routes showed, so one round of repair follows the router
repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_hold
