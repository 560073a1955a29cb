// ============================================================================
// vaa_rob_bank.sv : reorder buffer bank with same-word forwarding
// ============================================================================

module vaa_rob_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rdata
);

  logic [31:0] sram_data;
  logic        read_done;
  logic        forward;
  logic        collide;
  logic [31:0] forward_data;

  vaa_sram_2p_512x32 u_sram (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (sram_data)
  );

  // The macro leaves a read of the word written at the same edge undefined,
  // so the written word is kept here and replaces the macro's output.
  assign collide = wr_en & rd_en & (wr_addr == rd_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      forward   <= 1'b0;
    end else begin
      read_done <= rd_en;
      forward   <= collide;
    end
  end

  always_ff @(posedge clk) begin
    if (collide) begin
      forward_data <= wr_data;
    end
  end

  // Read-data register
  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= forward ? forward_data : sram_data;
    end
  end

endmodule
