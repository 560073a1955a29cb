# ============================================================================
# extract.tcl : nominal parasitics of the final stage
# ============================================================================

source $::env(FLOW_LIB)/common.tcl

load_libraries
read_db $layout_dir/$::env(HANDOFF_STAGE).odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
