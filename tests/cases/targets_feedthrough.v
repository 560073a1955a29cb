// ============================================================================
// targets_feedthrough.v : bad case, feedthrough bits 1 and 2 broken
// ============================================================================

module vaa (clk, ftin_data, ftout_data);
 input clk;
 input [3:0] ftin_data;
 output [3:0] ftout_data;

 wire high;
 wire low;
 wire bit0_in;
 wire bit0_middle;
 wire bit1_in;
 wire bit2_middle;
 wire bit2_inverted;
 wire bit3_middle;
 wire bit3_pair;
 wire bit3_inverted;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));

 // Bit 0: buffer and two stages
 sg13g2_buf_2 bit0_buffer (.A(ftin_data[0]), .X(bit0_in));
 sg13g2_sdfrbpq_1 bit0_stage1 (.CLK(clk), .D(bit0_in), .RESET_B(high), .SCD(low), .SCE(low), .Q(bit0_middle));
 sg13g2_sdfrbpq_1 bit0_stage2 (.CLK(clk), .D(bit0_middle), .RESET_B(high), .SCD(low), .SCE(low), .Q(ftout_data[0]));

 // Bit 1: one stage only
 sg13g2_buf_2 bit1_buffer (.A(ftin_data[1]), .X(bit1_in));
 sg13g2_sdfrbpq_1 bit1_stage1 (.CLK(clk), .D(bit1_in), .RESET_B(high), .SCD(low), .SCE(low), .Q(ftout_data[1]));

 // Bit 2: a lone inverter between the stages
 sg13g2_sdfrbpq_1 bit2_stage1 (.CLK(clk), .D(ftin_data[2]), .RESET_B(high), .SCD(low), .SCE(low), .Q(bit2_middle));
 sg13g2_inv_1 bit2_inverter (.A(bit2_middle), .Y(bit2_inverted));
 sg13g2_sdfrbpq_1 bit2_stage2 (.CLK(clk), .D(bit2_inverted), .RESET_B(high), .SCD(low), .SCE(low), .Q(ftout_data[2]));

 // Bit 3: an inverter pair, which passes
 sg13g2_sdfrbpq_1 bit3_stage1 (.CLK(clk), .D(ftin_data[3]), .RESET_B(high), .SCD(low), .SCE(low), .Q(bit3_middle));
 sg13g2_inv_2 bit3_inverter1 (.A(bit3_middle), .Y(bit3_pair));
 sg13g2_inv_2 bit3_inverter2 (.A(bit3_pair), .Y(bit3_inverted));
 sg13g2_sdfrbpq_1 bit3_stage2 (.CLK(clk), .D(bit3_inverted), .RESET_B(high), .SCD(low), .SCE(low), .Q(ftout_data[3]));

endmodule
