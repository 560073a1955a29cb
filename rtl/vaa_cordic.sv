// ============================================================================
// vaa_cordic.sv : iterative vectoring CORDIC, angle of a sum
// ============================================================================

module vaa_cordic #(
  parameter int IN_WIDTH = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                load,
  input  logic [IN_WIDTH-1:0] x_in,
  input  logic [IN_WIDTH-1:0] y_in,
  output logic                busy,
  output logic                done,
  output logic [11:0]         angle
);

  // Input plus sign of the negation plus CORDIC gain
  localparam int WIDTH = IN_WIDTH + 3;

  // Rotation angles, 65536 units a turn
  function automatic logic [15:0] step_angle(input logic [3:0] index);
    case (index)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      4'd13:   step_angle = 16'd1;
      4'd14:   step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  endfunction

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic        [15:0]      z;
  logic        [3:0]       iteration;
  logic                    active;

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active    <= 1'b0;
      done      <= 1'b0;
      iteration <= '0;
    end else begin
      done <= 1'b0;
      if (load && !active) begin
        active    <= 1'b1;
        iteration <= '0;
      end else if (active) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd15) begin
          active <= 1'b0;
          done   <= 1'b1;
        end
      end
    end
  end

  assign busy = active;

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic signed [WIDTH-1:0] x_start;
  logic signed [WIDTH-1:0] y_start;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic        [15:0]      rotation;

  assign x_start   = WIDTH'($signed(x_in));
  assign y_start   = WIDTH'($signed(y_in));
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign rotation  = step_angle(iteration);

  always_ff @(posedge clk) begin
    if (load && !active) begin
      // Left half plane: rotate by half a turn first
      if (x_start < 0) begin
        x <= -x_start;
        y <= -y_start;
        z <= 16'h8000;
      end else begin
        x <= x_start;
        y <= y_start;
        z <= 16'h0000;
      end
    end else if (active) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + rotation;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - rotation;
      end
    end
  end

  // Round to 4096 units a turn: (z + 8) >> 4 carries exactly when z[3] is set
  assign angle = z[15:4] + {11'd0, z[3]};

endmodule
