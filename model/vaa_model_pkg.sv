// ============================================================================
// vaa_model_pkg.sv : bit-exact reference arithmetic of the assembler
// ============================================================================

package vaa_model_pkg;

  localparam int     SINE_SCALE = 2047;
  localparam int     TURN       = 4096;
  localparam longint ACC_MAX    = 8388607;
  localparam longint ACC_MIN    = -8388608;

  typedef logic [11:0] table_t [4];

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------

  // Round to nearest, halves away from zero
  function automatic longint round_away(real value);
    if (value >= 0.0) begin
      return longint'($floor(value + 0.5));
    end
    return -longint'($floor(-value + 0.5));
  endfunction

  function automatic longint saturate(longint value, longint low, longint high);
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic int sat16(longint value);
    return int'(saturate(value, -32768, 32767));
  endfunction

  // --------------------------------------------------------------------------
  // Sine table and quadrant mapping
  // --------------------------------------------------------------------------

  function automatic int sine_entry(int index);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(index) / real'(TURN);
    return int'(round_away(real'(SINE_SCALE) * $sin(angle)));
  endfunction

  function automatic void sine_cosine(input logic [11:0] theta, output int sine, output int cosine);
    int quadrant;
    int offset;
    int low;
    int high;
    quadrant = int'(theta[11:10]);
    offset   = int'(theta[9:0]);
    low      = sine_entry(offset);
    high     = sine_entry(1024 - offset);
    case (quadrant)
      0: begin
        sine   = low;
        cosine = high;
      end
      1: begin
        sine   = high;
        cosine = -low;
      end
      2: begin
        sine   = -low;
        cosine = -high;
      end
      default: begin
        sine   = -high;
        cosine = low;
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Sample correction
  // --------------------------------------------------------------------------

  function automatic logic [11:0] correction_phase(logic [31:0] cal_word, logic [11:0] step,
                                                   logic [11:0] drift, logic [8:0] doppler);
    longint doppler_value;
    longint sum;
    doppler_value = longint'($signed(doppler));
    sum = longint'(cal_word[11:0]) + longint'(drift) + doppler_value * longint'(step);
    return sum[11:0];
  endfunction

  // Returns {oQ, oI} for a raw sample {Q, I}
  function automatic logic [31:0] correct(logic [31:0] sample, logic [31:0] cal_word,
                                          logic [11:0] step, logic [11:0] drift,
                                          logic [8:0] doppler);
    longint in_i;
    longint in_q;
    longint gain;
    longint rot_i;
    longint rot_q;
    int     sine;
    int     cosine;
    int     out_i;
    int     out_q;
    logic [11:0] theta;

    theta = correction_phase(cal_word, step, drift, doppler);
    sine_cosine(theta, sine, cosine);

    in_i = longint'($signed(sample[15:0]));
    in_q = longint'($signed(sample[31:16]));
    gain = longint'(cal_word[23:12]);

    rot_i = (in_i * cosine - in_q * sine + 1024) >>> 11;
    rot_q = (in_i * sine + in_q * cosine + 1024) >>> 11;

    out_i = sat16((rot_i * gain + 1024) >>> 11);
    out_q = sat16((rot_q * gain + 1024) >>> 11);
    return {out_q[15:0], out_i[15:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Drift accumulation and angle
  // --------------------------------------------------------------------------

  function automatic int accumulate(int sum, int component);
    return int'(saturate(longint'(sum) + longint'(component), ACC_MIN, ACC_MAX));
  endfunction

  function automatic int atan_entry(int index);
    real value;
    value = 65536.0 * $atan(1.0 / real'(longint'(1) << index)) / (2.0 * 3.14159265358979323846);
    return int'(round_away(value));
  endfunction

  // Vectoring CORDIC in 1/65536 turn, returned in 1/4096 turn
  function automatic logic [11:0] angle(int sum_x, int sum_y);
    longint x;
    longint y;
    longint next_x;
    longint next_y;
    int     z;
    int     rounded;

    if (sum_x < 0) begin
      x = -longint'(sum_x);
      y = -longint'(sum_y);
      z = 32768;
    end else begin
      x = longint'(sum_x);
      y = longint'(sum_y);
      z = 0;
    end

    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z      = (z + atan_entry(i)) & 32'hFFFF;
      end else begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z      = (z - atan_entry(i)) & 32'hFFFF;
      end
      x = next_x;
      y = next_y;
    end

    rounded = ((z + 8) >> 4) & 32'hFFF;
    return rounded[11:0];
  endfunction

  // --------------------------------------------------------------------------
  // Drift table at the close of a frame
  // --------------------------------------------------------------------------

  function automatic table_t form_table(table_t last, logic [3:0] complete,
                                        logic [11:0] angles [4]);
    table_t next;
    next = last;
    if (!complete[0]) begin
      return next;
    end
    next[0] = 12'd0;
    for (int d = 1; d < 4; d++) begin
      if (complete[d]) begin
        next[d] = angles[0] - angles[d];
      end
    end
    return next;
  endfunction

endpackage
