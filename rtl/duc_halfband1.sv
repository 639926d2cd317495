// ----------------------------------------------------------------------------
// duc_halfband1.sv  -  first interpolating halfband, eight carriers
// ----------------------------------------------------------------------------

module duc_halfband1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [2:0]  in_carrier,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_new_profile,
  input  logic        in_symbol_start,
  input  logic        in_restart,

  output logic        out_valid,
  output logic [2:0]  out_carrier,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_new_profile,
  output logic        out_symbol_start,
  output logic        out_restart
);

  import duc_pkg::*;

  localparam int CARRIERS      = 8;
  localparam int DEPTH         = 11;
  localparam int WINDOW_CYCLES = 9;

  // Phase of the first output slot. Carrier 7's second element is in its
  // delay line from phase 23, which is carrier 7's slot 16 + 7.
  localparam int WINDOW_START = 16;

  // Delay-line taps read by the y0 slots, counted from the newest sample.
  // Both samples of the frame are in the line when the slots come.
  localparam int Y0_TAP_FIRST  = 7;
  localparam int Y0_TAP_SECOND = 6;

  // --------------------------------------------------------------------------
  // Arrival phases
  // --------------------------------------------------------------------------

  typedef logic [5:0] phase_t;

  function automatic logic [CARRIERS-1:0][5:0] arrival_table();
    logic [CARRIERS-1:0][5:0] table_value;
    for (int c = 0; c < CARRIERS; c++) begin
      table_value[c] = 6'(read_cycle(c) - read_cycle(0));
    end
    return table_value;
  endfunction

  localparam logic [CARRIERS-1:0][5:0] ARRIVAL = arrival_table();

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
  // Input register
  // --------------------------------------------------------------------------

  logic        rx_valid;
  logic [2:0]  rx_carrier;
  logic [31:0] rx_data;
  logic        rx_new_profile;
  logic        rx_symbol_start;
  logic        rx_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_carrier      <= in_carrier;
    rx_data         <= {in_i, in_q};
    rx_new_profile  <= in_new_profile;
    rx_symbol_start <= in_symbol_start;
    rx_restart      <= in_restart;
  end

  // --------------------------------------------------------------------------
  // Frame phase
  // --------------------------------------------------------------------------

  // Carrier 0's restart element sets the phase to 0. Phase n is the cycle in
  // which an element that arrived n cycles after carrier 0's first element
  // of the frame sits in the input register.
  logic   sync;
  logic   run_active;
  logic   accept;
  logic   first;
  phase_t phase;
  phase_t rx_phase;

  assign sync     = rx_valid & rx_restart & (rx_carrier == 3'd0);
  assign rx_phase = sync ? '0 : phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (rx_phase == phase_t'(FRAME_CYCLES - 1)) begin
      phase <= '0;
    end else begin
      phase <= rx_phase + 6'd1;
    end
  end

  // The run lasts while carrier 0 brings its element at phase 0 of every
  // frame. Elements outside a run are ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
    end else if (sync) begin
      run_active <= 1'b1;
    end else if (phase == '0) begin
      run_active <= run_active & rx_valid & (rx_carrier == 3'd0);
    end
  end

  assign accept = rx_valid & (run_active | sync);
  assign first  = (rx_phase == ARRIVAL[rx_carrier]);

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
      .shift   (accept & (rx_carrier == 3'(c))),
      .in_data (rx_data),
      .taps    (line[c])
    );
  end

  // Samples since the carrier's restart, up to the line's depth. Taps
  // beyond the count read as zero, so a restart needs no clear of the line.
  logic [CARRIERS-1:0][3:0] fill;
  logic [3:0]               rx_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (accept) begin
      if (rx_restart) begin
        fill[rx_carrier] <= 4'd1;
      end else if (fill[rx_carrier] != 4'(DEPTH)) begin
        fill[rx_carrier] <= fill[rx_carrier] + 4'd1;
      end
    end
  end

  assign rx_fill = rx_restart ? 4'd0 : fill[rx_carrier];

  // --------------------------------------------------------------------------
  // Filter, stage 1: symmetric pre-adds
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][31:0] history;
  logic [11:0][15:0]      tap_i;
  logic [11:0][15:0]      tap_q;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      history[k] = (4'(k) < rx_fill) ? line[rx_carrier][k] : '0;
    end
  end

  always_comb begin
    tap_i[0] = rx_data[31:16];
    tap_q[0] = rx_data[15:0];
    for (int k = 1; k < 12; k++) begin
      tap_i[k] = history[k-1][31:16];
      tap_q[k] = history[k-1][15:0];
    end
  end

  logic               pre_valid;
  logic [2:0]         pre_carrier;
  logic               pre_first;
  logic signed [16:0] pre_i [6];
  logic signed [16:0] pre_q [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    pre_carrier <= rx_carrier;
    pre_first   <= first;
    for (int k = 0; k < 6; k++) begin
      pre_i[k] <= 17'(signed'(tap_i[k])) + 17'(signed'(tap_i[11-k]));
      pre_q[k] <= 17'(signed'(tap_q[k])) + 17'(signed'(tap_q[11-k]));
    end
  end

  // --------------------------------------------------------------------------
  // Filter, stage 2: constant multiplies in two registered halves
  // --------------------------------------------------------------------------

  // g[0..5] = -101, 392, -1084, 2541, -5844, 20480, in signed-digit form.
  // The sum of all products in one cycle missed the clock by 35 ps after
  // global routing, so the products of p[0..2] and of p[3..5] are summed
  // apart and registered. Both halves wrap at 32 bits as the whole sum did,
  // so the result is unchanged. It is stored one cycle later, which every
  // result register's store window allows: a first sample's y1 is read in
  // window 1, and a second sample's is stored after its carrier's slot of
  // the frame before (specification, section 7).
  function automatic logic signed [31:0] sum_low(input logic signed [16:0] p [6]);
    logic signed [31:0] a;
    logic signed [31:0] b;
    logic signed [31:0] c;
    a = 32'(p[0]);
    b = 32'(p[1]);
    c = 32'(p[2]);
    return - (a <<< 7) + (a <<< 5) - (a <<< 2) - a
           + (b <<< 9) - (b <<< 7) + (b <<< 3)
           - (c <<< 10) - (c <<< 6) + (c <<< 2);
  endfunction

  function automatic logic signed [31:0] sum_high(input logic signed [16:0] p [6]);
    logic signed [31:0] d;
    logic signed [31:0] e;
    logic signed [31:0] f;
    d = 32'(p[3]);
    e = 32'(p[4]);
    f = 32'(p[5]);
    return (d <<< 11) + (d <<< 9) - (d <<< 4) - (d <<< 2) + d
           - (e <<< 13) + (e <<< 11) + (e <<< 8) + (e <<< 6) - (e <<< 4) - (e <<< 2)
           + (f <<< 14) + (f <<< 12);
  endfunction

  logic               mid_valid;
  logic [2:0]         mid_carrier;
  logic               mid_first;
  logic signed [31:0] mid_low_i;
  logic signed [31:0] mid_high_i;
  logic signed [31:0] mid_low_q;
  logic signed [31:0] mid_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= pre_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_carrier <= pre_carrier;
    mid_first   <= pre_first;
    mid_low_i   <= sum_low(pre_i);
    mid_high_i  <= sum_high(pre_i);
    mid_low_q   <= sum_low(pre_q);
    mid_high_q  <= sum_high(pre_q);
  end

  // --------------------------------------------------------------------------
  // Filter, stage 3: final sum, round and saturate
  // --------------------------------------------------------------------------

  logic [31:0] y1;

  assign y1 = {round_sat16(mid_low_i + mid_high_i), round_sat16(mid_low_q + mid_high_q)};

  // --------------------------------------------------------------------------
  // Output slots
  // --------------------------------------------------------------------------

  // Each frame has four windows of nine cycles. Slot s of a window serves
  // carrier s, and slot 8 is idle. Windows 0 and 2 send y0 of the first and
  // second sample, windows 1 and 3 their y1.
  logic       window_valid;
  logic [5:0] window_count;
  logic [1:0] window;
  logic [3:0] slot;
  logic       emit;
  logic [2:0] slot_carrier;

  assign window_count = (phase >= phase_t'(WINDOW_START))
                      ? phase - phase_t'(WINDOW_START)
                      : phase + phase_t'(FRAME_CYCLES - WINDOW_START);
  assign window       = 2'(window_count / 6'(WINDOW_CYCLES));
  assign slot         = 4'(window_count % 6'(WINDOW_CYCLES));
  assign slot_carrier = slot[2:0];
  assign emit         = window_valid & (slot != 4'd8);

  // The windows of a frame start at WINDOW_START only if carrier 0 came at
  // phase 0. A restart stops the windows of the earlier run at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (sync) begin
      window_valid <= 1'b0;
    end else if (phase == phase_t'(WINDOW_START - 1)) begin
      window_valid <= run_active;
    end
  end

  // --------------------------------------------------------------------------
  // y1 results
  // --------------------------------------------------------------------------

  // Each carrier keeps y1 of its first sample until window 1 and y1 of its
  // second until window 3. Even carriers arrive early, so their next second
  // sample is filtered before window 3 and waits in a further register.
  logic [CARRIERS-1:0][31:0] result_first;
  logic [CARRIERS-1:0][31:0] result_second;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_result
    logic store_first;
    logic store_second;

    assign store_first  = mid_valid & (mid_carrier == 3'(c)) & mid_first;
    assign store_second = mid_valid & (mid_carrier == 3'(c)) & ~mid_first;

    duc_back_line #(
      .DEPTH (1),
      .WIDTH (32)
    ) u_first (
      .clk     (clk),
      .scan_en (scan_en),
      .shift   (store_first),
      .in_data (y1),
      .taps    (result_first[c])
    );

    if (c % 2 == 0) begin : g_early
      logic [31:0] result_next;

      duc_back_line #(
        .DEPTH (1),
        .WIDTH (32)
      ) u_next (
        .clk     (clk),
        .scan_en (scan_en),
        .shift   (store_second),
        .in_data (y1),
        .taps    (result_next)
      );

      duc_back_line #(
        .DEPTH (1),
        .WIDTH (32)
      ) u_second (
        .clk     (clk),
        .scan_en (scan_en),
        .shift   (emit & (window == 2'd2) & (slot_carrier == 3'(c))),
        .in_data (result_next),
        .taps    (result_second[c])
      );
    end else begin : g_late
      duc_back_line #(
        .DEPTH (1),
        .WIDTH (32)
      ) u_second (
        .clk     (clk),
        .scan_en (scan_en),
        .shift   (store_second),
        .in_data (y1),
        .taps    (result_second[c])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------

  // Tags of the first sample wait for its y0 slot in window 0.
  logic [CARRIERS-1:0][2:0] tags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (accept & first & (rx_carrier == 3'(c))) begin
          tags[c] <= {rx_new_profile, rx_symbol_start, rx_restart};
        end else if (emit & (window == 2'd0) & (slot_carrier == 3'(c))) begin
          tags[c] <= '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [31:0] slot_data;
  logic [3:0]  slot_fill;

  assign slot_fill = fill[slot_carrier];

  always_comb begin
    case (window)
      2'd0:    slot_data = (slot_fill > 4'(Y0_TAP_FIRST)) ? line[slot_carrier][Y0_TAP_FIRST] : '0;
      2'd1:    slot_data = result_first[slot_carrier];
      2'd2:    slot_data = (slot_fill > 4'(Y0_TAP_SECOND)) ? line[slot_carrier][Y0_TAP_SECOND] : '0;
      default: slot_data = result_second[slot_carrier];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid        <= 1'b0;
      out_new_profile  <= 1'b0;
      out_symbol_start <= 1'b0;
      out_restart      <= 1'b0;
    end else begin
      out_valid        <= emit;
      out_new_profile  <= emit & (window == 2'd0) & tags[slot_carrier][2];
      out_symbol_start <= emit & (window == 2'd0) & tags[slot_carrier][1];
      out_restart      <= emit & (window == 2'd0) & tags[slot_carrier][0];
    end
  end

  always_ff @(posedge clk) begin
    out_carrier <= slot_carrier;
    out_i       <= slot_data[31:16];
    out_q       <= slot_data[15:0];
  end

endmodule
