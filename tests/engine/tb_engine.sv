// ----------------------------------------------------------------------------
// tb_engine.sv  -  channel-filter engine unit testbench
// ----------------------------------------------------------------------------

module tb_engine #(
  parameter int MAC_FIRST = 9,
  parameter int MAC_LAST  = 16,
  parameter int RUN1      = 300,
  parameter int RUN2      = 100,
  parameter int ALL_FRAME = 150,
  parameter int CUT_RUN   = 24,
  parameter int CUT_DRAW  = 6
);

  localparam int CORE_HALF     = 452;
  localparam int HCLK_HALF     = 2000;
  localparam int GAP_FRAMES    = 12;
  localparam int CANCEL_DELAY  = 8;
  localparam int SLOTS         = 4;
  localparam int MAX_ROUNDS    = 4;
  localparam int MAX_RUNS      = MAX_ROUNDS * 36 * SLOTS + 1;
  localparam int TWO_RUN_SPAN  = RUN1 + GAP_FRAMES + RUN2;
  localparam int CUT_RUN_SPAN  = MAX_RUNS * (CUT_RUN + CUT_DRAW + 1);
  localparam int FRAMES        = (TWO_RUN_SPAN > CUT_RUN_SPAN) ? TWO_RUN_SPAN : CUT_RUN_SPAN;

  // Counts below this one are known to drop samples (specification 6.4). The
  // release-while-running mode reports them without counting them.
  localparam int MAC_SUPPORTED = 10;

  function automatic int read_cycle(input int carrier);
    return (carrier % 2 == 0) ? 12 + 3 * (carrier / 2) : 24 + 3 * (carrier / 2);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk;
  logic hclk;
  logic rst_n;
  int   cycle;

  initial begin
    clk  = 1'b0;
    hclk = 1'b0;
  end

  always #(CORE_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state ^ (random_state >> 15);
  endfunction

  function automatic int pick(input int count);
    return int'(next_random() % count);
  endfunction

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  logic [63:0][63:0] coef_image;
  logic              coef_write_en;
  logic [5:0]        coef_write_addr;
  logic [63:0]       coef_write_data;
  logic [63:0]       coef_write_mask;

  function automatic logic [15:0] coefficient(input int addr);
    int kind;
    kind = addr / 10;
    case (kind)
      2:       return 16'(next_random());
      4:       return (pick(4) == 0) ? 16'h8000 : 16'h7FFF - 16'(pick(64));
      6:       return 16'(next_random());
      default: return 16'(int'(pick(8192)) - 4096);
    endcase
  endfunction

  // Each word is written as two 32-bit halves, as the AHB window does
  task automatic write_coefficients(input int first, input int last);
    for (int addr = first; addr <= last; addr++) begin
      logic [63:0] word;
      for (int f = 0; f < 4; f++) begin
        word[16 * f +: 16] = coefficient(addr);
      end
      for (int half = 0; half < 2; half++) begin
        @(posedge hclk);
        #1;
        coef_write_en   = 1'b1;
        coef_write_addr = 6'(addr);
        coef_write_data = half ? {word[63:32], 32'hDEAD_BEEF} : {32'hDEAD_BEEF, word[31:0]};
        coef_write_mask = half ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
      end
      coef_image[addr] = word;
    end
    @(posedge hclk);
    #1;
    coef_write_en = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Profiles and boundaries
  // --------------------------------------------------------------------------

  // Frames run from 0 over every run and the gaps between them. A run starts
  // with a boundary on every lane, and lanes have boundaries of their own at
  // even frames at least 8 frames apart. ALL_FRAME is a boundary of all four
  // in the first of two runs.
  int   run_count;
  int   frame_count;
  int   all_frame;
  int   run_base [MAX_RUNS];
  int   run_offset [MAX_RUNS];
  int   run_first [MAX_RUNS];
  int   run_frames [MAX_RUNS];
  int   run_complete [MAX_RUNS];
  int   run_end [MAX_RUNS];
  logic run_start [FRAMES];
  logic boundary [4][FRAMES];
  logic symbol [4][FRAMES];
  int   profile_ratio [8][FRAMES];
  int   profile_block [8][FRAMES];
  int   profile_context [8][FRAMES];
  int   profile_prime [8][FRAMES];

  int   count_boundaries;
  int   count_switch;
  int   count_switch_prime;
  int   count_same_prime;
  int   count_same;
  int   count_ratio_change;

  task automatic plan_profiles();
    for (int run = 0; run < run_count; run++) begin
      run_start[run_first[run]] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        int f;
        f = 0;
        while (f < run_frames[run]) begin
          if ((run != 0) || (all_frame < 0) || (f <= all_frame - 8) || (f >= all_frame + 8)) begin
            boundary[lane][run_first[run] + f] = 1'b1;
          end
          f += 8 + 2 * pick(8);
        end
        if ((run == 0) && (all_frame >= 0)) begin
          boundary[lane][all_frame] = 1'b1;
        end
        for (f = 0; f < run_frames[run]; f += 2) begin
          symbol[lane][run_first[run] + f] = (f == 0) || (pick(5) == 0);
        end
      end
    end

    for (int c = 0; c < 8; c++) begin
      int ratio;
      int block;
      int context_index;
      int prime;
      ratio   = 0;
      block   = 0;
      context_index = 0;
      prime   = 1;
      for (int g = 0; g < frame_count; g++) begin
        if (boundary[c / 2][g]) begin
          int new_ratio;
          int new_context_index;
          new_ratio   = pick(2);
          new_context_index = pick(2);
          prime       = pick(2);
          if (run_start[g]) begin
            prime = (g == 0) ? 1 : pick(2);
          end else begin
            count_boundaries++;
            if (new_ratio != ratio) count_ratio_change++;
            if ((new_context_index != context_index) && prime) count_switch_prime++;
            if ((new_context_index != context_index) && !prime) count_switch++;
            if ((new_context_index == context_index) && prime) count_same_prime++;
            if ((new_context_index == context_index) && !prime) count_same++;
          end
          ratio   = new_ratio;
          context_index = new_context_index;
          block   = ratio ? pick(5) : pick(8);
        end
        profile_ratio[c][g]   = ratio;
        profile_block[c][g]   = block;
        profile_context[c][g] = context_index;
        profile_prime[c][g]   = prime;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Cuts
  // --------------------------------------------------------------------------

  // A cut is the cycle of the earlier run's basic frame in which the next
  // run's release falls. Run bases step by whole frames plus the cut, so the
  // slot position moves by the cut at each release. The cuts are ordered as
  // an Euler circuit over the four slot positions, which takes every cut
  // from every position once a round.
  int cut_order [$];

  task automatic plan_cuts(input int rounds);
    int left [SLOTS][$];
    int node_stack [$];
    int cut_stack [$];

    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int round = 0; round < rounds; round++) begin
        for (int cut = 0; cut < 36; cut++) begin
          left[slot].push_back(cut);
        end
      end
      for (int i = left[slot].size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j              = pick(i + 1);
        swap           = left[slot][i];
        left[slot][i]  = left[slot][j];
        left[slot][j]  = swap;
      end
    end

    node_stack.push_back(0);
    while (node_stack.size() > 0) begin
      int slot;
      slot = node_stack[node_stack.size() - 1];
      if (left[slot].size() > 0) begin
        int cut;
        cut = left[slot].pop_back();
        node_stack.push_back((slot + cut) % SLOTS);
        cut_stack.push_back(cut);
      end else begin
        void'(node_stack.pop_back());
        if (cut_stack.size() > 0) begin
          cut_order.push_front(cut_stack.pop_back());
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  logic [31:0] history [8][2][20];
  int          fill [8][2];
  int          last_context [8];
  int          last_block [8];
  int          saturated;

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      saturated++;
      return 16'h7FFF;
    end else if (value < -32768) begin
      saturated++;
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] filter(input int c, input int context_index, input int block, input int phase);
    longint sum_i;
    longint sum_q;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < 20; k++) begin
      if (k < fill[c][context_index]) begin
        logic [63:0] word;
        longint      tap;
        word  = coef_image[(block * 10 + phase * 5 + k / 4) % 64];
        tap   = longint'($signed(word[16 * (k % 4) +: 16]));
        sum_i += tap * longint'($signed(history[c][context_index][k][31:16]));
        sum_q += tap * longint'($signed(history[c][context_index][k][15:0]));
      end
    end
    return {saturate((sum_i + 16384) >>> 15), saturate((sum_q + 16384) >>> 15)};
  endfunction

  // --------------------------------------------------------------------------
  // Expected stream
  // --------------------------------------------------------------------------

  typedef struct {
    int          when;
    int          carrier;
    logic [31:0] value;
    logic [2:0]  tags;
    logic        old_profile;
    logic [31:0] new_value;
    int          boundary_start;
    logic [1:0]  release_kind;
  } expect_t;

  expect_t expect_queue [$];

  logic        expect_valid;
  logic [2:0]  expect_carrier;
  logic [31:0] expect_value;
  logic [2:0]  expect_tags;
  logic        expect_old_profile;
  logic [31:0] expect_new_value;
  int          expect_boundary_start;
  logic [1:0]  expect_release_kind;

  int count_entries;
  int count_second_half;
  int count_full_scale;
  int count_unsent;
  int count_unsent_early;

  // --------------------------------------------------------------------------
  // Gain stream
  // --------------------------------------------------------------------------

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
  int          gain_run;
  int          gain_run_frame;

  function automatic logic [15:0] sample_part();
    int kind;
    kind = pick(10);
    if (kind == 0) begin
      count_full_scale++;
      return 16'h7FFF;
    end else if (kind == 1) begin
      count_full_scale++;
      return 16'h8000;
    end else if (kind < 4) begin
      return 16'(int'(pick(2048)) - 1024);
    end
    return 16'(next_random());
  endfunction

  // Drive the entry of carrier c in frame g of a run, in the cycle 'when'
  task automatic drive_entry(input int c, input int run, input int g, input int when);
    int          f;
    int          lane;
    logic        is_new;
    logic        restart;
    logic        new_profile;
    logic [31:0] sample;
    logic [31:0] out0;
    logic [31:0] out1;
    logic [31:0] new0;
    logic [31:0] new1;
    int          context_index;
    int          block;
    int          phase;
    logic        old_profile;
    logic [1:0]  kind0;
    logic [1:0]  kind1;

    f           = g - run_first[run];
    lane        = c / 2;
    is_new      = (profile_ratio[c][g] == 0) || (f % 2 == 0);
    restart     = f == 0;
    new_profile = is_new && boundary[lane][g];
    sample      = {sample_part(), sample_part()};
    count_entries++;

    // The entry restarts its carrier's release count, so an output of the
    // cut run that would leave two or more cycles later is not sent
    for (int k = expect_queue.size() - 1; k >= 0; k--) begin
      if ((expect_queue[k].carrier == c) && (expect_queue[k].when >= when + 2)) begin
        if (expect_queue[k].release_kind != 2'd2) begin
          count_unsent_early++;
        end
        expect_queue.delete(k);
        count_unsent++;
      end
    end

    gain_valid        <= 1'b1;
    gain_carrier      <= 3'(c);
    gain_new          <= is_new;
    gain_restart      <= restart;
    gain_i            <= is_new ? sample[31:16] : 16'd0;
    gain_q            <= is_new ? sample[15:0] : 16'd0;
    gain_ratio        <= is_new ? 1'(profile_ratio[c][g]) : 1'b0;
    gain_coef_block   <= is_new ? 3'(profile_block[c][g]) : 3'd0;
    gain_context      <= is_new ? 1'(profile_context[c][g]) : 1'b0;
    gain_prime        <= new_profile ? 1'(profile_prime[c][g]) : 1'b0;
    gain_new_profile  <= new_profile;
    gain_symbol_start <= is_new && symbol[lane][g];
    gain_run          <= run;
    gain_run_frame    <= f;

    // Reference
    if (restart) begin
      fill[c][0]      = 0;
      fill[c][1]      = 0;
      last_context[c] = 0;
      last_block[c]   = 0;
    end
    if (is_new) begin
      context_index = profile_context[c][g];
      block   = profile_block[c][g];
      phase   = 0;
      if (new_profile && profile_prime[c][g]) begin
        fill[c][context_index] = 0;
      end
      for (int k = 19; k > 0; k--) begin
        history[c][context_index][k] = history[c][context_index][k - 1];
      end
      history[c][context_index][0] = sample;
      if (fill[c][context_index] < 20) begin
        fill[c][context_index]++;
      end
      last_context[c] = context_index;
      last_block[c]   = block;
    end else begin
      count_second_half++;
      context_index = last_context[c];
      block   = last_block[c];
      phase   = 2;
    end
    out0 = filter(c, context_index, block, phase);
    out1 = filter(c, context_index, block, phase + 1);

    // The last outputs before a boundary of the lane are also computed with
    // the next profile's block, which a job that read the new profile would use.
    old_profile = (g + 1 < frame_count) && boundary[lane][g + 1] && (f + 1 < run_frames[run]) &&
                  (when - 7 + 36 < run_end[run]);
    new0 = out0;
    new1 = out1;
    if (old_profile) begin
      new0 = filter(c, context_index, profile_block[c][g + 1], phase);
      new1 = filter(c, context_index, profile_block[c][g + 1], phase + 1);
    end

    // An output of a cut run that leaves in the cycle after the cancel was
    // loaded at the cancel's own edge and keeps its value. Later ones carry
    // zero with their tags.
    kind0 = release_kind(run, when + 33);
    kind1 = release_kind(run, when + 34);
    if (kind0 == 2'd2) out0 = 32'd0;
    if (kind1 == 2'd2) out1 = 32'd0;

    expect_queue.push_back(expect_t'{when + 33, c, out0,
                             {new_profile, is_new && symbol[lane][g], restart},
                             old_profile, new0, run_base[run] + 36 * (f + 1), kind0});
    expect_queue.push_back(expect_t'{when + 34, c, out1, 3'b000, old_profile, new1,
                             run_base[run] + 36 * (f + 1), kind1});
  endtask

  // 0 before the next release, 1 from the release to the cycle after the
  // cancel, 2 later
  function automatic logic [1:0] release_kind(input int run, input int leave);
    int cancel;
    if ((run + 1 >= run_count) || (run_end[run] != run_base[run + 1])) begin
      return 2'd0;
    end
    cancel = run_base[run + 1] + CANCEL_DELAY;
    if (leave > cancel + 1) begin
      return 2'd2;
    end
    return (leave >= run_base[run + 1]) ? 2'd1 : 2'd0;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int   period_first;
  int   period_last;
  logic bridge_enable;
  logic reprime_clear;
  logic report;
  logic running;
  logic rerelease;
  int   run_now;
  logic release_pulse;
  int   release_cut;
  int   release_frames;

  always @(posedge clk) begin
    int next;
    next = cycle + 1;

    gain_valid        <= 1'b0;
    gain_carrier      <= 3'd0;
    gain_new          <= 1'b0;
    gain_i            <= 16'd0;
    gain_q            <= 16'd0;
    gain_ratio        <= 1'b0;
    gain_coef_block   <= 3'd0;
    gain_context      <= 1'b0;
    gain_prime        <= 1'b0;
    gain_new_profile  <= 1'b0;
    gain_symbol_start <= 1'b0;
    gain_restart      <= 1'b0;
    gain_run          <= -1;
    gain_run_frame    <= -1;
    release_pulse     <= 1'b0;
    release_cut       <= -1;
    release_frames    <= 0;

    // The release pulse falls in the run's cycle 0 of frame 0. A run that is
    // cut gives entries for its reads before that cycle only.
    if (running) begin
      while ((run_now + 1 < run_count) && (next >= run_base[run_now + 1])) begin
        run_now++;
      end
      if (next == run_base[run_now]) begin
        release_pulse <= 1'b1;
        if ((run_now > 0) && (run_end[run_now - 1] == run_base[run_now])) begin
          release_cut    <= (run_base[run_now] - run_base[run_now - 1]) % 36;
          release_frames <= run_complete[run_now - 1];
        end
      end
      for (int run = (run_now > 0) ? run_now - 1 : 0; run <= run_now; run++) begin
        for (int c = 0; c < 8; c++) begin
          int offset;
          offset = next - run_base[run] - read_cycle(c) - 7;
          if ((offset >= 0) && (offset % 36 == 0) && (offset / 36 < run_frames[run]) &&
              (next - 7 < run_end[run])) begin
            drive_entry(c, run, run_first[run] + offset / 36, next);
          end
        end
      end
    end

    expect_valid          <= 1'b0;
    expect_old_profile    <= 1'b0;
    expect_boundary_start <= 0;
    expect_release_kind   <= 2'd0;
    if ((expect_queue.size() > 0) && (expect_queue[0].when == next)) begin
      expect_t element;
      element = expect_queue.pop_front();
      expect_valid          <= 1'b1;
      expect_carrier        <= 3'(element.carrier);
      expect_value          <= element.value;
      expect_tags           <= element.tags;
      expect_old_profile    <= element.old_profile;
      expect_new_value      <= element.new_value;
      expect_boundary_start <= element.boundary_start;
      expect_release_kind   <= element.release_kind;
    end
  end

  // --------------------------------------------------------------------------
  // Benches, one for each MAC count
  // --------------------------------------------------------------------------

  logic [MAC_LAST:MAC_FIRST] bench_failed;

  for (genvar n = MAC_FIRST; n <= MAC_LAST; n++) begin : g_bench
    engine_bench #(.MAC_COUNT(n)) u_bench (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .cycle                 (cycle),
      .rerelease             (rerelease),
      .period_first          (period_first),
      .period_last           (period_last),
      .gain_valid            (gain_valid),
      .gain_carrier          (gain_carrier),
      .gain_new              (gain_new),
      .gain_i                (gain_i),
      .gain_q                (gain_q),
      .gain_ratio            (gain_ratio),
      .gain_coef_block       (gain_coef_block),
      .gain_context          (gain_context),
      .gain_prime            (gain_prime),
      .gain_new_profile      (gain_new_profile),
      .gain_symbol_start     (gain_symbol_start),
      .gain_restart          (gain_restart),
      .gain_run              (gain_run),
      .gain_run_frame        (gain_run_frame),
      .release_pulse         (release_pulse),
      .release_cut           (release_cut),
      .release_frames        (release_frames),
      .hclk                  (hclk),
      .coef_write_en         (coef_write_en),
      .coef_write_addr       (coef_write_addr),
      .coef_write_data       (coef_write_data),
      .coef_write_mask       (coef_write_mask),
      .coef_image            (coef_image),
      .bridge_enable         (bridge_enable),
      .expect_valid          (expect_valid),
      .expect_carrier        (expect_carrier),
      .expect_value          (expect_value),
      .expect_tags           (expect_tags),
      .expect_old_profile    (expect_old_profile),
      .expect_new_value      (expect_new_value),
      .expect_boundary_start (expect_boundary_start),
      .expect_release_kind   (expect_release_kind),
      .reprime_clear         (reprime_clear),
      .report                (report),
      .failed                (bench_failed[n])
    );
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int align;
  int rounds;

  initial begin
    int passed;
    int failures;
    int span;

    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 32'd1;
    end
    if (!$value$plusargs("align=%d", align)) begin
      align = 0;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 2;
    end
    rerelease          = $test$plusargs("rerelease");
    cycle              = 0;
    rst_n              = 1'b0;
    running            = 1'b0;
    run_now            = 0;
    bridge_enable      = 1'b0;
    reprime_clear      = 1'b0;
    report             = 1'b0;
    coef_write_en      = 1'b0;
    coef_write_addr    = 6'd0;
    coef_write_data    = 64'd0;
    coef_write_mask    = 64'd0;
    count_boundaries   = 0;
    count_switch       = 0;
    count_switch_prime = 0;
    count_same_prime   = 0;
    count_same         = 0;
    count_ratio_change = 0;
    count_entries      = 0;
    count_second_half  = 0;
    count_full_scale   = 0;
    count_unsent       = 0;
    count_unsent_early = 0;
    saturated          = 0;
    for (int g = 0; g < FRAMES; g++) begin
      run_start[g] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        boundary[lane][g] = 1'b0;
        symbol[lane][g]   = 1'b0;
      end
    end
    for (int c = 0; c < 8; c++) begin
      for (int context_index = 0; context_index < 2; context_index++) begin
        fill[c][context_index] = 0;
        for (int k = 0; k < 20; k++) begin
          history[c][context_index][k] = 32'd0;
        end
      end
    end
    for (int run = 0; run < MAX_RUNS; run++) begin
      run_base[run] = 1 << 30;
      run_end[run]  = 32'h7FFF_FFFF;
    end

    // Plan of the runs, as offsets from the first run's base
    if (rerelease) begin
      if ((rounds < 1) || (rounds > MAX_ROUNDS)) begin
        $fatal(1, "+rounds must be 1 to %0d", MAX_ROUNDS);
      end
      plan_cuts(rounds);
      run_count = cut_order.size() + 1;
      span      = 0;
      for (int run = 0; run < run_count; run++) begin
        run_first[run]  = (run == 0) ? 0 : run_first[run - 1] + run_frames[run - 1];
        run_offset[run] = span;
        if (run + 1 < run_count) begin
          run_complete[run] = CUT_RUN + pick(CUT_DRAW);
          run_frames[run]   = run_complete[run] + 1;
          span             += 36 * run_complete[run] + cut_order[run];
        end else begin
          run_complete[run] = CUT_RUN;
          run_frames[run]   = CUT_RUN;
        end
      end
      all_frame = -1;
    end else begin
      run_count       = 2;
      run_first[0]    = 0;
      run_frames[0]   = RUN1;
      run_first[1]    = RUN1 + GAP_FRAMES;
      run_frames[1]   = RUN2;
      run_complete[0] = RUN1;
      run_complete[1] = RUN2;
      run_offset[0]   = 0;
      run_offset[1]   = 36 * run_first[1] + 1;
      all_frame       = ALL_FRAME;
    end
    frame_count  = run_first[run_count - 1] + run_frames[run_count - 1];
    period_first = 16;
    period_last  = RUN1 - 2;
    plan_profiles();

    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    write_coefficients(0, 63);

    // First run
    @(posedge clk);
    // The runs start at different places in the engine's four-cycle slot
    // count. In two runs the first is set by +align and the next one cycle
    // later. Released while running, each run moves it by its cut.
    for (int run = 0; run < run_count; run++) begin
      run_base[run] = cycle + 20 + align + run_offset[run];
    end
    if (rerelease) begin
      for (int run = 0; run + 1 < run_count; run++) begin
        run_end[run] = run_base[run + 1];
      end
    end
    running       = 1'b1;
    bridge_enable = 1'b1;

    if (rerelease) begin
      wait (cycle >= run_base[run_count - 1] + 36 * CUT_RUN + 80);
      bridge_enable = 1'b0;
      repeat (80) @(posedge clk);
    end else begin
      wait (cycle >= run_base[0] + 36 * RUN1 + 80);
      bridge_enable = 1'b0;

      // Between the runs: clear the re-prime register and change two blocks
      @(posedge clk);
      #1;
      reprime_clear = 1'b1;
      @(posedge clk);
      #1;
      reprime_clear = 1'b0;
      write_coefficients(20, 39);

      // Second run, released again with every carrier restarted
      if (cycle + 20 > run_base[1]) begin
        $fatal(1, "the gap between the runs is too short for the coefficient writes");
      end
      wait (cycle >= run_base[1]);
      bridge_enable = 1'b1;
      wait (cycle >= run_base[1] + 36 * RUN2 + 80);
      bridge_enable = 1'b0;
      repeat (80) @(posedge clk);
    end

    $display("Stimulus: %0d entries (%0d second halves), %0d boundaries besides the releases",
             count_entries, count_second_half, count_boundaries);
    $display("  context switches %0d without prime and %0d with prime, same context %0d with prime and %0d without",
             count_switch, count_switch_prime, count_same_prime, count_same);
    $display("  ratio changes %0d, full-scale sample parts %0d, saturated reference outputs %0d",
             count_ratio_change, count_full_scale, saturated);
    if (rerelease) begin
      $display("  %0d runs, each after the first released while the one before it runs, %0d to %0d whole frames before each cut",
               run_count, CUT_RUN, CUT_RUN + CUT_DRAW - 1);
      $display("  %0d outputs of cut runs not sent, their carrier's next entry coming two or more cycles before them",
               count_unsent);
    end else begin
      $display("  boundary of all eight carriers at frame %0d", ALL_FRAME);
    end

    @(posedge clk);
    #1;
    report = 1'b1;
    @(posedge clk);
    #1;
    report = 1'b0;
    repeat (2) @(posedge clk);

    passed   = 0;
    failures = 0;
    for (int n = MAC_FIRST; n <= MAC_LAST; n++) begin
      if (rerelease && (n < MAC_SUPPORTED)) begin
        string outcome;
        outcome = bench_failed[n] ? "fails" : "passes";
        $display("MAC_COUNT %0d %s, not counted: counts below %0d are known to drop samples",
                 n, outcome, MAC_SUPPORTED);
      end else if (bench_failed[n]) begin
        failures++;
      end else begin
        passed++;
      end
    end
    $display("");
    $display("%0d passed, %0d failed", passed, failures);
    if (count_unsent_early > 0) begin
      $display("%0d outputs not sent that would leave before the cancel", count_unsent_early);
      failures++;
    end
    if (failures > 0) begin
      $fatal(1, "engine bench failed");
    end
    $finish;
  end

endmodule
