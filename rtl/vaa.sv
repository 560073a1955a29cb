// ============================================================================
// vaa.sv : virtual-array assembler, top level
// ============================================================================

module vaa
  import vaa_pkg::*;
#(
  parameter int LANES = 2
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Ingress, one port per device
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

  // Egress to the angle engine
  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic [127:0] egr_tdata,
  output logic         egr_tlast,
  output logic [17:0]  egr_tuser,

  // Capture bus feedthrough
  input  logic [143:0] ftin_data,
  output logic [143:0] ftout_data,

  // Register port
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic         csr_err,
  output logic [31:0]  csr_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic clk_rst_n;
  logic cfg_rst_sync_n;
  logic clk_alive_cfg_n;

  vaa_reset_sync u_rst_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (clk_rst_n)
  );

  vaa_reset_sync u_rst_cfg (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // The clk domain's reset as seen by the register port
  vaa_reset_sync u_rst_clk_in_cfg (
    .clk        (cfg_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (clk_alive_cfg_n)
  );

  // --------------------------------------------------------------------------
  // Register file and bridge
  // --------------------------------------------------------------------------

  logic                     run;
  logic                     drift_hold;
  logic                     start;
  logic                     clear;
  logic                     idle;
  logic [7:0]               start_seq;
  logic [19:0]              slot_timeout;
  logic [7:0]               ref_count;
  logic [19:0]              frame_timeout;
  logic [STEPS*12-1:0]      motion_step;
  logic                     cal_en;
  logic                     cal_we;
  logic [7:0]               cal_addr;
  logic [31:0]              cal_wdata;
  logic [31:0]              cal_rdata;
  logic [DRIFT_ENTRIES*12-1:0] drift_cur;
  logic [DRIFT_ENTRIES*12-1:0] drift_prev;
  logic [7:0]               drift_start;
  logic                     set_partial;
  logic                     set_kept;
  logic [7:0]               head;
  logic [3:0]               ev_bad_chan;
  logic [3:0]               ev_stale;
  logic [3:0]               ev_ref_drop;
  logic [2:0]               ev_late;
  logic [2:0]               ev_extra;
  logic                     ev_timeout;
  logic                     ev_vector;
  logic                     quiet;

  vaa_csr u_csr (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_sync_n),
    .clk_alive_cfg_n (clk_alive_cfg_n),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_err         (csr_err),
    .csr_rdata       (csr_rdata),
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .test_en         (scan_en),
    .run             (run),
    .drift_hold      (drift_hold),
    .start           (start),
    .clear           (clear),
    .idle            (idle),
    .quiet           (quiet),
    .start_seq       (start_seq),
    .slot_timeout    (slot_timeout),
    .ref_count       (ref_count),
    .frame_timeout   (frame_timeout),
    .motion_step     (motion_step),
    .cal_en          (cal_en),
    .cal_we          (cal_we),
    .cal_addr        (cal_addr),
    .cal_wdata       (cal_wdata),
    .cal_rdata       (cal_rdata),
    .head            (head),
    .drift_cur       (drift_cur),
    .drift_start     (drift_start),
    .set_partial     (set_partial),
    .set_kept        (set_kept),
    .ev_bad_chan     (ev_bad_chan),
    .ev_stale        (ev_stale),
    .ev_late         (ev_late),
    .ev_extra        (ev_extra),
    .ev_ref_drop     (ev_ref_drop),
    .ev_timeout      (ev_timeout),
    .ev_vector       (ev_vector)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic [3:0]        ing_tvalid;
  logic [3:0]        ing_tready;
  logic [3:0][31:0]  ing_tdata;
  logic [3:0][23:0]  ing_tuser;
  det_t [3:0]        det;
  logic [3:0]        det_valid;
  logic [3:0]        det_take;
  ref_t [3:0]        refs;
  logic [3:0]        ref_valid;
  logic [3:0]        ref_take;
  logic [3:0]        held_ahead;

  assign ing_tvalid = {ing3_tvalid, ing2_tvalid, ing1_tvalid, ing0_tvalid};
  assign ing_tdata  = {ing3_tdata, ing2_tdata, ing1_tdata, ing0_tdata};
  assign ing_tuser  = {ing3_tuser, ing2_tuser, ing1_tuser, ing0_tuser};

  // Ready is forced low as soon as rst_n asserts
  assign ing0_tready = ing_tready[0] & clk_rst_n;
  assign ing1_tready = ing_tready[1] & clk_rst_n;
  assign ing2_tready = ing_tready[2] & clk_rst_n;
  assign ing3_tready = ing_tready[3] & clk_rst_n;

  for (genvar port = 0; port < DEVICES; port++) begin : g_ingress
    vaa_ingress #(.PORT(port)) u_ingress (
      .clk        (clk),
      .rst_n      (clk_rst_n),
      .run        (run),
      .head       (head),
      .s_tvalid   (ing_tvalid[port]),
      .s_tready   (ing_tready[port]),
      .s_tdata    (ing_tdata[port]),
      .s_tuser    (ing_tuser[port]),
      .det_valid  (det_valid[port]),
      .det        (det[port]),
      .det_take   (det_take[port]),
      .ref_valid  (ref_valid[port]),
      .ref_sample (refs[port]),
      .ref_take   (ref_take[port]),
      .held_ahead (held_ahead[port]),
      .drop_chan  (ev_bad_chan[port]),
      .drop_stale (ev_stale[port])
    );
  end

  // --------------------------------------------------------------------------
  // Drift estimator
  // --------------------------------------------------------------------------

  logic drift_busy;

  vaa_drift u_drift (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_en       (scan_en),
    .run           (run),
    .drift_hold    (drift_hold),
    .start         (start),
    .clear         (clear),
    .start_seq     (start_seq),
    .ref_count     (ref_count),
    .frame_timeout (frame_timeout),
    .ref_valid     (ref_valid),
    .ref_sample    (refs),
    .ref_take      (ref_take),
    .ref_drop      (ev_ref_drop),
    .drift_cur     (drift_cur),
    .drift_prev    (drift_prev),
    .drift_start   (drift_start),
    .set_partial   (set_partial),
    .set_kept      (set_kept),
    .busy          (drift_busy)
  );

  // --------------------------------------------------------------------------
  // Lanes: device d is served by lane d mod LANES
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       lane_in_valid;
  det_t [LANES-1:0]       lane_in;
  logic [LANES-1:0][3:0]  lane_take;
  logic [LANES-1:0][31:0] lane_cal_word;
  logic [LANES-1:0]       lane_out_valid;
  wr_t  [LANES-1:0]       lane_out;
  logic [LANES-1:0]       lane_busy;

  always_comb begin
    det_take = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      det_take = det_take | lane_take[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] port_mask;

    for (genvar port = 0; port < DEVICES; port++) begin : g_mask
      assign port_mask[port] = ((port % LANES) == lane);
    end

    vaa_lane_arb u_arb (
      .clk         (clk),
      .rst_n       (clk_rst_n),
      .req         (det_valid & port_mask),
      .det         (det),
      .take        (lane_take[lane]),
      .grant_valid (lane_in_valid[lane]),
      .grant       (lane_in[lane])
    );

    vaa_cal_mem u_cal (
      .clk       (clk),
      .rst_n     (clk_rst_n),
      .lane_en   (lane_in_valid[lane]),
      .lane_addr ({lane_in[lane].dev, lane_in[lane].chan}),
      .cal_en    (cal_en),
      .cal_we    (cal_we),
      .cal_addr  (cal_addr),
      .cal_wdata (cal_wdata),
      .rdata     (lane_cal_word[lane])
    );

    vaa_lane u_lane (
      .clk         (clk),
      .rst_n       (clk_rst_n),
      .test_en     (scan_en),
      .in_valid    (lane_in_valid[lane]),
      .in_det      (lane_in[lane]),
      .cal_word    (lane_cal_word[lane]),
      .motion_step (motion_step),
      .drift_cur   (drift_cur),
      .drift_prev  (drift_prev),
      .drift_start (drift_start),
      .out_valid   (lane_out_valid[lane]),
      .out_wr      (lane_out[lane]),
      .busy        (lane_busy[lane])
    );
  end

  // Calibration reads for the register port come from lane 0's copy
  assign cal_rdata = lane_cal_word[0];

  // --------------------------------------------------------------------------
  // Completion tracker
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]      bank_wr_en;
  logic [BANKS-1:0]      bank_rd_en;
  logic [8:0]            rd_addr;
  logic                  rd_issue;
  beat_t                 rd_beat;
  logic                  can_issue;
  logic [LANES-1:0]      lane_late;
  logic [LANES-1:0]      lane_extra;
  logic                  tracker_busy;

  vaa_tracker #(.LANES(LANES)) u_tracker (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .test_en      (scan_en),
    .run          (run),
    .start        (start),
    .clear        (clear),
    .start_seq    (start_seq),
    .slot_timeout (slot_timeout),
    .wr_valid     (lane_out_valid),
    .wr           (lane_out),
    .held_ahead   (held_ahead),
    .bank_wr_en   (bank_wr_en),
    .bank_rd_en   (bank_rd_en),
    .rd_addr      (rd_addr),
    .rd_issue     (rd_issue),
    .rd_beat      (rd_beat),
    .can_issue    (can_issue),
    .head         (head),
    .ev_late      (lane_late),
    .ev_extra     (lane_extra),
    .ev_timeout   (ev_timeout),
    .ev_vector    (ev_vector),
    .busy         (tracker_busy)
  );

  always_comb begin
    ev_late  = '0;
    ev_extra = '0;
    ev_late[LANES-1:0]  = lane_late;
    ev_extra[LANES-1:0] = lane_extra;
  end

  // --------------------------------------------------------------------------
  // Reorder buffer: bank 3d+s belongs to device d and is written by its lane
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][31:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int LANE = (bank / 3) % LANES;

    vaa_rob_bank u_bank (
      .clk     (clk),
      .rst_n   (clk_rst_n),
      .wr_en   (bank_wr_en[bank]),
      .wr_addr ({lane_out[LANE].seq[4:0], lane_out[LANE].row}),
      .wr_data (lane_out[LANE].word),
      .rd_en   (bank_rd_en[bank]),
      .rd_addr (rd_addr),
      .rdata   (bank_rdata[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  logic egr_valid_int;
  logic egress_busy;

  vaa_egress u_egress (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .bank_rdata (bank_rdata),
    .rd_issue   (rd_issue),
    .rd_beat    (rd_beat),
    .can_issue  (can_issue),
    .egr_tvalid (egr_valid_int),
    .egr_tready (egr_tready),
    .egr_tdata  (egr_tdata),
    .egr_tlast  (egr_tlast),
    .egr_tuser  (egr_tuser),
    .busy       (egress_busy)
  );

  // Valid is forced low as soon as rst_n asserts
  assign egr_tvalid = egr_valid_int & clk_rst_n;

  // The stop sequence waits for every unit to drain
  assign quiet = ~(|lane_busy) & ~tracker_busy & ~egress_busy & ~drift_busy;

  // --------------------------------------------------------------------------
  // Feedthrough
  // --------------------------------------------------------------------------

  vaa_feedthrough u_feedthrough (
    .clk        (clk),
    .ftin_data  (ftin_data),
    .ftout_data (ftout_data)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
