// ============================================================================
// scan_broken_chain.v : bad case, chain 3 cut at its second flop
// ============================================================================

module vaa (clk, cfg_clk, rst_n, cfg_rst_n, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input cfg_clk;
 input rst_n;
 input cfg_rst_n;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire high;
 wire chain0_q0;
 wire chain1_q0;
 wire chain2_q0;
 wire chain3_q0;
 wire chain4_q0;
 wire chain5_q0;
 wire chain6_q0;
 wire chain7_q0;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));

 sg13g2_sdfrbpq_1 chain0_flop0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_q0));
 sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain0_q0), .SCE(scan_en), .Q(scan_out[0]));

 sg13g2_sdfrbpq_1 chain1_flop0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q0));
 sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain1_q0), .SCE(scan_en), .Q(scan_out[1]));

 sg13g2_sdfrbpq_1 chain2_flop0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q0));
 sg13g2_sdfrbpq_1 chain2_flop1 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain2_q0), .SCE(scan_en), .Q(scan_out[2]));

 sg13g2_sdfrbpq_1 chain3_flop0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_q0));
 sg13g2_sdfrbpq_1 chain3_flop1 (.CLK(clk), .D(low), .RESET_B(high), .SCD(low), .SCE(scan_en), .Q(scan_out[3]));

 sg13g2_sdfrbpq_1 chain4_flop0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_q0));
 sg13g2_sdfrbpq_1 chain4_flop1 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain4_q0), .SCE(scan_en), .Q(scan_out[4]));

 sg13g2_sdfrbpq_1 chain5_flop0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_q0));
 sg13g2_sdfrbpq_1 chain5_flop1 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain5_q0), .SCE(scan_en), .Q(scan_out[5]));

 sg13g2_sdfrbpq_1 chain6_flop0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_q0));
 sg13g2_sdfrbpq_1 chain6_flop1 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain6_q0), .SCE(scan_en), .Q(scan_out[6]));

 sg13g2_sdfrbpq_1 chain7_flop0 (.CLK(cfg_clk), .D(low), .RESET_B(high), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_q0));
 sg13g2_sdfrbpq_1 chain7_flop1 (.CLK(cfg_clk), .D(low), .RESET_B(high), .SCD(chain7_q0), .SCE(scan_en), .Q(scan_out[7]));

endmodule
