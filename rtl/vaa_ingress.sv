// ============================================================================
// vaa_ingress.sv : two-entry ingress buffer and window check
// ============================================================================

module vaa_ingress
  import vaa_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [7:0]  head,

  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [31:0] s_tdata,
  input  logic [23:0] s_tuser,

  output logic        det_valid,
  output det_t        det,
  input  logic        det_take,
  output logic        ref_valid,
  output ref_t        ref_sample,
  input  logic        ref_take,

  output logic        held_ahead,
  output logic        drop_chan,
  output logic        drop_stale
);

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  logic [1:0]  count;
  logic        write_ptr;
  logic        read_ptr;
  logic [31:0] data_mem [2];
  logic [23:0] user_mem [2];
  logic        push;
  logic        pop;

  // Both terms are register outputs, so ready never glitches
  assign s_tready = run & ~count[1];

  assign push = s_tvalid & s_tready;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      count     <= '0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
    end else begin
      count     <= count + 2'(push) - 2'(pop);
      write_ptr <= write_ptr ^ push;
      read_ptr  <= read_ptr ^ pop;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      data_mem[write_ptr] <= s_tdata;
      user_mem[write_ptr] <= s_tuser;
    end
  end

  // --------------------------------------------------------------------------
  // Head entry decode
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [31:0] head_data;
  logic [23:0] head_user;
  logic        is_ref;
  logic        bad_chan;
  logic [7:0]  distance;
  logic        in_window;
  logic        stale;

  assign head_valid = run & (count != 2'd0);
  assign head_data  = data_mem[read_ptr];
  assign head_user  = user_mem[read_ptr];

  assign is_ref    = head_user[0];
  assign bad_chan  = head_user[15:10] > 6'd47;
  assign distance  = head_user[23:16] - head;
  assign in_window = distance[7:5] == 3'd0;
  assign stale     = distance[7];

  // Outcome
  assign ref_valid  = head_valid & is_ref;
  assign det_valid  = head_valid & ~is_ref & ~bad_chan & in_window;
  assign held_ahead = head_valid & ~is_ref & ~bad_chan & ~in_window & ~stale;
  assign drop_chan  = head_valid & ~is_ref & bad_chan;
  assign drop_stale = head_valid & ~is_ref & ~bad_chan & stale;

  assign pop = (ref_valid & ref_take) | (det_valid & det_take) | drop_chan | drop_stale;

  // Sample fields
  assign det.dev     = 2'(PORT);
  assign det.seq     = head_user[23:16];
  assign det.chan    = head_user[15:10];
  assign det.doppler = head_user[9:1];
  assign det.q       = head_data[31:16];
  assign det.i       = head_data[15:0];

  assign ref_sample.rx    = head_user[11:10];
  assign ref_sample.frame = head_user[23:16];
  assign ref_sample.first = head_user[8:1];
  assign ref_sample.q     = head_data[31:16];
  assign ref_sample.i     = head_data[15:0];

endmodule
