// ============================================================================
// vaa_egress.sv : beat assembly and four-entry egress buffer
// ============================================================================

module vaa_egress
  import vaa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BANKS-1:0][31:0] bank_rdata,
  input  logic                   rd_issue,
  input  beat_t                  rd_beat,
  output logic                   can_issue,
  output logic                   egr_tvalid,
  input  logic                   egr_tready,
  output logic [127:0]           egr_tdata,
  output logic                   egr_tlast,
  output logic [17:0]            egr_tuser,
  output logic                   busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic         last;
    logic [17:0]  user;
    logic [127:0] data;
  } entry_t;

  // ==========================================================================
  // Beat descriptions in step with the read-data registers
  // ==========================================================================

  logic  issued_valid;
  logic  loaded_valid;
  beat_t issued_beat;
  beat_t loaded_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      loaded_valid <= 1'b0;
    end else begin
      issued_valid <= rd_issue;
      loaded_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      issued_beat <= rd_beat;
    end
    if (issued_valid) begin
      loaded_beat <= issued_beat;
    end
  end

  // Arriving beat
  entry_t arriving;

  always_comb begin
    for (int device = 0; device < DEVICES; device++) begin
      arriving.data[32*device +: 32] = bank_rdata[3*device + int'(loaded_beat.bank_sel)];
    end
    arriving.last = loaded_beat.last;
    arriving.user = {loaded_beat.incomplete, loaded_beat.seq, loaded_beat.doppler};
  end

  // ==========================================================================
  // Output buffer with bypass
  // ==========================================================================

  entry_t     entries [DEPTH];
  logic [1:0] read_ptr;
  logic [1:0] write_ptr;
  logic [2:0] occupancy;
  logic       buffered;
  logic       push;
  logic       pop;
  entry_t     present;

  assign buffered = (occupancy != 3'd0);

  // An empty buffer passes the arriving beat straight to the outputs
  assign present    = buffered ? entries[read_ptr] : arriving;
  assign egr_tvalid = buffered | loaded_valid;
  assign egr_tdata  = present.data;
  // Last is a control output, so it reads 0 rather than unknown while idle
  assign egr_tlast  = present.last & egr_tvalid;
  assign egr_tuser  = present.user;

  assign pop  = buffered & egr_tready;
  assign push = loaded_valid & ~(~buffered & egr_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      occupancy <= '0;
    end else begin
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      occupancy <= occupancy + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= arriving;
    end
  end

  // Room for every beat already issued, counted from registers only
  assign can_issue = ({1'b0, occupancy} + {3'd0, issued_valid} + {3'd0, loaded_valid}) < 4'(DEPTH);
  assign busy      = issued_valid | loaded_valid | buffered;

endmodule
