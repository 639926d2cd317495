// ----------------------------------------------------------------------------
// duc_halfband2.sv  -  second interpolating halfband, antenna pairs out
// ----------------------------------------------------------------------------

module duc_halfband2 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [2:0]       in_carrier,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic             in_new_profile,
  input  logic             in_symbol_start,
  input  logic             in_restart,

  output logic             out_valid,
  output logic [1:0]       out_antenna,
  output logic [1:0][15:0] out_i,
  output logic [1:0][15:0] out_q,
  output logic [1:0]       out_new_profile,
  output logic             out_symbol_start,
  output logic [1:0]       out_restart
);

  localparam int CARRIERS = 8;
  localparam int DEPTH    = 5;

  function automatic logic signed [15:0] round_sat16(input logic signed [31:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((value + 32'sd16384) >>> 15);
    if (rounded > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -17'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Delay lines
  // --------------------------------------------------------------------------

  logic [CARRIERS-1:0][DEPTH-1:0][31:0] line;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_line
    duc_back_line #(
      .DEPTH (DEPTH),
      .WIDTH (32)
    ) u_line (
      .clk     (clk),
      .scan_en (scan_en),
      .shift   (in_valid & (in_carrier == 3'(c))),
      .in_data ({in_i, in_q}),
      .taps    (line[c])
    );
  end

  // Samples since the carrier's restart, up to the line's depth. Taps
  // beyond the count read as zero, so a restart needs no clear of the line.
  logic [CARRIERS-1:0][2:0] fill;
  logic [2:0]               in_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (in_valid) begin
      if (in_restart) begin
        fill[in_carrier] <= 3'd1;
      end else if (fill[in_carrier] != 3'(DEPTH)) begin
        fill[in_carrier] <= fill[in_carrier] + 3'd1;
      end
    end
  end

  assign in_fill = in_restart ? 3'd0 : fill[in_carrier];

  // --------------------------------------------------------------------------
  // Filter, stage 1: symmetric pre-adds and y0
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][31:0] history;
  logic [5:0][15:0]       tap_i;
  logic [5:0][15:0]       tap_q;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      history[k] = (3'(k) < in_fill) ? line[in_carrier][k] : '0;
    end
  end

  always_comb begin
    tap_i[0] = in_i;
    tap_q[0] = in_q;
    for (int k = 1; k < 6; k++) begin
      tap_i[k] = history[k-1][31:16];
      tap_q[k] = history[k-1][15:0];
    end
  end

  logic               pre_valid;
  logic               pre_odd;
  logic               pre_new_profile;
  logic               pre_symbol_start;
  logic               pre_restart;
  logic [31:0]        pre_y0;
  logic signed [16:0] pre_i [3];
  logic signed [16:0] pre_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pre_odd          <= in_carrier[0];
    pre_new_profile  <= in_new_profile;
    pre_symbol_start <= in_symbol_start;
    pre_restart      <= in_restart;
    pre_y0           <= {tap_i[3], tap_q[3]};
    for (int k = 0; k < 3; k++) begin
      pre_i[k] <= 17'(signed'(tap_i[k])) + 17'(signed'(tap_i[5-k]));
      pre_q[k] <= 17'(signed'(tap_q[k])) + 17'(signed'(tap_q[5-k]));
    end
  end

  // --------------------------------------------------------------------------
  // Filter, stage 2: constant multiplies, round and saturate
  // --------------------------------------------------------------------------

  // g[0..2] = 1120, -4493, 19757, in signed-digit form
  function automatic logic signed [15:0] filter(input logic signed [16:0] p0,
                                                input logic signed [16:0] p1,
                                                input logic signed [16:0] p2);
    logic signed [31:0] a;
    logic signed [31:0] b;
    logic signed [31:0] c;
    a = 32'(p0);
    b = 32'(p1);
    c = 32'(p2);
    return round_sat16((a <<< 10) + (a <<< 7) - (a <<< 5)
                 - (b <<< 12) - (b <<< 9) + (b <<< 7) - (b <<< 4) + (b <<< 2) - b
                 + (c <<< 14) + (c <<< 12) - (c <<< 10) + (c <<< 8) + (c <<< 6)
                 - (c <<< 4) - (c <<< 2) + c);
  endfunction

  logic [31:0] y1;
  logic [31:0] y1_even;

  assign y1 = {filter(pre_i[0], pre_i[1], pre_i[2]), filter(pre_q[0], pre_q[1], pre_q[2])};

  // The even carrier of a pair comes one cycle ahead of the odd one, so its
  // y1 waits one cycle to leave beside the odd carrier's.
  always_ff @(posedge clk) begin
    if (pre_valid & ~pre_odd) begin
      y1_even <= y1;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // Both y0 leave when the odd carrier is at the input and the even one in
  // stage 1. Both y1 leave one cycle later.
  logic send_y0;
  logic send_y1;

  assign send_y0 = in_valid & in_carrier[0];
  assign send_y1 = pre_valid & pre_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid        <= 1'b0;
      out_new_profile  <= '0;
      out_symbol_start <= 1'b0;
      out_restart      <= '0;
    end else begin
      out_valid        <= send_y0 | send_y1;
      out_new_profile  <= send_y0 ? {in_new_profile, pre_new_profile} : 2'b00;
      out_symbol_start <= send_y0 & pre_symbol_start;
      out_restart      <= send_y0 ? {in_restart, pre_restart} : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (send_y0) begin
      out_antenna <= in_carrier[2:1];
      out_i       <= {tap_i[3], pre_y0[31:16]};
      out_q       <= {tap_q[3], pre_y0[15:0]};
    end else begin
      out_i       <= {y1[31:16], y1_even[31:16]};
      out_q       <= {y1[15:0], y1_even[15:0]};
    end
  end

endmodule
