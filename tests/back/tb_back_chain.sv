// ----------------------------------------------------------------------------
// tb_back_chain.sv  -  output path from filter stream to antennas
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_back_chain;

  import duc_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes and expected timing
  // --------------------------------------------------------------------------

  localparam int RUNS      = 4;
  localparam int FRAMES    = 24;
  localparam int CARRIERS  = 8;
  localparam int CYCLES    = 4096;
  localparam int SAMPLES   = 2 * FRAMES;
  localparam int HB1_COUNT = 4 * FRAMES;
  localparam int HB2_COUNT = 8 * FRAMES;

  // Cycles from carrier 0's restart element at halfband 1 to the antenna
  // output of its first sample
  localparam int PATH_LATENCY = 45;

  // Cycles from a release to carrier 0's first filter element
  localparam int FIRST_ELEMENT = 12 + ENGINE_RELEASE;

  // --------------------------------------------------------------------------
  // Clock, reset and the units
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #0.452 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        cf_valid;
  logic [2:0]  cf_carrier;
  logic [15:0] cf_i;
  logic [15:0] cf_q;
  logic        cf_new_profile;
  logic        cf_symbol_start;
  logic        cf_restart;
  logic        nco_load_valid;
  logic [2:0]  nco_load_carrier;
  logic [31:0] nco_load_frequency;
  logic        running;

  logic        hb1_valid;
  logic [2:0]  hb1_carrier;
  logic [15:0] hb1_i;
  logic [15:0] hb1_q;
  logic        hb1_new_profile;
  logic        hb1_symbol_start;
  logic        hb1_restart;

  logic             hb2_valid;
  logic [1:0]       hb2_antenna;
  logic [1:0][15:0] hb2_i;
  logic [1:0][15:0] hb2_q;
  logic [1:0]       hb2_new_profile;
  logic             hb2_symbol_start;
  logic [1:0]       hb2_restart;

  logic             nco_valid;
  logic [1:0]       nco_antenna;
  logic [1:0][19:0] nco_x;
  logic [1:0][19:0] nco_y;
  logic             nco_symbol_start;
  logic             nco_restart;

  logic [127:0] ant_data;
  logic         ant_valid;
  logic         ant_mark;

  duc_halfband1 u_halfband1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (cf_valid),
    .in_carrier       (cf_carrier),
    .in_i             (cf_i),
    .in_q             (cf_q),
    .in_new_profile   (cf_new_profile),
    .in_symbol_start  (cf_symbol_start),
    .in_restart       (cf_restart),
    .out_valid        (hb1_valid),
    .out_carrier      (hb1_carrier),
    .out_i            (hb1_i),
    .out_q            (hb1_q),
    .out_new_profile  (hb1_new_profile),
    .out_symbol_start (hb1_symbol_start),
    .out_restart      (hb1_restart)
  );

  duc_halfband2 u_halfband2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (hb1_valid),
    .in_carrier       (hb1_carrier),
    .in_i             (hb1_i),
    .in_q             (hb1_q),
    .in_new_profile   (hb1_new_profile),
    .in_symbol_start  (hb1_symbol_start),
    .in_restart       (hb1_restart),
    .out_valid        (hb2_valid),
    .out_antenna      (hb2_antenna),
    .out_i            (hb2_i),
    .out_q            (hb2_q),
    .out_new_profile  (hb2_new_profile),
    .out_symbol_start (hb2_symbol_start),
    .out_restart      (hb2_restart)
  );

  duc_nco_mixer u_nco (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (hb2_valid),
    .in_antenna         (hb2_antenna),
    .in_i               (hb2_i),
    .in_q               (hb2_q),
    .in_new_profile     (hb2_new_profile),
    .in_symbol_start    (hb2_symbol_start),
    .in_restart         (hb2_restart),
    .nco_load_valid     (nco_load_valid),
    .nco_load_carrier   (nco_load_carrier),
    .nco_load_frequency (nco_load_frequency),
    .out_valid          (nco_valid),
    .out_antenna        (nco_antenna),
    .out_x              (nco_x),
    .out_y              (nco_y),
    .out_symbol_start   (nco_symbol_start),
    .out_restart        (nco_restart),
    .scan_en            (1'b0)
  );

  duc_combiner u_combiner (
    .clk             (clk),
    .rst_n           (rst_n),
    .running         (running),
    .in_valid        (nco_valid),
    .in_antenna      (nco_antenna),
    .in_x            (nco_x),
    .in_y            (nco_y),
    .in_symbol_start (nco_symbol_start),
    .in_restart      (nco_restart),
    .ant_data        (ant_data),
    .ant_valid       (ant_valid),
    .ant_mark        (ant_mark)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  int unsigned rng_state;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  // Half of the samples are at full scale, to reach every saturation.
  function automatic int random_sample();
    int unsigned r;
    r = random_word();
    case (r % 8)
      0, 1:    return 32767;
      2, 3:    return -32768;
      default: return int'(signed'(r[31:16]));
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reference arithmetic
  // --------------------------------------------------------------------------

  function automatic int clamp16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int halfband1_tap(input int k);
    int centre[6] = '{20480, -5844, 2541, -1084, 392, -101};
    return (k < 6) ? centre[5 - k] : centre[k - 6];
  endfunction

  function automatic int halfband2_tap(input int k);
    int centre[3] = '{19757, -4493, 1120};
    return (k < 3) ? centre[2 - k] : centre[k - 3];
  endfunction

  function automatic void rotate(input int sample_i, input int sample_q,
                                 input int unsigned phi,
                                 output int x_out, output int y_out);
    int arctangent[16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                           163, 81, 41, 20, 10, 5, 3, 1};
    int t;
    int turns;
    int z;
    int x;
    int y;
    int x_next;
    int y_next;
    int d;
    t     = int'(phi >> 14);
    turns = (t + 32768) >>> 16;
    z     = t - turns * 65536;
    case (turns % 4)
      0: begin
        x = sample_i;
        y = sample_q;
      end
      1: begin
        x = -sample_q;
        y = sample_i;
      end
      2: begin
        x = -sample_i;
        y = -sample_q;
      end
      default: begin
        x = sample_q;
        y = -sample_i;
      end
    endcase
    x = 4 * x;
    y = 4 * y;
    for (int i = 0; i < 16; i++) begin
      d      = (z >= 0) ? 1 : -1;
      x_next = x - d * (y >>> i);
      y_next = y + d * (x >>> i);
      z      = z - d * arctangent[i];
      x      = x_next;
      y      = y_next;
    end
    if (x >= 524288 || x < -524288 || y >= 524288 || y < -524288) begin
      $error("reference CORDIC left 20 bits");
    end
    x_out = x;
    y_out = y;
  endfunction

  function automatic int combine(input int a, input int b);
    return clamp16(((longint'(a) + longint'(b)) * 19898 + 65536) >>> 17);
  endfunction

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------

  int run_release [RUNS];
  int run_cut     [RUNS];
  bit run_stops   [RUNS];
  int run_read    [RUNS][CARRIERS];
  int run_complete[RUNS];

  int          x_i   [RUNS][CARRIERS][SAMPLES];
  int          x_q   [RUNS][CARRIERS][SAMPLES];
  bit          tag_np[RUNS][CARRIERS][FRAMES];
  bit          tag_ss[RUNS][CARRIERS][FRAMES];
  bit          load_at[RUNS][CARRIERS][FRAMES];
  int unsigned load_value[RUNS][CARRIERS][FRAMES];
  int unsigned pending_at[RUNS][CARRIERS][FRAMES];

  int u_i  [RUNS][CARRIERS][HB1_COUNT];
  int u_q  [RUNS][CARRIERS][HB1_COUNT];
  int v_i  [RUNS][CARRIERS][HB2_COUNT];
  int v_q  [RUNS][CARRIERS][HB2_COUNT];
  int rot_x[RUNS][CARRIERS][HB2_COUNT];
  int rot_y[RUNS][CARRIERS][HB2_COUNT];

  bit          stim_valid  [CYCLES];
  logic [2:0]  stim_carrier[CYCLES];
  logic [15:0] stim_i      [CYCLES];
  logic [15:0] stim_q      [CYCLES];
  bit          stim_np     [CYCLES];
  bit          stim_ss     [CYCLES];
  bit          stim_rs     [CYCLES];
  bit          stim_load   [CYCLES];
  logic [2:0]  stim_load_carrier[CYCLES];
  logic [31:0] stim_load_value  [CYCLES];
  bit          stim_running[CYCLES];

  // 0 no output, 1 checked output, 2 output of a cut frame, either way
  int           expect_kind[CYCLES];
  logic [127:0] expect_data[CYCLES];
  bit           expect_mark[CYCLES];
  int           expect_run [CYCLES];

  int end_cycle;

  // Run 0 is cut by a release 29 cycles into a frame, run 1 stops with an
  // output due in the cycle of the stop, run 2 follows 20 cycles later and
  // is cut just after carrier 7's read, and run 3 runs out.
  function automatic void set_runs();
    run_release[0] = 40;
    run_cut[0]     = run_release[0] + 36 * 14 + 29;
    run_release[1] = run_cut[0];
    run_cut[1]     = run_release[1] + 36 * 10 + 34;
    run_release[2] = run_cut[1] + 20;
    run_cut[2]     = run_release[2] + 36 * 12 + 34;
    run_release[3] = run_cut[2];
    run_cut[3]     = run_release[3] + 36 * 8 + 5;
    run_stops      = '{0, 1, 0, 0};
    end_cycle      = run_cut[3] + 250;
  endfunction

  // Boundaries: every carrier at frame 0 of the first run, some lanes at
  // frame 0 of the later runs, a few more inside the runs, a load that
  // waits five frames for its boundary, and two loads before one boundary.
  // Carrier 5 misses the frame in which run 0 is cut, just after its own
  // boundary, and its next load comes before that frame's slots.
  function automatic void set_profiles();
    for (int r = 0; r < RUNS; r++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int f = 0; f < FRAMES; f++) begin
          tag_np[r][c][f]     = 1'b0;
          tag_ss[r][c][f]     = (random_word() % 4) == 0;
          load_at[r][c][f]    = 1'b0;
          load_value[r][c][f] = 0;
        end
        tag_ss[r][c][0] = 1'b1;
      end
    end

    for (int c = 0; c < CARRIERS; c++) begin
      tag_np[0][c][0]     = 1'b1;
      load_at[0][c][0]    = 1'b1;
      load_value[0][c][0] = random_word();
    end
    load_value[0][1][0] = 32'h0;
    load_value[0][2][0] = 32'h8000_0000;
    load_value[0][3][0] = 32'hffff_ffff;

    for (int c = 0; c < 4; c++) begin
      tag_np[1][c][0]     = 1'b1;
      load_at[1][c][0]    = 1'b1;
      load_value[1][c][0] = random_word();
    end
    for (int c = 4; c < CARRIERS; c++) begin
      tag_np[2][c][0]     = 1'b1;
      load_at[2][c][0]    = 1'b1;
      load_value[2][c][0] = random_word();
    end

    tag_np[0][0][5]     = 1'b1;
    load_at[0][0][5]    = 1'b1;
    load_value[0][0][5] = random_word();
    tag_np[0][6][3]     = 1'b1;
    load_at[0][6][3]    = 1'b1;
    load_value[0][6][3] = random_word();
    tag_np[0][7][3]     = 1'b1;
    load_at[0][7][3]    = 1'b1;
    load_value[0][7][3] = random_word();
    load_at[0][3][4]    = 1'b1;
    load_value[0][3][4] = random_word();
    tag_np[0][3][9]     = 1'b1;
    load_at[0][5][5]    = 1'b1;
    load_value[0][5][5] = random_word();
    load_at[0][5][7]    = 1'b1;
    load_value[0][5][7] = random_word();
    tag_np[0][5][10]    = 1'b1;
    tag_np[0][5][13]    = 1'b1;
    load_at[0][5][13]   = 1'b1;
    load_value[0][5][13] = random_word();
    tag_np[1][5][1]     = 1'b1;
    load_at[1][5][1]    = 1'b1;
    load_value[1][5][1] = random_word();
    tag_np[2][1][6]     = 1'b1;
    load_at[2][1][6]    = 1'b1;
    load_value[2][1][6] = random_word();
    tag_np[3][4][2]     = 1'b1;
    load_at[3][4][2]    = 1'b1;
    load_value[3][4][2] = random_word();
  endfunction

  function automatic void build_stimulus();
    int read;
    int t;
    for (int k = 0; k < CYCLES; k++) begin
      stim_valid[k]   = 1'b0;
      stim_load[k]    = 1'b0;
      stim_running[k] = 1'b0;
      expect_kind[k]  = 0;
      expect_data[k]  = '0;
      expect_mark[k]  = 1'b0;
      expect_run[k]   = -1;
    end

    for (int r = 0; r < RUNS; r++) begin
      for (int k = run_release[r]; k < (run_stops[r] ? run_cut[r] : (r + 1 < RUNS ? run_release[r+1] : CYCLES)); k++) begin
        stim_running[k] = 1'b1;
      end
      for (int c = 0; c < CARRIERS; c++) begin
        run_read[r][c] = 0;
        for (int m = 0; m < SAMPLES; m++) begin
          x_i[r][c][m] = random_sample();
          x_q[r][c][m] = random_sample();
        end
        for (int f = 0; f < FRAMES; f++) begin
          read = run_release[r] + FRAME_CYCLES * f + read_cycle(c);
          if (read < run_cut[r]) begin
            run_read[r][c] = f + 1;
            t = read + ENGINE_RELEASE;
            stim_valid[t]       = 1'b1;
            stim_carrier[t]     = 3'(c);
            stim_i[t]           = 16'(x_i[r][c][2 * f]);
            stim_q[t]           = 16'(x_q[r][c][2 * f]);
            stim_np[t]          = tag_np[r][c][f];
            stim_ss[t]          = tag_ss[r][c][f];
            stim_rs[t]          = (f == 0);
            stim_valid[t+1]     = 1'b1;
            stim_carrier[t+1]   = 3'(c);
            stim_i[t+1]         = 16'(x_i[r][c][2 * f + 1]);
            stim_q[t+1]         = 16'(x_q[r][c][2 * f + 1]);
            stim_np[t+1]        = 1'b0;
            stim_ss[t+1]        = 1'b0;
            stim_rs[t+1]        = 1'b0;
            if (load_at[r][c][f]) begin
              t = run_release[r] + FRAME_CYCLES * f + 3 * (c / 2) + 3 + (c % 2);
              stim_load[t]         = 1'b1;
              stim_load_carrier[t] = 3'(c);
              stim_load_value[t]   = load_value[r][c][f];
            end
          end else begin
            load_at[r][c][f] = 1'b0;
            tag_np[r][c][f]  = 1'b0;
          end
        end
        // Later samples of the carrier are never filtered.
        for (int m = 2 * run_read[r][c]; m < SAMPLES; m++) begin
          x_i[r][c][m] = 0;
          x_q[r][c][m] = 0;
        end
      end
      run_complete[r] = run_read[r][7];
    end
  endfunction

  function automatic void build_reference();
    longint sum_i;
    longint sum_q;
    int unsigned pending [CARRIERS];
    int unsigned frequency [CARRIERS];
    int unsigned phi;
    int unsigned step;
    int a;
    int b;
    int t;
    int w;
    int f;
    int s;
    bit whole;

    for (int c = 0; c < CARRIERS; c++) begin
      pending[c]   = 0;
      frequency[c] = 0;
    end

    for (int r = 0; r < RUNS; r++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int n = 0; n < HB1_COUNT; n++) begin
          if (n % 2 == 0) begin
            a = n / 2 - 6;
            u_i[r][c][n] = (a >= 0) ? x_i[r][c][a] : 0;
            u_q[r][c][n] = (a >= 0) ? x_q[r][c][a] : 0;
          end else begin
            sum_i = 0;
            sum_q = 0;
            for (int k = 0; k < 12; k++) begin
              a = (n - 1) / 2 - k;
              if (a >= 0) begin
                sum_i += longint'(halfband1_tap(k)) * x_i[r][c][a];
                sum_q += longint'(halfband1_tap(k)) * x_q[r][c][a];
              end
            end
            u_i[r][c][n] = clamp16((sum_i + 16384) >>> 15);
            u_q[r][c][n] = clamp16((sum_q + 16384) >>> 15);
          end
        end

        for (int j = 0; j < HB2_COUNT; j++) begin
          if (j % 2 == 0) begin
            a = j / 2 - 3;
            v_i[r][c][j] = (a >= 0) ? u_i[r][c][a] : 0;
            v_q[r][c][j] = (a >= 0) ? u_q[r][c][a] : 0;
          end else begin
            sum_i = 0;
            sum_q = 0;
            for (int k = 0; k < 6; k++) begin
              a = (j - 1) / 2 - k;
              if (a >= 0) begin
                sum_i += longint'(halfband2_tap(k)) * u_i[r][c][a];
                sum_q += longint'(halfband2_tap(k)) * u_q[r][c][a];
              end
            end
            v_i[r][c][j] = clamp16((sum_i + 16384) >>> 15);
            v_q[r][c][j] = clamp16((sum_q + 16384) >>> 15);
          end
        end

        // Loads come in frame order before the new-profile sample of their
        // frame reaches the mixer.
        for (int fr = 0; fr < FRAMES; fr++) begin
          if (load_at[r][c][fr]) begin
            pending[c] = load_value[r][c][fr];
          end
          pending_at[r][c][fr] = pending[c];
        end

        phi = 0;
        for (int j = 0; j < HB2_COUNT; j++) begin
          rotate(v_i[r][c][j], v_q[r][c][j], phi, rot_x[r][c][j], rot_y[r][c][j]);
          if (j % 8 == 0 && tag_np[r][c][j / 8]) begin
            frequency[c] = pending_at[r][c][j / 8];
          end
          step = frequency[c];
          phi  = phi + step;
        end
      end

      // Antenna samples and their cycles
      for (int j = 0; j < HB2_COUNT; j++) begin
        f = j / 8;
        w = (j % 8) / 2;
        s = j % 2;
        t = run_release[r] + FIRST_ELEMENT + PATH_LATENCY + FRAME_CYCLES * f + 9 * w + s;
        whole = 1'b1;
        if (!run_stops[r] && r + 1 < RUNS) begin
          whole = (run_release[r] + FRAME_CYCLES * f + 9 * w + 23) <= run_release[r+1];
        end
        if (whole && t < CYCLES && stim_running[t-1] && run_read[r][0] > f
            && (!run_stops[r] || t - 1 < run_cut[r])) begin
          if (expect_kind[t] != 0) begin
            $error("scenario error: two outputs expected in cycle %0d", t);
          end
          expect_run[t] = r;
          if (f < run_complete[r]) begin
            expect_kind[t] = 1;
            for (int n = 0; n < 4; n++) begin
              expect_data[t][32*n+16 +: 16] = 16'(combine(rot_x[r][2*n][j], rot_x[r][2*n+1][j]));
              expect_data[t][32*n    +: 16] = 16'(combine(rot_y[r][2*n][j], rot_y[r][2*n+1][j]));
            end
            expect_mark[t] = (j % 8 == 0) && tag_ss[r][0][f];
          end else begin
            expect_kind[t] = 2;
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    cf_valid           <= stim_valid[cycle];
    cf_carrier         <= stim_carrier[cycle];
    cf_i               <= stim_i[cycle];
    cf_q               <= stim_q[cycle];
    cf_new_profile     <= stim_valid[cycle] & stim_np[cycle];
    cf_symbol_start    <= stim_valid[cycle] & stim_ss[cycle];
    cf_restart         <= stim_valid[cycle] & stim_rs[cycle];
    nco_load_valid     <= stim_load[cycle];
    nco_load_carrier   <= stim_load_carrier[cycle];
    nco_load_frequency <= stim_load_value[cycle];
    running            <= stim_running[cycle];
  end

  // --------------------------------------------------------------------------
  // Checks of the inner streams
  // --------------------------------------------------------------------------

  int errors = 0;
  int checked_hb1 = 0;
  int checked_hb2 = 0;
  int checked_nco = 0;
  int checked_out = 0;
  int cut_outputs = 0;
  int checked_marks = 0;

  int hb1_run [CARRIERS];
  int hb1_index[CARRIERS];
  int hb2_run [4];
  int hb2_index[4];
  int nco_run [4];
  int nco_index[4];

  initial begin
    for (int c = 0; c < CARRIERS; c++) begin
      hb1_run[c]   = -1;
      hb1_index[c] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      hb2_run[n]   = -1;
      hb2_index[n] = 0;
      nco_run[n]   = -1;
      nco_index[n] = 0;
    end
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(negedge clk) begin
    int c;
    int n;
    int r;
    int k;
    bit np;
    bit ss;
    if (rst_n && hb1_valid) begin
      c = int'(hb1_carrier);
      if (hb1_restart) begin
        hb1_run[c]++;
        hb1_index[c] = 0;
      end
      r = hb1_run[c];
      k = hb1_index[c];
      if (r < 0) begin
        fail($sformatf("halfband 1 output for carrier %0d before its restart", c));
      end else if (k >= 4 * run_read[r][0]) begin
        fail($sformatf("halfband 1 output for carrier %0d in a frame without carrier 0", c));
      end else if (k < 4 * run_complete[r]) begin
        np = (k % 4 == 0) && tag_np[r][c][k / 4];
        ss = (k % 4 == 0) && tag_ss[r][c][k / 4];
        if (int'(signed'(hb1_i)) != u_i[r][c][k] || int'(signed'(hb1_q)) != u_q[r][c][k]
            || hb1_new_profile != np || hb1_symbol_start != ss || hb1_restart != (k == 0)) begin
          fail($sformatf("halfband 1 run %0d carrier %0d sample %0d: %0d %0d, expected %0d %0d",
                         r, c, k, signed'(hb1_i), signed'(hb1_q), u_i[r][c][k], u_q[r][c][k]));
        end
        checked_hb1++;
      end
      hb1_index[c]++;
    end

    if (rst_n && hb2_valid) begin
      n = int'(hb2_antenna);
      if (hb2_restart[0]) begin
        hb2_run[n]++;
        hb2_index[n] = 0;
      end
      r = hb2_run[n];
      k = hb2_index[n];
      if (r < 0) begin
        fail($sformatf("halfband 2 output for antenna %0d before its restart", n));
      end else if (k < 8 * run_complete[r]) begin
        for (int l = 0; l < 2; l++) begin
          np = (k % 8 == 0) && tag_np[r][2*n+l][k / 8];
          if (int'(signed'(hb2_i[l])) != v_i[r][2*n+l][k] || int'(signed'(hb2_q[l])) != v_q[r][2*n+l][k]
              || hb2_new_profile[l] != np || hb2_restart[l] != (k == 0)) begin
            fail($sformatf("halfband 2 run %0d carrier %0d sample %0d: %0d %0d, expected %0d %0d",
                           r, 2*n+l, k, signed'(hb2_i[l]), signed'(hb2_q[l]),
                           v_i[r][2*n+l][k], v_q[r][2*n+l][k]));
          end
        end
        ss = (k % 8 == 0) && tag_ss[r][2*n][k / 8];
        if (hb2_symbol_start != ss) begin
          fail($sformatf("halfband 2 run %0d antenna %0d sample %0d: tags", r, n, k));
        end
        checked_hb2++;
      end
      hb2_index[n]++;
    end

    if (rst_n && nco_valid) begin
      n = int'(nco_antenna);
      if (nco_restart) begin
        nco_run[n]++;
        nco_index[n] = 0;
      end
      r = nco_run[n];
      k = nco_index[n];
      if (r < 0) begin
        fail($sformatf("mixer output for antenna %0d before its restart", n));
      end else if (k < 8 * run_complete[r]) begin
        for (int l = 0; l < 2; l++) begin
          if (int'(signed'(nco_x[l])) != rot_x[r][2*n+l][k] || int'(signed'(nco_y[l])) != rot_y[r][2*n+l][k]) begin
            fail($sformatf("mixer run %0d carrier %0d sample %0d: %0d %0d, expected %0d %0d",
                           r, 2*n+l, k, signed'(nco_x[l]), signed'(nco_y[l]),
                           rot_x[r][2*n+l][k], rot_y[r][2*n+l][k]));
          end
        end
        ss = (k % 8 == 0) && tag_ss[r][2*n][k / 8];
        if (nco_symbol_start != ss) begin
          fail($sformatf("mixer run %0d antenna %0d sample %0d: tags", r, n, k));
        end
        checked_nco++;
      end
      nco_index[n]++;
    end
  end

  // --------------------------------------------------------------------------
  // Antenna output checks
  // --------------------------------------------------------------------------

  int span_first = -1;
  int span_last  = -1;
  bit seen_valid [CYCLES];

  always @(negedge clk) begin
    if (rst_n && cycle < CYCLES) begin
      case (expect_kind[cycle])
        1: begin
          if (ant_valid !== 1'b1) begin
            fail("antenna sample missing");
          end else if (ant_data !== expect_data[cycle] || ant_mark !== expect_mark[cycle]) begin
            fail($sformatf("antenna sample of run %0d: %h mark %0d, expected %h mark %0d",
                           expect_run[cycle], ant_data, ant_mark,
                           expect_data[cycle], expect_mark[cycle]));
          end
          checked_out++;
          if (expect_mark[cycle]) begin
            checked_marks++;
          end
        end
        2: begin
          if (ant_valid) begin
            cut_outputs++;
          end
        end
        default: begin
          if (ant_valid !== 1'b0) begin
            fail("antenna output valid out of its cycle");
          end
        end
      endcase
      seen_valid[cycle] = ant_valid;
      if (ant_valid !== 1'b1 && (ant_data !== '0 || ant_mark !== 1'b0)) begin
        fail("antenna data or mark while not valid");
      end
      if (expect_run[cycle] == 2 && expect_kind[cycle] == 1) begin
        if (span_first < 0) begin
          span_first = cycle;
        end
        span_last = cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence, with the throughput over whole 9-cycle periods of run 2
  // --------------------------------------------------------------------------

  initial begin
    int periods;
    int counted;
    real msps;
    if (!$value$plusargs("seed=%d", rng_state)) begin
      rng_state = 1;
    end
    rng_state = rng_state * 32'h9e37_79b9 + 32'h1234_5677;
    set_runs();
    set_profiles();
    build_stimulus();
    build_reference();

    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    wait (cycle >= end_cycle);
    @(negedge clk);

    periods = (span_last - span_first + 1) / 9;
    counted = 0;
    for (int k = span_first; k < span_first + 9 * periods; k++) begin
      if (seen_valid[k]) begin
        counted++;
      end
    end
    msps = 1105.92 * real'(counted) / real'(9 * periods);
    $display("checked: halfband 1 %0d, halfband 2 %0d, mixer %0d, antenna %0d, marks %0d, cut-frame outputs %0d",
             checked_hb1, checked_hb2, checked_nco, checked_out, checked_marks, cut_outputs);
    $display("FIGURE antenna_msps %0.2f", msps);
    if (counted != 2 * periods) begin
      fail("throughput is not 2 samples in 9 cycles");
    end
    if (checked_out < 300 || checked_hb1 < 1200 || checked_marks < 5) begin
      fail("too few samples checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
