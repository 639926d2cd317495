// ----------------------------------------------------------------------------
// tb_front_context.sv  -  testbench of the deframers and context manager
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_front_context;

  import duc_pkg::*;

  localparam int CORE_PERIOD = 904;
  localparam int HCLK_PERIOD = 4000;
  localparam int UNITS       = 8;

  localparam int READ_CYCLE [8] = '{12, 24, 15, 27, 18, 30, 21, 33};

  localparam logic [1:0] GRAY_COUNT [4] = '{2'b00, 2'b01, 2'b11, 2'b10};

  // --------------------------------------------------------------------------
  // Clocks and DUT
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  logic        frame_strobe = 1'b0;
  logic        arm_request = 1'b0;
  logic        stop_request = 1'b0;
  logic        commit_request = 1'b0;
  logic        running;
  logic        armed;
  logic        strobe_pulse;
  logic        release_pulse;
  logic [5:0]  frame_cycle;
  logic [18:0] frame_index;
  logic [3:0]  lane_joined;
  logic        err_strobe;
  logic        err_latency;
  logic [3:0]  err_lane_lost;

  duc_release u_release (
    .clk                  (clk),
    .rst_n                (rst_n),
    .frame_strobe         (frame_strobe),
    .cfg_latency          (16'(FIXED_DELAY)),
    .cfg_multiframe_units (13'(UNITS)),
    .arm_request          (arm_request),
    .stop_request         (stop_request),
    .lane_ready           (4'hF),
    .running              (running),
    .armed                (armed),
    .strobe_pulse         (strobe_pulse),
    .release_pulse        (release_pulse),
    .frame_cycle          (frame_cycle),
    .frame_index          (frame_index),
    .lane_joined          (lane_joined),
    .err_strobe           (err_strobe),
    .err_latency          (err_latency),
    .err_lane_lost        (err_lane_lost)
  );

  logic [3:0]       word_valid = '0;
  logic [3:0][31:0] word_data = '0;
  logic [3:0]       word_ctrl = '0;
  logic [3:0]       err_control;
  logic             entry_valid;
  logic [2:0]       entry_carrier;
  logic             entry_new;
  logic [15:0]      entry_i;
  logic [15:0]      entry_q;
  logic             entry_ratio;
  logic [2:0]       entry_coef_block;
  logic             entry_context;
  logic             entry_prime;
  logic             entry_new_profile;
  logic             entry_symbol_start;
  logic             entry_restart;
  logic [15:0]      entry_gain;
  logic [1:0]       entry_ramp_mode;
  logic             nco_load_valid;
  logic [2:0]       nco_load_carrier;
  logic [31:0]      nco_load_frequency;
  logic [1:0]       commit_state;
  logic             commit_pending;
  logic             active_bank;
  logic             evt_swap;
  logic [1:0]       prof_write_en = '0;
  logic [6:0]       prof_write_addr = '0;
  logic [63:0]      prof_write_data = '0;
  logic [63:0]      prof_write_mask = '0;
  logic             prof_read_req = 1'b0;
  logic             prof_read_bank = 1'b0;
  logic [6:0]       prof_read_addr = '0;
  logic             prof_read_ack;
  logic [63:0]      prof_read_data;

  duc_context u_dut (.*);

  // --------------------------------------------------------------------------
  // Profiles
  // --------------------------------------------------------------------------

  logic [63:0] bank [2][128];

  // Fields that name their bank, carrier and profile. Profile 3 is ratio 16.
  function automatic logic [63:0] profile_word(input int b, input int c, input int p);
    logic [63:0] word;
    word[31:0]  = {4'hA, 4'(b), 4'(c), 4'(p), 16'(b * 4096 + c * 97 + p * 13)};
    word[47:32] = {1'(b), 3'(c), 4'(p), 8'(c * 16 + p + 1)};
    word[48]    = (p == 3);
    word[51:49] = 3'(p % 6);
    word[53:52] = 2'(p % 4);
    word[54]    = 1'(p % 2);
    word[55]    = 1'((p / 2) % 2);
    word[63:56] = 8'(b * 16 + p);
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Lane words
  // --------------------------------------------------------------------------

  localparam logic [31:0] BOUNDARY = 32'h0000_8000;
  localparam logic [31:0] SYMBOL   = 32'h0001_0000;

  function automatic logic [31:0] profiles(input int low, input int high);
    return {24'd0, 4'(high), 4'(low)};
  endfunction

  // The control word of lane n in frame f of the current run
  function automatic void control_word(input int run, input int n, input int f, output logic [31:0] data, output logic ctrl);
    ctrl = 1'b1;
    data = {CODE_CONTROL, 24'd0};
    if (f == 0) begin
      data = {CODE_MARKER, 24'd0} | BOUNDARY | profiles(run == 1 ? 1 : 11, run == 1 ? 2 : 12);
      return;
    end
    if (run == 1) begin
      case (f)
        1:  if (n == 0) data |= BOUNDARY | profiles(5, 5);
            else if (n == 1) data |= SYMBOL;
        2:  if (n == 0) data |= BOUNDARY | profiles(6, 6);
            else if (n == 2) data = {8'h55, 24'd0} | BOUNDARY;
            else if (n == 3) ctrl = 1'b0;
        4:  if (n == 0) data |= SYMBOL;
        6:  if (n == 3) data = {CODE_MARKER, 24'd0} | SYMBOL;
        8:  if (n == 0) data |= BOUNDARY | profiles(3, 4);
        10: if (n == 1) data |= BOUNDARY | SYMBOL | profiles(3, 3);
        16: if (n == 0) data |= BOUNDARY | profiles(5, 6);
        23: if (n == 1) data |= BOUNDARY | profiles(5, 5);
        30: data |= BOUNDARY | SYMBOL | profiles(7, 8);
        40: data |= BOUNDARY | profiles(9, 10);
        44: if (n == 0) data |= BOUNDARY | profiles(11, 11);
        47: data |= BOUNDARY;
        default: ;
      endcase
    end else begin
      case (f)
        3:  if (n == 2) data |= BOUNDARY | profiles(13, 14);
        8:  if (n == 2) data |= BOUNDARY | profiles(3, 15);
        default: ;
      endcase
    end
  endfunction

  function automatic void sample_word(input int run, input int n, input int f, input int k, output logic [31:0] data, output logic ctrl);
    data = {8'(16 * n + k), 8'(f), 16'(f * 7 + n * 3 + k + run * 1000)};
    ctrl = (run == 1) && (f == 4) && (n == 2) && (k == 1);
  endfunction

  // --------------------------------------------------------------------------
  // Lane output registers, as the readers drive them
  // --------------------------------------------------------------------------

  typedef struct {
    int          due;
    int          lane;
    int          frame;
    int          slot;
    int          run;
    logic [31:0] data;
    logic        ctrl;
  } word_t;

  word_t presented [$];
  int    cycle = 0;
  int    current_run = 0;
  int    current_release = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A word read in cycle R is at the lane output register in cycle R + 2.
  // A read in the cycle of a release belongs to the new run.
  bit running_last = 0;

  always @(negedge clk) begin
    int read_run;
    read_run   = release_pulse ? current_run + 1 : current_run;
    word_valid = '0;
    for (int i = 0; i < presented.size(); i++) begin
      if (presented[i].due == cycle) begin
        word_valid[presented[i].lane] = 1'b1;
        word_data[presented[i].lane]  = presented[i].data;
        word_ctrl[presented[i].lane]  = presented[i].ctrl;
        model_word(presented[i]);
      end
    end
    while ((presented.size() > 0) && (presented[0].due <= cycle)) begin
      void'(presented.pop_front());
    end

    if (running) begin
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 3; k++) begin
          if (int'(frame_cycle) == 3 * n + LANE_CYCLES * k) begin
            word_t w;
            w.due   = cycle + 2;
            w.lane  = n;
            w.frame = int'(frame_index);
            w.slot  = k;
            w.run   = read_run;
            if (k == 0) begin
              control_word(w.run, n, w.frame, w.data, w.ctrl);
            end else begin
              sample_word(w.run, n, w.frame, k, w.data, w.ctrl);
            end
            presented.push_back(w);
          end
        end
      end
    end
    running_last = running;
  end

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  typedef struct {
    int          due;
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
    logic [15:0] gain;
    logic [1:0]  ramp_mode;
  } entry_t;

  typedef struct {
    int          due;
    int          carrier;
    logic [31:0] frequency;
  } load_t;

  logic [63:0] applied [8];
  int          last_boundary [4];
  bit          frame_boundary [4];
  bit          frame_symbol [4];
  bit          frame_even [4];
  bit          started [8];
  int          model_bank = 0;
  entry_t      expected_entries [$];
  load_t       expected_loads [$];
  int          expected_errors [int];
  int          control_errors = 0;
  int          boundaries = 0;
  int          second_halves = 0;
  int          primes = 0;
  int          symbols = 0;

  // Words read before a release reach the output register in the release
  // cycle and the next one, and words read before a STOP in the first
  // stopped cycle. The context manager passes over the first two.
  function automatic void model_word(input word_t w);
    int n;
    bit error;
    if ((w.run != current_run) || release_pulse || !running_last) begin
      return;
    end
    n     = w.lane;
    error = 1'b0;

    if (w.slot == 0) begin
      logic [7:0] code;
      bit         valid;
      bit         marker;
      bit         even;
      code   = w.data[31:24];
      marker = w.ctrl && (code == CODE_MARKER);
      valid  = marker || (w.ctrl && (code == CODE_CONTROL));
      even   = (w.frame % 2) == 0;
      frame_boundary[n] = 0;
      frame_symbol[n]   = 0;
      frame_even[n]     = even;
      if (!valid) begin
        error = 1'b1;
      end else if (!even) begin
        error = w.data[15] || w.data[16];
      end else begin
        frame_symbol[n] = w.data[16] || marker;
        if (w.data[15]) begin
          if (w.frame - last_boundary[n] >= BOUNDARY_SPACING) begin
            load_t load;
            frame_boundary[n] = 1;
            last_boundary[n]  = w.frame;
            boundaries++;
            for (int k = 0; k < 2; k++) begin
              int c;
              int p;
              c = 2 * n + k;
              p = (k == 0) ? int'(w.data[3:0]) : int'(w.data[7:4]);
              applied[c]     = bank[model_bank][c * 16 + p];
              load.due       = w.due + 3 + k;
              load.carrier   = c;
              load.frequency = applied[c][31:0];
              expected_loads.push_back(load);
            end
          end else begin
            error = 1'b1;
          end
        end
      end
    end else begin
      entry_t e;
      int     c;
      error   = w.ctrl;
      c       = 2 * n + w.slot - 1;
      e       = '{default: 0};
      e.due     = w.due + 1;
      e.carrier = 3'(c);
      e.restart = !started[c];
      started[c] = 1;
      e.kind_new = !applied[c][48] || frame_even[n];
      if (e.kind_new) begin
        e.i               = w.data[31:16];
        e.q               = w.data[15:0];
        e.ratio           = applied[c][48];
        e.coef_block      = applied[c][51:49];
        e.history_context = applied[c][54];
        e.new_profile     = frame_boundary[n];
        e.prime           = frame_boundary[n] && applied[c][55];
        e.symbol_start    = frame_symbol[n];
        e.gain            = applied[c][47:32];
        e.ramp_mode       = frame_boundary[n] ? applied[c][53:52] : 2'd0;
        if (e.prime) primes++;
        if (e.symbol_start) symbols++;
      end else begin
        second_halves++;
      end
      expected_entries.push_back(e);
    end

    if (error) begin
      control_errors++;
      if (expected_errors.exists(w.due + 1)) begin
        expected_errors[w.due + 1] |= (1 << n);
      end else begin
        expected_errors[w.due + 1] = (1 << n);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors = 0;
  int entries_checked = 0;
  int loads_checked = 0;
  int bridge_reads = 0;
  int bridge_waits = 0;
  int bridge_start = 0;
  bit bridge_busy = 0;
  int swap_cycles [$];
  logic [1:0] state_trace [$];

  function automatic void check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  always @(posedge clk) begin
    // Values seen here are those of the cycle that ends at this edge
    if (rst_n) begin
      int mask;
      mask = expected_errors.exists(cycle) ? expected_errors[cycle] : 0;
      check(int'(err_control) == mask, $sformatf("err_control %b, expected %b", err_control, 4'(mask)));

      if ((expected_entries.size() > 0) && (expected_entries[0].due == cycle)) begin
        entry_t e;
        e = expected_entries.pop_front();
        check(entry_valid, $sformatf("carrier %0d entry missing", e.carrier));
        check(entry_carrier == e.carrier, $sformatf("entry carrier %0d, expected %0d", entry_carrier, e.carrier));
        check(entry_new == e.kind_new, $sformatf("carrier %0d kind", e.carrier));
        check({entry_i, entry_q} == {e.i, e.q}, $sformatf("carrier %0d sample", e.carrier));
        check(entry_ratio == e.ratio, $sformatf("carrier %0d ratio", e.carrier));
        check(entry_coef_block == e.coef_block, $sformatf("carrier %0d coef block", e.carrier));
        check(entry_context == e.history_context, $sformatf("carrier %0d context", e.carrier));
        check(entry_prime == e.prime, $sformatf("carrier %0d prime", e.carrier));
        check(entry_new_profile == e.new_profile, $sformatf("carrier %0d new profile", e.carrier));
        check(entry_symbol_start == e.symbol_start, $sformatf("carrier %0d symbol start", e.carrier));
        check(entry_restart == e.restart, $sformatf("carrier %0d restart", e.carrier));
        check(entry_gain == e.gain, $sformatf("carrier %0d gain %h, expected %h", e.carrier, entry_gain, e.gain));
        check(entry_ramp_mode == e.ramp_mode, $sformatf("carrier %0d ramp mode", e.carrier));
        if (current_release >= 0) begin
          check((cycle - current_release) % FRAME_CYCLES == (READ_CYCLE[e.carrier] + 3) % FRAME_CYCLES,
                $sformatf("carrier %0d entry not in cycle R + 3", e.carrier));
        end
        entries_checked++;
      end else begin
        check(!entry_valid, "unexpected entry");
      end

      if ((expected_loads.size() > 0) && (expected_loads[0].due == cycle)) begin
        load_t l;
        l = expected_loads.pop_front();
        check(nco_load_valid && (int'(nco_load_carrier) == l.carrier) && (nco_load_frequency == l.frequency),
              $sformatf("NCO load of carrier %0d", l.carrier));
        loads_checked++;
      end else begin
        check(!nco_load_valid, "unexpected NCO load");
      end

      if (prof_read_ack) begin
        check(bridge_busy, "profile acknowledge without a request");
        check(prof_read_data == bank[prof_read_bank][prof_read_addr],
              $sformatf("bridged read of bank %0d address %0d", prof_read_bank, prof_read_addr));
        if (cycle - bridge_start > 2) begin
          bridge_waits++;
        end
        bridge_reads++;
        bridge_busy = 0;
      end

      if (evt_swap) begin
        swap_cycles.push_back(cycle);
        model_bank = 1 - model_bank;
      end
      if ((state_trace.size() == 0) || (state_trace[$] != commit_state)) begin
        state_trace.push_back(commit_state);
      end
      check(commit_pending == (commit_state[0] ^ commit_state[1]), "commit_pending");
      check(active_bank == commit_state[1], "active_bank");

      if (release_pulse) begin
        current_run++;
        current_release = cycle;
        for (int n = 0; n < 4; n++) begin
          last_boundary[n] = -100;
        end
        for (int c = 0; c < 8; c++) begin
          started[c] = 0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Core inputs change on the falling edge
  task automatic wait_cycle(input int at);
    while (cycle < at) @(negedge clk);
  endtask

  task automatic strobe;
    frame_strobe = 1'b1;
    @(negedge clk);
    frame_strobe = 1'b0;
  endtask

  task automatic pulse(ref logic request);
    request = 1'b1;
    @(negedge clk);
    request = 1'b0;
  endtask

  // The cycle in which frame f of the current run has frame cycle p
  function automatic int frame_time(input int f, input int p);
    return current_release + f * FRAME_CYCLES + p;
  endfunction

  task automatic bridged_read(input int b, input int a);
    while (bridge_busy) @(negedge clk);
    bridge_busy    = 1;
    bridge_start   = cycle;
    prof_read_bank = 1'(b);
    prof_read_addr = 7'(a);
    prof_read_req  = 1'b1;
    @(negedge clk);
    prof_read_req = 1'b0;
  endtask

  int strobe_cycle;
  int commit_cycle;

  initial begin
    for (int n = 0; n < 4; n++) begin
      last_boundary[n] = -100;
    end
    for (int c = 0; c < 8; c++) begin
      applied[c] = '0;
      started[c] = 0;
    end

    // Both banks through the hclk write port
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 128; a++) begin
        @(negedge hclk);
        bank[b][a]      = profile_word(b, a / 16, a % 16);
        prof_write_en   = 2'(1 << b);
        prof_write_addr = 7'(a);
        prof_write_data = bank[b][a];
        prof_write_mask = '1;
      end
    end
    @(negedge hclk);
    prof_write_en = '0;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    check(commit_state == 2'b00, "commit state after reset");

    // Not running: the swap happens at the strobe
    pulse(commit_request);
    check(commit_state == 2'b01 && commit_pending, "commit step");
    repeat (40) @(negedge clk);
    strobe_cycle = cycle;
    strobe();
    repeat (3) @(negedge clk);
    check((swap_cycles.size() == 1) && (swap_cycles[0] == strobe_cycle + 2), "swap at a strobe while stopped");
    check(commit_state == 2'b11 && active_bank, "bank 1 active");

    // A strobe less than 32 cycles after the commit leaves the swap pending
    commit_cycle = cycle;
    pulse(commit_request);
    pulse(commit_request);
    wait_cycle(commit_cycle + 30);
    strobe();
    repeat (10) @(negedge clk);
    check(commit_pending && (swap_cycles.size() == 1), "swap less than 32 cycles after the commit");
    strobe();
    repeat (3) @(negedge clk);
    check(!commit_pending && !active_bank && (swap_cycles.size() == 2), "swap at the next strobe");

    // Run 1
    pulse(arm_request);
    strobe();
    wait (current_release >= 0);

    // Bridged reads against the context manager's reads of frame 8
    wait_cycle(frame_time(8, 2));
    bridged_read(0, 17);
    wait_cycle(frame_time(16, 2));
    bridged_read(1, 33);
    wait_cycle(frame_time(17, 0));
    check(bridge_waits == 1, $sformatf("%0d bridged reads waited", bridge_waits));

    // Commit, then a strobe between lane 1's and lane 2's control words of
    // frame 30. Every boundary of frame 30 must still use bank 0.
    wait_cycle(frame_time(20, 0));
    pulse(commit_request);
    wait_cycle(frame_time(30, 3));
    strobe();
    wait_cycle(frame_time(31, 10));
    check((swap_cycles.size() == 3) && (swap_cycles[2] == frame_time(31, 1)),
          $sformatf("swap in cycle %0d, expected frame 31 cycle 1 (%0d)", swap_cycles[$], frame_time(31, 1)));
    for (int c = 0; c < 8; c++) begin
      check(applied[c][47] == 1'b0, $sformatf("carrier %0d took frame 30's profile from bank 1", c));
    end
    wait_cycle(frame_time(41, 0));
    for (int c = 0; c < 8; c++) begin
      check(applied[c][47] == 1'b1, $sformatf("carrier %0d did not take frame 40's profile from bank 1", c));
    end

    // Random bridged reads while running, up to frame 50
    while (cycle < frame_time(50, 0)) begin
      bridged_read($urandom % 2, $urandom % 128);
      repeat ($urandom % 8) @(negedge clk);
    end

    // ARM while running: the next strobe releases again in mid-frame
    wait_cycle(frame_time(52, 0));
    pulse(arm_request);
    wait_cycle(frame_time(55, 14));
    strobe();
    wait_cycle(cycle + 10);
    check(current_run == 2, "second release");
    wait_cycle(frame_time(20, 0));

    stop_request = 1'b1;
    @(negedge clk);
    stop_request = 1'b0;
    repeat (60) @(negedge clk);

    check(expected_entries.size() == 0, $sformatf("%0d entries missing", expected_entries.size()));
    check(expected_loads.size() == 0, $sformatf("%0d NCO loads missing", expected_loads.size()));
    check(state_trace.size() == 7, $sformatf("%0d commit states", state_trace.size()));
    for (int i = 0; i < state_trace.size(); i++) begin
      check(state_trace[i] == GRAY_COUNT[i % 4], $sformatf("commit state %0d is %b", i, state_trace[i]));
    end
    check(control_errors == 13, $sformatf("%0d control errors", control_errors));
    check(second_halves > 20, "too few second-half entries");
    check(primes > 2, "too few primes");
    check(symbols > 20, "too few symbol starts");
    check(bridge_reads > 40, "too few bridged reads");

    $display("context: %0d entries, %0d NCO loads, %0d boundaries, %0d control errors, %0d second halves, %0d bridged reads (%0d waited), swaps %p",
             entries_checked, loads_checked, boundaries, control_errors, second_halves, bridge_reads, bridge_waits, swap_cycles);
    if (errors == 0) begin
      $display("PASS tb_front_context");
    end else begin
      $display("FAIL tb_front_context: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("FAIL tb_front_context: timeout");
    $finish;
  end

endmodule
