// ----------------------------------------------------------------------------
// duc_cordic.sv  -  pipelined 16-iteration CORDIC rotator
// ----------------------------------------------------------------------------

module duc_cordic (
  input  logic        clk,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [17:0] in_angle,
  output logic [19:0] out_x,
  output logic [19:0] out_y
);

  localparam int STAGES = 16;

  function automatic int arctangent(input int iteration);
    case (iteration)
      0:       return 32768;
      1:       return 19344;
      2:       return 10221;
      3:       return 5188;
      4:       return 2604;
      5:       return 1303;
      6:       return 652;
      7:       return 326;
      8:       return 163;
      9:       return 81;
      10:      return 41;
      11:      return 20;
      12:      return 10;
      13:      return 5;
      14:      return 3;
      default: return 1;
    endcase
  endfunction

  // Bits that hold the residual angle ahead of each iteration. The bounds
  // were found over every start angle.
  function automatic int angle_width(input int iteration);
    case (iteration)
      0, 1, 2: return 16;
      3:       return 15;
      4:       return 14;
      5:       return 13;
      6:       return 12;
      7:       return 11;
      8:       return 10;
      9:       return 9;
      10:      return 8;
      11:      return 7;
      12:      return 6;
      13:      return 5;
      14:      return 4;
      default: return 3;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Quadrant and pre-rotation
  // --------------------------------------------------------------------------

  logic [1:0]         quadrant;
  logic signed [16:0] rotated_x;
  logic signed [16:0] rotated_y;
  logic signed [16:0] wide_i;
  logic signed [16:0] wide_q;

  // q = ((t + 2^15) >> 16) mod 4 is the top two bits plus bit 15, and
  // z = t - q * 2^16 is then the low 16 bits read as a signed number.
  assign quadrant = in_angle[17:16] + 2'(in_angle[15]);
  assign wide_i   = 17'(signed'(in_i));
  assign wide_q   = 17'(signed'(in_q));

  always_comb begin
    case (quadrant)
      2'd0: begin
        rotated_x = wide_i;
        rotated_y = wide_q;
      end
      2'd1: begin
        rotated_x = -wide_q;
        rotated_y = wide_i;
      end
      2'd2: begin
        rotated_x = -wide_i;
        rotated_y = -wide_q;
      end
      default: begin
        rotated_x = wide_q;
        rotated_y = -wide_i;
      end
    endcase
  end

  logic signed [19:0] x_q [STAGES+1];
  logic signed [19:0] y_q [STAGES+1];
  logic signed [15:0] z_q [STAGES];

  logic signed [15:0] z_start;

  always_ff @(posedge clk) begin
    x_q[0]  <= 20'(rotated_x) <<< 2;
    y_q[0]  <= 20'(rotated_y) <<< 2;
    z_start <= signed'(in_angle[15:0]);
  end

  assign z_q[0] = z_start;

  // --------------------------------------------------------------------------
  // Iterations, one per stage
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic turn;

    assign turn = ~z_q[s][15];

    always_ff @(posedge clk) begin
      x_q[s+1] <= turn ? x_q[s] - (y_q[s] >>> s) : x_q[s] + (y_q[s] >>> s);
      y_q[s+1] <= turn ? y_q[s] + (x_q[s] >>> s) : y_q[s] - (x_q[s] >>> s);
    end

    // The residual angle is kept only in the bits that its bound needs.
    if (s < STAGES - 1) begin : g_angle
      localparam int WIDTH = angle_width(s + 1);

      logic signed [15:0]      z_next;
      logic signed [WIDTH-1:0] z_kept;

      // A[0] = 2^15 wraps to -2^15 in 16 bits. The sum is the same modulo
      // 2^16 and its true value fits, so the wrap is harmless.
      assign z_next = turn ? z_q[s] - 16'(arctangent(s)) : z_q[s] + 16'(arctangent(s));

      always_ff @(posedge clk) begin
        z_kept <= z_next[WIDTH-1:0];
      end

      assign z_q[s+1] = 16'(z_kept);
    end
  end

  assign out_x = x_q[STAGES];
  assign out_y = y_q[STAGES];

endmodule
