// ----------------------------------------------------------------------------
// tb_gating_mac.sv  -  gated MAC against release 1.0's MAC
// ----------------------------------------------------------------------------

module tb_gating_mac #(
  parameter int COEF_SLOT = 0
);

  localparam int     CORE_HALF = 452;
  localparam int     DRIVE     = 100;
  localparam longint WINDOW    = 4096;
  localparam int     GROUPS    = 6;

  // --------------------------------------------------------------------------
  // Clock and stimulus
  // --------------------------------------------------------------------------

  logic             clk;
  logic             rst_n;
  logic [1:0]       cycle_phase;
  logic             issue;
  logic [4:0]       issue_delay;
  logic [2:0]       issue_carrier;
  logic             issue_context;
  logic [4:0]       issue_zero_taps;
  logic [5:0]       issue_history_word;
  logic [5:0]       issue_coef_word;
  logic             cancel;
  logic [7:0][63:0] history_word;
  logic [63:0]      coef_word;

  initial clk = 1'b0;
  always #(CORE_HALF) clk = ~clk;

  // xorshift64*, so that a seed gives the same run in any simulator
  logic [63:0] random_state;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // --------------------------------------------------------------------------
  // Units under comparison
  // --------------------------------------------------------------------------

  logic [4:0]  old_offer;
  logic        old_history_read;
  logic [2:0]  old_history_carrier;
  logic [6:0]  old_history_addr;
  logic        old_coef_read;
  logic [5:0]  old_coef_addr;
  logic        old_job_start;
  logic        old_result_write;
  logic [31:0] old_result_value;

  logic [4:0]  new_offer;
  logic        new_history_read;
  logic [2:0]  new_history_carrier;
  logic [6:0]  new_history_addr;
  logic        new_coef_read;
  logic [5:0]  new_coef_addr;
  logic        new_job_start;
  logic        new_result_write;
  logic [31:0] new_result_value;

  duc_mac_release10 #(.COEF_SLOT(COEF_SLOT)) u_release10 (
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle_phase        (cycle_phase),
    .issue              (issue),
    .issue_delay        (issue_delay),
    .issue_carrier      (issue_carrier),
    .issue_context      (issue_context),
    .issue_zero_taps    (issue_zero_taps),
    .issue_history_word (issue_history_word),
    .issue_coef_word    (issue_coef_word),
    .cancel             (cancel),
    .offer              (old_offer),
    .history_read       (old_history_read),
    .history_carrier    (old_history_carrier),
    .history_addr       (old_history_addr),
    .history_word       (history_word),
    .coef_read          (old_coef_read),
    .coef_addr          (old_coef_addr),
    .coef_word          (coef_word),
    .job_start          (old_job_start),
    .result_write       (old_result_write),
    .result_value       (old_result_value)
  );

  duc_mac #(.COEF_SLOT(COEF_SLOT)) u_gated (
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle_phase        (cycle_phase),
    .issue              (issue),
    .issue_delay        (issue_delay),
    .issue_carrier      (issue_carrier),
    .issue_context      (issue_context),
    .issue_zero_taps    (issue_zero_taps),
    .issue_history_word (issue_history_word),
    .issue_coef_word    (issue_coef_word),
    .cancel             (cancel),
    .offer              (new_offer),
    .history_read       (new_history_read),
    .history_carrier    (new_history_carrier),
    .history_addr       (new_history_addr),
    .history_word       (history_word),
    .coef_read          (new_coef_read),
    .coef_addr          (new_coef_addr),
    .coef_word          (coef_word),
    .job_start          (new_job_start),
    .result_write       (new_result_write),
    .result_value       (new_result_value),
    .scan_en            (1'b0)
  );

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  longint cycle;

  task automatic compare(input string name, input logic [63:0] release10, input logic [63:0] gated);
    if (release10 !== gated) begin
      $display("MISMATCH cycle %0d signal %s release10 %h gated %h", cycle, name, release10, gated);
      $fatal(1, "gated MAC differs from release 1.0");
    end
  endtask

  task automatic compare_all();
    compare("offer",           64'(old_offer),           64'(new_offer));
    compare("history_read",    64'(old_history_read),    64'(new_history_read));
    compare("history_carrier", 64'(old_history_carrier), 64'(new_history_carrier));
    compare("history_addr",    64'(old_history_addr),    64'(new_history_addr));
    compare("coef_read",       64'(old_coef_read),       64'(new_coef_read));
    compare("coef_addr",       64'(old_coef_addr),       64'(new_coef_addr));
    compare("job_start",       64'(old_job_start),       64'(new_job_start));
    compare("result_write",    64'(old_result_write),    64'(new_result_write));
    compare("result_value",    64'(old_result_value),    64'(new_result_value));

    compare("pending_carrier",      64'(u_release10.pending_carrier),      64'(u_gated.pending_carrier));
    compare("pending_context",      64'(u_release10.pending_context),      64'(u_gated.pending_context));
    compare("pending_history_word", 64'(u_release10.pending_history_word), 64'(u_gated.pending_history_word));
    compare("pending_coef_word",    64'(u_release10.pending_coef_word),    64'(u_gated.pending_coef_word));
    compare("pending_parity",       64'(u_release10.pending_parity),       64'(u_gated.pending_parity));
    compare("pending_zero_taps",    64'(u_release10.pending_zero_taps),    64'(u_gated.pending_zero_taps));
    compare("history_data",         u_release10.history_data,              u_gated.history_data);
    compare("coef_data",            u_release10.coef_data,                 u_gated.coef_data);
    compare("history_high",         64'(u_release10.history_high),         64'(u_gated.history_high));
    compare("sum_i",                64'(u_release10.sum_i),                64'(u_gated.sum_i));
    compare("sum_q",                64'(u_release10.sum_q),                64'(u_gated.sum_q));
    compare("result",               64'(u_release10.result),               64'(u_gated.result));
  endtask

  // --------------------------------------------------------------------------
  // Gate activity
  // --------------------------------------------------------------------------

  // A group whose gate never closed or never opened has not been tested, so
  // the run fails on it
  string  group_name [GROUPS] = '{"pending", "history_data", "coef_data", "history_high", "sum", "result"};
  logic   group_enable [GROUPS];
  longint enabled_cycles [GROUPS];

  always_comb begin
    group_enable[0] = u_gated.pending_enable;
    group_enable[1] = u_gated.history_data_enable;
    group_enable[2] = u_gated.coef_data_enable;
    group_enable[3] = u_gated.history_high_enable;
    group_enable[4] = u_gated.sum_enable;
    group_enable[5] = u_gated.result_enable;
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  longint seed;
  longint cycles;
  int     reset_left;
  int     issue_shift;
  int     resets;
  bit     inactive;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2_000_000;
    // Seed through one splitmix64 step, so that nearby seeds start far apart
    random_state = 64'(seed) + 64'h9E37_79B9_7F4A_7C15;
    random_state = (random_state ^ (random_state >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    random_state = (random_state ^ (random_state >> 27)) * 64'h94D0_49BB_1331_11EB;
    random_state = random_state ^ (random_state >> 31);

    cycle       = 0;
    reset_left  = 4;
    resets      = 0;
    issue_shift = 1;
    rst_n       = 1'b0;
    for (int g = 0; g < GROUPS; g++) enabled_cycles[g] = 0;

    while (cycle < cycles) begin
      @(posedge clk);
      #(DRIVE);

      // Issue density changes every window: about 1 in 2, 8 or 32 cycles
      if (cycle % WINDOW == 0) begin
        issue_shift = 1 + 2 * int'(next_random() % 3);
      end

      // Synchronous reset pulses of 1 to 4 cycles, about one in 2048 cycles
      if (reset_left == 0 && next_random() % 2048 == 0) begin
        reset_left = 1 + int'(next_random() % 4);
        resets++;
      end
      rst_n = (reset_left == 0);
      if (reset_left > 0) reset_left--;

      cycle_phase        = 2'(next_random());
      issue              = (next_random() % (64'd1 << issue_shift)) == 0;
      issue_delay        = 5'(next_random());
      issue_carrier      = 3'(next_random());
      issue_context      = 1'(next_random());
      issue_zero_taps    = 5'(next_random());
      issue_history_word = 6'(next_random());
      issue_coef_word    = 6'(next_random());
      cancel             = (next_random() % 16) == 0;
      for (int w = 0; w < 8; w++) history_word[w] = next_random();
      coef_word          = next_random();

      @(negedge clk);
      compare_all();
      for (int g = 0; g < GROUPS; g++) begin
        if (group_enable[g]) enabled_cycles[g]++;
      end
      cycle++;
    end

    inactive = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      $display("group %-12s enabled in %0d of %0d cycles", group_name[g], enabled_cycles[g], cycles);
      if (enabled_cycles[g] == 0 || enabled_cycles[g] == cycles) inactive = 1'b1;
    end
    if (inactive) begin
      $fatal(1, "a gate was never opened or never closed");
    end
    $display("PASS COEF_SLOT %0d seed %0d: %0d cycles, %0d reset pulses, no mismatch", COEF_SLOT, seed, cycles, resets);
    $finish;
  end

endmodule
