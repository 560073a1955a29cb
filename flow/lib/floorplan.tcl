# ============================================================================
# floorplan.tcl : netlist to floorplan with scan cells and grid
# ============================================================================

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/scan.tcl

load_lefs
load_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $::env(LAYOUT_TOP)
load_constraints

# Outline, macros, rows, regions and pins
source $::env(BLOCK_DIR)/floorplan.tcl

# Scan cells ahead of the grid
scan_swap

# Die, pins, macros and feedthrough registers of release 1.2. The swap comes
# first, since the abstract places the registers as scan cells.
source $::env(FLOW_LIB)/freeze.tcl
apply_frozen $::env(HELD_ABSTRACT)

# Tie cells are split per load here and merged again by the first repair,
# so that nearby loads share one
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]

# Power grid
source $::env(BLOCK_DIR)/pdn.tcl

save_stage 1_floorplan
