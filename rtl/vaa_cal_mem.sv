// ============================================================================
// vaa_cal_mem.sv : calibration word memory of one lane
// ============================================================================

module vaa_cal_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_en,
  input  logic [7:0]  lane_addr,
  input  logic        cal_en,
  input  logic        cal_we,
  input  logic [7:0]  cal_addr,
  input  logic [31:0] cal_wdata,
  output logic [31:0] rdata
);

  logic       mem_en;
  logic       mem_we;
  logic [7:0] mem_addr;

  // Register-port access wins, although it only comes while the lanes are idle
  assign mem_en   = cal_en | lane_en;
  assign mem_we   = cal_en & cal_we;
  assign mem_addr = cal_en ? cal_addr : lane_addr;

  vaa_sram_sp_256x32 u_sram (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (cal_wdata),
    .rdata (rdata)
  );

endmodule
