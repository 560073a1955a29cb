// ============================================================================
// vaa_lane.sv : phase, drift, motion and gain correction lane
// ============================================================================

module vaa_lane
  import vaa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,
  input  logic                        in_valid,
  input  det_t                        in_det,
  input  logic [31:0]                 cal_word,
  input  logic [STEPS*12-1:0]         motion_step,
  input  logic [DRIFT_ENTRIES*12-1:0] drift_cur,
  input  logic [DRIFT_ENTRIES*12-1:0] drift_prev,
  input  logic [7:0]                  drift_start,
  output logic                        out_valid,
  output wr_t                         out_wr,
  output logic                        busy
);

  // ==========================================================================
  // Valid chain and stage clocks
  // ==========================================================================

  // Stage k is loaded k-1 edges after the grant
  logic [8:1] valid;
  logic [8:1] stage_en;
  logic [8:1] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], in_valid};
    end
  end

  assign stage_en  = {valid[7:1], in_valid};
  assign out_valid = valid[8];
  assign busy      = |valid;

  // One gate per stage, opened by the stage before
  for (genvar stage = 1; stage <= 8; stage++) begin : g_gate
    vaa_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_en[stage]),
      .test_en (test_en),
      .gclk    (stage_clk[stage])
    );
  end

  // ==========================================================================
  // Stage 1: sample
  // ==========================================================================

  det_t s1_det;

  always_ff @(posedge stage_clk[1]) begin
    s1_det <= in_det;
  end

  // ==========================================================================
  // Stage 2: calibration word, motion step and drift
  // ==========================================================================

  logic [3:0]  tx_slot;
  logic [7:0]  drift_age;
  logic [11:0] drift_sel;

  // The word comes straight from the SRAM output late in the cycle, so only
  // the step select is placed behind it
  assign tx_slot   = cal_word[27:24];

  // Current table for the 128 sequence numbers from its start
  assign drift_age = s1_det.seq - drift_start;
  assign drift_sel = drift_age[7] ? drift_prev[s1_det.dev*12 +: 12] : drift_cur[s1_det.dev*12 +: 12];

  det_t        s2_det;
  logic [11:0] s2_phase;
  logic [11:0] s2_gain;
  logic [11:0] s2_step;
  logic [11:0] s2_drift;

  always_ff @(posedge stage_clk[2]) begin
    s2_det   <= s1_det;
    s2_phase <= cal_word[11:0];
    s2_gain  <= cal_word[23:12];
    s2_step  <= motion_step[tx_slot*12 +: 12];
    s2_drift <= drift_sel;
  end

  // ==========================================================================
  // Stage 3: rotation phase
  // ==========================================================================

  // Only the low 12 bits of doppler x step reach the phase, so the product is
  // truncated and summed with the other two terms in one carry-save tree
  logic [11:0] doppler_wide;
  logic [11:0] theta;

  assign doppler_wide = {{3{s2_det.doppler[8]}}, s2_det.doppler};
  assign theta        = s2_phase + s2_drift + doppler_wide * s2_step;

  det_t        s3_det;
  logic [11:0] s3_gain;
  logic [11:0] s3_theta;

  always_ff @(posedge stage_clk[3]) begin
    s3_det   <= s2_det;
    s3_gain  <= s2_gain;
    s3_theta <= theta;
  end

  // ==========================================================================
  // Stage 4: sine and cosine
  // ==========================================================================

  logic [1:0]  quadrant;
  logic [10:0] offset;
  logic [10:0] mirror;
  logic [10:0] sin_index;
  logic [10:0] cos_index;
  logic [10:0] sin_mag;
  logic [10:0] cos_mag;
  logic        sin_neg;
  logic        cos_neg;

  assign quadrant  = s3_theta[11:10];
  assign offset    = {1'b0, s3_theta[9:0]};
  assign mirror    = 11'd1024 - offset;
  assign sin_index = quadrant[0] ? mirror : offset;
  assign cos_index = quadrant[0] ? offset : mirror;
  assign sin_neg   = quadrant[1];
  assign cos_neg   = quadrant[1] ^ quadrant[0];

  vaa_sincos_rom u_sin_rom (
    .index (sin_index),
    .value (sin_mag)
  );

  vaa_sincos_rom u_cos_rom (
    .index (cos_index),
    .value (cos_mag)
  );

  det_t               s4_det;
  logic [11:0]        s4_gain;
  logic signed [11:0] s4_sin;
  logic signed [11:0] s4_cos;

  always_ff @(posedge stage_clk[4]) begin
    s4_det  <= s3_det;
    s4_gain <= s3_gain;
    s4_sin  <= sin_neg ? -{1'b0, sin_mag} : {1'b0, sin_mag};
    s4_cos  <= cos_neg ? -{1'b0, cos_mag} : {1'b0, cos_mag};
  end

  // ==========================================================================
  // Stage 5: rotation products
  // ==========================================================================

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  assign sample_i = s4_det.i;
  assign sample_q = s4_det.q;

  logic [1:0]         s5_dev;
  logic [7:0]         s5_seq;
  logic [5:0]         s5_chan;
  logic [8:0]         s5_doppler;
  logic [11:0]        s5_gain;
  logic signed [27:0] s5_i_cos;
  logic signed [27:0] s5_q_sin;
  logic signed [27:0] s5_i_sin;
  logic signed [27:0] s5_q_cos;

  always_ff @(posedge stage_clk[5]) begin
    s5_dev     <= s4_det.dev;
    s5_seq     <= s4_det.seq;
    s5_chan    <= s4_det.chan;
    s5_doppler <= s4_det.doppler;
    s5_gain    <= s4_gain;
    s5_i_cos   <= sample_i * s4_cos;
    s5_q_sin   <= sample_q * s4_sin;
    s5_i_sin   <= sample_i * s4_sin;
    s5_q_cos   <= sample_q * s4_cos;
  end

  // ==========================================================================
  // Stage 6: rotated sample
  // ==========================================================================

  // 28 bits hold both sums with the rounding constant, so no term is widened
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;

  assign sum_i = s5_i_cos - s5_q_sin + 28'sd1024;
  assign sum_q = s5_i_sin + s5_q_cos + 28'sd1024;

  logic [1:0]         s6_dev;
  logic [7:0]         s6_seq;
  logic [5:0]         s6_chan;
  logic [8:0]         s6_doppler;
  logic [11:0]        s6_gain;
  logic signed [16:0] s6_rot_i;
  logic signed [16:0] s6_rot_q;

  always_ff @(posedge stage_clk[6]) begin
    s6_dev     <= s5_dev;
    s6_seq     <= s5_seq;
    s6_chan    <= s5_chan;
    s6_doppler <= s5_doppler;
    s6_gain    <= s5_gain;
    s6_rot_i   <= sum_i[27:11];
    s6_rot_q   <= sum_q[27:11];
  end

  // ==========================================================================
  // Stage 7: gain products
  // ==========================================================================

  logic signed [12:0] gain_signed;

  assign gain_signed = {1'b0, s6_gain};

  logic [1:0]         s7_dev;
  logic [7:0]         s7_seq;
  logic [5:0]         s7_chan;
  logic [8:0]         s7_doppler;
  logic signed [28:0] s7_prod_i;
  logic signed [28:0] s7_prod_q;

  always_ff @(posedge stage_clk[7]) begin
    s7_dev     <= s6_dev;
    s7_seq     <= s6_seq;
    s7_chan    <= s6_chan;
    s7_doppler <= s6_doppler;
    s7_prod_i  <= s6_rot_i * gain_signed;
    s7_prod_q  <= s6_rot_q * gain_signed;
  end

  // ==========================================================================
  // Stage 8: rounding, saturation and write request
  // ==========================================================================

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic signed [28:0] round_i;
  logic signed [28:0] round_q;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;
  logic [15:0]        out_i;
  logic [15:0]        out_q;

  assign round_i  = s7_prod_i + 29'sd1024;
  assign round_q  = s7_prod_q + 29'sd1024;
  assign scaled_i = round_i[28:11];
  assign scaled_q = round_q[28:11];
  assign out_i    = saturate(scaled_i);
  assign out_q    = saturate(scaled_q);

  always_ff @(posedge stage_clk[8]) begin
    out_wr.dev      <= s7_dev;
    out_wr.seq      <= s7_seq;
    out_wr.bank_sel <= 2'(s7_chan % 6'd3);
    out_wr.row      <= 4'(s7_chan / 6'd3);
    out_wr.doppler  <= s7_doppler;
    out_wr.word     <= {out_q, out_i};
  end

endmodule
