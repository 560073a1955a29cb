// ============================================================================
// xcheck_tb.sv : four-state reset check of the control outputs
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #4.2553 clk = ~clk;
  always #12.5 cfg_clk = ~cfg_clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         rst_n;
  logic         cfg_rst_n;
  logic [3:0]   ing_tvalid;
  logic [3:0]   ing_tready;
  logic [31:0]  ing_tdata [4];
  logic [23:0]  ing_tuser [4];
  logic         egr_tvalid;
  logic         egr_tready;
  logic [127:0] egr_tdata;
  logic         egr_tlast;
  logic [17:0]  egr_tuser;
  logic [143:0] ftin_data;
  logic [143:0] ftout_data;
  logic         csr_req;
  logic         csr_we;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic         csr_err;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  vaa dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .ing0_tvalid (ing_tvalid[0]),
    .ing0_tready (ing_tready[0]),
    .ing0_tdata  (ing_tdata[0]),
    .ing0_tuser  (ing_tuser[0]),
    .ing1_tvalid (ing_tvalid[1]),
    .ing1_tready (ing_tready[1]),
    .ing1_tdata  (ing_tdata[1]),
    .ing1_tuser  (ing_tuser[1]),
    .ing2_tvalid (ing_tvalid[2]),
    .ing2_tready (ing_tready[2]),
    .ing2_tdata  (ing_tdata[2]),
    .ing2_tuser  (ing_tuser[2]),
    .ing3_tvalid (ing_tvalid[3]),
    .ing3_tready (ing_tready[3]),
    .ing3_tdata  (ing_tdata[3]),
    .ing3_tuser  (ing_tuser[3]),
    .egr_tvalid  (egr_tvalid),
    .egr_tready  (egr_tready),
    .egr_tdata   (egr_tdata),
    .egr_tlast   (egr_tlast),
    .egr_tuser   (egr_tuser),
    .ftin_data   (ftin_data),
    .ftout_data  (ftout_data),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_err     (csr_err),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output watch
  // --------------------------------------------------------------------------

  logic watch = 1'b0;
  int   faults = 0;

  always @(negedge clk) begin
    if (watch && $isunknown({ing_tready, egr_tvalid, egr_tlast})) begin
      faults++;
      $error("clk outputs unknown: tready %b tvalid %b tlast %b", ing_tready, egr_tvalid, egr_tlast);
    end
  end

  always @(negedge cfg_clk) begin
    if (watch && $isunknown({csr_ack, csr_err})) begin
      faults++;
      $error("register port outputs unknown: ack %b err %b", csr_ack, csr_err);
    end
    if (watch && csr_ack === 1'b1 && $isunknown(csr_rdata)) begin
      faults++;
      $error("read data unknown with the acknowledge: %h", csr_rdata);
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int cycles;
    @(posedge cfg_clk);
    csr_req   <= 1'b1;
    csr_we    <= write;
    csr_addr  <= address;
    csr_wdata <= data;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < 40);
    csr_req <= 1'b0;
    if (csr_ack !== 1'b1) begin
      faults++;
      $error("no acknowledge for address %h", address);
    end
    $display("access %s %h: err %b data %h after %0d cycles", write ? "write" : "read ", address, csr_err,
             csr_rdata, cycles);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    // Both resets asserted, every other input unknown
    rst_n      = 1'b0;
    cfg_rst_n  = 1'b0;
    ing_tvalid = 'x;
    for (int port = 0; port < 4; port++) begin
      ing_tdata[port] = 'x;
      ing_tuser[port] = 'x;
    end
    egr_tready = 1'bx;
    ftin_data  = 'x;
    csr_req    = 1'bx;
    csr_we     = 1'bx;
    csr_addr   = 'x;
    csr_wdata  = 'x;
    scan_en    = 1'bx;
    scan_mode  = 1'bx;
    scan_in    = 'x;
    repeat (8) @(posedge cfg_clk);

    // Inputs known, resets still asserted
    @(negedge clk);
    ing_tvalid = '0;
    for (int port = 0; port < 4; port++) begin
      ing_tdata[port] = 32'h0;
      ing_tuser[port] = 24'h0;
    end
    egr_tready = 1'b1;
    ftin_data  = '0;
    csr_req    = 1'b0;
    csr_we     = 1'b0;
    csr_addr   = 8'h00;
    csr_wdata  = 32'h0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    repeat (4) @(posedge cfg_clk);
    watch = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // Release, then a few accesses
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    access(1'b0, 8'h00, 32'h0);
    access(1'b0, 8'h02, 32'h0);
    access(1'b1, 8'h04, 32'h0000_0100);
    access(1'b0, 8'h04, 32'h0);
    access(1'b0, 8'hff, 32'h0);
    repeat (300) @(posedge clk);

    if (faults == 0) begin
      $display("xcheck: PASS, control outputs known for every cycle watched");
    end else begin
      $error("xcheck: FAIL, %0d unknown samples", faults);
    end
    $finish;
  end

endmodule
