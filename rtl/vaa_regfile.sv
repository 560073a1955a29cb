// ============================================================================
// vaa_regfile.sv : clk-domain registers and stop sequencer
// ============================================================================

module vaa_regfile
  import vaa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,

  // Bridge from the cfg_clk domain
  input  logic                        bridge_req,
  input  logic                        bridge_we,
  input  logic [7:0]                  bridge_addr,
  input  logic [31:0]                 bridge_wdata,
  output logic                        bridge_ack,
  output logic                        bridge_err,
  output logic [31:0]                 bridge_rdata,

  // Run control and drift hold
  output logic                        run,
  output logic                        drift_hold,
  output logic                        start,
  output logic                        clear,
  output logic                        idle,
  input  logic                        quiet,

  // Settings
  output logic [7:0]                  start_seq,
  output logic [19:0]                 slot_timeout,
  output logic [7:0]                  ref_count,
  output logic [19:0]                 frame_timeout,
  output logic [STEPS*12-1:0]         motion_step,

  // Calibration memories
  output logic                        cal_en,
  output logic                        cal_we,
  output logic [7:0]                  cal_addr,
  output logic [31:0]                 cal_wdata,
  input  logic [31:0]                 cal_rdata,

  // Status and events
  input  logic [7:0]                  head,
  input  logic [DRIFT_ENTRIES*12-1:0] drift_cur,
  input  logic [7:0]                  drift_start,
  input  logic                        set_partial,
  input  logic                        set_kept,
  input  logic [3:0]                  ev_bad_chan,
  input  logic [3:0]                  ev_stale,
  input  logic [2:0]                  ev_late,
  input  logic [2:0]                  ev_extra,
  input  logic [3:0]                  ev_ref_drop,
  input  logic                        ev_timeout,
  input  logic                        ev_vector
);

  localparam int COUNTERS = 7;

  localparam logic [7:0] ADDR_CTRL          = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_START_SEQ     = 8'h03;
  localparam logic [7:0] ADDR_SLOT_TIMEOUT  = 8'h04;
  localparam logic [7:0] ADDR_REF_COUNT     = 8'h05;
  localparam logic [7:0] ADDR_FRAME_TIMEOUT = 8'h06;
  localparam logic [7:0] ADDR_CAL_ADDR      = 8'h07;
  localparam logic [7:0] ADDR_CAL_DATA      = 8'h08;
  localparam logic [7:0] ADDR_HEAD          = 8'h09;
  localparam logic [7:0] ADDR_DRIFT_START   = 8'h1C;

  // ==========================================================================
  // Request from the cfg_clk domain
  // ==========================================================================

  localparam int ARM_CYCLES = 10;

  logic req_sync;
  logic armed;
  logic [3:0] low_cycles;
  logic cal_wait;
  logic access;

  vaa_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bridge_req),
    .q     (req_sync)
  );

  // After reset a request is served only once it has been seen low for
  // ARM_CYCLES cycles in a row. A request level caught while the domain
  // entered reset is never performed, and neither is one that the register
  // port raised after a short rst_n pulse but before its synchronised view
  // of the reset asserted. With clk at 117.5 MHz and cfg_clk at 40 MHz such a
  // request is seen here within 59 ns of this domain's release, and the
  // first request after a full release no sooner than 116 ns after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      low_cycles <= '0;
    end else if (!armed) begin
      if (req_sync) begin
        low_cycles <= '0;
      end else if (low_cycles == 4'(ARM_CYCLES - 1)) begin
        armed <= 1'b1;
      end else begin
        low_cycles <= low_cycles + 4'd1;
      end
    end
  end

  // Address and data are held by the cfg_clk side while the request is high
  assign access = armed && req_sync && !bridge_ack && !cal_en && !cal_wait;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic        is_counter;
  logic        is_drift;
  logic        is_motion;
  logic        mapped;
  logic        read_only;
  logic        idle_only;
  logic        is_cal_data;
  logic        error;
  logic        write;
  logic        settings_write;
  logic [31:0] read_data;

  logic [COUNTERS-1:0][15:0] counter;
  logic [DRIFT_ENTRIES-1:0][11:0] drift_table;
  logic [STEPS-1:0][11:0] motion_table;
  logic                   partial;
  logic                   kept;

  assign drift_table = drift_cur;
  assign motion_step = motion_table;

  assign is_counter  = (bridge_addr[7:3] == 5'b00010) && (bridge_addr[2:0] != 3'd7);
  assign is_drift    = (bridge_addr[7:2] == 6'b000110);
  assign is_motion   = (bridge_addr[7:4] == 4'h2);
  assign is_cal_data = (bridge_addr == ADDR_CAL_DATA);

  always_comb begin
    mapped    = 1'b1;
    read_only = 1'b0;
    idle_only = 1'b0;
    read_data = '0;
    case (bridge_addr)
      ADDR_CTRL:          read_data[1:0] = {drift_hold, run};
      ADDR_STATUS:        read_data[2:0] = {kept, partial, idle};
      ADDR_START_SEQ:     begin
                            read_data[7:0] = start_seq;
                            idle_only      = 1'b1;
                          end
      ADDR_SLOT_TIMEOUT:  read_data[19:0] = slot_timeout;
      ADDR_REF_COUNT:     begin
                            read_data[7:0] = ref_count;
                            idle_only      = 1'b1;
                          end
      ADDR_FRAME_TIMEOUT: read_data[19:0] = frame_timeout;
      ADDR_CAL_ADDR:      read_data[7:0] = cal_addr;
      ADDR_CAL_DATA:      idle_only = 1'b1;
      ADDR_HEAD:          begin
                            read_data[7:0] = head;
                            read_only      = 1'b1;
                          end
      ADDR_DRIFT_START:   begin
                            read_data[7:0] = drift_start;
                            read_only      = 1'b1;
                          end
      default: begin
        if (is_counter) begin
          read_data[15:0] = counter[bridge_addr[2:0]];
        end else if (is_drift) begin
          read_data[11:0] = drift_table[bridge_addr[1:0]];
          read_only       = 1'b1;
        end else if (is_motion) begin
          read_data[11:0] = motion_table[bridge_addr[3:0]];
          idle_only       = 1'b1;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // Rejected accesses have no effect. RUN = 1 is refused only during a stop
  // (RUN = 0, IDLE = 0); while a run goes on, a write with RUN = 1 keeps it
  // going and changes DRIFT_HOLD alone.
  assign error = !mapped
              || (bridge_we && read_only)
              || (!idle && bridge_we && idle_only)
              || (!idle && is_cal_data)
              || (!idle && bridge_we && bridge_addr == ADDR_CTRL && bridge_wdata[0] && !run);

  assign write          = access && bridge_we && !error;
  assign settings_write = write && (bridge_addr == ADDR_START_SEQ
                                 || bridge_addr == ADDR_SLOT_TIMEOUT
                                 || bridge_addr == ADDR_REF_COUNT
                                 || bridge_addr == ADDR_FRAME_TIMEOUT
                                 || is_motion);

  // ==========================================================================
  // Response to the bridge
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_ack <= 1'b0;
      cal_en     <= 1'b0;
      cal_wait   <= 1'b0;
    end else begin
      cal_en   <= 1'b0;
      cal_wait <= cal_en;

      if (access && is_cal_data && !error) begin
        cal_en <= 1'b1;
      end else if (access || cal_wait) begin
        bridge_ack <= 1'b1;
      end else if (!req_sync) begin
        bridge_ack <= 1'b0;
      end
    end
  end

  // Response data, held until the next access
  always_ff @(posedge clk) begin
    if (access) begin
      bridge_err   <= error;
      bridge_rdata <= (bridge_we || error) ? 32'd0 : read_data;
    end else if (cal_wait) begin
      bridge_rdata <= cal_we ? 32'd0 : cal_rdata;
    end
  end

  // Calibration write data
  always_ff @(posedge clk) begin
    if (access && is_cal_data) begin
      cal_we    <= bridge_we;
      cal_wdata <= bridge_wdata;
    end
  end

  // ==========================================================================
  // Run control and stop sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run   <= 1'b0;
      start <= 1'b0;
      clear <= 1'b0;
      idle  <= 1'b1;
    end else begin
      start <= 1'b0;
      clear <= 1'b0;
      if (write && bridge_addr == ADDR_CTRL) begin
        run <= bridge_wdata[0];
        if (bridge_wdata[0]) begin
          // A write that finds the run going starts nothing
          start <= !run;
          idle  <= 1'b0;
        end
      end else if (!run && !idle && quiet) begin
        clear <= 1'b1;
        idle  <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Drift hold (CTRL[1]), change level 1
  // ==========================================================================

  // Written with every accepted write to CTRL, and cleared by rst_n alone: a
  // stop and a start leave it as it is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drift_hold <= 1'b0;
    end else if (write && bridge_addr == ADDR_CTRL) begin
      drift_hold <= bridge_wdata[1];
    end
  end

  // ==========================================================================
  // Status and calibration address
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial  <= 1'b0;
      kept     <= 1'b0;
      cal_addr <= '0;
    end else begin
      if (set_partial) begin
        partial <= 1'b1;
      end else if (write && bridge_addr == ADDR_STATUS && bridge_wdata[1]) begin
        partial <= 1'b0;
      end

      if (set_kept) begin
        kept <= 1'b1;
      end else if (write && bridge_addr == ADDR_STATUS && bridge_wdata[2]) begin
        kept <= 1'b0;
      end

      if (cal_en) begin
        cal_addr <= cal_addr + 8'd1;
      end else if (write && bridge_addr == ADDR_CAL_ADDR) begin
        cal_addr <= bridge_wdata[7:0];
      end
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [COUNTERS-1:0][2:0] increment;
  logic [COUNTERS-1:0][2:0] increment_q;
  logic [COUNTERS-1:0]      counter_write;

  assign increment[0] = 3'($countones(ev_bad_chan));
  assign increment[1] = 3'($countones(ev_stale));
  assign increment[2] = 3'($countones(ev_late));
  assign increment[3] = 3'($countones(ev_extra));
  assign increment[4] = 3'($countones(ev_ref_drop));
  assign increment[5] = {2'b00, ev_timeout};
  assign increment[6] = {2'b00, ev_vector};

  // The late and extra events come from the tracker's slot window, which
  // spans the south band, and reached the counters' adders at the end of the
  // cycle (the slowest path of the block at the hand-off corner), so every
  // event is registered here and counted one cycle later. An event in the
  // cycle of a write to its counter is dropped: the write wins (interface,
  // section 6).
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [16:0] sum;

    assign counter_write[k] = write && is_counter && bridge_addr[2:0] == 3'(k);

    always_ff @(posedge clk) begin
      if (!rst_n || counter_write[k]) begin
        increment_q[k] <= '0;
      end else begin
        increment_q[k] <= increment[k];
      end
    end

    assign sum = {1'b0, counter[k]} + 17'(increment_q[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[k] <= '0;
      end else if (counter_write[k]) begin
        counter[k] <= '0;
      end else if (sum[16]) begin
        counter[k] <= 16'hFFFF;
      end else begin
        counter[k] <= sum[15:0];
      end
    end
  end

  // ==========================================================================
  // Settings, clocked only on a write or in reset
  // ==========================================================================

  logic settings_clk;

  vaa_clock_gate u_settings_gate (
    .clk     (clk),
    .en      (settings_write || !rst_n),
    .test_en (test_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      start_seq     <= 8'h00;
      slot_timeout  <= 20'h0_4000;
      ref_count     <= 8'd8;
      frame_timeout <= 20'h1_0000;
      motion_table  <= '0;
    end else if (settings_write) begin
      case (bridge_addr)
        ADDR_START_SEQ:     start_seq     <= bridge_wdata[7:0];
        ADDR_SLOT_TIMEOUT:  slot_timeout  <= bridge_wdata[19:0];
        ADDR_REF_COUNT:     ref_count     <= bridge_wdata[7:0];
        ADDR_FRAME_TIMEOUT: frame_timeout <= bridge_wdata[19:0];
        default:            motion_table[bridge_addr[3:0]] <= bridge_wdata[11:0];
      endcase
    end
  end

endmodule
