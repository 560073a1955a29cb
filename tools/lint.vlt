// ============================================================================
// lint.vlt : lint waivers for the kit's simulation models
// ============================================================================

`verilator_config

// Kit models are read only to resolve the cells
lint_off -file "*/ihp-sg13g2/libs.ref/*"
