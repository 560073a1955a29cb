// ============================================================================
// vaa_csr_bridge.sv : register port and request side of the bridge
// ============================================================================

module vaa_csr_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        clk_alive_cfg_n,

  // Register port
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_err,
  output logic [31:0] csr_rdata,

  // Bridge to the clk domain
  output logic        bridge_req,
  output logic        bridge_we,
  output logic [7:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_err,
  input  logic [31:0] bridge_rdata
);

  localparam logic [7:0]  ADDR_ID  = 8'h00;
  // Bits [7:4] give the change level: 1 adds CTRL.DRIFT_HOLD
  localparam logic [31:0] ID_VALUE = 32'h5641_4111;

  logic       port_ready;
  logic       active;
  logic       local_access;
  logic       local_err;
  logic       req_level;
  logic [1:0] elapsed;
  logic       ack_sync;
  logic       clk_alive;
  logic       clk_dead;
  logic       sample;
  logic       settled;
  logic       local_done;
  logic       bridge_done;

  // Not reset: after a cfg_clk reset the port must still see an acknowledge
  // left high by an interrupted access, and wait for it to fall.
  vaa_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (bridge_ack),
    .q     (ack_sync)
  );

  // The clk domain's reset view asserts asynchronously with rst_n, so the
  // access logic reads it only through this synchroniser. Not reset: the
  // view must hold across a cfg_clk reset.
  vaa_sync u_alive_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (clk_alive_cfg_n),
    .q     (clk_alive)
  );

  assign clk_dead    = !clk_alive;
  assign sample      = port_ready && csr_req && !active && !csr_ack;
  assign settled     = (elapsed == 2'd3);
  assign local_done  = active && local_access && settled;
  assign bridge_done = active && !local_access && !clk_dead && req_level && ack_sync && settled;

  // ==========================================================================
  // Access control
  // ==========================================================================

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      port_ready   <= 1'b0;
      active       <= 1'b0;
      local_access <= 1'b0;
      local_err    <= 1'b0;
      req_level    <= 1'b0;
      elapsed      <= '0;
      csr_ack      <= 1'b0;
      csr_err      <= 1'b0;
    end else begin
      port_ready <= 1'b1;
      csr_ack    <= 1'b0;

      if (sample) begin
        active       <= 1'b1;
        elapsed      <= '0;
        local_access <= (csr_addr == ADDR_ID) || clk_dead;
        local_err    <= (csr_addr != ADDR_ID) || csr_we;
      end else if (active) begin
        if (!settled) begin
          elapsed <= elapsed + 2'd1;
        end

        // Request once the previous acknowledge has fallen
        if (!local_access && clk_dead) begin
          local_access <= 1'b1;
          local_err    <= 1'b1;
          req_level    <= 1'b0;
        end else if (!local_access && !req_level && !ack_sync) begin
          req_level <= 1'b1;
        end

        if (local_done || bridge_done) begin
          active    <= 1'b0;
          req_level <= 1'b0;
          csr_ack   <= 1'b1;
          csr_err   <= local_access ? local_err : bridge_err;
        end
      end
    end
  end

  // ==========================================================================
  // Address and data holding, read data
  // ==========================================================================

  always_ff @(posedge cfg_clk) begin
    if (sample) begin
      bridge_we    <= csr_we;
      bridge_addr  <= csr_addr;
      bridge_wdata <= csr_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (local_done) begin
      csr_rdata <= local_err ? 32'd0 : ID_VALUE;
    end else if (bridge_done) begin
      csr_rdata <= bridge_rdata;
    end
  end

  // A request left high across a clk reset is not gated here. The clk side
  // serves a request only after it has seen the level low since its reset.
  assign bridge_req = req_level;

endmodule
