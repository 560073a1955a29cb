# ============================================================================
# drift_hold.tcl : change level 1 of the base in metal only
# ============================================================================

# CTRL[1] DRIFT_HOLD and ID[7:4] = 1 (specification, section on the change
# level; interface, sections 3.5 and 5), made on the routed database of
# release 1.3 with spare cells alone. Each step names the RTL line it
# stands for. Gates named _N_ are the release 1.3 synthesis's; their
# function was read from the netlist and each new connection is proved by
# sign-off's rtl and equiv checks against the changed RTL.
#
# Spares used (cluster, cell, role), all within 300 um of the logic they join
# (integration notes, section on the metal-only change):
#   c044 sdfrbpq_0  the drift_hold register
#   c044 mux2_0     its synchronous reset
#   c044 xor2_0     buffer of drift_hold towards the drift estimator
#   c043 mux2_0     its write enable
#   c050 mux2_0     start pulse only from an idle block
#   c055 mux2_0     RUN = 1 refused only during a stop
#   c054 mux2_0     CTRL read-back of bit 1
#   c041 nand2_0    !local_err, the ID value's qualifier
#   c041 mux2_0     ID bit 4
#   c058 mux2_0     the drift estimator's close with DRIFT_HOLD

# ----------------------------------------------------------------------------
# Nets of the release 1.3 logic that the change joins
# ----------------------------------------------------------------------------

# bridge_wdata[1] and [0], the run register and the CTRL decode
set wdata1      [eco_pin_net {u_csr.u_bridge.bridge_wdata[1]$_DFFE_PP_} Q]
set wdata0      [eco_pin_net {u_csr.u_bridge.bridge_wdata[0]$_DFFE_PP_} Q]
set run         [eco_pin_net {u_csr.u_regfile.run$_SDFFE_PP0P_} Q]
# _34580_ (nor2): bridge_addr == CTRL
set is_ctrl     [eco_pin_net _34580_ Y]
# _40701_ (nand2): !(write && bridge_addr == CTRL), the run register's enable
set write_ctrl_n [eco_pin_net _40701_ Y]
# _34792_ (inv): !rst_n of the clk domain, the synchronous resets' term
set reset       [eco_pin_net _34792_ Y]
# _68123_ (nor3): write && CTRL && rst_n && bridge_wdata[0], the old start
set start_old   [eco_pin_net _68123_ Y]
# _39307_ (nand3): read_data[1] of every other address
set read1_old   [eco_pin_net _39307_ Y]
# u_csr.u_bridge: local_err, and _34514_ (and4): local_done
set local_err   [eco_pin_net {u_csr.u_bridge.local_err$_DFFE_PP0P_} Q]
set local_done  [eco_pin_net _34514_ X]
# _39062_ (o21ai): csr_rdata[4]'s next state, ID bit 4 = 0
set rdata4_old  [eco_pin_net _39062_ Y]
# _37463_ (nand4): !full[0], entry 0's count against REF_COUNT
set full0_n     [eco_pin_net _37463_ Y]

# ----------------------------------------------------------------------------
# vaa_regfile: drift_hold register
# ----------------------------------------------------------------------------

# always_ff: else if (write && bridge_addr == ADDR_CTRL) drift_hold <= bridge_wdata[1]
# c043 mux2: S = !(write && CTRL) keeps the register (A1), else takes wdata[1] (A0)
set hold        [eco_new_net u_csr.u_regfile.drift_hold]
set hold_next   [eco_new_net eco_drift_hold_next]
eco_connect spare_c043_mux2_0 A0 $wdata1
eco_connect spare_c043_mux2_0 A1 $hold
eco_connect spare_c043_mux2_0 S  $write_ctrl_n
eco_connect spare_c043_mux2_0 X  $hold_next

# always_ff: if (!rst_n) drift_hold <= 1'b0
# c044 mux2: S = !rst_n selects A1, which stays on the cluster's tie-low
set hold_d      [eco_new_net eco_drift_hold_d]
eco_connect spare_c044_mux2_0 A0 $hold_next
eco_connect spare_c044_mux2_0 S  $reset
eco_connect spare_c044_mux2_0 X  $hold_d

# The register: the spare flip-flop of c044, a sink of the clk tree already.
# RESET_B stays on its tie-high, SCD and SCE on their tie-low: the register
# is outside the scan chains.
eco_connect spare_c044_sdfrbpq_0 D $hold_d
eco_connect spare_c044_sdfrbpq_0 Q $hold

