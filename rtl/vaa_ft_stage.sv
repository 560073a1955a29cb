// ============================================================================
// vaa_ft_stage.sv : one register stage of the feedthrough
// ============================================================================

module vaa_ft_stage #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset and no clock gate: the bus must pass through every block state
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
