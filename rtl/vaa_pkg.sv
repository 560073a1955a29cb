// ============================================================================
// vaa_pkg.sv : shared types and sizes of the assembler
// ============================================================================

package vaa_pkg;

  // Sizes
  localparam int DEVICES       = 4;
  localparam int CHANNELS      = 48;
  localparam int SLOTS         = 32;
  localparam int BANKS         = 12;
  localparam int STEPS         = 16;
  localparam int DRIFT_ENTRIES = 4;

  // Detection sample from an ingress buffer to a lane
  typedef struct packed {
    logic [1:0]  dev;
    logic [7:0]  seq;
    logic [5:0]  chan;
    logic [8:0]  doppler;
    logic [15:0] q;
    logic [15:0] i;
  } det_t;

  // Reference sample from an ingress buffer to the drift estimator
  typedef struct packed {
    logic [1:0]  rx;
    logic [7:0]  frame;
    logic [7:0]  first;
    logic [15:0] q;
    logic [15:0] i;
  } ref_t;

  // Corrected sample at the write stage; row = chan div 3, bank_sel = chan mod 3
  typedef struct packed {
    logic [1:0]  dev;
    logic [7:0]  seq;
    logic [1:0]  bank_sel;
    logic [3:0]  row;
    logic [8:0]  doppler;
    logic [31:0] word;
  } wr_t;

  // Beat description travelling with a read of the reorder buffer
  typedef struct packed {
    logic [1:0]  bank_sel;
    logic        last;
    logic        incomplete;
    logic [7:0]  seq;
    logic [8:0]  doppler;
  } beat_t;

endpackage
