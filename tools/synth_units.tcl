# ============================================================================
# synth_units.tcl : gatesyn synthesis of vaa with its units kept
# ============================================================================
#
# gatesyn tools/synth_units.tcl OUT_DIR LANES THREADS SDC SOURCE...

lassign $argv out_dir lanes threads sdc
set sources [lrange $argv 4 end]

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cells first, since the first file sets the units; macros last
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wire-load model of the Liberty is taken,
# which doubles the logic of a block this size
read_lef -tech    $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flip-flops are swapped in by the layout flow. Latches, delay lines and
# three-state drivers have no use in this design.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the equivalence checks can
# pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n}

read_rtl -top vaa -parameter LANES=$lanes {*}$sources
# Units stay whole, so that area can be counted by unit; no optimisation
# crosses their borders
set_keep_hierarchy vaa_lane vaa_tracker vaa_drift vaa_egress vaa_rob_bank vaa_csr vaa_ingress \
  vaa_lane_arb vaa_feedthrough vaa_cal_mem

link_design vaa

# Instantiated clock gates stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize

report_cell_usage
report_design_area
