# ============================================================================
# placed_missing_delay.sdc : delays of the case, none on input b
# ============================================================================

create_clock -name clk -period 8.5 [get_ports clk]
set_input_delay -clock clk 3.4 [get_ports a]
set_output_delay -clock clk 4.25 [get_ports {first_q second_q}]
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
