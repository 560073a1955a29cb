# ============================================================================
# route_repair.tcl : timing repair on the extracted routes
# ============================================================================

# ----------------------------------------------------------------------------
# Reset synchroniser of cfg_clk in shift mode
# ----------------------------------------------------------------------------

# In shift mode the tester's cfg_rst_n reaches the synchroniser's flops
# directly, and their clock comes late on the cfg_clk tree, so removal at the
# fast corner failed by 9 ps. A delay cell is put ahead of their reset pins
# here, and the hold repair below also times that removal.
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
# the hand-off views' RC corners. This stage reads setup about 0.2 ns below
# the views' tables.
repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
repair_timing -setup -setup_margin $route_setup_margin

# Scan shift runs both clock ports from one tester clock and times the
# resets and every scan port against clk, so it checks removal at the reset
# synchronisers and hold on chain 7's ports, where the cfg_clk tree comes
# later than clk's mean arrival. The functional SDC has neither relation,
# so both are added for the hold repair.
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
set_input_delay  {*}$clk_edge -min 0.0 [get_ports rst_n]
set_input_delay  {*}$cfg_edge -min 0.0 [get_ports cfg_rst_n]
set_input_delay  {*}$clk_edge -min 0.0 -add_delay [get_ports {scan_in[7]}]
set_output_delay {*}$clk_edge -min 0.0 -add_delay [get_ports {scan_out[7]}]
repair_hold
