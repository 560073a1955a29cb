// ============================================================================
// vaa_csr.sv : register file with its clock-domain bridge
// ============================================================================

module vaa_csr
  import vaa_pkg::*;
(
  // Register port, cfg_clk domain
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,
  input  logic                        clk_alive_cfg_n,
  input  logic                        csr_req,
  input  logic                        csr_we,
  input  logic [7:0]                  csr_addr,
  input  logic [31:0]                 csr_wdata,
  output logic                        csr_ack,
  output logic                        csr_err,
  output logic [31:0]                 csr_rdata,

  // clk domain
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,
  output logic                        run,
  output logic                        drift_hold,
  output logic                        start,
  output logic                        clear,
  output logic                        idle,
  input  logic                        quiet,
  output logic [7:0]                  start_seq,
  output logic [19:0]                 slot_timeout,
  output logic [7:0]                  ref_count,
  output logic [19:0]                 frame_timeout,
  output logic [STEPS*12-1:0]         motion_step,
  output logic                        cal_en,
  output logic                        cal_we,
  output logic [7:0]                  cal_addr,
  output logic [31:0]                 cal_wdata,
  input  logic [31:0]                 cal_rdata,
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

  logic        bridge_req;
  logic        bridge_we;
  logic [7:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_err;
  logic [31:0] bridge_rdata;

  vaa_csr_bridge u_bridge (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .clk_alive_cfg_n (clk_alive_cfg_n),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_err         (csr_err),
    .csr_rdata       (csr_rdata),
    .bridge_req      (bridge_req),
    .bridge_we       (bridge_we),
    .bridge_addr     (bridge_addr),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack      (bridge_ack),
    .bridge_err      (bridge_err),
    .bridge_rdata    (bridge_rdata)
  );

  vaa_regfile u_regfile (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .bridge_req    (bridge_req),
    .bridge_we     (bridge_we),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_err    (bridge_err),
    .bridge_rdata  (bridge_rdata),
    .run           (run),
    .drift_hold    (drift_hold),
    .start         (start),
    .clear         (clear),
    .idle          (idle),
    .quiet         (quiet),
    .start_seq     (start_seq),
    .slot_timeout  (slot_timeout),
    .ref_count     (ref_count),
    .frame_timeout (frame_timeout),
    .motion_step   (motion_step),
    .cal_en        (cal_en),
    .cal_we        (cal_we),
    .cal_addr      (cal_addr),
    .cal_wdata     (cal_wdata),
    .cal_rdata     (cal_rdata),
    .head          (head),
    .drift_cur     (drift_cur),
    .drift_start   (drift_start),
    .set_partial   (set_partial),
    .set_kept      (set_kept),
    .ev_bad_chan   (ev_bad_chan),
    .ev_stale      (ev_stale),
    .ev_late       (ev_late),
    .ev_extra      (ev_extra),
    .ev_ref_drop   (ev_ref_drop),
    .ev_timeout    (ev_timeout),
    .ev_vector     (ev_vector)
  );

endmodule
