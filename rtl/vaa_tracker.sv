// ============================================================================
// vaa_tracker.sv : slot completion tracker and read-out sequencer
// ============================================================================

module vaa_tracker
  import vaa_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             run,
  input  logic             start,
  input  logic             clear,
  input  logic [7:0]       start_seq,
  input  logic [19:0]      slot_timeout,
  input  logic [LANES-1:0] wr_valid,
  input  wr_t  [LANES-1:0] wr,
  input  logic [3:0]       held_ahead,
  output logic [BANKS-1:0] bank_wr_en,
  output logic [BANKS-1:0] bank_rd_en,
  output logic [8:0]       rd_addr,
  output logic             rd_issue,
  output beat_t            rd_beat,
  input  logic             can_issue,
  output logic [7:0]       head,
  output logic [LANES-1:0] ev_late,
  output logic [LANES-1:0] ev_extra,
  output logic             ev_timeout,
  output logic             ev_vector,
  output logic             busy
);

  localparam logic [5:0] FULL = 6'(CHANNELS);

  // Slot state
  logic [DEVICES-1:0][5:0] count [SLOTS];
  logic [8:0]              doppler [SLOTS];
  logic [SLOTS-1:0]        incomplete;
  logic [SLOTS-1:0]        occupied;

  // Read-out state
  logic        draining;
  logic        finishing;
  logic [1:0]  beat_sel;
  logic [3:0]  beat_row;
  logic        timed_out;
  logic [19:0] timer;
  logic        waiting;

  logic [4:0]  head_slot;
  logic        advance;

  assign head_slot = head[4:0];
  assign advance   = finishing;

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic [LANES-1:0]      late;
  logic [LANES-1:0]      accept;
  logic [LANES-1:0][4:0] lane_slot;
  logic [LANES-1:0]      extra_any [SLOTS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    logic [7:0] distance;

    assign lane_slot[lane] = wr[lane].seq[4:0];
    assign distance        = wr[lane].seq - head;

    // The head's own samples are late once its read-out has begun
    assign late[lane]   = (distance[7:5] != 3'd0) | ((distance == 8'd0) & draining);
    assign accept[lane] = wr_valid[lane] & ~late[lane];

    assign ev_late[lane] = wr_valid[lane] & late[lane];
  end

  // A 49th sample is found in its own slot, so no wide count mux sits in
  // front of the count registers
  always_comb begin
    ev_extra = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      ev_extra = ev_extra | extra_any[slot];
    end
  end

  // Bank 3d+s takes the writes of device d, channel mod 3 = s
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_wr
    localparam int LANE = (bank / 3) % LANES;

    assign bank_wr_en[bank] = accept[LANE]
                            & (wr[LANE].dev == 2'(bank / 3))
                            & (wr[LANE].bank_sel == 2'(bank % 3));
  end

  // ==========================================================================
  // Slot state, one clock gate per slot
  // ==========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [LANES-1:0]        hit;
    logic [LANES-1:0]        lane_counted;
    logic [LANES-1:0]        lane_extra;
    logic [DEVICES-1:0]      bump;
    logic [DEVICES-1:0]      over;
    logic                    extra_hit;
    logic                    first_valid;
    logic [8:0]              first_doppler;
    logic                    wipe;
    logic                    slot_en;
    logic                    slot_clk;
    logic [DEVICES-1:0][5:0] slot_count;
    logic                    slot_incomplete;
    logic [8:0]              slot_doppler;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
      assign hit[lane] = accept[lane] & (lane_slot[lane] == 5'(slot));
    end

    // Counted below 48, written but not counted at 48
    for (genvar device = 0; device < DEVICES; device++) begin : g_bump
      localparam int LANE = device % LANES;

      logic device_hit;
      logic full;

      assign device_hit   = hit[LANE] & (wr[LANE].dev == 2'(device));
      assign full         = (slot_count[device] == FULL);
      assign bump[device] = device_hit & ~full;
      assign over[device] = device_hit & full;
    end

    always_comb begin
      lane_counted = '0;
      lane_extra   = '0;
      for (int device = 0; device < DEVICES; device++) begin
        lane_counted[device % LANES] = lane_counted[device % LANES] | bump[device];
        lane_extra[device % LANES]   = lane_extra[device % LANES] | over[device];
      end
    end

    assign extra_hit       = |over;
    assign extra_any[slot] = lane_extra;

    // Doppler of the first counted sample; lane 0 wins a tie
    always_comb begin
      first_valid   = 1'b0;
      first_doppler = wr[0].doppler;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_counted[lane]) begin
          first_valid   = 1'b1;
          first_doppler = wr[lane].doppler;
        end
      end
    end

    assign wipe    = clear | (advance & (head_slot == 5'(slot)));
    assign slot_en = (|hit) | wipe | ~rst_n;

    vaa_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_en),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        slot_count      <= '0;
        slot_incomplete <= 1'b0;
      end else if (wipe) begin
        slot_count      <= '0;
        slot_incomplete <= 1'b0;
      end else begin
        for (int device = 0; device < DEVICES; device++) begin
          if (bump[device]) begin
            slot_count[device] <= slot_count[device] + 6'd1;
          end
        end
        if (extra_hit) begin
          slot_incomplete <= 1'b1;
        end
      end
    end

    // Not cleared: an empty slot reports Doppler 0 through occupied
    always_ff @(posedge slot_clk) begin
      if (first_valid & ~occupied[slot]) begin
        slot_doppler <= first_doppler;
      end
    end

    assign count[slot]      = slot_count;
    assign doppler[slot]    = slot_doppler;
    assign incomplete[slot] = slot_incomplete;
    assign occupied[slot]   = |slot_count;
  end

  // ==========================================================================
  // Completion of the head slot, including this cycle's writes
  // ==========================================================================

  logic [DEVICES-1:0] device_done;
  logic               complete;

  for (genvar device = 0; device < DEVICES; device++) begin : g_done
    localparam int LANE = device % LANES;

    logic arriving;

    assign arriving = wr_valid[LANE] & (wr[LANE].dev == 2'(device)) & (wr[LANE].seq == head) & ~draining;

    assign device_done[device] = (count[head_slot][device] == FULL)
                               | ((count[head_slot][device] == FULL - 6'd1) & arriving);
  end

  assign complete = &device_done;

  // ==========================================================================
  // Slot timeout
  // ==========================================================================

  logic expired;

  // Counted in this cycle's window, so a released slot stops the count at
  // once. Held at zero while stopped, so that no count is left when RUN is
  // set again.
  assign waiting = (|occupied) | (|held_ahead);
  assign expired = (slot_timeout != 20'd0) & (timer >= slot_timeout);

  always_ff @(posedge clk) begin
    if (!rst_n || !run || advance) begin
      timer <= '0;
    end else if (waiting & ~expired & (slot_timeout != 20'd0)) begin
      timer <= timer + 20'd1;
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic       release_now;
  logic       issue_next;
  logic [1:0] issue_sel;
  logic [3:0] issue_row;
  logic       last;
  logic [8:0] head_doppler;

  // A new read-out begins only while running; one that has begun goes on
  assign release_now = run & ~draining & (complete | expired) & can_issue;
  assign issue_next  = draining & ~finishing & can_issue;
  assign rd_issue    = release_now | issue_next;

  assign issue_sel = release_now ? 2'd0 : beat_sel;
  assign issue_row = release_now ? 4'd0 : beat_row;
  assign last      = issue_next & (beat_row == 4'(CHANNELS / 3 - 1)) & (beat_sel == 2'd2);

  assign rd_addr = {head_slot, issue_row};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_rd
    assign bank_rd_en[bank] = rd_issue & (issue_sel == 2'(bank % 3));
  end

  // A first sample counted at the release edge gives beat 0 its Doppler
  always_comb begin
    head_doppler = '0;
    if (occupied[head_slot]) begin
      head_doppler = doppler[head_slot];
    end else begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (wr_valid[lane] & (wr[lane].seq == head) & ~draining) begin
          head_doppler = wr[lane].doppler;
        end
      end
    end
  end

  assign rd_beat.bank_sel   = issue_sel;
  assign rd_beat.last       = last;
  assign rd_beat.incomplete = last & (incomplete[head_slot] | timed_out);
  assign rd_beat.seq        = head;
  assign rd_beat.doppler    = head_doppler;

  assign ev_vector  = release_now;
  assign ev_timeout = release_now & ~complete;
  assign busy       = draining;

  // ==========================================================================
  // Head and read-out sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      draining  <= 1'b0;
      finishing <= 1'b0;
      beat_sel  <= '0;
      beat_row  <= '0;
      timed_out <= 1'b0;
    end else if (start) begin
      head <= start_seq;
    end else begin
      if (release_now) begin
        draining  <= 1'b1;
        timed_out <= ~complete;
        beat_sel  <= 2'd1;
        beat_row  <= '0;
      end else if (issue_next) begin
        if (last) begin
          finishing <= 1'b1;
        end else if (beat_sel == 2'd2) begin
          beat_sel <= 2'd0;
          beat_row <= beat_row + 4'd1;
        end else begin
          beat_sel <= beat_sel + 2'd1;
        end
      end

      // Slot cleared and head advanced one cycle after the last read
      if (advance) begin
        head      <= head + 8'd1;
        draining  <= 1'b0;
        finishing <= 1'b0;
        timed_out <= 1'b0;
      end
    end
  end

endmodule
