# ============================================================================
# route_repair.tcl : timing repair on the extracted routes
# ============================================================================

# ----------------------------------------------------------------------------
# Reset synchroniser of cfg_clk in shift mode
# ----------------------------------------------------------------------------

# In shift mode the tester's cfg_rst_n reaches the synchroniser's flops
# directly, and their clock comes late on the cfg_clk tree, so removal at the
# fast corner failed by 9 ps. The flow times the functional mode only, so a
# delay cell is put ahead of their reset pins here.
set reset_delay_cell sg13g2_dlygate4sd1_1
set reset_loads {}
foreach inst [insts_matching {^u_rst_cfg\.stage[12][$]_DFF_PN0_$}] {
  lappend reset_loads {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name == RESET_B"]
}
if {[llength $reset_loads] != 2} {
  error "cfg_clk reset synchroniser: [llength $reset_loads] reset pins found, 2 expected"
}
set reset_net [get_full_name [get_nets -of_objects [lindex $reset_loads 0]]]
insert_buffer -buffer_cell $reset_delay_cell -load_pins $reset_loads \
  -buffer_name cfg_rst_removal -net_name cfg_rst_removal
lappend ::eco_nets $reset_net
foreach inst [insts_matching {^cfg_rst_removal}] {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend ::eco_nets [[$term getNet] getName]
    }
  }
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Coupling on the detailed routes loads some weak cells with far more than
# the global routes showed, so one round of repair follows the router, on
# the hand-off views' RC corners. The small margin covers the nets that the
# repair changes, which are estimated at nominal RC until the next
# extraction; this stage reads setup about 0.2 ns below the views' tables.
set repair_setup_margin 0.05
repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold
