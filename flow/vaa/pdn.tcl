# ============================================================================
# pdn.tcl : vaa power grid with SRAM straps
# ============================================================================

# Supply nets
source $::env(BLOCK_DIR)/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, block pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# SRAM supply pins run upright on Metal4: cross them with Metal5
define_pdn_grid -name sram -macro -cells [list $bank_macro $cal_macro] -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
