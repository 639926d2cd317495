// ----------------------------------------------------------------------------
// tb_gating_engine.sv  -  gated engine against release 1.0, cycle by cycle
// ----------------------------------------------------------------------------

module tb_gating_engine #(
  parameter int MAC_COUNT = 10
);

  localparam int CORE_HALF = 452;
  localparam int HCLK_HALF = 2000;

  // --------------------------------------------------------------------------
  // Clocks and run length
  // --------------------------------------------------------------------------

  logic        clk;
  logic        hclk;
  longint      cycle;
  longint      cycles;
  longint      seed;
  logic [63:0] random_state;

  initial begin
    clk  = 1'b0;
    hclk = 1'b0;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2000000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
  end

  always #(CORE_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  function automatic logic [63:0] next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int pick(input int count);
    return int'(next_random() % 64'(count));
  endfunction

  // --------------------------------------------------------------------------
  // Inputs, shared by both engines
  // --------------------------------------------------------------------------

  logic        rst_n;
  logic        release_pulse;
  logic        gain_valid;
  logic [2:0]  gain_carrier;
  logic        gain_new;
  logic [15:0] gain_i;
  logic [15:0] gain_q;
  logic        gain_ratio;
  logic [2:0]  gain_coef_block;
  logic        gain_context;
  logic        gain_prime;
  logic        gain_new_profile;
  logic        gain_symbol_start;
  logic        gain_restart;
  logic        coef_write_en;
  logic [5:0]  coef_write_addr;
  logic [63:0] coef_write_data;
  logic [63:0] coef_write_mask;
  logic        coef_read_req;
  logic [1:0]  coef_read_macro;
  logic [5:0]  coef_read_addr;
  logic        reprime_clear;

  // --------------------------------------------------------------------------
  // Outputs of each engine
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        cf_valid;
    logic [2:0]  cf_carrier;
    logic [15:0] cf_i;
    logic [15:0] cf_q;
    logic        cf_new_profile;
    logic        cf_symbol_start;
    logic        cf_restart;
    logic        coef_read_ack;
    logic [63:0] coef_read_data;
    logic        err_drop;
    logic [7:0]  reprime_max;
  } engine_out_t;

  engine_out_t out_old;
  engine_out_t out_new;

  duc_engine_release10 #(.MAC_COUNT(MAC_COUNT)) dut_old (
    .clk               (clk),
    .rst_n             (rst_n),
    .release_pulse     (release_pulse),
    .gain_valid        (gain_valid),
    .gain_carrier      (gain_carrier),
    .gain_new          (gain_new),
    .gain_i            (gain_i),
    .gain_q            (gain_q),
    .gain_ratio        (gain_ratio),
    .gain_coef_block   (gain_coef_block),
    .gain_context      (gain_context),
    .gain_prime        (gain_prime),
    .gain_new_profile  (gain_new_profile),
    .gain_symbol_start (gain_symbol_start),
    .gain_restart      (gain_restart),
    .cf_valid          (out_old.cf_valid),
    .cf_carrier        (out_old.cf_carrier),
    .cf_i              (out_old.cf_i),
    .cf_q              (out_old.cf_q),
    .cf_new_profile    (out_old.cf_new_profile),
    .cf_symbol_start   (out_old.cf_symbol_start),
    .cf_restart        (out_old.cf_restart),
    .hclk              (hclk),
    .coef_write_en     (coef_write_en),
    .coef_write_addr   (coef_write_addr),
    .coef_write_data   (coef_write_data),
    .coef_write_mask   (coef_write_mask),
    .coef_read_req     (coef_read_req),
    .coef_read_macro   (coef_read_macro),
    .coef_read_addr    (coef_read_addr),
    .coef_read_ack     (out_old.coef_read_ack),
    .coef_read_data    (out_old.coef_read_data),
    .err_drop          (out_old.err_drop),
    .reprime_clear     (reprime_clear),
    .reprime_max       (out_old.reprime_max)
  );

  duc_engine #(.MAC_COUNT(MAC_COUNT)) dut_new (
    .clk               (clk),
    .rst_n             (rst_n),
    .release_pulse     (release_pulse),
    .gain_valid        (gain_valid),
    .gain_carrier      (gain_carrier),
    .gain_new          (gain_new),
    .gain_i            (gain_i),
    .gain_q            (gain_q),
    .gain_ratio        (gain_ratio),
    .gain_coef_block   (gain_coef_block),
    .gain_context      (gain_context),
    .gain_prime        (gain_prime),
    .gain_new_profile  (gain_new_profile),
    .gain_symbol_start (gain_symbol_start),
    .gain_restart      (gain_restart),
    .cf_valid          (out_new.cf_valid),
    .cf_carrier        (out_new.cf_carrier),
    .cf_i              (out_new.cf_i),
    .cf_q              (out_new.cf_q),
    .cf_new_profile    (out_new.cf_new_profile),
    .cf_symbol_start   (out_new.cf_symbol_start),
    .cf_restart        (out_new.cf_restart),
    .hclk              (hclk),
    .coef_write_en     (coef_write_en),
    .coef_write_addr   (coef_write_addr),
    .coef_write_data   (coef_write_data),
    .coef_write_mask   (coef_write_mask),
    .coef_read_req     (coef_read_req),
    .coef_read_macro   (coef_read_macro),
    .coef_read_addr    (coef_read_addr),
    .coef_read_ack     (out_new.coef_read_ack),
    .coef_read_data    (out_new.coef_read_data),
    .err_drop          (out_new.err_drop),
    .reprime_clear     (reprime_clear),
    .reprime_max       (out_new.reprime_max),
    .scan_en           (1'b0)
  );

  // --------------------------------------------------------------------------
  // Stimulus modes
  // --------------------------------------------------------------------------

  // A stream episode places each carrier's entry at its own offset in a
  // 36-cycle frame, as the lanes do. A random episode drives gain_valid and
  // every field at random. A mixed episode adds random entries and gaps to
  // the stream.
  typedef enum logic [1:0] {STREAM, RANDOM, MIXED} mode_t;

  mode_t  mode;
  longint episode_left;
  longint episode_cycle;
  int     reset_left;
  int     count_episodes [3];
  int     count_resets;
  int     count_releases;

  int     carrier_frame [8];
  logic   carrier_ratio [8];
  logic   [2:0] carrier_block [8];
  logic   carrier_context [8];

  function automatic int entry_offset(input int carrier);
    return ((carrier % 2 == 0) ? 19 + 3 * (carrier / 2) : 31 + 3 * (carrier / 2)) % 36;
  endfunction

  task automatic start_episode();
    int choice;
    choice = pick(20);
    mode   = (choice < 12) ? STREAM : (choice < 16) ? RANDOM : MIXED;
    episode_left  = 64'(200 + pick(40000));
    episode_cycle = 0;
    for (int c = 0; c < 8; c++) begin
      carrier_frame[c] = 0;
    end
    count_episodes[mode]++;
  endtask

  task automatic drive_random_gain(input logic valid);
    logic [63:0] bits;
    bits = next_random();
    gain_valid        <= valid;
    gain_carrier      <= bits[2:0];
    gain_new          <= bits[3];
    gain_i            <= bits[19:4];
    gain_q            <= bits[35:20];
    gain_ratio        <= bits[36];
    gain_coef_block   <= bits[39:37];
    gain_context      <= bits[40];
    gain_prime        <= bits[41];
    gain_new_profile  <= bits[42];
    gain_symbol_start <= bits[43];
    gain_restart      <= bits[44];
  endtask

  task automatic drive_stream_entry(input int c);
    int          frame;
    logic        boundary;
    logic        is_new;
    logic        restart;
    logic [63:0] bits;

    frame    = carrier_frame[c];
    restart  = frame == 0;
    boundary = restart || ((frame % 2 == 0) && (pick(6) == 0));
    if (boundary) begin
      carrier_ratio[c]   = 1'(pick(2));
      carrier_context[c] = 1'(pick(2));
      carrier_block[c]   = carrier_ratio[c] ? 3'(pick(5)) : 3'(pick(8));
    end
    is_new = !carrier_ratio[c] || (frame % 2 == 0);
    bits   = next_random();

    gain_valid        <= 1'b1;
    gain_carrier      <= 3'(c);
    gain_new          <= is_new;
    gain_restart      <= restart;
    gain_i            <= is_new ? bits[15:0] : 16'd0;
    gain_q            <= is_new ? bits[31:16] : 16'd0;
    gain_ratio        <= is_new ? carrier_ratio[c] : 1'b0;
    gain_coef_block   <= is_new ? carrier_block[c] : 3'd0;
    gain_context      <= is_new ? carrier_context[c] : 1'b0;
    gain_prime        <= (is_new && boundary) ? bits[32] : 1'b0;
    gain_new_profile  <= is_new && boundary;
    gain_symbol_start <= is_new && bits[33];
    carrier_frame[c]  = frame + 1;
  endtask

  // --------------------------------------------------------------------------
  // Core-clock stimulus
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [63:0] bits;
    int          phase;
    logic        entered;

    if (cycle == 0) begin
      start_episode();
      reset_left = 4;
    end

    // Synchronous reset pulses
    if ((reset_left == 0) && (pick(4000) == 0)) begin
      reset_left = 1 + pick(6);
    end
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
      if (reset_left == 0) begin
        count_resets += int'(cycle > 4);
        start_episode();
      end
    end else begin
      rst_n <= 1'b1;
    end

    // Gain stream
    phase   = int'(episode_cycle % 36);
    entered = 1'b0;
    drive_random_gain((mode == RANDOM) ? (pick(3) == 0) : 1'b0);
    if (mode != RANDOM) begin
      for (int c = 0; c < 8; c++) begin
        if (entry_offset(c) == phase) begin
          if ((mode == STREAM) || (pick(10) != 0)) begin
            drive_stream_entry(c);
          end
          entered = 1'b1;
        end
      end
      if ((mode == MIXED) && !entered && (pick(20) == 0)) begin
        drive_random_gain(1'b1);
      end
    end

    episode_cycle++;
    episode_left--;
    if (episode_left == 0) begin
      start_episode();
    end

    // Bridge reads and the re-prime register
    bits = next_random();
    coef_read_req   <= bits[5:0] == 6'd0;
    coef_read_macro <= bits[7:6];
    coef_read_addr  <= bits[13:8];
    reprime_clear   <= bits[21:14] == 8'd0;

    // Releases, which cancel every job eight cycles later
    release_pulse   <= bits[33:22] == 12'd0;
    count_releases  += int'(bits[33:22] == 12'd0);

    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Coefficient writes
  // --------------------------------------------------------------------------

  always @(posedge hclk) begin
    logic [63:0] bits;
    bits = next_random();
    coef_write_en   <= bits[0];
    coef_write_addr <= bits[6:1];
    coef_write_data <= next_random();
    coef_write_mask <= bits[7] ? {bits[63:32], 32'h0} : {32'h0, bits[63:32]};
  end

  initial begin
    rst_n          = 1'b0;
    release_pulse  = 1'b0;
    count_releases = 0;
    cycle         = 0;
    coef_write_en = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  int errors;

  task automatic compare(input string name, input logic [511:0] old_value, input logic [511:0] new_value);
    if (old_value !== new_value) begin
      if (errors == 0) begin
        $display("MISMATCH cycle %0d seed %0d: %s", cycle, seed, name);
        $display("  release 1.0 %0h", old_value);
        $display("  gated       %0h", new_value);
      end
      errors++;
    end
  endtask

  // Values settle well before the falling edge, so both copies are sampled there
  always @(negedge clk) begin
    compare("cf_valid",           512'(out_old.cf_valid),        512'(out_new.cf_valid));
    compare("cf_carrier",         512'(out_old.cf_carrier),      512'(out_new.cf_carrier));
    compare("cf_i",               512'(out_old.cf_i),            512'(out_new.cf_i));
    compare("cf_q",               512'(out_old.cf_q),            512'(out_new.cf_q));
    compare("cf_new_profile",     512'(out_old.cf_new_profile),  512'(out_new.cf_new_profile));
    compare("cf_symbol_start",    512'(out_old.cf_symbol_start), 512'(out_new.cf_symbol_start));
    compare("cf_restart",         512'(out_old.cf_restart),      512'(out_new.cf_restart));
    compare("coef_read_ack",      512'(out_old.coef_read_ack),   512'(out_new.coef_read_ack));
    compare("coef_read_data",     512'(out_old.coef_read_data),  512'(out_new.coef_read_data));
    compare("err_drop",           512'(out_old.err_drop),        512'(out_new.err_drop));
    compare("reprime_max",        512'(out_old.reprime_max),     512'(out_new.reprime_max));

    compare("entry_carrier",      512'(dut_old.entry_carrier),      512'(dut_new.entry_carrier));
    compare("entry_phase",        512'(dut_old.entry_phase),        512'(dut_new.entry_phase));
    compare("entry_context",      512'(dut_old.entry_context),      512'(dut_new.entry_context));
    compare("entry_zero_taps",    512'(dut_old.entry_zero_taps),    512'(dut_new.entry_zero_taps));
    compare("entry_history_word", 512'(dut_old.entry_history_word), 512'(dut_new.entry_history_word));
    compare("entry_coef_word",    512'(dut_old.entry_coef_word),    512'(dut_new.entry_coef_word));
    compare("write_carrier",      512'(dut_old.write_carrier),      512'(dut_new.write_carrier));
    compare("write_sample",       512'(dut_old.write_sample),       512'(dut_new.write_sample));
    compare("write_addr",         512'(dut_old.write_addr),         512'(dut_new.write_addr));
    compare("history_side",       512'(dut_old.history_side),       512'(dut_new.history_side));
    compare("coef_side",          512'(dut_old.coef_side),          512'(dut_new.coef_side));
    compare("u_output.cf_carrier", 512'(dut_old.u_output.cf_carrier), 512'(dut_new.u_output.cf_carrier));
    compare("u_output.cf_i",       512'(dut_old.u_output.cf_i),       512'(dut_new.u_output.cf_i));
    compare("u_output.cf_q",       512'(dut_old.u_output.cf_q),       512'(dut_new.u_output.cf_q));

    if (errors != 0) begin
      $display("FAIL seed %0d: %0d mismatching signals in cycle %0d", seed, errors, cycle);
      $fatal(1, "gated engine differs from release 1.0");
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  longint count_entries;
  longint count_issued;
  longint count_results;
  longint count_outputs;
  longint count_nonzero;
  longint count_drops;
  longint count_acks;
  longint count_entry_enable;
  longint count_write_data_enable;
  longint count_history_side_enable;
  longint count_coef_side_enable;
  longint count_release_enable;

  always @(posedge clk) begin
    count_entries             += longint'(gain_valid && rst_n);
    count_issued              += longint'(dut_new.issue_valid && rst_n);
    count_results             += longint'($countones(dut_new.mac_result_write));
    count_outputs             += longint'(out_new.cf_valid);
    count_nonzero             += longint'(out_new.cf_valid && ({out_new.cf_i, out_new.cf_q} != 32'd0));
    count_drops               += longint'(out_new.err_drop);
    count_acks                += longint'(out_new.coef_read_ack);
    count_entry_enable        += longint'(dut_new.entry_enable);
    count_write_data_enable   += longint'(dut_new.write_data_enable);
    count_history_side_enable += longint'($countones(dut_new.history_side_enable));
    count_coef_side_enable    += longint'($countones(dut_new.coef_side_enable));
    count_release_enable      += longint'(dut_new.u_output.release_enable);

    if (cycle == cycles) begin
      $display("seed %0d: %0d cycles, %0d stream, %0d random and %0d mixed episodes, %0d resets, %0d releases",
               seed, cycle, count_episodes[STREAM], count_episodes[RANDOM], count_episodes[MIXED],
               count_resets, count_releases);
      $display("  entries %0d, jobs issued %0d, MAC results %0d, outputs %0d (%0d nonzero), drops %0d, bridge reads %0d",
               count_entries, count_issued, count_results, count_outputs, count_nonzero, count_drops,
               count_acks);
      $display("  enabled cycles: entry %0d, write_data %0d, history_side %0d, coef_side %0d, release %0d",
               count_entry_enable, count_write_data_enable, count_history_side_enable,
               count_coef_side_enable, count_release_enable);
      if ((count_issued == 0) || (count_nonzero == 0) || (count_resets == 0) || (count_releases == 0)) begin
        $display("FAIL seed %0d: the stimulus issued no job, released no value, applied no reset or no release", seed);
        $fatal(1, "stimulus too weak");
      end
      $display("PASS seed %0d: %0d cycles without a mismatch", seed, cycle);
      $finish;
    end
  end

endmodule
