# ============================================================================
# vaa_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 8.5106 [get_ports clk]
create_clock -name cfg_clk -period 25.0   [get_ports cfg_clk]

set_clock_uncertainty -setup 0.255 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk cfg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Reset bypass off, so the synchronisers own every reset
set_case_analysis 0 [get_ports scan_mode]

# Scan enable held off for sign-off. The layout flow sets VAA_SCAN_FREE=1 to
# keep the shift paths timed, so that their hold is repaired with the rest.
if {![info exists ::env(VAA_SCAN_FREE)] || $::env(VAA_SCAN_FREE) != 1} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# clk: ingress
# ----------------------------------------------------------------------------

set ingress_in  [get_ports {ing*_tvalid ing*_tdata* ing*_tuser*}]
set ingress_out [get_ports ing*_tready]

set_input_delay  {*}$clk_edge -max 3.4 $ingress_in
set_input_delay  {*}$clk_edge -min 0.0 $ingress_in
set_output_delay {*}$clk_edge -max 3.4 $ingress_out
set_output_delay {*}$clk_edge -min 0.0 $ingress_out

# ----------------------------------------------------------------------------
# clk: egress
# ----------------------------------------------------------------------------

set egress_in  [get_ports egr_tready]
set egress_out [get_ports {egr_tvalid egr_tdata* egr_tlast egr_tuser*}]

set_input_delay  {*}$clk_edge -max 4.25 $egress_in
set_input_delay  {*}$clk_edge -min 0.0  $egress_in
set_output_delay {*}$clk_edge -max 4.25 $egress_out
set_output_delay {*}$clk_edge -min 0.0  $egress_out

# ----------------------------------------------------------------------------
# clk: feedthrough
# ----------------------------------------------------------------------------

set_input_delay  {*}$clk_edge -max 4.7 [get_ports ftin_data*]
set_input_delay  {*}$clk_edge -min 0.0 [get_ports ftin_data*]
set_output_delay {*}$clk_edge -max 4.7 [get_ports ftout_data*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports ftout_data*]

# ----------------------------------------------------------------------------
# clk: scan ports
# ----------------------------------------------------------------------------

# Half a clk period each side. Chains 0 to 6 run on clk; chain 7 runs on
# cfg_clk and is timed against it in its own section below.
set scan_in_ports  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_out_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$clk_edge -max 4.25 $scan_in_ports
set_input_delay  {*}$clk_edge -min 0.0  $scan_in_ports
set_output_delay {*}$clk_edge -max 4.25 $scan_out_ports
set_output_delay {*}$clk_edge -min 0.0  $scan_out_ports

# ----------------------------------------------------------------------------
# cfg_clk: register port
# ----------------------------------------------------------------------------

set csr_in  [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_out [get_ports {csr_ack csr_err csr_rdata*}]

set_input_delay  {*}$cfg_edge -max 10.0 $csr_in
set_input_delay  {*}$cfg_edge -min 0.0  $csr_in
set_output_delay {*}$cfg_edge -max 10.0 $csr_out
set_output_delay {*}$cfg_edge -min 0.0  $csr_out

# ----------------------------------------------------------------------------
# cfg_clk: scan chain 7
# ----------------------------------------------------------------------------

set_input_delay  {*}$cfg_edge -max 4.25 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_edge -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_edge -max 4.25 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_edge -min 0.0  [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_n cfg_rst_n}]

# Both resets are asynchronous and enter through reset synchronisers, so the
# raw port is bounded to one clk period instead of timed to an edge
set_max_delay 8.5 -ignore_clock_latency -from $reset_ports

# No hold relation exists for an asynchronous port
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------

# Every crossing ends on a two-stage synchroniser or on held bridge data whose
# load follows a synchronised strobe. The bound keeps the held data settled
# within one clk period, ahead of the strobe.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# The two clocks have no phase relation, so no hold check applies in the
# functional mode. Scan shift runs both from one tester clock and checks hold
# on these paths at the same edge, so the layout flow (VAA_SCAN_FREE=1) holds
# them to a zero-cycle hold relation, and repairs their hold with the rest.
if {[info exists ::env(VAA_SCAN_FREE)] && $::env(VAA_SCAN_FREE) == 1} {
  set_min_delay 0.0 -from [get_clocks clk]     -to [get_clocks cfg_clk]
  set_min_delay 0.0 -from [get_clocks cfg_clk] -to [get_clocks clk]
} else {
  set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
}
