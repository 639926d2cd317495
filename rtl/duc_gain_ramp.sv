// ----------------------------------------------------------------------------
// duc_gain_ramp.sv  -  carrier gain and ramp at the input rate
// ----------------------------------------------------------------------------

module duc_gain_ramp (
  input  logic        clk,
  input  logic        rst_n,

  // Entry stream
  input  logic        entry_valid,
  input  logic [2:0]  entry_carrier,
  input  logic        entry_new,
  input  logic [15:0] entry_i,
  input  logic [15:0] entry_q,
  input  logic        entry_ratio,
  input  logic [2:0]  entry_coef_block,
  input  logic        entry_context,
  input  logic        entry_prime,
  input  logic        entry_new_profile,
  input  logic        entry_symbol_start,
  input  logic        entry_restart,
  input  logic [15:0] entry_gain,
  input  logic [1:0]  entry_ramp_mode,

  // Gain stream
  output logic        gain_valid,
  output logic [2:0]  gain_carrier,
  output logic        gain_new,
  output logic [15:0] gain_i,
  output logic [15:0] gain_q,
  output logic        gain_ratio,
  output logic [2:0]  gain_coef_block,
  output logic        gain_context,
  output logic        gain_prime,
  output logic        gain_new_profile,
  output logic        gain_symbol_start,
  output logic        gain_restart,

  // Bridged ramp-table accesses
  input  logic        ramp_req,
  input  logic        ramp_write,
  input  logic [7:0]  ramp_addr,
  input  logic [31:0] ramp_wdata,
  output logic        ramp_ack,
  output logic [31:0] ramp_rdata,

  // Test
  input  logic        scan_en
);

  // --------------------------------------------------------------------------
  // Ramp positions
  // --------------------------------------------------------------------------

  logic [7:0] ramp_position [8];
  logic [7:0] ramp_up;
  logic       table_read;
  logic [7:0] position_now;
  logic       up_now;
  logic       up_next;
  logic [7:0] position_next;

  assign table_read = entry_valid && entry_new;

  // A restart entry starts from position 0, direction down
  assign position_now = entry_restart ? 8'd0 : ramp_position[entry_carrier];
  assign up_now       = entry_restart ? 1'b0 : ramp_up[entry_carrier];

  always_comb begin
    case (entry_ramp_mode)
      2'd1:    up_next = 1'b1;
      2'd2:    up_next = 1'b0;
      default: up_next = up_now;
    endcase

    if (up_next) begin
      position_next = (position_now == 8'd255) ? position_now : position_now + 8'd1;
    end else begin
      position_next = (position_now == 8'd0) ? position_now : position_now - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        ramp_position[c] <= '0;
      end
      ramp_up <= '0;
    end else if (table_read) begin
      ramp_position[entry_carrier] <= position_next;
      ramp_up[entry_carrier]       <= up_next;
    end else if (entry_valid && entry_restart) begin
      ramp_position[entry_carrier] <= '0;
      ramp_up[entry_carrier]       <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Ramp table
  // --------------------------------------------------------------------------

  logic        bridge_pending;
  logic        bridge_issue;
  logic [31:0] table_data;

  assign bridge_issue = bridge_pending && !table_read;

  duc_ram_256x32 u_ramp_table (
    .clk        (clk),
    .enable     (table_read || bridge_issue),
    .write_en   (bridge_issue && ramp_write),
    .addr       (table_read ? position_now : ramp_addr),
    .write_data (ramp_wdata),
    .read_data  (table_data),
    .scan_en    (scan_en)
  );

  assign ramp_rdata = table_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_pending <= 1'b0;
      ramp_ack       <= 1'b0;
    end else begin
      if (ramp_req) begin
        bridge_pending <= 1'b1;
      end else if (bridge_issue) begin
        bridge_pending <= 1'b0;
      end
      ramp_ack <= bridge_issue;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline of the entry
  // --------------------------------------------------------------------------

  // Stage 1 waits for the table word, stage 2 forms the factor c and stage 3
  // scales I and Q into the output register
  typedef struct packed {
    logic        valid;
    logic [2:0]  carrier;
    logic        kind_new;
    logic [15:0] i;
    logic [15:0] q;
    logic        ratio;
    logic [2:0]  coef_block;
    logic        history_context;
    logic        prime;
    logic        new_profile;
    logic        symbol_start;
    logic        restart;
  } element_t;

  element_t    entry_element;
  element_t    stage1;
  element_t    stage2;
  element_t    stage3;
  logic [15:0] stage1_gain;
  logic [15:0] stage2_gain;
  logic [15:0] stage2_ramp;
  logic [16:0] stage3_factor;

  assign entry_element = '{
    valid:           entry_valid,
    carrier:         entry_carrier,
    kind_new:        entry_new,
    i:               entry_i,
    q:               entry_q,
    ratio:           entry_ratio,
    coef_block:      entry_coef_block,
    history_context: entry_context,
    prime:           entry_prime,
    new_profile:     entry_new_profile,
    symbol_start:    entry_symbol_start,
    restart:         entry_restart
  };

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  logic [31:0]        factor_sum;
  logic [16:0]        factor;
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;
  logic [15:0]        scaled_i;
  logic [15:0]        scaled_q;

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign factor_sum = stage2_gain * stage2_ramp + 32'd16384;
  assign factor     = factor_sum[31:15];

  assign product_i = $signed(stage3.i) * $signed({1'b0, stage3_factor}) + 34'sd8192;
  assign product_q = $signed(stage3.q) * $signed({1'b0, stage3_factor}) + 34'sd8192;
  assign scaled_i  = saturate(product_i[33:14]);
  assign scaled_q  = saturate(product_q[33:14]);

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1        <= '0;
      stage2        <= '0;
      stage3        <= '0;
      stage1_gain   <= '0;
      stage2_gain   <= '0;
      stage2_ramp   <= '0;
      stage3_factor <= '0;
    end else begin
      stage1        <= entry_element;
      stage2        <= stage1;
      stage3        <= stage2;
      stage1_gain   <= entry_gain;
      stage2_gain   <= stage1_gain;
      stage2_ramp   <= table_data[15:0];
      stage3_factor <= factor;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_valid        <= 1'b0;
      gain_carrier      <= '0;
      gain_new          <= 1'b0;
      gain_i            <= '0;
      gain_q            <= '0;
      gain_ratio        <= 1'b0;
      gain_coef_block   <= '0;
      gain_context      <= 1'b0;
      gain_prime        <= 1'b0;
      gain_new_profile  <= 1'b0;
      gain_symbol_start <= 1'b0;
      gain_restart      <= 1'b0;
    end else begin
      gain_valid        <= stage3.valid;
      gain_carrier      <= stage3.carrier;
      gain_new          <= stage3.kind_new;
      gain_ratio        <= stage3.ratio;
      gain_coef_block   <= stage3.coef_block;
      gain_context      <= stage3.history_context;
      gain_prime        <= stage3.prime;
      gain_new_profile  <= stage3.new_profile;
      gain_symbol_start <= stage3.symbol_start;
      gain_restart      <= stage3.restart;

      // A second-half entry passes unchanged
      if (stage3.kind_new) begin
        gain_i <= scaled_i;
        gain_q <= scaled_q;
      end else begin
        gain_i <= stage3.i;
        gain_q <= stage3.q;
      end
    end
  end

endmodule
