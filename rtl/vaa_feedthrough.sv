// ============================================================================
// vaa_feedthrough.sv : capture bus across the block, two stages
// ============================================================================

module vaa_feedthrough #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] ftin_data,
  output logic [WIDTH-1:0] ftout_data
);

  logic [WIDTH-1:0] middle;

  // West stage
  vaa_ft_stage #(.WIDTH(WIDTH)) u_stage1 (
    .clk (clk),
    .d   (ftin_data),
    .q   (middle)
  );

  // East stage
  vaa_ft_stage #(.WIDTH(WIDTH)) u_stage2 (
    .clk (clk),
    .d   (middle),
    .q   (ftout_data)
  );

endmodule