# ----------------------------------------------------------------------------
# vaa_regfile: RUN = 1 while running
# ----------------------------------------------------------------------------

# error: (!idle && bridge_we && CTRL && bridge_wdata[0] && !run)
# _34591_ (a21oi) forms CTRL && wdata[0] of the error term; its A2 takes
# wdata[0] && !run from c055's mux2 (wdata[0] unless run, then the tie-low)
# in place of wdata[0]. The mux sits beside the gate, so that only the run
# register's net grows.
set wdata0_idle [eco_new_net eco_wdata0_not_run]
eco_connect spare_c055_mux2_0 A0 $wdata0
eco_connect spare_c055_mux2_0 S  $run
eco_connect spare_c055_mux2_0 X  $wdata0_idle
eco_connect _34591_ A2 $wdata0_idle

# start <= !run on a write with RUN = 1
# c050 mux2: the old start term (A0) unless run (S), then the tie-low (A1)
set start_d     [eco_new_net eco_start_d]
eco_connect spare_c050_mux2_0 A0 $start_old
eco_connect spare_c050_mux2_0 S  $run
eco_connect spare_c050_mux2_0 X  $start_d
eco_connect {u_csr.u_regfile.start$_SDFF_PP0_} D $start_d

# ----------------------------------------------------------------------------
# vaa_regfile: read-back, ADDR_CTRL: read_data[1:0] = {drift_hold, run}
# ----------------------------------------------------------------------------

# c054 mux2: drift_hold at CTRL (S), every other address's bit 1 (A0), into
# the buffer rebuffer13644 that carried read_data[1] to bridge_rdata[1]
set read1       [eco_new_net eco_read_data1]
eco_connect spare_c054_mux2_0 A0 $read1_old
eco_connect spare_c054_mux2_0 A1 $hold
eco_connect spare_c054_mux2_0 S  $is_ctrl
eco_connect spare_c054_mux2_0 X  $read1
eco_connect rebuffer13644 A $read1

# ----------------------------------------------------------------------------
# vaa_csr_bridge: ID_VALUE = 32'h5641_4111, bit 4 now 1
# ----------------------------------------------------------------------------

# if (local_done) csr_rdata <= local_err ? 0 : ID_VALUE
# c041 nand2 with its B on the tie-high inverts local_err; c041 mux2 gives
# csr_rdata[4] !local_err on local_done (S), and the old next state (A0),
# which is 0 on local_done, otherwise
set local_ok    [eco_new_net eco_local_err_n]
set rdata4_d    [eco_new_net eco_csr_rdata4_d]
eco_connect spare_c041_nand2_0 A $local_err
eco_connect spare_c041_nand2_0 B [eco_pin_net spare_c041_tiehi_0 L_HI]
eco_connect spare_c041_nand2_0 Y $local_ok
eco_connect spare_c041_mux2_0 A0 $rdata4_old
eco_connect spare_c041_mux2_0 A1 $local_ok
eco_connect spare_c041_mux2_0 S  $local_done
eco_connect spare_c041_mux2_0 X  $rdata4_d
eco_connect {u_csr.u_bridge.csr_rdata[4]$_DFFE_PP_} D $rdata4_d

# ----------------------------------------------------------------------------
# vaa_drift: full_close0 = full[0] && !drift_hold; close_kept = closing && !full_close0
# ----------------------------------------------------------------------------

# _38262_ (nand2) forms !close_kept from !full[0] (A) and the close (B); its
# A takes !full[0] || drift_hold from c058's mux2 (tie-high when drift_hold).
# complete[0], computing, finish, set_kept and set_partial follow
# close_kept; the close itself and the acceptance of references keep !full[0].
# The register is 820 um from the estimator, more than its output can drive
# with the read-back's branch as well, so c044's xor2 with B on the tie-low
# buffers this branch.
set hold_far      [eco_new_net eco_drift_hold_far]
eco_connect spare_c044_xor2_0 A $hold
eco_connect spare_c044_xor2_0 X $hold_far

set full0_close_n [eco_new_net eco_full_close0_n]
eco_connect spare_c058_mux2_0 A0 $full0_n
eco_connect spare_c058_mux2_0 A1 [eco_pin_net spare_c058_tiehi_0 L_HI]
eco_connect spare_c058_mux2_0 S  $hold_far
eco_connect spare_c058_mux2_0 X  $full0_close_n
eco_connect _38262_ A $full0_close_n
