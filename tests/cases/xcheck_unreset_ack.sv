// ============================================================================
// xcheck_unreset_ack.sv : bad case, acknowledge from an unreset register
// ============================================================================

module vaa (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         ing0_tvalid,
  output logic         ing0_tready,
  input  logic [31:0]  ing0_tdata,
  input  logic [23:0]  ing0_tuser,
  input  logic         ing1_tvalid,
  output logic         ing1_tready,
  input  logic [31:0]  ing1_tdata,
  input  logic [23:0]  ing1_tuser,
  input  logic         ing2_tvalid,
  output logic         ing2_tready,
  input  logic [31:0]  ing2_tdata,
  input  logic [23:0]  ing2_tuser,
  input  logic         ing3_tvalid,
  output logic         ing3_tready,
  input  logic [31:0]  ing3_tdata,
  input  logic [23:0]  ing3_tuser,
  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic [127:0] egr_tdata,
  output logic         egr_tlast,
  output logic [17:0]  egr_tuser,
  input  logic [143:0] ftin_data,
  output logic [143:0] ftout_data,
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic         csr_err,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic pending;

  // The fault: a toggle that no reset clears, so it stays unknown
  always_ff @(posedge cfg_clk) begin
    pending <= pending ^ csr_req;
  end

  assign csr_ack     = pending;
  assign csr_err     = 1'b0;
  assign csr_rdata   = '0;
  assign ing0_tready = 1'b0;
  assign ing1_tready = 1'b0;
  assign ing2_tready = 1'b0;
  assign ing3_tready = 1'b0;
  assign egr_tvalid  = 1'b0;
  assign egr_tdata   = '0;
  assign egr_tlast   = 1'b0;
  assign egr_tuser   = '0;
  assign ftout_data  = ftin_data;
  assign scan_out    = '0;

endmodule
