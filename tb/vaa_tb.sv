// ============================================================================
// vaa_tb.sv : self-checking top-level testbench of the assembler
// ============================================================================

module vaa_tb;
  import vaa_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes, register map and limits
  // ==========================================================================

  localparam int MAX_RECORDS = 768;
  localparam int MAX_FRAMES  = 16;
  localparam int MAX_REFS    = 8;
  localparam int MAX_REPORTS = 40;
  localparam int LATENCY_MAX = 14;
  localparam int VECTOR_MAX  = 96;

  // Allowance for the four angles of a table
  localparam int TABLE_CYCLES = 150;

  localparam int SWEEP_TIMEOUT = 64;
  localparam int SWEEP_STEPS   = 16;
  localparam int SWEEP_FIRST   = -18;

  // Drift hold: frame timeout, and the sweep of a CTRL write against a close
  localparam int  HOLD_TIMEOUT    = 600;
  localparam int  HOLD_REF_COUNT  = 4;
  localparam int  HOLD_STEPS      = 12;
  localparam real HOLD_PHASE_LOW  = 4.0;
  localparam real HOLD_PHASE_HIGH = 5.0;

  // Restart after a stop: stops at random points of a long slot timeout,
  // then a sweep of the stop across the release of the stopped run's head
  localparam int  RESTART_COUNT         = 8;
  localparam int  RESTART_TIMEOUT       = 5000;
  localparam int  RESTART_AHEAD         = 77;
  localparam int  RESTART_QUIET         = 200;
  localparam int  RESTART_SWEEP         = 30;
  localparam int  RESTART_SWEEP_TIMEOUT = 300;
  localparam int  RESTART_SWEEP_EDGES   = 112;
  localparam int  RESTART_SWEEP_FIRST   = 10;
  localparam real RESTART_PHASE_LOW     = 4.0;
  localparam real RESTART_PHASE_HIGH    = 5.0;

  // Slot timer: values of SLOT_TIMEOUT tried, the last long enough for a
  // whole detection
  localparam int TIMER_VALUES = 4;

  // Frame timeout lowered while a frame is open, then a frame open with the
  // timeout off for longer than the largest timeout, which is then written
  localparam int  FRAME_OPEN_CYCLES = 3000;
  localparam int  FRAME_LOWERED     = 1000;
  localparam int  FRAME_LONG_CYCLES = 1 << 20;
  localparam int  FRAME_TIMEOUT_MAX = 20'hF_FFFF;
  localparam int  FRAME_LONG_AGE    = 1;
  localparam real FRAME_PHASE_LOW   = 4.0;
  localparam real FRAME_PHASE_HIGH  = 5.0;

  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h01;
  localparam logic [7:0] REG_STATUS        = 8'h02;
  localparam logic [7:0] REG_START_SEQ     = 8'h03;
  localparam logic [7:0] REG_SLOT_TIMEOUT  = 8'h04;
  localparam logic [7:0] REG_REF_COUNT     = 8'h05;
  localparam logic [7:0] REG_FRAME_TIMEOUT = 8'h06;
  localparam logic [7:0] REG_CAL_ADDR      = 8'h07;
  localparam logic [7:0] REG_CAL_DATA      = 8'h08;
  localparam logic [7:0] REG_HEAD          = 8'h09;
  localparam logic [7:0] REG_CNT_BAD_CHAN  = 8'h10;
  localparam logic [7:0] REG_CNT_STALE     = 8'h11;
  localparam logic [7:0] REG_CNT_LATE      = 8'h12;
  localparam logic [7:0] REG_CNT_EXTRA     = 8'h13;
  localparam logic [7:0] REG_CNT_REF_DROP  = 8'h14;
  localparam logic [7:0] REG_CNT_TIMEOUT   = 8'h15;
  localparam logic [7:0] REG_CNT_VECTORS   = 8'h16;
  localparam logic [7:0] REG_DRIFT0        = 8'h18;
  localparam logic [7:0] REG_DRIFT_START   = 8'h1C;
  localparam logic [7:0] REG_MOTION_STEP0  = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h5641_4111;

  localparam logic [31:0] CTRL_RUN        = 32'h1;
  localparam logic [31:0] CTRL_DRIFT_HOLD = 32'h2;

  localparam logic [31:0] STATUS_IDLE    = 32'h1;
  localparam logic [31:0] STATUS_PARTIAL = 32'h2;
  localparam logic [31:0] STATUS_KEPT    = 32'h4;

  localparam int ITEM_SAMPLE = 0;
  localparam int ITEM_GAP    = 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         cfg_clk   = 1'b0;
  logic         rst_n     = 1'b1;
  logic         cfg_rst_n = 1'b1;

  logic [3:0]        ing_tvalid = '0;
  logic [3:0]        ing_tready;
  logic [3:0][31:0]  ing_tdata  = '0;
  logic [3:0][23:0]  ing_tuser  = '0;

  logic         egr_tvalid;
  logic         egr_tready = 1'b0;
  logic [127:0] egr_tdata;
  logic         egr_tlast;
  logic [17:0]  egr_tuser;

  logic [143:0] ftin_data = '0;
  logic [143:0] ftout_data;

  logic         csr_req   = 1'b0;
  logic         csr_we    = 1'b0;
  logic [7:0]   csr_addr  = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic         csr_err;
  logic [31:0]  csr_rdata;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in   = '0;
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

  // ==========================================================================
  // Bench state and checks
  // ==========================================================================

  real period_ns  = 8.5106;
  real cfg_period = 25.0;

  // Time at which the watchdog ends the run
  realtime watchdog_end = 3ms;

  class bench;

    // Pin images, copied by the cycle process
    logic [3:0]        ing_tvalid = '0;
    logic [3:0]        ing_tready = '0;
    logic [3:0][31:0]  ing_tdata  = '0;
    logic [3:0][23:0]  ing_tuser  = '0;
    logic              egr_tvalid = 1'b0;
    logic              egr_tready = 1'b0;
    logic [127:0]      egr_tdata  = '0;
    logic              egr_tlast  = 1'b0;
    logic [17:0]       egr_tuser  = '0;
    logic [143:0]      ftin_data  = '0;
    logic [143:0]      ftout_data = '0;
    real               clk_edge_time = 0.0;

    // ==========================================================================
    // Run options and random numbers
    // ==========================================================================

    string       test_name  = "workload";
    int          seed       = 1;
    bit          trace      = 1'b0;
    logic [63:0] rng_state;

    function automatic logic [31:0] random_word();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[63:32] ^ rng_state[31:0];
    endfunction

    function automatic int random_below(int limit);
      return int'(random_word() % 32'(limit));
    endfunction

    // ==========================================================================
    // Error reporting
    // ==========================================================================

    int errors = 0;
    int cycle  = 0;

    function automatic void fail(string message);
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("MISMATCH t=%0t cycle=%0d: %s", $realtime, cycle, message);
      end
    endfunction

    function automatic void note(string message);
      $display("NOTE t=%0t cycle=%0d: %s", $realtime, cycle, message);
    endfunction

    // ==========================================================================
    // Software image of the settings
    // ==========================================================================

    logic [31:0] cal_image  [256];
    logic [11:0] step_image [16];
    table_t      zero_table;

    // ==========================================================================
    // Detection records
    // ==========================================================================

    int          record_count = 0;
    int          seq_record     [256];
    int          rec_seq        [MAX_RECORDS];
    logic [8:0]  rec_doppler    [MAX_RECORDS];
    logic [31:0] rec_raw        [MAX_RECORDS][4][48];
    logic [31:0] rec_expected   [MAX_RECORDS][4][48];
    bit          rec_defined    [MAX_RECORDS][4][48];
    table_t      rec_drift      [MAX_RECORDS];
    bit          rec_flag       [MAX_RECORDS];
    bit          rec_doppler_ok [MAX_RECORDS];
    int          rec_needed     [MAX_RECORDS];
    int          rec_sent       [MAX_RECORDS];
    int          rec_last       [MAX_RECORDS];
    bit          rec_latency_ok [MAX_RECORDS];
    bit          rec_either     [MAX_RECORDS];

    typedef struct {
      int          kind;
      int          gap;
      logic [31:0] data;
      logic [23:0] user;
      int          record;
      int          frame;
    } item_t;

    item_t port_queue [4][$];

    function automatic logic [31:0] random_sample();
      int pick;
      pick = random_below(100);
      if (pick < 4) begin
        return {16'h7FFF, 16'h8000};
      end
      if (pick < 8) begin
        return {16'h8000, 16'h7FFF};
      end
      if (pick < 12) begin
        return {16'd30000, 16'd30000};
      end
      if (pick < 14) begin
        return {16'h8000, 16'h8000};
      end
      return random_word();
    endfunction

    function automatic logic [31:0] expected_word(int device, int chan, logic [31:0] sample,
                                                  logic [8:0] doppler, table_t drift);
      logic [31:0] cal_word;
      cal_word = cal_image[64 * device + chan];
      return correct(sample, cal_word, step_image[cal_word[27:24]], drift[device], doppler);
    endfunction

    function automatic int new_record(int seq, table_t drift);
      int id;
      id = record_count;
      record_count++;
      if (id >= MAX_RECORDS) begin
        $display("BENCH FAIL: record store exhausted");
        $finish;
      end
      if (seq_record[seq % 256] >= 0) begin
        fail($sformatf("bench: sequence %0d still pending when reused", seq % 256));
      end
      seq_record[seq % 256] = id;
      rec_seq[id]        = seq % 256;
      rec_doppler[id]    = random_word();
      rec_drift[id]      = drift;
      rec_flag[id]       = 1'b0;
      rec_doppler_ok[id] = 1'b1;
      rec_needed[id]     = 192;
      rec_sent[id]       = 0;
      rec_last[id]       = 0;
      rec_latency_ok[id] = 1'b1;
      rec_either[id]     = 1'b0;
      for (int d = 0; d < 4; d++) begin
        for (int c = 0; c < 48; c++) begin
          rec_raw[id][d][c]      = random_sample();
          rec_defined[id][d][c]  = 1'b1;
        end
      end

      // Full amplitude at 45 degrees, unity step slot
      rec_raw[id][0][0] = {16'd30000, 16'd30000};

      for (int d = 0; d < 4; d++) begin
        for (int c = 0; c < 48; c++) begin
          rec_expected[id][d][c] = expected_word(d, c, rec_raw[id][d][c], rec_doppler[id], drift);
        end
      end
      return id;
    endfunction

    // Marks one device's words of a record as undefined
    function automatic void drop_device(int id, int device);
      for (int c = 0; c < 48; c++) begin
        rec_defined[id][device][c] = 1'b0;
      end
      rec_needed[id] = rec_needed[id] - 48;
    endfunction

    // A detection of one sample, which may be counted or late
    function automatic int lone_record(int seq, int port, int chan);
      int id;
      id = new_record(seq, zero_table);
      if (rec_doppler[id] == '0) begin
        rec_doppler[id] = 9'h155;
        rec_expected[id][port][chan] = expected_word(port, chan, rec_raw[id][port][chan], rec_doppler[id],
                                                     zero_table);
      end
      for (int d = 0; d < 4; d++) begin
        for (int c = 0; c < 48; c++) begin
          rec_defined[id][d][c] = (d == port) && (c == chan);
        end
      end
      rec_needed[id] = 0;
      rec_flag[id]   = 1'b1;
      rec_either[id] = 1'b1;
      return id;
    endfunction

    // A detection of one sample, sent long before any release, that must be
    // counted
    function automatic int single_record(int seq, int port, int chan);
      int id;
      id = lone_record(seq, port, chan);
      rec_needed[id] = 1;
      rec_either[id] = 1'b0;
      return id;
    endfunction

    function automatic void forget_pending();
      for (int s = 0; s < 256; s++) begin
        seq_record[s] = -1;
      end
    endfunction

    // ==========================================================================
    // Ingress items
    // ==========================================================================

    function automatic logic [23:0] detection_user(int seq, int chan, logic [8:0] doppler);
      logic [7:0] seq_field;
      logic [5:0] chan_field;
      seq_field  = 8'(seq);
      chan_field = 6'(chan);
      return {seq_field, chan_field, doppler, 1'b0};
    endfunction

    function automatic void push_item(int port, logic [31:0] data, logic [23:0] user,
                                      int record, int frame);
      item_t item;
      item.kind   = ITEM_SAMPLE;
      item.gap    = 0;
      item.data   = data;
      item.user   = user;
      item.record = record;
      item.frame  = frame;
      port_queue[port].push_back(item);
    endfunction

    function automatic void push_gap(int port, int length);
      item_t item;
      item.kind   = ITEM_GAP;
      item.gap    = length;
      item.data   = '0;
      item.user   = '0;
      item.record = -1;
      item.frame  = -1;
      port_queue[port].push_back(item);
    endfunction

    function automatic void push_sample(int port, int id, int chan);
      push_item(port, rec_raw[id][port][chan], detection_user(rec_seq[id], chan, rec_doppler[id]), id, -1);
    endfunction

    // A repeated channel replaces the stored word with its own
    function automatic void push_repeat(int port, int id, int chan, bit counted);
      logic [31:0] sample;
      sample = random_word();
      rec_expected[id][port][chan] = expected_word(port, chan, sample, rec_doppler[id], rec_drift[id]);
      push_item(port, sample, detection_user(rec_seq[id], chan, rec_doppler[id]), id, -1);
      if (counted) begin
        rec_needed[id]++;
      end
    endfunction

    // A sample that the block must drop or reject
    function automatic void push_foreign(int port, int seq, int chan);
      push_item(port, random_word(), detection_user(seq, chan, 9'(random_word())), -1, -1);
    endfunction

    function automatic void shuffle(ref int values[48]);
      int pick;
      int swap;
      for (int k = 47; k > 0; k--) begin
        pick = random_below(k + 1);
        swap = values[k];
        values[k] = values[pick];
        values[pick] = swap;
      end
    endfunction

    // Samples that overtake everything still queued on a port
    function automatic void push_late(int port, int seq);
      item_t item;
      for (int c = 47; c >= 0; c--) begin
        item.kind   = ITEM_SAMPLE;
        item.gap    = 0;
        item.data   = random_word();
        item.user   = detection_user(seq, c, 9'(random_word()));
        item.record = -1;
        item.frame  = -1;
        port_queue[port].push_front(item);
      end
    endfunction

    // One device's samples of one detection in random channel order
    function automatic void push_detection(int port, int id);
      int order[48];
      for (int c = 0; c < 48; c++) begin
        order[c] = c;
      end
      shuffle(order);
      for (int c = 0; c < 48; c++) begin
        push_sample(port, id, order[c]);
      end
    endfunction

    // Several detections on one port, the boundaries sometimes crossed
    function automatic void push_stream(int port, int ids[$], bit mix);
      int pair_record[$];
      int pair_chan[$];
      int order[48];
      int swap;
      foreach (ids[n]) begin
        for (int c = 0; c < 48; c++) begin
          order[c] = c;
        end
        shuffle(order);
        for (int c = 0; c < 48; c++) begin
          pair_record.push_back(ids[n]);
          pair_chan.push_back(order[c]);
        end
      end
      if (mix) begin
        for (int b = 48; b < pair_record.size(); b += 48) begin
          if (random_below(2) == 1) begin
            swap = pair_record[b - 1];
            pair_record[b - 1] = pair_record[b];
            pair_record[b] = swap;
            swap = pair_chan[b - 1];
            pair_chan[b - 1] = pair_chan[b];
            pair_chan[b] = swap;
          end
        end
      end
      foreach (pair_record[k]) begin
        push_sample(port, pair_record[k], pair_chan[k]);
      end
    endfunction

    // ==========================================================================
    // Cycle process: sample at the edge, drive 1 ns later
    // ==========================================================================

    bit          in_reset          = 1'b1;
    bit          expect_ready_low  = 1'b1;
    bit          port_busy  [4]    = '{default: 1'b0};
    item_t       port_item  [4];
    int          port_gap   [4]    = '{default: 0};
    int          port_pause [4]    = '{default: 0};
    int          transfers  [4]    = '{default: 0};
    int          last_transfer [4] = '{default: 0};
    int          ref_first_cycle [MAX_FRAMES];
    logic [143:0] ft_history [4];

    // Egress ready policy
    int          ready_percent = 100;
    int          hold_seq      = -1;
    bit          hold_seen     = 1'b0;

    // Egress monitor state
    int          expected_seq   = -1;
    bit          allow_empty    = 1'b0;
    int          beat           = 0;
    int          vector_record  = -1;
    logic [7:0]  vector_seq;
    logic [8:0]  vector_doppler;
    int          vectors_out    = 0;
    int          beats_out      = 0;
    logic [17:0] last_beat_user = '0;
    int          last_beat_cycle = 0;
    int          last_ready_low = 0;
    bit          prev_valid     = 1'b0;
    bit          prev_taken     = 1'b0;
    logic [127:0] prev_data;
    logic [17:0] prev_user;
    logic        prev_last;
    int          first_beat_cycles [$];
    int          latency_max    = -1;
    int          latency_count  = 0;
    int          either_counted = 0;
    int          either_late    = 0;

    function automatic void on_transfer(int port);
      item_t item;
      item = port_item[port];
      transfers[port]++;
      last_transfer[port] = cycle;
      if (item.record >= 0) begin
        rec_sent[item.record]++;
        rec_last[item.record] = cycle;
      end
      if (item.frame >= 0 && item.frame < MAX_FRAMES) begin
        if (ref_first_cycle[item.frame] < 0) begin
          ref_first_cycle[item.frame] = cycle;
        end
      end
      port_busy[port] = 1'b0;
    endfunction

    function automatic void start_vector();
      int latency;
      vector_seq     = egr_tuser[16:9];
      vector_doppler = egr_tuser[8:0];
      if (expected_seq < 0) begin
        fail($sformatf("vector %0d while none is expected", vector_seq));
        vector_record = -1;
        return;
      end
      if (vector_seq != 8'(expected_seq)) begin
        fail($sformatf("vector %0d out of order, expected %0d", vector_seq, expected_seq));
      end
      vector_record = seq_record[expected_seq % 256];
      first_beat_cycles.push_back(cycle);
      if (vector_record < 0) begin
        if (!allow_empty) begin
          fail($sformatf("vector %0d released with no detection sent for it", vector_seq));
        end
        if (vector_doppler != '0) begin
          fail($sformatf("empty vector %0d carries doppler %0d", vector_seq, vector_doppler));
        end
        return;
      end

      // A lone sample near the release is either counted or late
      if (rec_either[vector_record]) begin
        if (vector_doppler == rec_doppler[vector_record]) begin
          either_counted++;
        end else if (vector_doppler == '0) begin
          either_late++;
          for (int d = 0; d < 4; d++) begin
            for (int c = 0; c < 48; c++) begin
              rec_defined[vector_record][d][c] = 1'b0;
            end
          end
        end else begin
          fail($sformatf("vector %0d doppler %0d, expected %0d or 0", vector_seq, vector_doppler,
                         rec_doppler[vector_record]));
        end
        return;
      end
      if (rec_doppler_ok[vector_record] && vector_doppler != rec_doppler[vector_record]) begin
        fail($sformatf("vector %0d doppler %0d, expected %0d", vector_seq, vector_doppler,
                       rec_doppler[vector_record]));
      end
      if (rec_needed[vector_record] >= 0 && rec_sent[vector_record] < rec_needed[vector_record]) begin
        fail($sformatf("vector %0d released after %0d of its %0d samples", vector_seq,
                       rec_sent[vector_record], rec_needed[vector_record]));
      end

      // Release latency of a complete head
      if (!rec_flag[vector_record] && rec_latency_ok[vector_record]
          && rec_sent[vector_record] == rec_needed[vector_record]
          && last_ready_low < rec_last[vector_record]
          && last_beat_cycle <= rec_last[vector_record]) begin
        latency = cycle - rec_last[vector_record];
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > LATENCY_MAX) begin
          fail($sformatf("vector %0d first beat %0d cycles after its last sample", vector_seq, latency));
        end
      end
    endfunction

    function automatic void end_vector(bit flag);
      if (vector_record >= 0) begin
        if (flag != rec_flag[vector_record]) begin
          fail($sformatf("vector %0d incomplete flag %0d, expected %0d", vector_seq, flag,
                         rec_flag[vector_record]));
        end
      end else if (!flag) begin
        fail($sformatf("empty vector %0d without the incomplete flag", vector_seq));
      end
      if (expected_seq >= 0) begin
        seq_record[expected_seq % 256] = -1;
        expected_seq = (expected_seq + 1) % 256;
      end
      vectors_out++;
      last_beat_cycle = cycle;
    endfunction

    function automatic void take_beat();
      logic [31:0] word;
      beats_out++;
      last_beat_user = egr_tuser;
      if (beat == 0) begin
        start_vector();
      end else if (egr_tuser[16:0] != {vector_seq, vector_doppler}) begin
        fail($sformatf("vector %0d beat %0d tuser %h changed within the vector", vector_seq, beat,
                       egr_tuser));
      end
      if (egr_tlast != (beat == 47)) begin
        fail($sformatf("vector %0d beat %0d tlast %0d", vector_seq, beat, egr_tlast));
      end
      if (beat != 47 && egr_tuser[17]) begin
        fail($sformatf("vector %0d beat %0d incomplete flag set before the last beat", vector_seq, beat));
      end
      if (vector_record >= 0) begin
        for (int d = 0; d < 4; d++) begin
          word = egr_tdata[32 * d +: 32];
          if (rec_defined[vector_record][d][beat] && word != rec_expected[vector_record][d][beat]) begin
            fail($sformatf("vector %0d beat %0d device %0d word %h, expected %h (raw %h)",
                           vector_seq, beat, d, word, rec_expected[vector_record][d][beat],
                           rec_raw[vector_record][d][beat]));
          end
        end
      end
      beat++;
      if (beat == 48) begin
        end_vector(egr_tuser[17]);
        beat = 0;
      end
    endfunction

    function automatic void sample_egress();
      bit taken;
      if (in_reset) begin
        prev_valid = 1'b0;
        return;
      end
      if (prev_valid && !prev_taken) begin
        if (!egr_tvalid) begin
          fail("egr_tvalid fell before its beat was taken");
        end else if (egr_tdata != prev_data || egr_tuser != prev_user || egr_tlast != prev_last) begin
          fail("egress beat changed while waiting for egr_tready");
        end
      end
      if (!egr_tready) begin
        last_ready_low = cycle;
      end
      taken = egr_tvalid && egr_tready;
      if (taken) begin
        take_beat();
      end
      prev_valid = egr_tvalid;
      prev_taken = taken;
      prev_data  = egr_tdata;
      prev_user  = egr_tuser;
      prev_last  = egr_tlast;
    endfunction

    function automatic void check_feedthrough();
      ft_history[cycle % 4] = ftin_data;
      if (cycle >= 4 && ftout_data != ft_history[(cycle - 2) % 4]) begin
        fail($sformatf("ftout_data %h, expected %h", ftout_data, ft_history[(cycle - 2) % 4]));
      end
    endfunction

    function automatic void drive_ports();
      item_t item;
      for (int p = 0; p < 4; p++) begin
        if (!port_busy[p] && !in_reset) begin
          if (port_gap[p] > 0) begin
            port_gap[p]--;
          end else if (port_queue[p].size() > 0 && random_below(100) >= port_pause[p]) begin
            item = port_queue[p].pop_front();
            if (item.kind == ITEM_GAP) begin
              port_gap[p] = item.gap - 1;
            end else begin
              port_item[p] = item;
              port_busy[p] = 1'b1;
            end
          end
        end
        ing_tvalid[p] = port_busy[p];
        if (port_busy[p]) begin
          ing_tdata[p] = port_item[p].data;
          ing_tuser[p] = port_item[p].user;
        end else begin
          ing_tdata[p] = random_word();
          ing_tuser[p] = 24'(random_word());
        end
      end
    endfunction

    function automatic void drive_egress();
      bit ready;
      ready = (random_below(100) < ready_percent);
      if (hold_seq >= 0 && egr_tvalid && egr_tuser[16:9] == 8'(hold_seq)) begin
        ready = 1'b0;
        hold_seen = 1'b1;
      end
      egr_tready = ready;
    endfunction

    // Edge of clk: sample
    function automatic void clk_sample();
      cycle++;
      clk_edge_time = $realtime;

      check_feedthrough();
      if (in_reset || expect_ready_low) begin
        if (cycle > 2 && ing_tready != '0) begin
          fail($sformatf("ingress ready %b while it must be low", ing_tready));
        end
      end
      if (in_reset && cycle > 2 && egr_tvalid) begin
        fail("egr_tvalid high during reset");
      end
      for (int p = 0; p < 4; p++) begin
        if (ing_tvalid[p] && ing_tready[p] && !in_reset) begin
          on_transfer(p);
        end
      end
      sample_egress();

    endfunction

    // 1 ns after the edge: drive
    function automatic void clk_drive();
      ftin_data = {random_word(), random_word(), random_word(), random_word(), 16'(random_word())};
      drive_ports();
      drive_egress();
    endfunction

    function automatic logic [31:0] random_cal_word(int device, int chan);
      logic [11:0] phase;
      logic [11:0] gain;
      logic [3:0]  slot;
      logic [3:0]  spare;
      int          pick;
      phase = 12'(random_word());
      slot  = 4'(random_word());
      spare = 4'(random_word());
      pick  = random_below(10);
      case (pick)
        0, 1:    gain = 12'd4095;
        2:       gain = 12'd2048;
        3:       gain = 12'd1024;
        default: gain = 12'(random_word());
      endcase

      // Rotation by -45 degrees at half gain on a slot with no motion step
      if (device == 0 && chan == 0) begin
        phase = 12'd3584;
        gain  = 12'd1024;
        slot  = 4'd15;
      end
      return {spare, slot, gain, phase};
    endfunction

    // Detections seq .. seq+count-1 with a common drift table
    function automatic void make_records(int seq, int count, table_t drift, ref int ids[$]);
      ids.delete();
      for (int n = 0; n < count; n++) begin
        ids.push_back(new_record(seq + n, drift));
      end
    endfunction

    function automatic void push_all_ports(int ids[$], bit mix, int max_offset);
      for (int p = 0; p < 4; p++) begin
        if (max_offset > 0) begin
          push_gap(p, 1 + random_below(max_offset));
        end
        push_stream(p, ids, mix);
      end
    endfunction

    // ==========================================================================
    // Reference frames
    // ==========================================================================

    int          frame_number [MAX_FRAMES];
    int          frame_first  [MAX_FRAMES];
    logic [31:0] ref_sample   [MAX_FRAMES][4][MAX_REFS];
    int          ref_sent     [MAX_FRAMES][4];

    // References of one frame and the table formed at its close
    function automatic table_t make_frame(int index, logic [3:0] devices, int ref_count, table_t last);
      int          sum_x [4];
      int          sum_y [4];
      logic [11:0] angles [4];
      real         phase;
      int          x;
      int          y;
      for (int d = 0; d < 4; d++) begin
        sum_x[d] = 0;
        sum_y[d] = 0;
        phase = 2.0 * 3.14159265358979 * real'(random_below(4096)) / 4096.0;
        ref_sent[index][d] = devices[d] ? ref_count : 0;
        for (int k = 0; k < MAX_REFS; k++) begin
          x = int'(20000.0 * $cos(phase)) + random_below(129) - 64;
          y = int'(20000.0 * $sin(phase)) + random_below(129) - 64;
          ref_sample[index][d][k] = {y[15:0], x[15:0]};
          if (k < ref_sent[index][d]) begin
            sum_x[d] = accumulate(sum_x[d], x);
            sum_y[d] = accumulate(sum_y[d], y);
          end
        end
        angles[d] = angle(sum_x[d], sum_y[d]);
      end
      return form_table(last, devices, angles);
    endfunction

    function automatic void push_refs(int port, int index, int count, int first = 0);
      logic [23:0] user;
      for (int k = first; k < count; k++) begin
        user = {8'(frame_number[index]), 4'(random_word()), 2'(k), 1'(random_word()),
                8'(frame_first[index]), 1'b1};
        push_item(port, ref_sample[index][port][k], user, -1, index);
      end
    endfunction

    // Every reference of a frame but device 0's last, which then closes it
    function automatic void push_refs_but_last(int index, int ref_count);
      for (int p = 0; p < 4; p++) begin
        push_refs(p, index, (p == 0) ? ref_count - 1 : ref_count);
      end
    endfunction

    function automatic void push_last_ref(int index, int ref_count);
      push_refs(0, index, ref_count, ref_count - 1);
    endfunction

  endclass


  bench env = new;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(cfg_period / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Cycle processes
  // ==========================================================================

  // Pins are copied here so that the simulator schedules every read and write
  always @(posedge clk) begin
    env.ing_tready    = ing_tready;
    env.egr_tvalid    = egr_tvalid;
    env.egr_tdata     = egr_tdata;
    env.egr_tlast     = egr_tlast;
    env.egr_tuser     = egr_tuser;
    env.ftout_data    = ftout_data;
    env.clk_edge_time = $realtime;
    env.clk_sample();
    #1;
    env.egr_tvalid = egr_tvalid;
    env.egr_tuser  = egr_tuser;
    env.clk_drive();
    ing_tvalid = env.ing_tvalid;
    ing_tdata  = env.ing_tdata;
    ing_tuser  = env.ing_tuser;
    egr_tready = env.egr_tready;
    ftin_data  = env.ftin_data;
  end

  always @(posedge cfg_clk) begin
    cfg_sample();
  end



  // ==========================================================================
  // Register port
  // ==========================================================================

  bit  csr_busy     = 1'b0;
  bit  csr_prev_ack = 1'b0;
  real csr_end_time = -1.0;
  int  cfg_cycle    = 0;

  // Acknowledge rules
  function automatic void cfg_sample();
    cfg_cycle++;
    if (cfg_cycle > 2) begin
      if (csr_ack && !csr_busy) begin
        env.fail("csr_ack without a request");
      end
      if (csr_ack && csr_prev_ack) begin
        env.fail("csr_ack longer than one cycle");
      end
      if (!cfg_rst_n && csr_ack) begin
        env.fail("csr_ack during cfg_rst_n");
      end
    end
    csr_prev_ack = csr_ack;
  endfunction

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit relaxed = 1'b0);
    int count;
    if ($realtime != csr_end_time) begin
      @(posedge cfg_clk);
      #1;
    end
    csr_req   = 1'b1;
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = data;
    csr_busy  = 1'b1;
    count     = 0;
    do begin
      @(posedge cfg_clk);
      count++;
      if (count > 200) begin
        env.fail($sformatf("register access to %h never acknowledged", address));
        $display("BENCH FAIL");
        $finish;
      end
    end while (!csr_ack);
    read_data = csr_rdata;
    error     = csr_err;
    if (env.trace) begin
      $display("csr t=%0t %s %h data %h rdata %h err %0d after %0d", $realtime, write ? "W" : "R", address, data, read_data, error, count);
    end

    // Request sampled at the first edge, acknowledge 4 to 16 cycles later
    if (!relaxed && (count < 5 || count > 18)) begin
      env.fail($sformatf("register access to %h acknowledged after %0d cycles", address, count));
    end
    if ((write || error) && read_data != '0) begin
      env.fail($sformatf("csr_rdata %h on a write or error to %h", read_data, address));
    end
    #1;
    csr_busy     = 1'b0;
    csr_req      = 1'b0;
    csr_we       = 1'b0;
    csr_addr     = 8'(env.random_word());
    csr_wdata    = env.random_word();
    csr_end_time = $realtime;
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit          error;
    csr_access(1'b1, address, data, read_data, error);
    if (error != expect_error) begin
      env.fail($sformatf("write %h to %h: csr_err %0d, expected %0d", data, address, error, expect_error));
    end
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    csr_access(1'b0, address, '0, data, error);
    if (error != expect_error) begin
      env.fail($sformatf("read of %h: csr_err %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    csr_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      env.fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
    #2;
  endtask

  task automatic wait_vectors(int count, int limit);
    int start;
    start = env.cycle;
    while (env.vectors_out < count) begin
      @(posedge clk);
      if (env.cycle - start > limit) begin
        env.fail($sformatf("%0d of %0d vectors after %0d cycles", env.vectors_out, count, limit));
        finish_run();
      end
    end
    #2;
  endtask

  task automatic wait_ports_empty(int limit);
    int start;
    start = env.cycle;
    while (env.port_queue[0].size() + env.port_queue[1].size() + env.port_queue[2].size()
           + env.port_queue[3].size() > 0 || env.port_busy[0] || env.port_busy[1] || env.port_busy[2]
           || env.port_busy[3] || env.port_gap[0] + env.port_gap[1] + env.port_gap[2] + env.port_gap[3] > 0) begin
      @(posedge clk);
      if (env.cycle - start > limit) begin
        env.fail($sformatf("ingress still busy after %0d cycles", limit));
        finish_run();
      end
    end
    #2;
  endtask

  task automatic hold_vector(int seq);
    env.hold_seen = 1'b0;
    env.hold_seq  = seq % 256;
  endtask

  task automatic wait_hold(int limit);
    int start;
    start = env.cycle;
    while (!env.hold_seen) begin
      @(posedge clk);
      if (env.cycle - start > limit) begin
        env.fail($sformatf("held vector %0d not presented after %0d cycles", env.hold_seq, limit));
        finish_run();
      end
    end
    #2;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int n = 0; n < 100; n++) begin
      csr_read(REG_STATUS, status);
      if (status[0]) begin
        env.expect_ready_low = 1'b1;
        return;
      end
    end
    env.fail("IDLE never rose after RUN was cleared");
  endtask

  // True when a time, now or later, is at least 1.5 ns from every clk edge
  function automatic bit clear_of_clk(real at);
    real since;
    since = at - env.clk_edge_time;
    since = since - period_ns * $floor(since / period_ns);
    return since >= 1.5 && since <= period_ns - 1.5;
  endfunction

  // Moves a time to at least 1 ns away from the clk edges
  task automatic away_from_clk();
    if (!clear_of_clk($realtime)) begin
      #3;
    end
  endtask

  // Waits for a cfg_clk edge that puts the time delay later clear of clk edges
  task automatic cfg_edge_clear_of_clk(real delay);
    int count;
    count = 0;
    do begin
      @(posedge cfg_clk);
      count++;
      if (count > 100) begin
        env.fail($sformatf("no cfg_clk edge puts a time %0.1f ns later clear of clk", delay));
        finish_run();
      end
    end while (!clear_of_clk($realtime + delay));
  endtask

  task automatic assert_clk_reset();
    away_from_clk();
    enter_clk_reset();
  endtask

  // Asserts rst_n at once. The caller keeps the time clear of clk edges.
  task automatic enter_clk_reset();
    rst_n    = 1'b0;
    env.in_reset = 1'b1;
    env.expect_ready_low = 1'b1;
    for (int p = 0; p < 4; p++) begin
      env.port_queue[p].delete();
      env.port_busy[p]  = 1'b0;
      env.port_gap[p]   = 0;
      ing_tvalid[p] = 1'b0;
    end
    env.forget_pending();
    env.expected_seq = -1;
    env.beat         = 0;
    env.hold_seq     = -1;
    #0.2;
    if (ing_tready != '0 || egr_tvalid) begin
      env.fail("ready or egr_tvalid still high just after rst_n fell");
    end
  endtask

  // Releases rst_n and returns right after the synchroniser's second edge
  task automatic release_clk_reset();
    away_from_clk();
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.5;
    env.in_reset = 1'b0;
  endtask

  int release_cycle = 0;

  // Releases rst_n a set time after a cfg_clk edge and returns at once
  task automatic release_after_cfg_edge(real offset);
    cfg_edge_clear_of_clk(offset);
    #(offset);
    rst_n = 1'b1;
    release_cycle = cfg_cycle;
    fork
      begin
        repeat (2) @(posedge clk);
        #0.5;
        env.in_reset = 1'b0;
      end
    join_none
  endtask

  // Returns 1 ns after the given cfg_clk edge since rst_n rose
  task automatic cfg_edges_since_release(int count);
    while (cfg_cycle < release_cycle + count) begin
      @(posedge cfg_clk);
      #1;
    end
  endtask

  task automatic power_on();
    #1;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    env.in_reset  = 1'b1;
    cycles(12);
    cfg_cycles(2);
    #3;
    cfg_rst_n = 1'b1;
    release_clk_reset();
    cfg_cycles(3);
  endtask

  task automatic load_calibration();
    logic [31:0] word;
    for (int d = 0; d < 4; d++) begin
      csr_write(REG_CAL_ADDR, 32'(64 * d));
      for (int c = 0; c < 48; c++) begin
        word = env.random_cal_word(d, c);
        csr_write(REG_CAL_DATA, word);
        env.cal_image[64 * d + c] = word;
      end
    end
  endtask

  task automatic load_steps();
    for (int t = 0; t < 16; t++) begin
      env.step_image[t] = (t == 15) ? 12'd0 : 12'(env.random_word());
      csr_write(REG_MOTION_STEP0 + 8'(t), 32'(env.step_image[t]));
    end
  endtask

  task automatic start_run(int seq, logic [31:0] control = CTRL_RUN);
    csr_write(REG_START_SEQ, 32'(seq));
    env.expect_ready_low = 1'b0;
    env.expected_seq = seq % 256;
    csr_write(REG_CTRL, control);
  endtask

  task automatic stop_run();
    csr_write(REG_CTRL, 32'h0);
    wait_idle();
  endtask

  task automatic check_counters(int bad_chan, int stale, int late, int extra, int ref_drop,
                                int timeouts, int vectors);
    if (bad_chan >= 0) csr_expect(REG_CNT_BAD_CHAN, 32'(bad_chan));
    if (stale >= 0)    csr_expect(REG_CNT_STALE, 32'(stale));
    if (late >= 0)     csr_expect(REG_CNT_LATE, 32'(late));
    if (extra >= 0)    csr_expect(REG_CNT_EXTRA, 32'(extra));
    if (ref_drop >= 0) csr_expect(REG_CNT_REF_DROP, 32'(ref_drop));
    if (timeouts >= 0) csr_expect(REG_CNT_TIMEOUT, 32'(timeouts));
    if (vectors >= 0)  csr_expect(REG_CNT_VECTORS, 32'(vectors));
  endtask

  task automatic check_drift_registers(table_t expected, int start);
    for (int d = 0; d < 4; d++) begin
      csr_expect(REG_DRIFT0 + 8'(d), 32'(expected[d]));
    end
    csr_expect(REG_DRIFT_START, 32'(start % 256));
  endtask

  // ==========================================================================
  // End of a run
  // ==========================================================================

  task automatic print_latency();
    if (env.latency_count == 0) begin
      env.fail("no vector qualified for the release latency");
    end else begin
      $display("FIGURE head_latency_cycles %0d", env.latency_max);
      env.note($sformatf("release latency over %0d vectors", env.latency_count));
    end
  endtask

  // Checks and summary at the end of a run or of one part of it
  task automatic close_run();
    cycles(20);
    for (int s = 0; s < 256; s++) begin
      if (env.seq_record[s] >= 0) begin
        env.fail($sformatf("detection %0d never came out", s));
      end
    end
    if (env.beat != 0) begin
      env.fail($sformatf("vector %0d stopped at beat %0d", env.vector_seq, env.beat));
    end
    if (env.vectors_out > 0) begin
      print_latency();
    end
    $display("run %s seed %0d: %0d vectors, %0d cycles, %0d mismatches", env.test_name, env.seed,
             env.vectors_out, env.cycle, env.errors);
  endtask

  task automatic print_verdict();
    if (env.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic finish_run();
    close_run();
    print_verdict();
  endtask

  // Next part of a run, from a new bench object as in a run of its own.
  // The random stream and the mismatch count carry over, so the verdict
  // covers every part.
  task automatic start_part(string name);
    bench last;
    last = env;
    env  = new;
    env.test_name = name;
    env.seed      = last.seed;
    env.trace     = last.trace;
    env.rng_state = last.rng_state;
    env.errors    = last.errors;
    clear_images();
    $display("run %s seed %0d clk %0.4f ns", env.test_name, env.seed, period_ns);
  endtask

  // ==========================================================================
  // Run: sustained traffic at full rate
  // ==========================================================================

  task automatic run_workload();
    int   ids[$];
    int   start;
    int   count;
    real  mean;
    power_on();
    load_calibration();
    load_steps();
    start = env.random_below(256);
    start_run(start);
    count = 40;
    env.make_records(start, count, env.zero_table, ids);
    env.push_all_ports(ids, 1'b1, 24);
    wait_vectors(count, count * 200);
    wait_ports_empty(100);

    // Mean spacing of first beats after the first four vectors
    mean = real'(env.first_beat_cycles[count - 1] - env.first_beat_cycles[4]) / real'(count - 5);
    $display("FIGURE vector_cycles %0.2f", mean);
    if (mean > real'(VECTOR_MAX)) begin
      env.fail($sformatf("vectors every %0.2f cycles", mean));
    end
    csr_expect(REG_HEAD, 32'((start + count) % 256));
    csr_expect(REG_STATUS, 32'h0);
    check_counters(0, 0, 0, 0, 0, 0, count);
    finish_run();
  endtask

  // ==========================================================================
  // Run: slot timeout, late samples and an idle radar
  // ==========================================================================

  task automatic run_timeout();
    int          ids[$];
    int          start;
    int          head;
    int          late_id;
    logic [31:0] late_count;
    logic [31:0] stale_count;
    logic [31:0] head_before;
    int          total;
    int          sweep_seq;
    int          lone_id;
    int          full_id;
    int          port;
    int          chan;
    int          target;
    int          reference;
    int          counted_before;
    int          counted_start;
    int          late_start;
    int          sent_at    [SWEEP_STEPS];
    int          release_at [SWEEP_STEPS];
    bit          counted    [SWEEP_STEPS];
    int          switch_step;
    power_on();
    load_calibration();
    load_steps();
    csr_write(REG_SLOT_TIMEOUT, 32'd300);
    start = env.random_below(256);
    start_run(start);

    // Detection start+4 lacks device 3 until its read-out has begun
    head = start + 4;
    env.make_records(start, 45, env.zero_table, ids);
    env.drop_device(ids[4], 3);
    env.rec_flag[ids[4]] = 1'b1;
    for (int p = 0; p < 3; p++) begin
      env.push_stream(p, ids, 1'b0);
    end
    for (int n = 0; n < 36; n++) begin
      if (n != 4) begin
        env.push_detection(3, ids[n]);
      end
    end
    hold_vector(head);
    wait_hold(6000);
    env.push_late(3, head);
    for (int n = 36; n < 45; n++) begin
      env.push_detection(3, ids[n]);
    end
    cycles(10);
    env.hold_seq = -1;
    wait_vectors(45, 12000);

    // Detection start+45 lacks device 1, whose samples come after the vector
    late_id = env.new_record(start + 45, env.zero_table);
    env.drop_device(late_id, 1);
    env.rec_flag[late_id] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (p != 1) begin
        env.push_detection(p, late_id);
      end
    end
    wait_vectors(46, 2000);
    for (int c = 0; c < 48; c++) begin
      env.push_foreign(1, start + 45, c);
    end
    wait_ports_empty(400);

    // Idle for more than ten slot timeouts
    csr_read(REG_HEAD, head_before);
    if (head_before != 32'((start + 46) % 256)) begin
      env.fail($sformatf("HEAD %0d after the timed-out vectors", head_before));
    end
    cycles(3400);
    csr_expect(REG_HEAD, head_before);

    // Next detection after the idle gap
    ids.delete();
    ids.push_back(env.new_record(start + 46, env.zero_table));
    env.push_all_ports(ids, 1'b0, 8);
    wait_vectors(47, 1500);
    total = 47;

    csr_read(REG_CNT_LATE, late_count);
    csr_read(REG_CNT_STALE, stale_count);
    env.note($sformatf("late samples: %0d counted late, %0d counted stale", late_count, stale_count));
    if (late_count + stale_count != 32'd96 || late_count == 0 || stale_count < 32'd48) begin
      env.fail($sformatf("CNT_LATE %0d and CNT_STALE %0d for 96 late samples", late_count, stale_count));
    end
    check_counters(0, -1, -1, 0, 0, 2, total);

    // Empty heads that time out while the next detection waits complete.
    // Each head's only sample is sent one cycle later than the last, so
    // that one of them reaches its slot at the edge of the release. The
    // sweep is made from each port in turn, because each lane has its own
    // path into the head's Doppler at that edge.
    csr_write(REG_SLOT_TIMEOUT, 32'(SWEEP_TIMEOUT));
    sweep_seq = start + 47;
    for (port = 0; port < 4; port++) begin
      csr_write(REG_CNT_LATE, 32'h0);
      csr_write(REG_CNT_STALE, 32'h0);
      csr_write(REG_CNT_TIMEOUT, 32'h0);
      csr_write(REG_CNT_VECTORS, 32'h0);
      counted_start = env.either_counted;
      late_start    = env.either_late;
      chan    = env.random_below(48);
      lone_id = env.lone_record(sweep_seq, port, chan);
      env.push_sample(port, lone_id, chan);
      for (int n = 1; n < 4; n += 2) begin
        full_id = env.new_record(sweep_seq + n, env.zero_table);
        for (int p = 0; p < 4; p++) begin
          env.push_detection(p, full_id);
        end
      end
      for (int step = 0; step <= SWEEP_STEPS; step++) begin
        wait_vectors(total + 2 * step + 2, 1000);
        if (step > 0) begin
          release_at[step - 1] = env.first_beat_cycles[total + 2 * step] - reference;
          counted[step - 1]    = (env.either_counted > counted_before);
          if (env.trace) begin
            env.note($sformatf("port %0d sweep step %0d: sample %0d cycles after the reference, release after %0d, %s",
                               port, step - 1, sent_at[step - 1], release_at[step - 1],
                               counted[step - 1] ? "counted" : "late"));
          end
        end
        if (step == SWEEP_STEPS) begin
          break;
        end
        counted_before = env.either_counted;

        // The next head's filler was sent a whole step ago, so both ports
        // of every lane are idle when the swept sample arrives
        reference = env.last_beat_cycle;
        wait_ports_empty(200);
        sweep_seq = sweep_seq + 2;
        chan      = env.random_below(48);
        lone_id   = env.lone_record(sweep_seq, port, chan);
        target    = reference + SWEEP_TIMEOUT + SWEEP_FIRST + step;
        if (env.cycle >= target) begin
          env.fail($sformatf("bench: port %0d sweep step %0d starts late", port, step));
        end
        while (env.cycle < target) begin
          cycles(1);
        end
        env.push_sample(port, lone_id, chan);
        wait_ports_empty(50);
        sent_at[step] = env.rec_last[lone_id] - reference;

        // The detection after the next head, so that the timer runs from its start
        if (step + 1 < SWEEP_STEPS) begin
          full_id = env.new_record(sweep_seq + 3, env.zero_table);
          for (int p = 0; p < 4; p++) begin
            env.push_detection(p, full_id);
          end
        end
      end
      wait_vectors(total + 2 * SWEEP_STEPS + 2, 1000);
      env.note($sformatf("port %0d swept heads: %0d counted, %0d late", port, env.either_counted - counted_start,
                         env.either_late - late_start));

      // Every step one cycle later against a fixed release, and a single
      // switch from counted to late. The last counted step is then the one
      // whose sample was counted in the release edge itself.
      switch_step = -1;
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        if (sent_at[step] != sent_at[0] + step) begin
          env.fail($sformatf("bench: port %0d sweep step %0d sample sent %0d cycles after the reference", port,
                             step, sent_at[step]));
        end
        if (release_at[step] != release_at[0]) begin
          env.fail($sformatf("bench: port %0d sweep step %0d released %0d cycles after the reference, step 0 %0d",
                             port, step, release_at[step], release_at[0]));
        end
        if (step > 0 && counted[step] && !counted[step - 1]) begin
          env.fail($sformatf("port %0d sweep step %0d counted after a late step", port, step));
        end
        if (step > 0 && !counted[step] && counted[step - 1]) begin
          switch_step = step - 1;
        end
      end
      if (switch_step < 0) begin
        env.fail($sformatf("bench: the sweep from port %0d did not cross the release edge", port));
      end else begin
        env.note($sformatf("port %0d release edge: step %0d, sample sent after %0d cycles, first beat after %0d", port,
                           switch_step, sent_at[switch_step], release_at[switch_step]));
      end
      csr_read(REG_CNT_LATE, late_count);
      csr_read(REG_CNT_STALE, stale_count);
      if (late_count + stale_count != 32'(env.either_late - late_start)) begin
        env.fail($sformatf("CNT_LATE %0d and CNT_STALE %0d for %0d late head samples from port %0d", late_count,
                           stale_count, env.either_late - late_start, port));
      end
      check_counters(0, -1, -1, 0, 0, SWEEP_STEPS + 1, 2 * SWEEP_STEPS + 2);
      total     = total + 2 * SWEEP_STEPS + 2;
      sweep_seq = sweep_seq + 2;
    end
    close_run();
  endtask

  // ==========================================================================
  // Part: slot timer at its least values
  // ==========================================================================

  // Each value of SLOT_TIMEOUT gets a run of its own. A lone sample is sent
  // well after RUN and another well after the advance that releases it, so
  // the timer restarted while the window was empty in both cases and each is
  // released the same number of cycles after its transfer. That number must
  // grow by exactly the step of SLOT_TIMEOUT from one run to the next. After
  // every release the window is empty and no port is held, so no vector may
  // follow. With SLOT_TIMEOUT = 1 a sample held 33 ahead of the window then
  // keeps the timer running over 33 empty heads.
  task automatic run_slot_timer();
    int          timeouts [TIMER_VALUES];
    int          latency  [TIMER_VALUES][2];
    int          ids[$];
    int          start;
    int          port;
    int          chan;
    int          id;
    int          seq;
    int          count;
    int          total;
    int          timed_out;
    logic [31:0] head;
    power_on();
    load_calibration();
    load_steps();
    port      = env.random_below(4);
    chan      = env.random_below(48);
    timeouts  = '{1, 2 + env.random_below(7), 9 + env.random_below(56), 300};
    total     = 0;
    timed_out = 0;
    for (int n = 0; n < TIMER_VALUES; n++) begin
      csr_write(REG_SLOT_TIMEOUT, 32'(timeouts[n]));
      start = env.random_below(256);
      start_run(start);
      cycles(100);
      seq = start;
      latency[n] = '{-1, -1};
      for (int k = 0; k < 3; k++) begin
        id = -1;
        if (k < 2) begin
          id    = env.single_record(seq, port, chan);
          count = 1;
          env.push_sample(port, id, chan);
        end else if (n == 0) begin
          id    = env.single_record(seq + 33, port, chan);
          count = 34;
          env.allow_empty = 1'b1;
          env.push_sample(port, id, chan);
        end else if (n == TIMER_VALUES - 1) begin
          env.make_records(seq, 1, env.zero_table, ids);
          count = 1;
          env.push_all_ports(ids, 1'b0, 0);
        end else begin
          break;
        end
        wait_vectors(total + count, 400 * count + timeouts[n]);
        env.allow_empty = 1'b0;
        if (k < 2) begin
          latency[n][k] = env.first_beat_cycles[total] - env.rec_last[id];
        end
        if (id >= 0) begin
          timed_out += count;
        end
        total += count;
        seq   += count;

        // Nothing counted and no port held
        cycles(600 + timeouts[n]);
        if (env.vectors_out != total) begin
          env.fail($sformatf("SLOT_TIMEOUT %0d: %0d vectors released after vector %0d with nothing counted",
                             timeouts[n], env.vectors_out - total, (seq - 1) % 256));
          timed_out += env.vectors_out - total;
          total = env.vectors_out;
        end
        csr_read(REG_HEAD, head);
        if (head != 32'(seq % 256)) begin
          env.fail($sformatf("SLOT_TIMEOUT %0d: HEAD %0d after vector %0d, expected %0d", timeouts[n], head,
                             (seq - 1) % 256, seq % 256));
          break;
        end
      end
      check_counters(0, 0, 0, 0, 0, timed_out, total);
      if (latency[n][1] >= 0 && latency[n][1] != latency[n][0]) begin
        env.fail($sformatf("SLOT_TIMEOUT %0d: lone sample released %0d cycles after its transfer after an %s",
                           timeouts[n], latency[n][1], $sformatf("advance, %0d after RUN", latency[n][0])));
      end else begin
        env.note($sformatf("SLOT_TIMEOUT %0d: lone sample released %0d cycles after its transfer", timeouts[n],
                           latency[n][0]));
      end
      if (n > 0 && latency[n][0] - timeouts[n] != latency[0][0] - timeouts[0]) begin
        env.fail($sformatf("SLOT_TIMEOUT %0d releases %0d cycles after the transfer, SLOT_TIMEOUT %0d %0d", timeouts[n],
                           latency[n][0], timeouts[0], latency[0][0]));
      end
      stop_run();
      env.expected_seq = -1;
    end
    close_run();
  endtask

  task automatic run_timeout_parts();
    run_timeout();
    start_part("slottimer");
    run_slot_timer();
    print_verdict();
  endtask

  // ==========================================================================
  // Run: rst_n alone during traffic
  // ==========================================================================

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      REG_SLOT_TIMEOUT:  return 32'h4000;
      REG_REF_COUNT:     return 32'h8;
      REG_FRAME_TIMEOUT: return 32'h1_0000;
      default:           return 32'h0;
    endcase
  endfunction

  // A setting value other than the reset value and other than avoid
  function automatic logic [31:0] setting_value(logic [7:0] address, logic [31:0] avoid);
    logic [31:0] mask;
    logic [31:0] value;
    case (address)
      REG_SLOT_TIMEOUT, REG_FRAME_TIMEOUT:        mask = 32'hF_FFFF;
      REG_REF_COUNT, REG_START_SEQ, REG_CAL_ADDR: mask = 32'hFF;
      default:                                    mask = 32'hFFF;
    endcase
    do begin
      value = env.random_word() & mask;
    end while (value == reset_value(address) || value == avoid);
    return value;
  endfunction

  // Starts an access and asserts rst_n offset ns after the cfg_clk edge that
  // follows the sampling edge by the given number of cycles. A pulse of 0
  // leaves rst_n low for the caller to release.
  task automatic cut_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input int edges, input real offset, input real pulse,
                            output logic [31:0] read_data, output bit error);
    cfg_edge_clear_of_clk(cfg_period * real'(edges + 1) + offset);
    #1;
    csr_end_time = $realtime;
    fork
      csr_access(write, address, data, read_data, error);
      begin
        repeat (edges + 1) @(posedge cfg_clk);
        #(offset);
        enter_clk_reset();
        if (pulse > 0.0) begin
          #(pulse);
          release_clk_reset();
        end
      end
    join
  endtask

  // One access cut by rst_n, then the checks once the port serves again
  task automatic cut_case(input bit write, input logic [7:0] address, input int edges, input real offset,
                          input real pulse, output bit unanswered, output bit normal_end);
    int          word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] value;
    bit          error;
    string       label;

    label = $sformatf("%s of %h cut %0d cycles and %0.1f ns after sampling, %s", write ? "write" : "read",
                      address, edges, offset,
                      (pulse > 0.0) ? $sformatf("rst_n pulse of %0.1f ns", pulse) : "rst_n held");

    // Value before the reset and value written
    if (address == REG_CAL_DATA) begin
      word = 64 * env.random_below(4) + 1 + env.random_below(47);
      csr_write(REG_CAL_ADDR, 32'(word));
      old_value = env.cal_image[word];
      new_value = ~old_value;
    end else begin
      old_value = setting_value(address, '0);
      csr_write(address, old_value);
      new_value = setting_value(address, old_value);
    end

    // The port raises the request one edge after sampling it, and the clk
    // side answers no sooner than two clk cycles later (four for CAL_DATA).
    unanswered = real'(edges) * cfg_period + offset
                 < cfg_period + period_ns * ((address == REG_CAL_DATA) ? 4.0 : 2.0);

    cut_access(write, address, new_value, edges, offset, pulse, read_data, error);
    normal_end = !error;
    if (!error && unanswered) begin
      env.fail($sformatf("%s: no csr_err although the clk side had not answered", label));
    end else if (!error && !write && read_data != old_value) begin
      env.fail($sformatf("%s: read %h, not the value %h from before the reset", label, read_data, old_value));
    end
    if (pulse == 0.0) begin
      release_clk_reset();
    end
    cfg_cycles(4);

    // No effect once the port serves again
    if (address == REG_CAL_DATA) begin
      csr_read(REG_CAL_ADDR, value);
      if (value != 32'h0) begin
        env.fail($sformatf("%s: CAL_ADDR %h after release", label, value));
      end
      csr_write(REG_CAL_ADDR, 32'h0);
      csr_read(REG_CAL_DATA, value);
      if (value != env.cal_image[0]) begin
        env.fail($sformatf("%s: word 0 changed from %h to %h", label, env.cal_image[0], value));
        env.cal_image[0] = value;
      end
      csr_write(REG_CAL_ADDR, 32'(word));
      csr_read(REG_CAL_DATA, value);
      if (value != old_value && !(write && value == new_value)) begin
        env.fail($sformatf("%s: word %h holds %h, written %h over %h", label, word, value, new_value, old_value));
      end
      env.cal_image[word] = value;
    end else begin
      csr_read(address, value);
      if (value != reset_value(address)) begin
        env.fail($sformatf("%s: %h after release, reset value %h", label, value, reset_value(address)));
      end
    end
  endtask

  task automatic run_reset();
    int          ids[$];
    int          start;
    logic [31:0] data;
    bit          error;
    int          check_words[$];
    real         cut_offsets[6] = '{0.1, 1.0, 6.0, 12.5, 19.0, 24.9};
    real         cut_pulses[2]  = '{0.0, 10.0};
    logic [7:0]  cut_targets[6] = '{REG_SLOT_TIMEOUT, REG_REF_COUNT, REG_FRAME_TIMEOUT, REG_START_SEQ,
                                    REG_CAL_ADDR, REG_MOTION_STEP0};
    logic [7:0]  target;
    bit          unanswered;
    bit          normal_end;
    int          cuts;
    int          early_cuts;
    int          normal_ends;
    power_on();
    load_calibration();
    load_steps();
    start = env.random_below(256);
    start_run(start);
    env.make_records(start, 12, env.zero_table, ids);
    env.push_all_ports(ids, 1'b1, 16);
    wait_vectors(3, 2000);
    cycles(20 + env.random_below(40));

    // Access in flight when rst_n falls
    fork
      begin
        csr_access(1'b0, REG_CNT_VECTORS, '0, data, error, 1'b1);
        if (!error) begin
          env.fail("access in flight at rst_n ended without csr_err");
        end
      end
      begin
        cfg_cycles(2);
        assert_clk_reset();
      end
    join

    // Accesses during reset
    csr_expect(REG_ID, ID_VALUE);
    csr_read(REG_CTRL, data, 1'b1);
    csr_write(REG_START_SEQ, 32'h55, 1'b1);
    csr_read(REG_HEAD, data, 1'b1);
    csr_write(REG_CAL_ADDR, 32'h3, 1'b1);
    cycles(5);

    // Request raised just after a cfg_clk edge and rst_n released 2 ns later,
    // so that the access is sampled at the first edge after rst_n rises
    @(posedge cfg_clk);
    #1;
    csr_end_time = $realtime;
    fork
      begin
        csr_access(1'b1, REG_START_SEQ, 32'h55, data, error);
        if (!error) begin
          env.fail("access sampled at the first cfg_clk edge after rst_n rose ended without csr_err");
        end
      end
      begin
        #2;
        release_clk_reset();
      end
    join
    csr_expect(REG_START_SEQ, 32'h0);
    cycles(10);

    // Accesses cut by rst_n at each point, on a setting and on CAL_DATA. The
    // 10 ns pulse lets the clk domain leave reset before the port has seen it.
    cuts        = 0;
    early_cuts  = 0;
    normal_ends = 0;
    for (int edges = 0; edges < 4; edges++) begin
      foreach (cut_offsets[n]) begin
        for (int write = 0; write < 2; write++) begin
          foreach (cut_pulses[p]) begin
            target = cut_targets[env.random_below(6)];
            if (target == REG_MOTION_STEP0) begin
              target = target + 8'(env.random_below(16));
            end
            for (int side = 0; side < 2; side++) begin
              cut_case(write != 0, (side == 0) ? target : REG_CAL_DATA, edges, cut_offsets[n], cut_pulses[p],
                       unanswered, normal_end);
              cuts++;
              early_cuts  += unanswered;
              normal_ends += normal_end;
            end
          end
        end
      end
    end
    env.note($sformatf("%0d cut accesses, %0d before the clk side could answer, %0d ended without csr_err",
                       cuts, early_cuts, normal_ends));

    // Accesses sampled at the fourth cfg_clk edge after rst_n rises. The
    // releases fall at several points of the cfg_clk cycle.
    assert_clk_reset();
    cfg_cycles(3);
    release_after_cfg_edge(22.0);
    cfg_edges_since_release(3);
    csr_end_time = $realtime;
    csr_access(1'b1, REG_SLOT_TIMEOUT, 32'h777, data, error);
    if (!error) begin
      env.fail("write sampled at the fourth cfg_clk edge after rst_n rose ended without csr_err");
    end
    csr_expect(REG_SLOT_TIMEOUT, 32'h4000);

    assert_clk_reset();
    cfg_cycles(3);
    release_after_cfg_edge(3.0);
    cfg_edges_since_release(3);
    csr_end_time = $realtime;
    csr_access(1'b0, REG_CAL_DATA, '0, data, error);
    if (!error) begin
      env.fail("read sampled at the fourth cfg_clk edge after rst_n rose ended without csr_err");
    end
    csr_expect(REG_CAL_ADDR, 32'h0);

    // Served from the fifth edge on
    assert_clk_reset();
    cfg_cycles(3);
    release_after_cfg_edge(12.5);
    cfg_edges_since_release(4);
    csr_end_time = $realtime;
    csr_access(1'b1, REG_SLOT_TIMEOUT, 32'h777, data, error);
    if (error) begin
      env.fail("write sampled at the fifth cfg_clk edge after rst_n rose ended with csr_err");
    end
    csr_expect(REG_SLOT_TIMEOUT, 32'h777);

    // First access after release
    assert_clk_reset();
    cfg_cycles(3);
    release_after_cfg_edge(3.0);
    cfg_edges_since_release(4);
    csr_end_time = $realtime;
    csr_access(1'b0, REG_SLOT_TIMEOUT, '0, data, error);
    if (error || data != 32'h4000) begin
      env.fail($sformatf("first access after rst_n: csr_err %0d, SLOT_TIMEOUT %h", error, data));
    end

    // Reset state
    csr_expect(REG_CTRL, 32'h0);
    csr_expect(REG_STATUS, STATUS_IDLE);
    csr_expect(REG_START_SEQ, 32'h0);
    csr_expect(REG_REF_COUNT, 32'h8);
    csr_expect(REG_FRAME_TIMEOUT, 32'h1_0000);
    csr_expect(REG_CAL_ADDR, 32'h0);
    csr_expect(REG_HEAD, 32'h0);
    check_counters(0, 0, 0, 0, 0, 0, 0);
    check_drift_registers(env.zero_table, 0);
    for (int t = 0; t < 16; t++) begin
      csr_expect(REG_MOTION_STEP0 + 8'(t), 32'h0);
      env.step_image[t] = '0;
    end

    // Calibration kept
    for (int n = 0; n < 6; n++) begin
      check_words.push_back(64 * env.random_below(4) + env.random_below(48));
    end
    foreach (check_words[n]) begin
      csr_write(REG_CAL_ADDR, 32'(check_words[n]));
      csr_expect(REG_CAL_DATA, env.cal_image[check_words[n]]);
    end

    // Traffic offered before the restart must wait
    start = env.random_below(256);
    env.make_records(start, 8, env.zero_table, ids);
    env.push_all_ports(ids, 1'b1, 8);
    cycles(50);
    foreach (ids[n]) begin
      if (env.rec_sent[ids[n]] != 0) begin
        env.fail("samples taken before RUN was set");
      end
    end
    start_run(start);
    csr_expect(REG_HEAD, 32'(start));
    wait_vectors(8 + env.vectors_out, 3000);
    check_counters(0, 0, 0, 0, 0, 0, 8);
    finish_run();
  endtask

  // ==========================================================================
  // Run: repeated channels
  // ==========================================================================

  task automatic run_duplicate();
    int ids[$];
    int start;
    int total;
    logic [31:0] late_count;
    logic [31:0] stale_count;
    int lagging[2 * 32 + 1];
    int order[$];
    power_on();
    load_calibration();
    load_steps();
    start = env.random_below(256);
    start_run(start);
    total = 38;
    env.make_records(start, total, env.zero_table, ids);

    // start+1: device 1 repeats channel 5 as a 49th sample before device 3 arrives
    env.rec_flag[ids[1]] = 1'b1;

    // start+3: device 2 repeats channel 7 in place of the lost channel 9
    env.rec_defined[ids[3]][2][9] = 1'b0;

    for (int n = 0; n < 5; n++) begin
      for (int p = 0; p < 4; p++) begin
        if (n == 1 && p == 3) begin
          env.push_gap(3, 160);
        end
        if (n == 3 && p == 2) begin
          for (int c = 0; c < 48; c++) begin
            if (c != 9) begin
              env.push_sample(2, ids[3], c);
            end
            if (c == 20) begin
              env.push_repeat(2, ids[3], 7, 1'b0);
            end
          end
          continue;
        end
        env.push_detection(p, ids[n]);
        if (n == 1 && p == 1) begin
          env.push_repeat(1, ids[1], 5, 1'b1);
        end
      end
    end

    // start+4 gets a 49th sample from device 0 after its read-out has begun
    hold_vector(start + 4);
    wait_hold(3000);
    env.push_foreign(0, start + 4, env.random_below(48));
    for (int p = 0; p < 4; p++) begin
      env.push_stream(p, ids[5:total - 1], 1'b1);
    end
    cycles(12);
    env.hold_seq = -1;
    wait_vectors(total, total * 200);

    csr_read(REG_CNT_LATE, late_count);
    csr_read(REG_CNT_STALE, stale_count);
    if (late_count + stale_count != 32'd1) begin
      env.fail($sformatf("CNT_LATE %0d and CNT_STALE %0d for one late repeat", late_count, stale_count));
    end
    check_counters(0, -1, -1, 1, 0, 0, total);

    // Two passes over the slots. In each detection one device lags by a
    // whole detection and the other three send a 49th sample before it
    // ends, so every device of every slot sees one before completion.
    env.make_records(start + total, 2 * 32 + 1, env.zero_table, ids);
    for (int n = 0; n < 2 * 32; n++) begin
      lagging[n] = (n < 32) ? n % 4 : (n + 2) % 4;
      env.rec_flag[ids[n]] = 1'b1;
    end
    lagging[2 * 32] = -1;
    for (int p = 0; p < 4; p++) begin
      order.delete();
      for (int n = 0; n <= 2 * 32; n++) begin
        if (lagging[n] == p) begin
          order.push_back(n + 1);
          order.push_back(n);
          n++;
        end else begin
          order.push_back(n);
        end
      end
      foreach (order[k]) begin
        env.push_detection(p, ids[order[k]]);
        if (lagging[order[k]] >= 0 && lagging[order[k]] != p) begin
          env.push_repeat(p, ids[order[k]], env.random_below(48), 1'b1);
        end
      end
    end
    wait_vectors(total + 2 * 32 + 1, (2 * 32 + 1) * 300);
    check_counters(0, -1, -1, 1 + 3 * 2 * 32, 0, 0, total + 2 * 32 + 1);
    finish_run();
  endtask

  // ==========================================================================
  // Run: drift estimator
  // ==========================================================================

  task automatic run_drift();
    int          ids[$];
    int          frame_ids[MAX_FRAMES][$];
    int          start;
    int          base;
    int          seq;
    int          total;
    int          counts[8];
    table_t      tables[8];
    table_t      last;
    logic [3:0]  devices[8];
    power_on();
    load_calibration();
    load_steps();
    csr_write(REG_REF_COUNT, 32'd4);
    csr_write(REG_FRAME_TIMEOUT, 32'd600);
    start = env.random_below(256);
    base  = env.random_below(256);
    start_run(start);
    check_drift_registers(env.zero_table, start);

    // Frame plan: 3 lacks device 2, 4 lacks device 0, 5 has no detections
    counts  = '{3, 3, 3, 3, 3, 0, 3, 2};
    devices = '{4'b1111, 4'b1111, 4'b1111, 4'b1011, 4'b1110, 4'b1111, 4'b1111, 4'b1111};
    last = env.zero_table;
    seq  = start;
    for (int f = 0; f < 8; f++) begin
      env.frame_number[f]    = (base + f) % 256;
      env.frame_first[f]     = seq % 256;
      env.ref_first_cycle[f] = -1;
      tables[f] = env.make_frame(f, devices[f], 4, last);
      last = tables[f];
      env.make_records(seq, counts[f], (f == 0) ? env.zero_table : tables[f - 1], ids);
      frame_ids[f] = ids;
      seq = seq + counts[f];
    end
    total = seq - start;

    // Frames 0 to 2; devices 0 and 1 reach frame 1's detections late
    for (int p = 0; p < 4; p++) begin
      env.push_refs(p, 0, 4);
      env.push_stream(p, frame_ids[0], 1'b0);
      env.push_refs(p, 1, 4);
      if (p < 2) begin
        env.push_gap(p, 220);
      end
      env.push_stream(p, frame_ids[1], 1'b0);
      env.push_refs(p, 2, 4);
      env.push_stream(p, frame_ids[2], 1'b0);
    end
    wait_vectors(9, 4000);
    cycles(50);
    check_drift_registers(tables[1], env.frame_first[2]);

    // Frame 3 without device 2's references
    for (int p = 0; p < 4; p++) begin
      if (p == 2) begin
        env.push_gap(2, 40);
      end else begin
        env.push_refs(p, 3, 4);
      end
      env.push_stream(p, frame_ids[3], 1'b0);
    end
    wait_vectors(12, 3000);
    while (env.cycle < env.ref_first_cycle[3] + 700) begin
      cycles(1);
    end
    csr_expect(REG_STATUS, STATUS_PARTIAL);
    csr_write(REG_STATUS, STATUS_KEPT);
    csr_expect(REG_STATUS, STATUS_PARTIAL);
    csr_write(REG_STATUS, STATUS_PARTIAL);
    csr_expect(REG_STATUS, 32'h0);

    // Frame 4 without device 0's references
    for (int p = 0; p < 4; p++) begin
      if (p == 0) begin
        env.push_gap(0, 40);
      end else begin
        env.push_refs(p, 4, 4);
      end
      env.push_stream(p, frame_ids[4], 1'b0);
    end
    wait_vectors(15, 3000);
    while (env.cycle < env.ref_first_cycle[4] + 700) begin
      cycles(1);
    end
    csr_expect(REG_STATUS, STATUS_KEPT, STATUS_KEPT | STATUS_IDLE);
    csr_write(REG_STATUS, STATUS_KEPT | STATUS_PARTIAL);
    csr_expect(REG_STATUS, 32'h0);
    check_drift_registers(tables[3], env.frame_first[4]);

    // Frames 5 to 7; a fifth reference and an old frame number are dropped
    for (int p = 0; p < 4; p++) begin
      env.push_refs(p, 5, 4);
      env.push_refs(p, 6, (p == 1) ? 5 : 4);
      env.push_stream(p, frame_ids[6], 1'b0);
      env.push_refs(p, 7, 4);
      if (p == 3) begin
        env.push_refs(p, 4, 1);
      end
      env.push_stream(p, frame_ids[7], 1'b0);
    end
    wait_vectors(total, 4000);
    cycles(100);
    check_drift_registers(tables[6], env.frame_first[7]);
    check_counters(0, 0, 0, 0, 2, 0, total);

    // A stop clears both tables
    stop_run();
    start = env.random_below(256);
    start_run(start);
    check_drift_registers(env.zero_table, start);
    stop_run();
    close_run();
  endtask

  // ==========================================================================
  // Part: frame timeout lowered in an open frame
  // ==========================================================================

  // Frame 0 lacks device 3's references and holds one detection. Ports 0 to
  // 2 then present their first reference of frame 1, which waits at the head
  // of each buffer with one sample behind it. The frame timeout is lowered
  // once frame 0 has been open longer than the new value, so the frame must
  // close at once and frame 1 must open within the allowance for a table.
  // Frame 2 is then laid out as frame 0, left open with the timeout off for
  // more than 2^20 cycles and closed by a write of the largest value.
  task automatic run_frame_timeout();
    int          first_ids[$];
    int          next_ids[$];
    int          long_ids[$];
    int          after_ids[$];
    int          start;
    int          number;
    int          ahead [4];
    int          taken [4];
    int          request;
    int          moved;
    int          lowered_wait;
    int          edges;
    table_t      formed;
    table_t      long_formed;
    power_on();
    load_calibration();
    load_steps();
    csr_write(REG_REF_COUNT, 32'd2);
    csr_write(REG_FRAME_TIMEOUT, 32'hF_FFFF);
    start  = env.random_below(256);
    number = env.random_below(256);
    start_run(start);

    for (int f = 0; f < 2; f++) begin
      env.frame_number[f] = (number + f) % 256;
      env.frame_first[f]  = (start + f) % 256;
    end
    formed = env.make_frame(0, 4'b0111, 2, env.zero_table);
    void'(env.make_frame(1, 4'b0111, 2, formed));
    env.make_records(start, 1, env.zero_table, first_ids);
    env.make_records(start + 1, 2, formed, next_ids);
    for (int p = 0; p < 4; p++) begin
      if (p < 3) begin
        env.push_refs(p, 0, 2);
      end
      env.push_stream(p, first_ids, 1'b0);
      if (p < 3) begin
        ahead[p] = env.port_queue[p].size();
        taken[p] = env.transfers[p];
        env.push_refs(p, 1, 1);
        env.push_stream(p, next_ids, 1'b0);
      end
    end

    // Frame 0 still open with the default timeout far off
    wait_vectors(1, 3000);
    while (env.cycle < env.ref_first_cycle[0] + FRAME_OPEN_CYCLES) begin
      cycles(1);
    end
    csr_expect(REG_STATUS, 32'h0);
    check_drift_registers(env.zero_table, start);
    check_ports_held(ahead, taken, number);

    // Lowered below the time the frame has been open
    cfg_edge_at_phase(FRAME_PHASE_LOW, FRAME_PHASE_HIGH);
    #1;
    csr_end_time = $realtime;
    request = env.cycle;
    csr_write(REG_FRAME_TIMEOUT, 32'(FRAME_LOWERED));
    wait_ports_moved(ahead, taken, request, moved);
    if (moved < 0) begin
      env.fail($sformatf("ports 0 to 2 still held %0d cycles after FRAME_TIMEOUT = %0d was requested, %s",
                         env.cycle - request, FRAME_LOWERED,
                         $sformatf("frame %0d open for %0d cycles", number % 256, env.cycle - env.ref_first_cycle[0])));
      moved = env.cycle;
    end else begin
      env.note($sformatf("frame %0d closed by the lowered timeout, ports 0 to 2 moved on %0d cycles after the request",
                         number % 256, moved - request));
    end
    lowered_wait = moved - request;

    // PARTIAL alone, and frame 1 open for less than the new timeout
    csr_expect(REG_STATUS, STATUS_PARTIAL);
    csr_write(REG_STATUS, STATUS_PARTIAL);
    csr_expect(REG_STATUS, 32'h0);
    if (env.cycle >= request + FRAME_LOWERED) begin
      env.fail($sformatf("bench: STATUS read %0d cycles after the request, frame %0d may have closed",
                         env.cycle - request, (number + 1) % 256));
    end
    check_drift_registers(formed, start + 1);

    // Frame 1's detections take frame 0's table, then frame 1 times out
    env.push_stream(3, next_ids, 1'b0);
    wait_vectors(3, 3000);
    while (env.cycle < moved + FRAME_LOWERED + 2 * TABLE_CYCLES) begin
      cycles(1);
    end
    csr_expect(REG_STATUS, STATUS_KEPT | STATUS_PARTIAL);
    check_counters(0, 0, 0, 0, 0, 0, 3);

    // Frames 2 and 3 as frames 0 and 1, with the timeout off
    csr_write(REG_STATUS, STATUS_KEPT | STATUS_PARTIAL);
    csr_write(REG_FRAME_TIMEOUT, 32'h0);
    for (int f = 2; f < 4; f++) begin
      env.frame_number[f] = (number + f) % 256;
      env.frame_first[f]  = (start + f + 1) % 256;
    end
    long_formed = env.make_frame(2, 4'b0111, 2, formed);
    void'(env.make_frame(3, 4'b0111, 2, long_formed));
    env.make_records(start + 3, 1, formed, long_ids);
    env.make_records(start + 4, 2, long_formed, after_ids);
    for (int p = 0; p < 4; p++) begin
      if (p < 3) begin
        env.push_refs(p, 2, 2);
      end
      env.push_stream(p, long_ids, 1'b0);
      if (p < 3) begin
        ahead[p] = env.port_queue[p].size();
        taken[p] = env.transfers[p];
        env.push_refs(p, 3, 1);
        env.push_stream(p, after_ids, 1'b0);
      end
    end

    // The watchdog is moved on by the length of this wait, which is longer
    // than every other run together
    wait_vectors(4, 3000);
    watchdog_end += real'(FRAME_LONG_CYCLES) * period_ns;
    cycles(env.ref_first_cycle[2] + FRAME_LONG_CYCLES - env.cycle);
    csr_expect(REG_STATUS, 32'h0);
    check_drift_registers(formed, start + 3);
    check_ports_held(ahead, taken, number + 2);

    // The largest timeout, requested at the phase of the lowered one. The
    // frame's age at the request is also held at 3n + FRAME_LONG_AGE cycles,
    // where a count that ran on through its last three values instead of
    // holding at 0xF_FFFF would close the frame two cycles late.
    edges = 0;
    do begin
      cfg_edge_at_phase(FRAME_PHASE_LOW, FRAME_PHASE_HIGH);
      edges++;
    end while ((env.cycle - env.ref_first_cycle[2]) % 3 != FRAME_LONG_AGE && edges < 12);
    if ((env.cycle - env.ref_first_cycle[2]) % 3 != FRAME_LONG_AGE) begin
      env.fail("bench: no cfg_clk edge at the intended age of the frame");
    end
    #1;
    csr_end_time = $realtime;
    request = env.cycle;
    csr_write(REG_FRAME_TIMEOUT, 32'(FRAME_TIMEOUT_MAX));
    wait_ports_moved(ahead, taken, request, moved);
    if (moved < 0) begin
      env.fail($sformatf("ports 0 to 2 still held %0d cycles after FRAME_TIMEOUT = 0x%0h was requested, %s",
                         env.cycle - request, FRAME_TIMEOUT_MAX,
                         $sformatf("frame %0d open for %0d cycles", (number + 2) % 256, env.cycle - env.ref_first_cycle[2])));
    end else if (moved - request != lowered_wait) begin
      env.fail($sformatf("frame %0d open for %0d cycles: ports 0 to 2 moved on %0d cycles after FRAME_TIMEOUT = 0x%0h was requested, %0d after the lowered timeout",
                         (number + 2) % 256, request - env.ref_first_cycle[2], moved - request, FRAME_TIMEOUT_MAX,
                         lowered_wait));
    end else begin
      env.note($sformatf("frame %0d closed by FRAME_TIMEOUT = 0x%0h after %0d cycles, ports 0 to 2 moved on %0d cycles after the request",
                         (number + 2) % 256, FRAME_TIMEOUT_MAX, request - env.ref_first_cycle[2], moved - request));
    end

    // Frame 2's table with PARTIAL, then frame 3's detections
    csr_expect(REG_STATUS, STATUS_PARTIAL);
    csr_write(REG_STATUS, STATUS_PARTIAL);
    csr_expect(REG_STATUS, 32'h0);
    check_drift_registers(long_formed, start + 4);
    env.push_stream(3, after_ids, 1'b0);
    wait_vectors(6, 3000);
    check_counters(0, 0, 0, 0, 0, 0, 6);
    stop_run();
    close_run();
  endtask

  // Each of ports 0 to 2 has taken its samples ahead of the next frame's
  // reference and the one behind it
  task automatic check_ports_held(input int ahead [4], input int taken [4], input int frame);
    for (int p = 0; p < 3; p++) begin
      if (env.transfers[p] - taken[p] != ahead[p] + 2) begin
        env.fail($sformatf("port %0d took %0d samples with frame %0d open, expected %0d", p,
                           env.transfers[p] - taken[p], frame % 256, ahead[p] + 2));
      end
    end
  endtask

  // Cycle by which ports 0 to 2 have each taken one sample more, or -1 if
  // they have not within the allowance for two tables
  task automatic wait_ports_moved(input int ahead [4], input int taken [4], input int request, output int moved);
    moved = -1;
    while (moved < 0 && env.cycle < request + 2 * TABLE_CYCLES) begin
      cycles(1);
      moved = env.cycle;
      for (int p = 0; p < 3; p++) begin
        if (env.transfers[p] - taken[p] <= ahead[p] + 2) begin
          moved = -1;
        end
      end
    end
  endtask

  task automatic run_drift_parts();
    run_drift();
    start_part("frametimeout");
    run_frame_timeout();
    print_verdict();
  endtask

  // ==========================================================================
  // Run: drift hold
  // ==========================================================================

  int hold_close_cycle = 0;

  function automatic int entries_moved(table_t next, table_t last);
    int count;
    count = 0;
    foreach (next[e]) begin
      if (next[e] != last[e]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Reads the sticky bits and clears them
  task automatic check_status(logic [31:0] expected);
    csr_expect(REG_STATUS, expected);
    if (expected != 32'h0) begin
      csr_write(REG_STATUS, expected);
      csr_expect(REG_STATUS, 32'h0);
    end
  endtask

  // References of one frame and the table that an updating close forms from
  // them. New references are drawn until every entry above 0 of a complete
  // device moves, so that a held close differs from an updating one in each.
  task automatic plan_hold_frame(input int index, input int number, input int first, input logic [3:0] devices,
                                 input table_t last, output table_t moved);
    int needed;
    env.frame_number[index]    = number % 256;
    env.frame_first[index]     = first % 256;
    env.ref_first_cycle[index] = -1;
    needed = $size(last) / 4 * $countones(devices) - 1;
    do begin
      moved = env.make_frame(index, devices, HOLD_REF_COUNT, last);
    end while (entries_moved(moved, last) != needed);
  endtask

  // A frame's references ahead of its detections
  task automatic push_hold_frame(int index, logic [3:0] devices, int ids[$]);
    for (int p = 0; p < 4; p++) begin
      if (devices[p]) begin
        env.push_refs(p, index, env.ref_sent[index][p]);
      end else begin
        env.push_gap(p, 40);
      end
      env.push_stream(p, ids, 1'b1);
    end
  endtask

  // A frame that closes by its timeout has closed this long after its
  // first reference was taken
  task automatic wait_frame_timeout(int index);
    while (env.cycle < env.ref_first_cycle[index] + HOLD_TIMEOUT + 2 * TABLE_CYCLES) begin
      cycles(1);
    end
  endtask

  // Waits for a cfg_clk edge that falls within a window after a clk edge.
  // Every write of the sweep then meets the clk domain at the same phase,
  // so that it is performed the same number of clk cycles after its request.
  task automatic cfg_edge_at_phase(real low, real high);
    real since;
    int  count;
    count = 0;
    do begin
      @(posedge cfg_clk);
      since = $realtime - env.clk_edge_time;
      since = since - period_ns * $floor(since / period_ns);
      count++;
      if (count > 100) begin
        env.fail($sformatf("no cfg_clk edge %0.1f to %0.1f ns after a clk edge", low, high));
        finish_run();
      end
    end while (since < low || since > high);
  endtask

  // One close of the sweep. The frame opens with every reference but device
  // 0's last. The CTRL write is requested, and that last reference is sent
  // delay clk cycles after the request, so that it closes the frame. The
  // table of the close before is read once this frame has opened.
  task automatic hold_step(input int frame, input int number, input int first, input logic [31:0] control,
                           input int delay, inout table_t last, output bit held);
    int          index;
    int          request;
    table_t      moved;
    logic [31:0] status;
    index = frame % MAX_FRAMES;
    plan_hold_frame(index, number, first, 4'hF, last, moved);
    while (env.cycle < hold_close_cycle + TABLE_CYCLES) begin
      cycles(1);
    end
    env.push_refs_but_last(index, HOLD_REF_COUNT);
    wait_ports_empty(TABLE_CYCLES + 200);
    cycles(20);

    cfg_edge_at_phase(HOLD_PHASE_LOW, HOLD_PHASE_HIGH);
    #1;
    csr_end_time = $realtime;
    request = env.cycle;
    fork
      csr_write(REG_CTRL, control);
      begin
        while (env.cycle < request + delay) begin
          cycles(1);
        end
        env.push_last_ref(index, HOLD_REF_COUNT);
        wait_ports_empty(100);
      end
    join
    hold_close_cycle = env.last_transfer[0];
    cycles(20);

    // KEPT alone for a held close and no bit for an updating one. The
    // entries of this close are read once the next frame has opened.
    csr_read(REG_STATUS, status);
    held = status[2];
    if ((status & ~STATUS_KEPT) != 32'h0) begin
      env.fail($sformatf("STATUS %h after the close of frame %0d, which was complete", status, number % 256));
    end
    if (held) begin
      csr_write(REG_STATUS, STATUS_KEPT);
    end
    check_drift_registers(last, first);
    if (env.trace) begin
      env.note($sformatf("frame %0d: write %h requested at cycle %0d, last reference taken at %0d, %s", number % 256,
                         control, request, hold_close_cycle, held ? "held" : "updated"));
    end
    if (!held) begin
      last = moved;
    end
  endtask

  task automatic run_drift_hold();
    int          ids[$];
    int          frame_ids[6][$];
    int          counts[6];
    logic [3:0]  devices[6];
    table_t      tables[6];
    table_t      moved;
    table_t      last;
    int          start;
    int          number;
    int          seq;
    int          head;
    int          frame;
    bit          value;
    bit          held;
    bit          took_new[HOLD_STEPS];
    int          switch_step;
    int          first_switch;
    power_on();

    // Reset value, and the hold written alone while idle
    csr_expect(REG_ID, ID_VALUE);
    csr_expect(REG_CTRL, 32'h0);
    csr_write(REG_CTRL, CTRL_DRIFT_HOLD);
    csr_expect(REG_CTRL, CTRL_DRIFT_HOLD);
    csr_expect(REG_STATUS, STATUS_IDLE);
    csr_write(REG_CTRL, 32'h0);
    csr_expect(REG_CTRL, 32'h0);

    load_calibration();
    load_steps();
    csr_write(REG_REF_COUNT, 32'(HOLD_REF_COUNT));
    csr_write(REG_FRAME_TIMEOUT, 32'(HOLD_TIMEOUT));
    start  = env.random_below(256);
    number = env.random_below(256);
    start_run(start);
    csr_expect(REG_CTRL, CTRL_RUN);

    // Frame plan: 1 and 2 closed held, 2 without device 2's references,
    // 3 without device 3's after the release
    counts  = '{3, 3, 3, 3, 3, 2};
    devices = '{4'b1111, 4'b1111, 4'b1011, 4'b0111, 4'b1111, 4'b1111};
    last = env.zero_table;
    seq  = start;
    for (int f = 0; f < 6; f++) begin
      plan_hold_frame(f, number + f, seq, devices[f], last, moved);
      env.make_records(seq, counts[f], last, ids);
      frame_ids[f] = ids;
      tables[f] = (f == 1 || f == 2) ? last : moved;
      last = tables[f];
      seq += counts[f];
    end

    // Frame 0 closes normally
    push_hold_frame(0, devices[0], frame_ids[0]);
    wait_vectors(3, 3000);
    cycles(TABLE_CYCLES);
    check_status(32'h0);
    check_drift_registers(env.zero_table, env.frame_first[0]);

    // Hold set during the run: no error, and the run goes on
    head = (start + 3) % 256;
    csr_write(REG_CTRL, CTRL_RUN | CTRL_DRIFT_HOLD);
    csr_expect(REG_CTRL, CTRL_RUN | CTRL_DRIFT_HOLD);
    csr_expect(REG_STATUS, 32'h0);
    csr_expect(REG_HEAD, 32'(head));
    check_drift_registers(env.zero_table, env.frame_first[0]);

    // Frames 1 and 2 close held, and their detections use frame 0's table
    push_hold_frame(1, devices[1], frame_ids[1]);
    wait_vectors(6, 3000);
    cycles(TABLE_CYCLES);
    check_status(STATUS_KEPT);
    check_drift_registers(tables[0], env.frame_first[1]);

    push_hold_frame(2, devices[2], frame_ids[2]);
    wait_vectors(9, 3000);
    wait_frame_timeout(2);
    check_status(STATUS_KEPT | STATUS_PARTIAL);
    check_drift_registers(tables[0], env.frame_first[2]);

    // Released: frame 3 forms its table, and device 3 keeps the held entry
    csr_write(REG_CTRL, CTRL_RUN);
    csr_expect(REG_CTRL, CTRL_RUN);
    push_hold_frame(3, devices[3], frame_ids[3]);
    wait_vectors(12, 3000);
    wait_frame_timeout(3);
    check_status(STATUS_PARTIAL);
    check_drift_registers(tables[0], env.frame_first[3]);

    push_hold_frame(4, devices[4], frame_ids[4]);
    wait_vectors(15, 3000);
    cycles(TABLE_CYCLES);
    check_status(32'h0);
    check_drift_registers(tables[3], env.frame_first[4]);

    push_hold_frame(5, devices[5], frame_ids[5]);
    wait_vectors(17, 3000);
    cycles(TABLE_CYCLES);
    check_status(32'h0);
    check_drift_registers(tables[4], env.frame_first[5]);
    check_counters(0, 0, 0, 0, 0, 0, 17);

    // Stop written with the hold set, while a vector waits. RUN = 1 is
    // refused during the stop and changes neither field.
    env.make_records(seq, 2, tables[4], ids);
    env.push_all_ports(ids, 1'b0, 4);
    hold_vector(seq + 1);
    wait_hold(2000);
    csr_write(REG_CTRL, CTRL_DRIFT_HOLD);
    csr_expect(REG_STATUS, 32'h0);
    csr_write(REG_CTRL, CTRL_RUN, 1'b1);
    csr_expect(REG_CTRL, CTRL_DRIFT_HOLD);
    csr_write(REG_CTRL, 32'h0);
    csr_write(REG_CTRL, CTRL_RUN | CTRL_DRIFT_HOLD, 1'b1);
    csr_expect(REG_CTRL, 32'h0);
    csr_write(REG_CTRL, CTRL_DRIFT_HOLD);
    env.hold_seq = -1;
    wait_vectors(19, 400);
    wait_idle();
    csr_expect(REG_CTRL, CTRL_DRIFT_HOLD);
    head = (seq + 2) % 256;
    csr_expect(REG_HEAD, 32'(head));

    // Hold written alone while idle: no start, and offered traffic waits
    start = (head + 64 + env.random_below(128)) % 256;
    csr_write(REG_START_SEQ, 32'(start));
    env.make_records(start, 2, env.zero_table, ids);
    env.push_all_ports(ids, 1'b0, 4);
    csr_write(REG_CTRL, CTRL_DRIFT_HOLD);
    cycles(50);
    csr_expect(REG_CTRL, CTRL_DRIFT_HOLD);
    csr_expect(REG_STATUS, STATUS_IDLE);
    csr_expect(REG_HEAD, 32'(head));
    foreach (ids[n]) begin
      if (env.rec_sent[ids[n]] != 0) begin
        env.fail("samples taken after a write of the hold alone");
      end
    end

    // Start with the hold set: tables cleared, and the first close held
    start_run(start, CTRL_RUN | CTRL_DRIFT_HOLD);
    csr_expect(REG_CTRL, CTRL_RUN | CTRL_DRIFT_HOLD);
    check_drift_registers(env.zero_table, start);
    wait_vectors(21, 2000);
    seq   = start + 2;
    frame = 6;
    last  = env.zero_table;
    plan_hold_frame(frame, number + frame, seq, 4'hF, last, moved);
    env.push_refs_but_last(frame, HOLD_REF_COUNT);
    env.push_last_ref(frame, HOLD_REF_COUNT);
    wait_ports_empty(TABLE_CYCLES + 200);
    hold_close_cycle = env.last_transfer[0];
    cycles(20);
    check_status(STATUS_KEPT);
    frame++;

    // The write is swept across a close, one clk cycle later in each step.
    // The first sweep clears the hold, the second sets it. Each close must
    // take either the old or the new value whole, the old one while the
    // close comes no later than the write, so the outcome switches once.
    for (int sweep = 0; sweep < 2; sweep++) begin
      value = (sweep == 1);
      for (int step = 0; step < HOLD_STEPS; step++) begin
        csr_write(REG_CTRL, value ? CTRL_RUN : CTRL_RUN | CTRL_DRIFT_HOLD);
        hold_step(frame, number + frame, seq, value ? CTRL_RUN | CTRL_DRIFT_HOLD : CTRL_RUN, step, last, held);
        took_new[step] = (held == value);
        frame++;
      end
      switch_step = -1;
      for (int step = 1; step < HOLD_STEPS; step++) begin
        if (took_new[step] && !took_new[step - 1]) begin
          if (switch_step >= 0) begin
            env.fail($sformatf("sweep %0d switches twice, at steps %0d and %0d", sweep, switch_step, step));
          end
          switch_step = step;
        end else if (!took_new[step] && took_new[step - 1]) begin
          env.fail($sformatf("sweep %0d: step %0d took the old value after step %0d took the new", sweep, step,
                             step - 1));
        end
      end
      if (took_new[0] || !took_new[HOLD_STEPS - 1]) begin
        env.fail($sformatf("bench: sweep %0d did not cross the close (first step %s, last step %s)", sweep,
                           took_new[0] ? "new" : "old", took_new[HOLD_STEPS - 1] ? "new" : "old"));
      end else begin
        env.note($sformatf("sweep %0d %s the hold: the close takes the old value up to step %0d of %0d", sweep,
                           value ? "sets" : "clears", switch_step - 1, HOLD_STEPS));
      end

      // Setting and clearing act at the same point
      if (sweep == 0) begin
        first_switch = switch_step;
      end else if (switch_step != first_switch) begin
        env.fail($sformatf("the hold is cleared from step %0d of its sweep but set from step %0d", first_switch,
                           switch_step));
      end
    end

    // One more frame shows the last table, and its close is held
    plan_hold_frame(frame % MAX_FRAMES, number + frame, seq, 4'hF, last, moved);
    while (env.cycle < hold_close_cycle + TABLE_CYCLES) begin
      cycles(1);
    end
    env.push_refs_but_last(frame % MAX_FRAMES, HOLD_REF_COUNT);
    env.push_last_ref(frame % MAX_FRAMES, HOLD_REF_COUNT);
    wait_ports_empty(TABLE_CYCLES + 200);
    cycles(20);
    check_status(STATUS_KEPT);
    check_drift_registers(last, seq);
    check_counters(0, 0, 0, 0, 0, 0, 21);

    // rst_n clears the hold
    csr_expect(REG_CTRL, CTRL_RUN | CTRL_DRIFT_HOLD);
    assert_clk_reset();
    cycles(10);
    release_clk_reset();
    cfg_cycles(6);
    csr_expect(REG_CTRL, 32'h0);
    csr_expect(REG_STATUS, STATUS_IDLE);
    csr_expect(REG_ID, ID_VALUE);
    finish_run();
  endtask

  // ==========================================================================
  // Run: cfg_rst_n alone
  // ==========================================================================

  // Starts an access and resets the cfg_clk domain under it
  task automatic interrupted_access(input bit write, input logic [7:0] address,
                                    input logic [31:0] data, input int delay,
                                    output bit acknowledged);
    if ($realtime != csr_end_time) begin
      @(posedge cfg_clk);
      #1;
    end
    csr_req   = 1'b1;
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = data;
    csr_busy  = 1'b1;
    acknowledged = 1'b0;

    // The request is dropped at its acknowledge, so that no second access starts
    for (int n = 0; n < delay; n++) begin
      @(posedge cfg_clk);
      if (csr_ack && !acknowledged) begin
        acknowledged = 1'b1;
        #1;
        csr_req = 1'b0;
      end
    end
    #5;
    cfg_rst_n = 1'b0;
    #1;
    csr_busy  = 1'b0;

    // Requests are ignored in reset
    csr_req   = !acknowledged;
    cfg_cycles(3);
    csr_req   = 1'b0;
    cfg_cycles(1);
    #3;
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #1;
    csr_end_time = $realtime;
  endtask

  task automatic run_cfg_reset();
    int          ids[$];
    int          start;
    int          address;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] word;
    logic [31:0] next_word;
    logic [31:0] pointer;
    bit          acknowledged;
    logic [31:0] data;
    bit          error;
    int          done;
    power_on();
    load_calibration();
    load_steps();

    // Calibration writes cut by cfg_rst_n at each point of the access
    done = 0;
    for (int delay = 0; delay < 12; delay++) begin
      address  = 64 * env.random_below(4) + env.random_below(47);
      old_word = env.cal_image[address];
      new_word = ~old_word;
      csr_write(REG_CAL_ADDR, 32'(address));
      interrupted_access(1'b1, REG_CAL_DATA, new_word, delay, acknowledged);
      csr_access(1'b0, REG_CAL_ADDR, '0, pointer, error, 1'b1);
      if (error) begin
        env.fail("first access after cfg_rst_n ended with csr_err");
      end
      csr_write(REG_CAL_ADDR, 32'(address));
      csr_read(REG_CAL_DATA, word);
      csr_read(REG_CAL_DATA, next_word);
      if (next_word != env.cal_image[address + 1]) begin
        env.fail($sformatf("write of %h cut after %0d cycles also wrote %h at %h (was %h)", address, delay, next_word,
                           address + 1, env.cal_image[address + 1]));
        env.cal_image[address + 1] = next_word;
      end
      if (word == new_word && pointer == 32'((address + 1) % 256)) begin
        done++;
      end else if (acknowledged || word != old_word || pointer != 32'(address)) begin
        env.fail($sformatf("cut write of %h: word %h (old %h new %h), CAL_ADDR %h", address, word,
                           old_word, new_word, pointer));
      end

      // Later vectors are checked against what the memory holds
      env.cal_image[address] = word;
    end
    env.note($sformatf("%0d of 12 cut calibration writes were done", done));

    // Traffic on while the cfg_clk domain resets
    start = env.random_below(256);
    start_run(start);
    env.make_records(start, 12, env.zero_table, ids);
    env.push_all_ports(ids, 1'b1, 16);
    wait_vectors(2, 2000);
    for (int n = 0; n < 4; n++) begin
      interrupted_access(1'b1, REG_SLOT_TIMEOUT, 32'(1000 + n), 1 + 2 * n, acknowledged);
      csr_access(1'b0, REG_SLOT_TIMEOUT, '0, data, error, 1'b1);
      if (error) begin
        env.fail("first access after cfg_rst_n ended with csr_err");
      end
      if (data != 32'(1000 + n) && data != 32'h4000) begin
        env.fail($sformatf("SLOT_TIMEOUT %h after a cut write", data));
      end
      csr_write(REG_SLOT_TIMEOUT, 32'h4000);
      cycles(100);
    end
    csr_expect(REG_ID, ID_VALUE);
    csr_expect(REG_STATUS, 32'h0);
    wait_vectors(12, 3000);
    check_counters(0, 0, 0, 0, 0, 0, 12);
    finish_run();
  endtask

  // ==========================================================================
  // Run: stop, calibration reload and restart in the same slots
  // ==========================================================================

  task automatic run_stop();
    int          ids[$];
    int          start;
    int          restart;
    int          first;
    logic [31:0] pointer;
    logic [31:0] data;
    power_on();
    load_calibration();
    load_steps();
    csr_write(REG_SLOT_TIMEOUT, 32'h0);
    start = env.random_below(256);
    start_run(start);

    // Calibration is closed while running
    csr_write(REG_CAL_ADDR, 32'h21);
    csr_read(REG_CAL_DATA, data, 1'b1);
    csr_write(REG_CAL_DATA, 32'hDEAD_BEEF, 1'b1);
    csr_write(REG_MOTION_STEP0 + 8'd3, 32'h123, 1'b1);
    csr_expect(REG_MOTION_STEP0 + 8'd3, 32'(env.step_image[3]));
    csr_expect(REG_CAL_ADDR, 32'h21);

    // Six whole detections, then partial arrivals for the next two
    env.make_records(start, 8, env.zero_table, ids);
    env.push_all_ports(ids[0:5], 1'b1, 8);
    for (int c = 0; c < 30; c++) begin
      env.push_sample(0, ids[6], c);
      env.push_sample(1, ids[6], c + 10);
    end
    for (int c = 0; c < 20; c++) begin
      env.push_sample(2, ids[7], c);
    end
    hold_vector(start + 5);
    wait_hold(3000);
    wait_ports_empty(400);
    cycles(20);

    // Stop during the read-out of start+5
    csr_write(REG_CTRL, 32'h0);
    env.seq_record[(start + 6) % 256] = -1;
    env.seq_record[(start + 7) % 256] = -1;
    csr_expect(REG_STATUS, 32'h0);
    csr_write(REG_CTRL, 32'h1, 1'b1);
    csr_read(REG_CAL_DATA, data, 1'b1);
    env.hold_seq = -1;
    wait_vectors(6, 400);
    wait_idle();
    env.expected_seq = -1;
    csr_expect(REG_CTRL, 32'h0);

    // New calibration and steps
    load_calibration();
    load_steps();
    csr_write(REG_CAL_ADDR, 32'h0);
    csr_read(REG_CAL_DATA, data);
    if (data != env.cal_image[0]) begin
      env.fail($sformatf("calibration word 0 reads %h after reload, expected %h", data, env.cal_image[0]));
    end
    csr_expect(REG_CAL_ADDR, 32'h1);

    // Restart in the slots of the partial detections
    restart = start + 6 + 32;
    first = env.vectors_out;
    start_run(restart);
    csr_expect(REG_HEAD, 32'(restart % 256));
    env.make_records(restart, 4, env.zero_table, ids);
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 4; n++) begin
        if (p == 0 && n < 2) begin
          for (int c = 0; c < 48; c++) begin
            if (c == 40) begin
              env.push_gap(0, 200);
            end
            env.push_sample(0, ids[n], c);
          end
        end else begin
          env.push_detection(p, ids[n]);
        end
      end
    end
    wait_vectors(first + 4, 3000);
    check_counters(0, 0, 0, 0, 0, 0, 10);
    close_run();
  endtask

  // ==========================================================================
  // Part: restart after a stop that cut a running slot timer
  // ==========================================================================

  // One stop and restart. The stopped run counts a sample of start+2 with
  // head start empty, so its slot timer runs when the stop comes. The sample
  // is sent delay cycles after a cfg_clk edge at a fixed phase of clk, and
  // the stop is requested stop_edges cfg_clk edges after that edge, so one
  // step of delay moves the stop exactly one cycle against the sample.
  task automatic restart_step(input int start, input int old_timeout, input int new_timeout, input int stop_edges,
                              input int delay, input bit lone, output bit released, output bit early);
    int ids[$];
    int port;
    int chan;
    int id;
    int reference;
    int vectors;
    int beats;
    int restart;
    port = env.random_below(4);
    chan = env.random_below(48);
    csr_write(REG_SLOT_TIMEOUT, 32'(old_timeout));
    start_run(start);
    env.allow_empty = 1'b1;
    vectors = env.vectors_out;
    cfg_edge_at_phase(RESTART_PHASE_LOW, RESTART_PHASE_HIGH);
    reference = env.cycle;
    fork
      begin
        while (env.cycle < reference + delay) begin
          cycles(1);
        end
        env.push_foreign(port, start + 2, chan);
      end
      begin
        repeat (stop_edges) @(posedge cfg_clk);
        #1;
        csr_end_time = $realtime;
        csr_write(REG_CTRL, 32'h0);
      end
    join
    wait_idle();
    env.expected_seq = -1;
    env.allow_empty  = 1'b0;
    released = (env.vectors_out != vectors);
    if (env.trace) begin
      env.note($sformatf("stop %0d edges after the reference, sample %0d cycles after it, head %0d %s", stop_edges,
                         delay, start % 256, released ? "released" : "kept"));
    end

    // Nothing may leave the new run before its own head is released
    csr_write(REG_CNT_TIMEOUT, 32'h0);
    csr_write(REG_CNT_VECTORS, 32'h0);
    csr_write(REG_SLOT_TIMEOUT, 32'(new_timeout));
    restart = start + RESTART_AHEAD;
    beats   = env.beats_out;
    start_run(restart);
    cycles(RESTART_QUIET);
    early = (env.beats_out != beats);
    if (early) begin
      env.fail($sformatf("%0d beats left within %0d cycles of the restart at %0d with nothing sent, %s",
                         env.beats_out - beats, RESTART_QUIET, restart % 256,
                         $sformatf("the last with tuser %h", env.last_beat_user)));

      // The monitor starts again at the new head, so that later steps are judged
      env.beat         = 0;
      env.expected_seq = restart % 256;
    end
    csr_expect(REG_HEAD, 32'(restart % 256));

    // The new head by its own timeout when lone is set, then a whole detection
    vectors = env.vectors_out;
    if (lone) begin
      port = env.random_below(4);
      id   = env.single_record(restart, port, chan);
      env.push_sample(port, id, chan);
      wait_vectors(vectors + 1, new_timeout + 500);
      if (env.first_beat_cycles[$] - env.rec_last[id] < new_timeout) begin
        env.fail($sformatf("vector %0d released %0d cycles after its only sample, SLOT_TIMEOUT %0d", restart % 256,
                           env.first_beat_cycles[$] - env.rec_last[id], new_timeout));
      end
    end
    env.make_records(restart + int'(lone), 1, env.zero_table, ids);
    env.push_all_ports(ids, 1'b0, 0);
    wait_vectors(vectors + 1 + int'(lone), 1000);
    check_counters(-1, -1, -1, -1, -1, int'(lone), 1 + int'(lone));
    stop_run();
    env.expected_seq = -1;
  endtask

  // Eight stops at random points of a 5000-cycle timeout, each restarted
  // with a lower one, whose own timeout then releases the new head. Then the
  // stop is swept in 30 steps across the release of the stopped run's head
  // with SLOT_TIMEOUT = 300 kept, so that some stops come a few cycles
  // before the timer expires.
  task automatic run_restart();
    bit    released [RESTART_SWEEP];
    bit    outcome;
    bit    early;
    string early_steps;
    int    start;
    int    old_timeout;
    int    new_timeout;
    int    stop_edges;
    int    delay;
    int    switch_step;
    power_on();
    load_calibration();
    load_steps();
    for (int step = 0; step < RESTART_COUNT + RESTART_SWEEP; step++) begin
      start = env.random_below(256);
      if (step < RESTART_COUNT) begin
        old_timeout = RESTART_TIMEOUT;
        new_timeout = 128 + env.random_below(373);
        stop_edges  = 273 + env.random_below(510);
        delay       = 0;
      end else begin
        old_timeout = RESTART_SWEEP_TIMEOUT;
        new_timeout = RESTART_SWEEP_TIMEOUT;
        stop_edges  = RESTART_SWEEP_EDGES;
        delay       = RESTART_SWEEP_FIRST + step - RESTART_COUNT;
      end
      restart_step(start, old_timeout, new_timeout, stop_edges, delay, step < RESTART_COUNT, outcome, early);
      if (early) begin
        early_steps = $sformatf("%s %0d", early_steps, step);
      end
      if (step < RESTART_COUNT && outcome) begin
        env.fail($sformatf("stopped run %0d released a vector before its timeout of %0d", step, old_timeout));
      end
      if (step >= RESTART_COUNT) begin
        released[step - RESTART_COUNT] = outcome;
      end
    end

    // Released up to some step and kept from the next, never back
    switch_step = -1;
    for (int n = 1; n < RESTART_SWEEP; n++) begin
      if (released[n] && !released[n - 1]) begin
        env.fail($sformatf("restart sweep step %0d released the stopped head after a step that kept it", n));
      end
      if (!released[n] && released[n - 1]) begin
        switch_step = n;
      end
    end
    if (switch_step < 0) begin
      env.fail("bench: the restart sweep did not cross the release of the stopped head");
    end else begin
      env.note($sformatf("restart sweep: stopped head released up to step %0d, kept from step %0d", switch_step - 1,
                         switch_step));
    end
    check_counters(0, 0, 0, 0, 0, -1, -1);

    // Printed whatever the mismatch count, so that no restart goes unreported
    if (early_steps.len() > 0) begin
      env.note($sformatf("beats before the new head after restarts%s (sweep from restart %0d)", early_steps,
                         RESTART_COUNT));
    end
    close_run();
  endtask

  task automatic run_stop_parts();
    run_stop();
    start_part("restart");
    run_restart();
    print_verdict();
  endtask

  // ==========================================================================
  // Run: window edges, wrap and bad channels
  // ==========================================================================

  task automatic run_window();
    int          ids[$];
    int          start;
    int          head;
    int          held_id;
    int          held_chan;
    int          port0_before;
    int          blocked_from;
    int          total;
    power_on();
    load_calibration();
    load_steps();
    start = 250;
    start_run(start);
    env.make_records(start, 36, env.zero_table, ids);

    // Dist 31 on port 1 at once, dist 32 on port 2 after its first two detections
    env.push_sample(1, ids[31], 0);
    env.push_gap(3, 320);
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 36; n++) begin
        if (p == 2 && n == 2) begin
          env.push_sample(2, ids[32], 5);
        end
        if (p == 1 && n == 31) begin
          for (int c = 1; c < 48; c++) begin
            env.push_sample(1, ids[31], c);
          end
          continue;
        end
        if (p == 2 && n == 32) begin
          for (int c = 0; c < 48; c++) begin
            if (c != 5) begin
              env.push_sample(2, ids[32], c);
            end
          end
          continue;
        end
        env.push_detection(p, ids[n]);
      end
    end

    // Port 2 waits for the window while port 0 flows
    while (env.transfers[2] < 98) begin
      cycles(1);
    end
    cycles(6);
    blocked_from = env.last_transfer[2];
    port0_before = env.transfers[0];
    cycles(40);
    if (env.transfers[3] == 0) begin
      if (env.last_transfer[2] != blocked_from) begin
        env.fail("port 2 went on past a sample 32 ahead of HEAD");
      end
      if (env.transfers[0] - port0_before < 15) begin
        env.fail("port 0 held up by the other port of its lane");
      end
    end else begin
      env.note("head released before the hold could be observed");
    end
    wait_vectors(36, 9000);
    wait_ports_empty(400);
    head = (start + 36) % 256;
    csr_expect(REG_HEAD, 32'(head));

    // Bad channels, with one stale sequence, and a stale sample
    env.push_foreign(0, head, 48);
    env.push_foreign(2, head + 200, 63);
    env.push_foreign(1, head + 128, 3);
    wait_ports_empty(100);
    cycles(20);
    check_counters(2, 1, 0, 0, 0, 0, 36);

    // A sample 127 ahead on port 3 is held while empty heads time out
    held_chan = env.random_below(48);
    held_id   = env.new_record(head + 127, env.zero_table);
    for (int d = 0; d < 4; d++) begin
      for (int c = 0; c < 48; c++) begin
        env.rec_defined[held_id][d][c] = 1'b0;
      end
    end
    env.rec_defined[held_id][3][held_chan] = 1'b1;
    env.rec_flag[held_id]   = 1'b1;
    env.rec_needed[held_id] = 1;
    env.push_sample(3, held_id, held_chan);
    env.allow_empty = 1'b1;
    csr_write(REG_SLOT_TIMEOUT, 32'd8);
    wait_vectors(36 + 128, 128 * 120);
    env.allow_empty = 1'b0;
    csr_write(REG_SLOT_TIMEOUT, 32'h4000);

    // A whole detection in the slot after
    ids.delete();
    ids.push_back(env.new_record(head + 128, env.zero_table));
    env.push_all_ports(ids, 1'b0, 4);
    wait_vectors(36 + 129, 1000);
    total = 36 + 129;
    csr_expect(REG_HEAD, 32'((head + 129) % 256));
    check_counters(2, 1, 0, 0, 0, 128, total);
    finish_run();
  endtask

  // ==========================================================================
  // Run: egress backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int ids[$];
    int start;
    int count;
    int moved;
    int seq;
    int id;
    int total;
    logic [31:0] ones;
    logic [31:0] zeros;
    power_on();
    load_calibration();
    load_steps();
    start = env.random_below(256);
    start_run(start);
    count = 48;
    env.make_records(start, count, env.zero_table, ids);
    env.push_all_ports(ids, 1'b1, 32);
    for (int p = 0; p < 4; p++) begin
      env.port_pause[p] = 5 * p;
    end

    // Random ready, then a long stall that fills the window
    env.ready_percent = 40;
    cycles(1200);
    env.ready_percent = 0;
    cycles(3400);
    moved = env.transfers[0] + env.transfers[1] + env.transfers[2] + env.transfers[3];
    cycles(200);
    if (env.transfers[0] + env.transfers[1] + env.transfers[2] + env.transfers[3] != moved) begin
      env.fail("ingress kept accepting with the window full");
    end
    if (!egr_tvalid) begin
      env.fail("no beat waiting during the stall");
    end
    env.ready_percent = 70;
    cycles(1500);
    env.ready_percent = 100;
    wait_vectors(count, 6000);

    // Two detections with the egress free
    for (int p = 0; p < 4; p++) begin
      env.port_pause[p] = 0;
    end
    env.make_records(start + count, 2, env.zero_table, ids);
    env.push_all_ports(ids, 1'b0, 4);
    wait_vectors(count + 2, 1000);

    // Channel 0 of one device ends each detection, so that its write meets
    // the read of beat 0. Detections go on until every bit of that word has
    // been seen at 0 and at 1.
    seq   = start + count + 2;
    total = count + 2;
    for (int d = 0; d < 4; d++) begin
      ones  = '0;
      zeros = '0;
      for (int n = 0; n < 24 && (ones != '1 || zeros != '1); n++) begin
        id = env.new_record(seq, env.zero_table);
        seq++;
        env.rec_raw[id][d][0]      = env.random_word();
        env.rec_expected[id][d][0] = env.expected_word(d, 0, env.rec_raw[id][d][0], env.rec_doppler[id],
                                                       env.zero_table);
        for (int p = 0; p < 4; p++) begin
          if (p == d) begin
            for (int c = 1; c < 48; c++) begin
              env.push_sample(p, id, c);
            end
            env.push_gap(p, 40);
            env.push_sample(p, id, 0);
          end else begin
            env.push_detection(p, id);
          end
        end
        total++;
        wait_vectors(total, 600);
        ones  = ones | env.rec_expected[id][d][0];
        zeros = zeros | ~env.rec_expected[id][d][0];
      end
      if (ones != '1 || zeros != '1) begin
        env.fail($sformatf("bench: device %0d channel 0 bits not all toggled (%h %h)", d, ones, zeros));
      end
    end
    check_counters(0, 0, 0, 0, 0, 0, total);
    finish_run();
  endtask

  // ==========================================================================
  // Run: register map
  // ==========================================================================

  task automatic run_registers();
    int          ids[$];
    int          start;
    logic [31:0] data;
    logic [31:0] words[3];
    logic [7:0]  unmapped[$];
    power_on();

    // Reset values
    csr_expect(REG_ID, ID_VALUE);
    csr_expect(REG_CTRL, 32'h0);
    csr_expect(REG_STATUS, STATUS_IDLE);
    csr_expect(REG_START_SEQ, 32'h0);
    csr_expect(REG_SLOT_TIMEOUT, 32'h4000);
    csr_expect(REG_REF_COUNT, 32'h8);
    csr_expect(REG_FRAME_TIMEOUT, 32'h1_0000);
    csr_expect(REG_CAL_ADDR, 32'h0);
    csr_expect(REG_HEAD, 32'h0);
    check_counters(0, 0, 0, 0, 0, 0, 0);
    check_drift_registers(env.zero_table, 0);
    for (int t = 0; t < 16; t++) begin
      csr_expect(REG_MOTION_STEP0 + 8'(t), 32'h0);
    end

    // Field widths
    csr_write(REG_START_SEQ, 32'hFFFF_FFFF);
    csr_expect(REG_START_SEQ, 32'hFF);
    csr_write(REG_SLOT_TIMEOUT, 32'hFFFF_FFFF);
    csr_expect(REG_SLOT_TIMEOUT, 32'hF_FFFF);
    csr_write(REG_REF_COUNT, 32'hFFFF_FF5A);
    csr_expect(REG_REF_COUNT, 32'h5A);
    csr_write(REG_FRAME_TIMEOUT, 32'hFFF5_A5A5);
    csr_expect(REG_FRAME_TIMEOUT, 32'h5_A5A5);
    csr_write(REG_CAL_ADDR, 32'hFFFF_FF3C);
    csr_expect(REG_CAL_ADDR, 32'h3C);
    csr_write(REG_CTRL, 32'hFFFF_FFFE);
    csr_expect(REG_CTRL, CTRL_DRIFT_HOLD);
    csr_expect(REG_STATUS, STATUS_IDLE);
    csr_write(REG_CTRL, 32'h0);
    csr_expect(REG_CTRL, 32'h0);
    csr_write(REG_STATUS, 32'hFFFF_FFFF);
    csr_expect(REG_STATUS, STATUS_IDLE);
    for (int t = 0; t < 16; t++) begin
      env.step_image[t] = 12'(env.random_word());
      csr_write(REG_MOTION_STEP0 + 8'(t), {20'hFFFFF, env.step_image[t]});
    end
    for (int t = 0; t < 16; t++) begin
      csr_expect(REG_MOTION_STEP0 + 8'(t), 32'(env.step_image[t]));
    end

    // Read-only and unmapped addresses
    csr_write(REG_ID, 32'h0, 1'b1);
    csr_write(REG_HEAD, 32'h12, 1'b1);
    csr_write(REG_DRIFT0 + 8'd2, 32'h12, 1'b1);
    csr_write(REG_DRIFT_START, 32'h12, 1'b1);
    csr_expect(REG_ID, ID_VALUE);
    csr_expect(REG_HEAD, 32'h0);
    csr_expect(REG_DRIFT0 + 8'd2, 32'h0);
    unmapped = '{8'h0A, 8'h0C, 8'h0F, 8'h17, 8'h1D, 8'h1F, 8'h30, 8'h41, 8'h80, 8'hFF};
    foreach (unmapped[n]) begin
      csr_read(unmapped[n], data, 1'b1);
      csr_write(unmapped[n], 32'h1, 1'b1);
    end
    csr_expect(REG_CTRL, 32'h0);

    // Calibration address wraps after 255
    for (int n = 0; n < 3; n++) begin
      words[n] = env.random_word();
    end
    csr_write(REG_CAL_ADDR, 32'd254);
    for (int n = 0; n < 3; n++) begin
      csr_write(REG_CAL_DATA, words[n]);
    end
    csr_expect(REG_CAL_ADDR, 32'd1);
    csr_write(REG_CAL_ADDR, 32'd254);
    for (int n = 0; n < 3; n++) begin
      csr_expect(REG_CAL_DATA, words[n]);
    end
    csr_expect(REG_CAL_ADDR, 32'd1);

    // Counters from dropped samples and references
    load_calibration();
    load_steps();
    csr_write(REG_REF_COUNT, 32'h0);
    csr_write(REG_SLOT_TIMEOUT, 32'h4000);
    start = env.random_below(256);
    start_run(start);
    csr_expect(REG_HEAD, 32'(start));
    csr_expect(REG_STATUS, 32'h0);
    for (int n = 0; n < 5; n++) begin
      env.push_foreign(n % 4, start + env.random_below(256), 48 + env.random_below(16));
    end
    for (int n = 0; n < 3; n++) begin
      env.push_foreign(1, start + 128 + env.random_below(128), env.random_below(48));
    end
    env.push_item(2, env.random_word(), {8'(env.random_word()), 6'(env.random_word()), 9'(start), 1'b1}, -1, -1);
    env.push_item(3, env.random_word(), {8'(env.random_word()), 6'(env.random_word()), 9'(start), 1'b1}, -1, -1);
    wait_ports_empty(200);
    cycles(20);
    check_counters(5, 3, 0, 0, 2, 0, 0);
    csr_write(REG_CNT_BAD_CHAN, 32'h0);
    check_counters(0, 3, 0, 0, 2, 0, 0);
    csr_write(REG_CNT_STALE, 32'hFFFF_FFFF);
    csr_write(REG_CNT_REF_DROP, 32'h1);
    check_counters(0, 0, 0, 0, 0, 0, 0);

    // Settings closed while running
    csr_write(REG_START_SEQ, 32'h11, 1'b1);
    csr_write(REG_REF_COUNT, 32'h3, 1'b1);
    csr_write(REG_MOTION_STEP0, 32'h7, 1'b1);
    csr_write(REG_CAL_DATA, 32'h7, 1'b1);
    csr_read(REG_CAL_DATA, data, 1'b1);
    csr_expect(REG_START_SEQ, 32'(start));
    csr_expect(REG_REF_COUNT, 32'h0);
    csr_expect(REG_MOTION_STEP0, 32'(env.step_image[0]));
    csr_write(REG_FRAME_TIMEOUT, 32'h777);
    csr_expect(REG_FRAME_TIMEOUT, 32'h777);

    // RUN = 1 while running is accepted and starts nothing
    csr_write(REG_CTRL, CTRL_RUN);
    csr_expect(REG_CTRL, CTRL_RUN);
    csr_expect(REG_STATUS, 32'h0);
    csr_expect(REG_HEAD, 32'(start));
    csr_expect(REG_DRIFT_START, 32'(start));

    // RUN refused while a stop waits for a held vector
    env.make_records(start, 2, env.zero_table, ids);
    env.push_all_ports(ids, 1'b0, 4);
    hold_vector(start + 1);
    wait_hold(2000);

    // RUN = 1 again while the vector waits: no restart, HEAD stays
    csr_write(REG_CTRL, CTRL_RUN);
    csr_expect(REG_HEAD, 32'((start + 1) % 256));
    csr_expect(REG_STATUS, 32'h0);

    csr_write(REG_CTRL, 32'h0);
    csr_expect(REG_STATUS, 32'h0);
    csr_write(REG_CTRL, 32'h1, 1'b1);
    csr_write(REG_START_SEQ, 32'h22, 1'b1);
    env.hold_seq = -1;
    wait_vectors(2, 400);
    wait_idle();
    csr_expect(REG_CTRL, 32'h0);
    csr_expect(REG_HEAD, 32'((start + 2) % 256));
    check_counters(0, 0, 0, 0, 0, 0, 2);
    csr_write(REG_CNT_VECTORS, 32'h0);
    check_counters(0, 0, 0, 0, 0, 0, 0);

    // Restart after the stop
    start = env.random_below(256);
    start_run(start);
    env.make_records(start, 2, env.zero_table, ids);
    env.push_all_ports(ids, 1'b0, 4);
    wait_vectors(4, 1000);

    // Counter stops at its maximum
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 16390; n++) begin
        env.push_foreign(p, env.random_below(256), 48 + env.random_below(16));
      end
    end
    wait_ports_empty(40000);
    cycles(20);
    check_counters(32'hFFFF, 0, 0, 0, 0, 0, 2);
    csr_write(REG_CNT_BAD_CHAN, 32'h0);
    csr_expect(REG_CNT_BAD_CHAN, 32'h0);
    stop_run();
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  function automatic void clear_images();
    for (int d = 0; d < 4; d++) begin
      env.zero_table[d] = '0;
    end
    for (int a = 0; a < 256; a++) begin
      env.cal_image[a] = '0;
    end
    for (int t = 0; t < 16; t++) begin
      env.step_image[t] = '0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      env.ref_first_cycle[f] = -1;
    end
    env.forget_pending();
  endfunction

  task automatic run();
    void'($value$plusargs("test=%s", env.test_name));
    void'($value$plusargs("seed=%d", env.seed));
    env.trace = $test$plusargs("trace");
    env.rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(env.seed) << 17) ^ 64'(env.seed);
    for (int n = 0; n < 8; n++) begin
      void'(env.random_word());
    end
    clear_images();
    $display("run %s seed %0d clk %0.4f ns", env.test_name, env.seed, period_ns);
    case (env.test_name)
      "workload":     run_workload();
      "timeout":      run_timeout_parts();
      "reset":        run_reset();
      "duplicate":    run_duplicate();
      "drift":        run_drift_parts();
      "cfgreset":     run_cfg_reset();
      "stop":         run_stop_parts();
      "window":       run_window();
      "backpressure": run_backpressure();
      "registers":    run_registers();
      "drifthold":    run_drift_hold();
      default: begin
        $display("unknown test %s", env.test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    run();
  end

  // Watchdog
  initial begin
    while ($realtime < watchdog_end) begin
      #(watchdog_end - $realtime);
    end
    env.fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
