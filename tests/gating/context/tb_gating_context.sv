// ----------------------------------------------------------------------------
// tb_gating_context.sv  -  gated context manager against release 1.0
// ----------------------------------------------------------------------------

module tb_gating_context;

  import duc_pkg::*;

  localparam int CARRIERS = 8;
  localparam int WORDS    = 128;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The hclk edges are offset so that they never meet a core edge, because
  // the release 1.0 banks read on the ungated clock, a delta ahead of the
  // gated read clock of the current banks.
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #452 clk = ~clk;

  initial begin
    #101;
    forever #2000 hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  logic             rst_n;
  logic             running;
  logic             release_pulse;
  logic [5:0]       frame_cycle;
  logic [18:0]      frame_index;
  logic [3:0]       word_valid;
  logic [3:0][31:0] word_data;
  logic [3:0]       word_ctrl;
  logic             strobe_pulse;
  logic             commit_request;
  logic [1:0]       prof_write_en;
  logic [6:0]       prof_write_addr;
  logic [63:0]      prof_write_data;
  logic [63:0]      prof_write_mask;
  logic             prof_read_req;
  logic             prof_read_bank;
  logic [6:0]       prof_read_addr;

  // --------------------------------------------------------------------------
  // Release 1.0 and gated context managers
  // --------------------------------------------------------------------------

  logic [3:0]  old_err_control;
  logic        old_entry_valid;
  logic [2:0]  old_entry_carrier;
  logic        old_entry_new;
  logic [15:0] old_entry_i;
  logic [15:0] old_entry_q;
  logic        old_entry_ratio;
  logic [2:0]  old_entry_coef_block;
  logic        old_entry_context;
  logic        old_entry_prime;
  logic        old_entry_new_profile;
  logic        old_entry_symbol_start;
  logic        old_entry_restart;
  logic [15:0] old_entry_gain;
  logic [1:0]  old_entry_ramp_mode;
  logic        old_nco_load_valid;
  logic [2:0]  old_nco_load_carrier;
  logic [31:0] old_nco_load_frequency;
  logic [1:0]  old_commit_state;
  logic        old_commit_pending;
  logic        old_active_bank;
  logic        old_evt_swap;
  logic        old_prof_read_ack;
  logic [63:0] old_prof_read_data;

  logic [3:0]  new_err_control;
  logic        new_entry_valid;
  logic [2:0]  new_entry_carrier;
  logic        new_entry_new;
  logic [15:0] new_entry_i;
  logic [15:0] new_entry_q;
  logic        new_entry_ratio;
  logic [2:0]  new_entry_coef_block;
  logic        new_entry_context;
  logic        new_entry_prime;
  logic        new_entry_new_profile;
  logic        new_entry_symbol_start;
  logic        new_entry_restart;
  logic [15:0] new_entry_gain;
  logic [1:0]  new_entry_ramp_mode;
  logic        new_nco_load_valid;
  logic [2:0]  new_nco_load_carrier;
  logic [31:0] new_nco_load_frequency;
  logic [1:0]  new_commit_state;
  logic        new_commit_pending;
  logic        new_active_bank;
  logic        new_evt_swap;
  logic        new_prof_read_ack;
  logic [63:0] new_prof_read_data;

  duc_context_release10 u_old (
    .clk                (clk),
    .rst_n              (rst_n),
    .running            (running),
    .release_pulse      (release_pulse),
    .frame_cycle        (frame_cycle),
    .frame_index        (frame_index),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_ctrl          (word_ctrl),
    .err_control        (old_err_control),
    .entry_valid        (old_entry_valid),
    .entry_carrier      (old_entry_carrier),
    .entry_new          (old_entry_new),
    .entry_i            (old_entry_i),
    .entry_q            (old_entry_q),
    .entry_ratio        (old_entry_ratio),
    .entry_coef_block   (old_entry_coef_block),
    .entry_context      (old_entry_context),
    .entry_prime        (old_entry_prime),
    .entry_new_profile  (old_entry_new_profile),
    .entry_symbol_start (old_entry_symbol_start),
    .entry_restart      (old_entry_restart),
    .entry_gain         (old_entry_gain),
    .entry_ramp_mode    (old_entry_ramp_mode),
    .nco_load_valid     (old_nco_load_valid),
    .nco_load_carrier   (old_nco_load_carrier),
    .nco_load_frequency (old_nco_load_frequency),
    .strobe_pulse       (strobe_pulse),
    .commit_request     (commit_request),
    .commit_state       (old_commit_state),
    .commit_pending     (old_commit_pending),
    .active_bank        (old_active_bank),
    .evt_swap           (old_evt_swap),
    .hclk               (hclk),
    .prof_write_en      (prof_write_en),
    .prof_write_addr    (prof_write_addr),
    .prof_write_data    (prof_write_data),
    .prof_write_mask    (prof_write_mask),
    .prof_read_req      (prof_read_req),
    .prof_read_bank     (prof_read_bank),
    .prof_read_addr     (prof_read_addr),
    .prof_read_ack      (old_prof_read_ack),
    .prof_read_data     (old_prof_read_data)
  );

  duc_context u_new (
    .clk                (clk),
    .rst_n              (rst_n),
    .running            (running),
    .release_pulse      (release_pulse),
    .frame_cycle        (frame_cycle),
    .frame_index        (frame_index),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_ctrl          (word_ctrl),
    .err_control        (new_err_control),
    .entry_valid        (new_entry_valid),
    .entry_carrier      (new_entry_carrier),
    .entry_new          (new_entry_new),
    .entry_i            (new_entry_i),
    .entry_q            (new_entry_q),
    .entry_ratio        (new_entry_ratio),
    .entry_coef_block   (new_entry_coef_block),
    .entry_context      (new_entry_context),
    .entry_prime        (new_entry_prime),
    .entry_new_profile  (new_entry_new_profile),
    .entry_symbol_start (new_entry_symbol_start),
    .entry_restart      (new_entry_restart),
    .entry_gain         (new_entry_gain),
    .entry_ramp_mode    (new_entry_ramp_mode),
    .nco_load_valid     (new_nco_load_valid),
    .nco_load_carrier   (new_nco_load_carrier),
    .nco_load_frequency (new_nco_load_frequency),
    .strobe_pulse       (strobe_pulse),
    .commit_request     (commit_request),
    .commit_state       (new_commit_state),
    .commit_pending     (new_commit_pending),
    .active_bank        (new_active_bank),
    .evt_swap           (new_evt_swap),
    .hclk               (hclk),
    .prof_write_en      (prof_write_en),
    .prof_write_addr    (prof_write_addr),
    .prof_write_data    (prof_write_data),
    .prof_write_mask    (prof_write_mask),
    .prof_read_req      (prof_read_req),
    .prof_read_bank     (prof_read_bank),
    .prof_read_addr     (prof_read_addr),
    .prof_read_ack      (new_prof_read_ack),
    .prof_read_data     (new_prof_read_data),
    .scan_en            (1'b0)
  );

  // --------------------------------------------------------------------------
  // Loads of each gated group
  // --------------------------------------------------------------------------

  longint profile_loads [CARRIERS];
  longint nco_loads;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_count
    always @(posedge u_new.g_profile[c].profile_clk) begin
      if (rst_n) begin
        profile_loads[c]++;
      end
    end
  end

  always @(posedge u_new.nco_load_clk) begin
    if (rst_n) begin
      nco_loads++;
    end
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  longint cycle;

  `define COMPARE(NAME, OLD, NEW) \
    if ((OLD) !== (NEW)) begin \
      $display("MISMATCH cycle %0d %s release10=%h gated=%h", cycle, NAME, OLD, NEW); \
      $fatal(1, "gated context manager differs from release 1.0"); \
    end

  task automatic compare();
    `COMPARE("err_control", old_err_control, new_err_control)
    `COMPARE("entry_valid", old_entry_valid, new_entry_valid)
    `COMPARE("entry_carrier", old_entry_carrier, new_entry_carrier)
    `COMPARE("entry_new", old_entry_new, new_entry_new)
    `COMPARE("entry_i", old_entry_i, new_entry_i)
    `COMPARE("entry_q", old_entry_q, new_entry_q)
    `COMPARE("entry_ratio", old_entry_ratio, new_entry_ratio)
    `COMPARE("entry_coef_block", old_entry_coef_block, new_entry_coef_block)
    `COMPARE("entry_context", old_entry_context, new_entry_context)
    `COMPARE("entry_prime", old_entry_prime, new_entry_prime)
    `COMPARE("entry_new_profile", old_entry_new_profile, new_entry_new_profile)
    `COMPARE("entry_symbol_start", old_entry_symbol_start, new_entry_symbol_start)
    `COMPARE("entry_restart", old_entry_restart, new_entry_restart)
    `COMPARE("entry_gain", old_entry_gain, new_entry_gain)
    `COMPARE("entry_ramp_mode", old_entry_ramp_mode, new_entry_ramp_mode)
    `COMPARE("nco_load_valid", old_nco_load_valid, new_nco_load_valid)
    `COMPARE("nco_load_carrier", old_nco_load_carrier, new_nco_load_carrier)
    `COMPARE("nco_load_frequency", old_nco_load_frequency, new_nco_load_frequency)
    `COMPARE("commit_state", old_commit_state, new_commit_state)
    `COMPARE("commit_pending", old_commit_pending, new_commit_pending)
    `COMPARE("active_bank", old_active_bank, new_active_bank)
    `COMPARE("evt_swap", old_evt_swap, new_evt_swap)
    `COMPARE("prof_read_ack", old_prof_read_ack, new_prof_read_ack)
    `COMPARE("prof_read_data", old_prof_read_data, new_prof_read_data)
    for (int c = 0; c < CARRIERS; c++) begin
      `COMPARE($sformatf("profile_gain[%0d]", c), u_old.profile_gain[c], u_new.profile_gain[c])
      `COMPARE($sformatf("profile_ratio[%0d]", c), u_old.profile_ratio[c], u_new.profile_ratio[c])
      `COMPARE($sformatf("profile_coef_block[%0d]", c), u_old.profile_coef_block[c], u_new.profile_coef_block[c])
      `COMPARE($sformatf("profile_ramp_mode[%0d]", c), u_old.profile_ramp_mode[c], u_new.profile_ramp_mode[c])
      `COMPARE($sformatf("profile_context[%0d]", c), u_old.profile_context[c], u_new.profile_context[c])
      `COMPARE($sformatf("profile_prime[%0d]", c), u_old.profile_prime[c], u_new.profile_prime[c])
    end
  endtask

  // --------------------------------------------------------------------------
  // Core-side inputs
  // --------------------------------------------------------------------------

  // Lane words are biased towards valid control words with the boundary bit
  // set, so that the deframers accept boundaries and the profile groups load
  // at every spacing interval. Releases restart the spacing.
  int reset_left;

  function automatic logic [31:0] lane_word();
    logic [31:0] word;

    word = $urandom;
    if ($urandom_range(3) != 0) begin
      word[31:24] = $urandom_range(1) ? CODE_MARKER : CODE_CONTROL;
      word[15]    = ($urandom_range(3) != 0);
    end
    return word;
  endfunction

  task automatic drive_core();
    if (reset_left > 0) begin
      reset_left--;
    end else if ($urandom_range(1999) == 0) begin
      reset_left = 1 + $urandom_range(7);
    end
    rst_n = (reset_left == 0);

    if ($urandom_range(4999) == 0) begin
      frame_cycle = 6'($urandom);
      frame_index = 19'($urandom);
    end else if (frame_cycle >= 6'(FRAME_CYCLES - 1)) begin
      frame_cycle = '0;
      frame_index = frame_index + 19'd1;
    end else begin
      frame_cycle = frame_cycle + 6'd1;
    end

    if ($urandom_range(2999) == 0) begin
      running = !running;
    end
    release_pulse = ($urandom_range(399) == 0);

    for (int n = 0; n < 4; n++) begin
      word_valid[n] = ($urandom_range(15) != 0);
      word_ctrl[n]  = ($urandom_range(3) != 0);
      word_data[n]  = lane_word();
    end

    strobe_pulse   = ($urandom_range(63) == 0);
    commit_request = ($urandom_range(63) == 0);
    prof_read_req  = ($urandom_range(15) == 0);
    prof_read_bank = 1'($urandom);
    prof_read_addr = 7'($urandom);
  endtask

  task automatic drive_quiet(logic reset);
    rst_n          = !reset;
    running        = 1'b0;
    release_pulse  = 1'b0;
    frame_cycle    = '0;
    frame_index    = '0;
    word_valid     = '0;
    word_data      = '0;
    word_ctrl      = '0;
    strobe_pulse   = 1'b0;
    commit_request = 1'b0;
    prof_read_req  = 1'b0;
    prof_read_bank = 1'b0;
    prof_read_addr = '0;
  endtask

  // --------------------------------------------------------------------------
  // Profile writes on hclk
  // --------------------------------------------------------------------------

  logic filling = 1'b1;

  initial begin
    prof_write_en   = '0;
    prof_write_addr = '0;
    prof_write_data = '0;
    prof_write_mask = '0;

    // Fill both banks, whose words start unknown
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < WORDS; a++) begin
        @(negedge hclk);
        prof_write_en   = 2'b01 << b;
        prof_write_addr = 7'(a);
        prof_write_data = {$urandom, $urandom};
        prof_write_mask = '1;
      end
    end
    @(negedge hclk);
    prof_write_en = '0;
    filling       = 1'b0;

    forever begin
      @(negedge hclk);
      prof_write_en   = {($urandom_range(7) == 0), ($urandom_range(7) == 0)};
      prof_write_addr = 7'($urandom);
      prof_write_data = {$urandom, $urandom};
      prof_write_mask = $urandom_range(1) ? '1 : {$urandom, $urandom};
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  longint cycles;
  longint reset_cycles;
  int     seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2000000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Hold reset while the banks fill, then read each bank once over the
    // bridge, so that both macros' read data are known before comparing
    drive_quiet(1'b1);
    while (filling) begin
      @(negedge clk);
    end
    for (int b = 0; b < 2; b++) begin
      @(negedge clk);
      drive_quiet(1'b0);
      prof_read_req  = 1'b1;
      prof_read_bank = 1'(b);
      repeat (4) begin
        @(negedge clk);
        drive_quiet(1'b0);
        prof_read_bank = 1'(b);
      end
    end
    repeat (4) begin
      @(negedge clk);
      drive_quiet(1'b1);
    end

    running      = 1'b1;
    reset_left   = 0;
    reset_cycles = 0;
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare();
      drive_core();
      if (!rst_n) begin
        reset_cycles++;
      end
    end

    $display("seed %0d: %0d cycles compared, %0d in reset", seed, cycles, reset_cycles);
    for (int c = 0; c < CARRIERS; c++) begin
      $display("loads carrier %0d: profile %0d", c, profile_loads[c]);
    end
    $display("loads nco_load: %0d", nco_loads);
    $display("GATING PASS");
    $finish;
  end

endmodule
