# ============================================================================
# vaa_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clock ports carry the same tester clock, so the two clocks are timed
# against each other as synchronous
create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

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

# Chains shifting, clock gates open
set_case_analysis 1 [get_ports scan_en]

# Reset synchronisers bypassed, so the tester drives reset directly
set_case_analysis 1 [get_ports scan_mode]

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
# clk: data, scan and reset ports
# ----------------------------------------------------------------------------

set clk_in  [get_ports {rst_n ing*_tvalid ing*_tdata* ing*_tuser* egr_tready ftin_data* scan_en scan_mode scan_in*}]
set clk_out [get_ports {ing*_tready egr_tvalid egr_tdata* egr_tlast egr_tuser* ftout_data* scan_out*}]

set_input_delay  {*}$clk_edge -max 10.0 $clk_in
set_input_delay  {*}$clk_edge -min 0.0  $clk_in
set_output_delay {*}$clk_edge -max 10.0 $clk_out
set_output_delay {*}$clk_edge -min 0.0  $clk_out

# ----------------------------------------------------------------------------
# cfg_clk: register port and its reset
# ----------------------------------------------------------------------------

set cfg_in  [get_ports {cfg_rst_n csr_req csr_we csr_addr* csr_wdata*}]
set cfg_out [get_ports {csr_ack csr_err csr_rdata*}]

set_input_delay  {*}$cfg_edge -max 10.0 $cfg_in
set_input_delay  {*}$cfg_edge -min 0.0  $cfg_in
set_output_delay {*}$cfg_edge -max 10.0 $cfg_out
set_output_delay {*}$cfg_edge -min 0.0  $cfg_out
