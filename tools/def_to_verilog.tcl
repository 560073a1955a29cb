# ============================================================================
# def_to_verilog.tcl : Verilog netlist of a placed DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(VERILOG_FILE)
