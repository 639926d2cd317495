// ----------------------------------------------------------------------------
// duc_combiner.sv  -  antenna sums, CORDIC gain and output register
// ----------------------------------------------------------------------------

module duc_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             running,

  input  logic             in_valid,
  input  logic [1:0]       in_antenna,
  input  logic [1:0][19:0] in_x,
  input  logic [1:0][19:0] in_y,
  input  logic             in_symbol_start,
  input  logic             in_restart,

  output logic [127:0]     ant_data,
  output logic             ant_valid,
  output logic             ant_mark,
  output logic [3:0]       ant_saturated
);

  localparam int LAST_ANTENNA = 3;

  // 19898 / 2^17 scales out the CORDIC gain, in signed-digit form
  function automatic logic signed [35:0] scale(input logic signed [20:0] sum);
    logic signed [35:0] s;
    s = 36'(sum);
    return (s <<< 14) + (s <<< 12) - (s <<< 9) - (s <<< 6) - (s <<< 3) + (s <<< 1);
  endfunction

  function automatic logic signed [18:0] round17(input logic signed [35:0] product);
    return 19'((product + 36'sd65536) >>> 17);
  endfunction

  function automatic logic [15:0] sat16(input logic signed [18:0] rounded);
    if (rounded > 19'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // True where sat16 clips: a value fits in 16 bits exactly when bits 18 to
  // 15 all copy the sign
  function automatic logic clips16(input logic signed [18:0] rounded);
    return (rounded[18:15] != 4'b0000) && (rounded[18:15] != 4'b1111);
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: carrier sum, gain and rounding
  // --------------------------------------------------------------------------

  logic               scaled_valid;
  logic               scaled_last;
  logic               scaled_mark;
  logic               scaled_start;
  logic signed [18:0] scaled_x;
  logic signed [18:0] scaled_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_last  <= (in_antenna == 2'(LAST_ANTENNA));
    scaled_mark  <= in_symbol_start & (in_antenna == 2'd0);
    scaled_start <= in_restart & (in_antenna == 2'd0);
    scaled_x     <= round17(scale(21'(signed'(in_x[0])) + 21'(signed'(in_x[1]))));
    scaled_y     <= round17(scale(21'(signed'(in_y[0])) + 21'(signed'(in_y[1]))));
  end

  // --------------------------------------------------------------------------
  // Stage 2: saturate and collect the four antennas
  // --------------------------------------------------------------------------

  logic [31:0] sample;
  logic        fire;
  logic        enabled;

  assign sample = {sat16(scaled_x), sat16(scaled_y)};

  // The mixer sends a window of eight elements in consecutive cycles:
  // antenna 0 y0, antenna 0 y1, antenna 1 y0 and so on. The last six
  // samples therefore sit at fixed places when antenna 3 comes, and the
  // output takes every other one of them.
  logic [5:0][31:0] recent;
  logic [5:0]       recent_mark;

  // Whether the I or the Q part of each sample was clipped, beside it
  logic             sample_clipped;
  logic [5:0]       recent_clipped;

  assign sample_clipped = clips16(scaled_x) | clips16(scaled_y);

  always_ff @(posedge clk) begin
    recent         <= {recent[4:0], sample};
    recent_mark    <= {recent_mark[4:0], scaled_valid & scaled_mark};
    recent_clipped <= {recent_clipped[4:0], sample_clipped};
  end

  // Outputs start with the window of carrier 0's restart element and stop
  // while the block is not running.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else if (!running) begin
      enabled <= 1'b0;
    end else if (scaled_valid & scaled_start) begin
      enabled <= 1'b1;
    end
  end

  assign fire = scaled_valid & scaled_last & enabled & running;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ant_valid     <= 1'b0;
      ant_mark      <= 1'b0;
      ant_data      <= '0;
      ant_saturated <= '0;
    end else begin
      ant_valid     <= fire;
      ant_mark      <= fire & recent_mark[5];
      ant_data      <= fire ? {sample, recent[1], recent[3], recent[5]} : '0;
      // Antenna n's flag goes with its sample in bits 32n+31 to 32n
      ant_saturated <= fire ? {sample_clipped, recent_clipped[1], recent_clipped[3], recent_clipped[5]} : '0;
    end
  end

endmodule
