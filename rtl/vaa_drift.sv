// ============================================================================
// vaa_drift.sv : LO drift estimator from reference samples
// ============================================================================

module vaa_drift
  import vaa_pkg::*;
#(
  parameter int ENTRIES = DRIFT_ENTRIES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  run,
  input  logic                  drift_hold,
  input  logic                  start,
  input  logic                  clear,
  input  logic [7:0]            start_seq,
  input  logic [7:0]            ref_count,
  input  logic [19:0]           frame_timeout,
  input  logic [DEVICES-1:0]    ref_valid,
  input  ref_t [DEVICES-1:0]    ref_sample,
  output logic [DEVICES-1:0]    ref_take,
  output logic [DEVICES-1:0]    ref_drop,
  output logic [ENTRIES*12-1:0] drift_cur,
  output logic [ENTRIES*12-1:0] drift_prev,
  output logic [7:0]            drift_start,
  output logic                  set_partial,
  output logic                  set_kept,
  output logic                  busy
);

  // One entry per device, or one per receiver (4 x device + rx)
  localparam int RECEIVERS   = ENTRIES / DEVICES;
  localparam int ENTRY_BITS  = $clog2(ENTRIES);
  localparam int PORT_BITS   = $clog2(DEVICES);

  // Frame state
  logic                     opened;
  logic                     frame_open;
  logic [7:0]               frame;
  logic [19:0]              timer;
  logic                     pending;
  logic                     computing;
  logic [ENTRY_BITS-1:0]    entry;
  logic [ENTRIES-1:0]       complete;
  logic [ENTRIES-1:0][7:0]  count;
  logic [ENTRIES-1:0]       full;

  // Sums and the table being formed
  logic [ENTRIES-1:0][23:0] acc_i;
  logic [ENTRIES-1:0][23:0] acc_q;
  logic [ENTRIES-1:0][11:0] table_next;
  logic [11:0]              angle_first;

  // CORDIC handshake
  logic                     cordic_load;
  logic                     cordic_busy;
  logic                     cordic_done;
  logic [11:0]              cordic_angle;

  // ==========================================================================
  // Close of the open frame
  // ==========================================================================

  logic timed_out;
  logic closing;
  logic frame_live;
  logic free;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_full
    assign full[e] = (count[e] == ref_count);
  end

  assign timed_out  = (frame_timeout != '0) && (timer >= frame_timeout);
  assign closing    = frame_open && ((&full) || timed_out);
  assign frame_live = frame_open && !closing;
  assign free       = !frame_open && !computing;

  // ==========================================================================
  // Handling of each port's reference
  // ==========================================================================

  logic [DEVICES-1:0]                 opener;
  logic [DEVICES-1:0]                 joiner;
  logic [DEVICES-1:0]                 accept;
  logic [DEVICES-1:0][ENTRY_BITS-1:0] port_entry;

  always_comb begin
    for (int port = 0; port < DEVICES; port++) begin
      logic [7:0] distance;
      logic       ahead;

      if (RECEIVERS > 1) begin
        port_entry[port] = ENTRY_BITS'(port * RECEIVERS + int'(ref_sample[port].rx) % RECEIVERS);
      end else begin
        port_entry[port] = ENTRY_BITS'(port);
      end

      distance = ref_sample[port].frame - frame;
      ahead    = (distance != 8'd0) && !distance[7];

      opener[port]   = 1'b0;
      joiner[port]   = 1'b0;
      ref_drop[port] = 1'b0;

      if (run && ref_valid[port]) begin
        if (ref_count == 8'd0) begin
          ref_drop[port] = 1'b1;
        end else if (!opened || ahead) begin
          opener[port] = free;
        end else if (frame_live && distance == 8'd0 && !full[port_entry[port]]) begin
          joiner[port] = 1'b1;
        end else begin
          ref_drop[port] = 1'b1;
        end
      end
    end
  end

  // Lowest opener wins; openers of the same frame join it, the rest wait
  logic [PORT_BITS-1:0] winner;
  logic                 opening;
  logic [7:0]           new_frame;
  logic [7:0]           new_start;

  always_comb begin
    winner = '0;
    for (int port = DEVICES - 1; port >= 0; port--) begin
      if (opener[port]) begin
        winner = PORT_BITS'(port);
      end
    end
  end

  assign opening   = |opener;
  assign new_frame = ref_sample[winner].frame;
  assign new_start = ref_sample[winner].first;

  always_comb begin
    for (int port = 0; port < DEVICES; port++) begin
      accept[port] = joiner[port] || (opener[port] && ref_sample[port].frame == new_frame);
    end
  end

  assign ref_take = accept | ref_drop;

  // Accumulate strobe of each entry
  logic [ENTRIES-1:0] acc_en;

  always_comb begin
    acc_en = '0;
    for (int port = 0; port < DEVICES; port++) begin
      if (accept[port]) begin
        acc_en[port_entry[port]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Table computation, one complete entry after the other
  // ==========================================================================

  logic last_entry;
  logic advance;
  logic finish;
  logic close_kept;
  logic full_close0;

  // While DRIFT_HOLD is 1, a close takes entry 0 as incomplete, so that it
  // keeps the whole table as when that entry's references are missing.
  // Only the close uses it: the close itself and the acceptance of
  // references follow the counts.
  assign full_close0 = full[0] && !drift_hold;

  assign last_entry  = (entry == ENTRY_BITS'(ENTRIES - 1));
  assign cordic_load = computing && !cordic_busy && !cordic_done && complete[entry];
  assign advance     = computing && (cordic_done || (!cordic_busy && !complete[entry]));
  assign close_kept  = closing && !full_close0;
  assign finish      = close_kept || (advance && last_entry);

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || start || clear) begin
      opened      <= 1'b0;
      frame_open  <= 1'b0;
      frame       <= '0;
      timer       <= '0;
      pending     <= 1'b0;
      computing   <= 1'b0;
      entry       <= '0;
      complete    <= '0;
      set_partial <= 1'b0;
      set_kept    <= 1'b0;
      drift_cur   <= '0;
      drift_prev  <= '0;
      drift_start <= rst_n ? start_seq : 8'd0;
    end else begin
      set_partial <= 1'b0;
      set_kept    <= 1'b0;

      // Open
      if (opening) begin
        opened     <= 1'b1;
        frame_open <= 1'b1;
        frame      <= new_frame;
        timer      <= 20'd1;
        if (pending) begin
          pending     <= 1'b0;
          drift_prev  <= drift_cur;
          drift_cur   <= table_next;
          drift_start <= new_start;
        end
      end else if (frame_open && timer != '1) begin
        timer <= timer + 20'd1;
      end

      // Close
      if (closing) begin
        frame_open <= 1'b0;
        complete   <= {full[ENTRIES-1:1], full_close0};
        computing  <= full_close0;
        entry      <= '0;
      end

      // Next entry
      if (advance && !last_entry) begin
        entry <= entry + ENTRY_BITS'(1);
      end

      // Table ready
      if (finish) begin
        computing   <= 1'b0;
        pending     <= 1'b1;
        set_kept    <= close_kept;
        set_partial <= close_kept ? !(&full[ENTRIES-1:1]) : !(&complete[ENTRIES-1:1]);
      end
    end
  end

  assign busy = computing;

  // Reference counts
  always_ff @(posedge clk) begin
    if (!rst_n || start || clear || finish) begin
      count <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (acc_en[e]) begin
          count[e] <= count[e] + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Table being formed: kept entries hold their last value
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start || clear) begin
      table_next <= '0;
    end else if (cordic_done) begin
      if (entry == '0) begin
        angle_first   <= cordic_angle;
        table_next[0] <= 12'd0;
      end else begin
        table_next[entry] <= angle_first - cordic_angle;
      end
    end
  end

  // ==========================================================================
  // Accumulators, one clock gate each
  // ==========================================================================

  logic clear_acc;

  assign clear_acc = start || clear || finish;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_acc
    localparam int PORT = e / RECEIVERS;

    logic        acc_clk;
    logic [23:0] total_i;
    logic [23:0] total_q;

    vaa_clock_gate u_gate (
      .clk     (clk),
      .en      (acc_en[e] || clear_acc),
      .test_en (test_en),
      .gclk    (acc_clk)
    );

    // No saturation logic: at most 255 references of 16 bits enter a sum,
    // and 255 x 32768 stays below 2^23, so the 24-bit limits are never reached.
    always_ff @(posedge acc_clk) begin
      if (clear_acc) begin
        total_i <= '0;
        total_q <= '0;
      end else if (acc_en[e]) begin
        total_i <= total_i + 24'($signed(ref_sample[PORT].i));
        total_q <= total_q + 24'($signed(ref_sample[PORT].q));
      end
    end

    assign acc_i[e] = total_i;
    assign acc_q[e] = total_q;
  end

  // ==========================================================================
  // Angle of the selected sum
  // ==========================================================================

  vaa_cordic #(.IN_WIDTH(24)) u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .flush (start || clear),
    .load  (cordic_load),
    .x_in  (acc_i[entry]),
    .y_in  (acc_q[entry]),
    .busy  (cordic_busy),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

endmodule
