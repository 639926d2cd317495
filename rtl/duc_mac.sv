// ----------------------------------------------------------------------------
// duc_mac.sv  -  channel-filter multiply-accumulate unit
// ----------------------------------------------------------------------------

module duc_mac #(
  parameter int COEF_SLOT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       cycle_phase,

  // Issue
  input  logic             issue,
  input  logic [4:0]       issue_delay,
  input  logic [2:0]       issue_carrier,
  input  logic             issue_context,
  input  logic [4:0]       issue_zero_taps,
  input  logic [5:0]       issue_history_word,
  input  logic [5:0]       issue_coef_word,
  input  logic             cancel,
  output logic [4:0]       offer,

  // History read
  output logic             history_read,
  output logic [2:0]       history_carrier,
  output logic [6:0]       history_addr,
  input  logic [7:0][63:0] history_word,

  // Coefficient read
  output logic             coef_read,
  output logic [5:0]       coef_addr,
  input  logic [63:0]      coef_word,

  // Result
  output logic             job_start,
  output logic             result_write,
  output logic [31:0]      result_value,

  // Test
  input  logic             scan_en
);

  localparam logic [1:0]  SLOT  = 2'(COEF_SLOT);
  localparam logic [36:0] ROUND = 37'd16384;
  localparam logic [4:0]  NONE  = 5'd31;

  // --------------------------------------------------------------------------
  // Offers
  // --------------------------------------------------------------------------

  // An offer is the delay from an issue in the next cycle to the first tap.
  // The first tap falls three cycles after a read in the coefficient slot,
  // after the last tap of the running job, and at least four cycles after
  // the issue. A job reads its history in the cycles of the parity of the
  // cycle after its issue, so the two jobs of an entry take both parities.
  // With an odd delay the history words come one cycle early.
  logic       pending_valid;
  logic [4:0] free_count;
  logic [4:0] offer_base;
  logic [4:0] offer_slot;
  logic [1:0] offer_step;

  always_comb begin
    offer_base = (free_count > 5'd5) ? free_count - 5'd1 : 5'd4;
    offer_step = SLOT + 2'd2 - cycle_phase - offer_base[1:0];
    offer_slot = offer_base + 5'(offer_step);
    offer      = pending_valid ? NONE : offer_slot;
  end

  // --------------------------------------------------------------------------
  // Pending job
  // --------------------------------------------------------------------------

  logic [4:0] pending_left;
  logic [2:0] pending_carrier;
  logic       pending_context;
  logic [5:0] pending_history_word;
  logic [5:0] pending_coef_word;
  logic       pending_parity;
  logic [4:0] pending_zero_taps;
  logic       pending_to_read;
  logic       pending_enable;
  logic       pending_clk;

  assign pending_to_read = pending_valid && (pending_left == 5'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_left  <= 5'd0;
      free_count    <= 5'd0;
    end else begin
      if (issue) begin
        pending_valid <= 1'b1;
        pending_left  <= issue_delay - 5'd1;
      end else if (cancel || (pending_left == 5'd1)) begin
        pending_valid <= 1'b0;
      end else if (pending_valid) begin
        pending_left <= pending_left - 5'd1;
      end

      // Cycles until the running job's last tap is done. A cancel frees the
      // MAC at once.
      if (issue) begin
        free_count <= issue_delay + 5'd19;
      end else if (cancel) begin
        free_count <= 5'd0;
      end else if (free_count != 5'd0) begin
        free_count <= free_count - 5'd1;
      end
    end
  end

  assign pending_enable = issue;

  duc_clock_gate u_gate_pending (
    .clk       (clk),
    .enable    (pending_enable),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_carrier      <= issue_carrier;
    pending_context      <= issue_context;
    pending_history_word <= issue_history_word;
    pending_coef_word    <= issue_coef_word;
    pending_parity       <= !cycle_phase[0];
    pending_zero_taps    <= issue_zero_taps;
  end

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------

  // The reads of a job begin four cycles before its first tap. A short delay
  // loads them at the issue, a long one from the pending job.
  logic       read_load;
  logic [2:0] read_carrier;
  logic       read_context;
  logic [5:0] read_word;
  logic [5:0] read_coef;
  logic       read_parity;
  logic [3:0] history_left;
  logic [2:0] coef_left;
  logic [4:0] read_zero_left;

  assign read_load   = (issue && (issue_delay <= 5'd5)) || (pending_to_read && !cancel);

  assign history_read    = (history_left != 4'd0) && (cycle_phase[0] == read_parity);
  assign history_carrier = read_carrier;
  assign history_addr    = {read_context, read_word};
  assign coef_read       = (coef_left != 3'd0) && (cycle_phase == SLOT);
  assign coef_addr       = read_coef;

  always_ff @(posedge clk) begin
    if (issue && (issue_delay <= 5'd5)) begin
      read_carrier <= issue_carrier;
      read_context <= issue_context;
      read_word    <= issue_history_word;
      read_coef    <= issue_coef_word;
      read_parity  <= !cycle_phase[0];
      read_zero_left <= issue_zero_taps;
    end else if (pending_to_read) begin
      read_carrier <= pending_carrier;
      read_context <= pending_context;
      read_word    <= pending_history_word;
      read_coef    <= pending_coef_word;
      read_parity  <= pending_parity;
      read_zero_left <= pending_zero_taps;
    end else begin
      if (history_read) begin
        read_word <= read_word + 6'd2;
        read_zero_left <= (read_zero_left > 5'd2) ? read_zero_left - 5'd2 : 5'd0;
      end
      if (coef_read) begin
        read_coef <= read_coef - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_left <= 4'd0;
      coef_left    <= 3'd0;
    end else if (read_load) begin
      history_left <= 4'd10;
      coef_left    <= 3'd5;
    end else if (cancel) begin
      history_left <= 4'd0;
      coef_left    <= 3'd0;
    end else begin
      if (history_read) begin
        history_left <= history_left - 4'd1;
      end
      if (coef_read) begin
        coef_left <= coef_left - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Distribution registers
  // --------------------------------------------------------------------------

  logic        history_load_d1;
  logic        history_load_d2;
  logic [2:0]  history_source_d1;
  logic [2:0]  history_source_d2;
  logic [1:0]  history_zero_d1;
  logic [1:0]  history_zero_d2;
  logic        coef_load_d1;
  logic        coef_load_d2;
  logic [63:0] history_data;
  logic [31:0] history_high;
  logic [63:0] coef_data;
  logic        history_data_enable;
  logic        history_data_clk;
  logic        coef_data_enable;
  logic        coef_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_load_d1 <= 1'b0;
      history_load_d2 <= 1'b0;
      coef_load_d1    <= 1'b0;
      coef_load_d2    <= 1'b0;
    end else begin
      history_load_d1 <= history_read;
      history_load_d2 <= history_load_d1;
      coef_load_d1    <= coef_read;
      coef_load_d2    <= coef_load_d1;
    end
  end

  // Each half of a word is zeroed on its way in when its tap lies at or
  // above the fill count, which also keeps unwritten words out of the sum
  always_ff @(posedge clk) begin
    history_source_d1 <= read_carrier;
    history_source_d2 <= history_source_d1;
    history_zero_d1   <= {read_zero_left > 5'd1, read_zero_left != 5'd0};
    history_zero_d2   <= history_zero_d1;
  end

  assign history_data_enable = history_load_d2;
  assign coef_data_enable    = coef_load_d2;

  duc_clock_gate u_gate_history_data (
    .clk       (clk),
    .enable    (history_data_enable),
    .scan_en   (scan_en),
    .gated_clk (history_data_clk)
  );

  duc_clock_gate u_gate_coef_data (
    .clk       (clk),
    .enable    (coef_data_enable),
    .scan_en   (scan_en),
    .gated_clk (coef_data_clk)
  );

  always_ff @(posedge history_data_clk) begin
    history_data[63:32] <= history_zero_d2[1] ? 32'd0 : history_word[history_source_d2][63:32];
    history_data[31:0]  <= history_zero_d2[0] ? 32'd0 : history_word[history_source_d2][31:0];
  end

  always_ff @(posedge coef_data_clk) begin
    coef_data <= coef_word;
  end

  // --------------------------------------------------------------------------
  // Taps, oldest sample first
  // --------------------------------------------------------------------------

  logic       tap_active;
  logic [4:0] tap_count;
  logic       tap_load;
  logic       history_high_enable;
  logic       history_high_clk;

  assign tap_load  = pending_valid && (pending_left == 5'd1) && !cancel;
  assign job_start = tap_active && (tap_count == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_active <= 1'b0;
      tap_count  <= 5'd0;
    end else if (tap_load) begin
      tap_active <= 1'b1;
      tap_count  <= 5'd0;
    end else if (cancel) begin
      tap_active <= 1'b0;
    end else if (tap_active) begin
      if (tap_count == 5'd19) begin
        tap_active <= 1'b0;
      end
      tap_count <= tap_count + 5'd1;
    end
  end

  // The next job's first word can land while the high half of the last word
  // is still to be used, so that half is kept here
  assign history_high_enable = tap_active && !tap_count[0];

  duc_clock_gate u_gate_history_high (
    .clk       (clk),
    .enable    (history_high_enable),
    .scan_en   (scan_en),
    .gated_clk (history_high_clk)
  );

  always_ff @(posedge history_high_clk) begin
    history_high <= history_data[63:32];
  end

  logic [31:0] tap_sample;
  logic [1:0]  tap_field;
  logic [15:0] tap_coef;

  assign tap_sample = tap_count[0] ? history_high : history_data[31:0];
  assign tap_field  = ~tap_count[1:0];
  assign tap_coef   = coef_data[16 * tap_field +: 16];

  // --------------------------------------------------------------------------
  // Multiply, two stages
  // --------------------------------------------------------------------------

  logic signed [23:0] low_i;
  logic signed [23:0] high_i;
  logic signed [23:0] low_q;
  logic signed [23:0] high_q;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  always_ff @(posedge clk) begin
    low_i  <= $signed(tap_sample[31:16]) * $signed({1'b0, tap_coef[7:0]});
    high_i <= $signed(tap_sample[31:16]) * $signed(tap_coef[15:8]);
    low_q  <= $signed(tap_sample[15:0]) * $signed({1'b0, tap_coef[7:0]});
    high_q <= $signed(tap_sample[15:0]) * $signed(tap_coef[15:8]);
  end

  always_ff @(posedge clk) begin
    product_i <= (32'(high_i) <<< 8) + 32'(low_i);
    product_q <= (32'(high_q) <<< 8) + 32'(low_q);
  end

  // --------------------------------------------------------------------------
  // Accumulate, rounding constant loaded with the first tap
  // --------------------------------------------------------------------------

  logic               multiply_valid;
  logic               multiply_first;
  logic               multiply_last;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               sum_last;
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;
  logic               sum_enable;
  logic               sum_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last  <= 1'b0;
      product_valid  <= 1'b0;
      product_first  <= 1'b0;
      product_last   <= 1'b0;
      sum_last       <= 1'b0;
    end else begin
      multiply_valid <= tap_active;
      multiply_first <= tap_active && (tap_count == 5'd0);
      multiply_last  <= tap_active && (tap_count == 5'd19);
      product_valid  <= multiply_valid;
      product_first  <= multiply_first;
      product_last   <= multiply_last;
      sum_last       <= product_valid && product_last;
    end
  end

  assign sum_enable = product_valid;

  duc_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (sum_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= (product_first ? ROUND : sum_i) + 37'(product_i);
    sum_q <= (product_first ? ROUND : sum_q) + 37'(product_q);
  end

  // --------------------------------------------------------------------------
  // Round and saturate into the result register
  // --------------------------------------------------------------------------

  logic [15:0] round_i;
  logic [15:0] round_q;
  logic [31:0] result;
  logic        result_enable;
  logic        result_clk;

  assign round_i = (sum_i[36:30] == {7{sum_i[36]}}) ? sum_i[30:15] : {sum_i[36], {15{~sum_i[36]}}};
  assign round_q = (sum_q[36:30] == {7{sum_q[36]}}) ? sum_q[30:15] : {sum_q[36], {15{~sum_q[36]}}};

  // The output register takes a result in the cycle it is written
  assign result_write = sum_last;
  assign result_value = sum_last ? {round_i, round_q} : result;

  assign result_enable = sum_last;

  duc_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {round_i, round_q};
  end

endmodule
