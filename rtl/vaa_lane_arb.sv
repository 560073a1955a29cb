// ============================================================================
// vaa_lane_arb.sv : round-robin arbiter over a lane's ports
// ============================================================================

module vaa_lane_arb
  import vaa_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] req,
  input  det_t [3:0] det,
  output logic [3:0] take,
  output logic       grant_valid,
  output det_t       grant
);

  logic [1:0] last;
  logic [1:0] winner;
  logic [1:0] candidate;

  // Search starts one past the last granted port
  always_comb begin
    winner    = last;
    candidate = last;
    for (int offset = 3; offset >= 0; offset--) begin
      candidate = last + 2'(offset) + 2'd1;
      if (req[candidate]) begin
        winner = candidate;
      end
    end
  end

  assign grant_valid = |req;
  assign grant       = det[winner];

  always_comb begin
    take         = '0;
    take[winner] = grant_valid;
  end

  // Pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (grant_valid) begin
      last <= winner;
    end
  end

endmodule
