// ----------------------------------------------------------------------------
// duc_tb_output_monitor.sv  -  antenna output checker and latency meter
// ----------------------------------------------------------------------------

module duc_tb_output_monitor (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [127:0] ant_data,
  input  logic         ant_valid,
  input  logic         ant_mark,
  input  longint       cycle
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_EXPECTED = 4096;
  localparam int MAX_FRAMES   = 16384;
  localparam int MAX_FLAGS    = 65536;
  localparam int NO_LIMIT     = 32'h7fff_ffff;

  // --------------------------------------------------------------------------
  // Expected outputs and symbol starts
  // --------------------------------------------------------------------------

  logic [131:0] expected [MAX_EXPECTED];
  int           expected_count = 0;
  bit           symbol_frame [MAX_FRAMES];
  int           mark_table_limit = 0;

  task automatic load(input string path, input int count);
    for (int i = 0; i < MAX_EXPECTED; i++) expected[i] = '0;
    $readmemh(path, expected);
    expected_count = count;
  endtask

  // Antennas clipped in each output, antenna n in bit n. Bit 4 marks an
  // output that the file does not reach.
  logic [4:0]   saturation [MAX_FLAGS];
  int           saturation_count = 0;

  task automatic load_saturation(input string path);
    for (int i = 0; i < MAX_FLAGS; i++) saturation[i] = 5'h10;
    $readmemh(path, saturation);
    saturation_count = 0;
    while (saturation_count < MAX_FLAGS && !saturation[saturation_count][4]) saturation_count++;
  endtask

  // --------------------------------------------------------------------------
  // State set by the bench
  // --------------------------------------------------------------------------

  bit     checks_on        = 1'b0;
  bit     quiet            = 1'b1;
  bit     release_pending  = 1'b0;
  longint release_strobe   = 0;
  int     release_latency  = 0;
  bit     running_before   = 1'b0;
  longint old_mark_cycle   = 0;
  longint multiframe_cycles = 2304;

  bit     comparing        = 1'b0;
  bit     latency_pending  = 1'b0;
  longint first_cycle      = 0;
  longint mark_cycle       = 0;
  int     index            = 0;
  int     compare_until [4] = '{0, 0, 0, 0};
  int     zero_from     [4] = '{NO_LIMIT, NO_LIMIT, NO_LIMIT, NO_LIMIT};
  int     mark_until       = 0;
  int     release_limit    = 0;

  // Results
  int     failures         = 0;
  int     mismatches       = 0;
  int     latency_count    = 0;
  int     latency_error_max = 0;
  int     last_latency     = -1;
  longint valid_count      = 0;
  longint whole_cycles     = 0;
  longint whole_valid      = 0;
  bit [8:0] pattern        = '0;
  int     reset_edges      = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 40) $display("FAIL: %0.1f ns output %s", $realtime, text);
  endfunction

  // Outputs must stay low from here until the next release
  function automatic void go_quiet();
    quiet           = 1'b1;
    comparing       = 1'b0;
    release_pending = 1'b0;
    latency_pending = 1'b0;
  endfunction

  // Stops every comparison at once, before a reset or a STOP cuts the run
  function automatic void pause();
    quiet           = 1'b0;
    comparing       = 1'b0;
    release_pending = 1'b0;
    latency_pending = 1'b0;
  endfunction

  // The release strobe is sampled at edge strobe. With running set, an older
  // run may still be sending, and its marks at old_mark plus whole
  // multiframes are not taken for the new run.
  function automatic void expect_release(input longint strobe, input int latency,
                                         input bit running, input longint old_mark,
                                         input longint multiframe, input int limit);
    release_pending   = 1'b1;
    release_strobe    = strobe;
    release_latency   = latency;
    running_before    = running;
    old_mark_cycle    = old_mark;
    multiframe_cycles = multiframe;
    latency_pending   = 1'b1;
    mark_cycle        = -1;
    comparing         = 1'b0;
    for (int n = 0; n < 4; n++) begin
      compare_until[n] = limit;
      zero_from[n]     = NO_LIMIT;
    end
    mark_until        = limit;
    release_limit     = limit;
  endfunction

  function automatic void set_mark_table(input int limit);
    mark_table_limit = limit;
  endfunction

  function automatic int index_at(input longint at_cycle);
    if (!comparing || at_cycle < first_cycle) return 0;
    return int'(((at_cycle - first_cycle) * 2) / 9);
  endfunction

  // Cycle of output i of the run, from its valid pattern, once the first
  // nine cycles are seen
  function automatic longint output_cycle(input int i);
    int second;
    second = 0;
    for (int k = 1; k < 9; k++) if (pattern[k]) second = k;
    return first_cycle + 9 * longint'(i / 2) + ((i % 2 == 1) ? second : 0);
  endfunction

  // First output of the run in cycle c or later
  function automatic int output_from(input longint c);
    int i;
    if (c <= first_cycle) return 0;
    i = int'(((c - first_cycle) / 9) * 2);
    while (output_cycle(i) < c) i++;
    return i;
  endfunction

  function automatic bit old_phase(input longint at_cycle);
    if (!running_before) return 1'b0;
    return ((at_cycle - old_mark_cycle) % multiframe_cycles) == 0;
  endfunction

  task automatic wait_index(input int target, input longint limit_cycle);
    while (!(comparing && index >= target) && cycle < limit_cycle) @(negedge core_clk);
    if (!(comparing && index >= target))
      fail($sformatf("output %0d not reached by cycle %0d (at %0d)", target, limit_cycle, index));
  endtask

  // --------------------------------------------------------------------------
  // Per-cycle checks
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges >= 3) checks_on = 1'b1;
    end else begin
      reset_edges = 0;
    end
  end

  always @(negedge core_clk) begin
    bit mark_expected;
    int offset;
    if (checks_on) begin
      if ($isunknown({ant_valid, ant_mark}))
        fail($sformatf("cycle %0d: ant_valid %b ant_mark %b unknown", cycle, ant_valid, ant_mark));
      if (!ant_valid && (ant_data != '0 || ant_mark))
        fail($sformatf("cycle %0d: data %032h mark %b without ant_valid", cycle, ant_data, ant_mark));
      if (reset_edges >= 2 && ant_valid)
        fail($sformatf("cycle %0d: ant_valid in core reset", cycle));

      // Waiting for the new run
      if (latency_pending && cycle > release_strobe) begin
        if (ant_valid && ant_mark && !old_phase(cycle)) begin
          latency_pending = 1'b0;
          mark_cycle      = cycle;
          last_latency    = int'(cycle - release_strobe);
          latency_count++;
          if (last_latency - release_latency > latency_error_max)
            latency_error_max = last_latency - release_latency;
          if (release_latency - last_latency > latency_error_max)
            latency_error_max = release_latency - last_latency;
          $display("LATENCY strobe %0d mark %0d measured %0d programmed %0d", release_strobe, cycle,
                   last_latency, release_latency);
        end else if (cycle > release_strobe + release_latency + multiframe_cycles) begin
          fail($sformatf("no mark after the strobe at %0d", release_strobe));
          latency_pending = 1'b0;
        end
      end
      if (release_pending && cycle > release_strobe) begin
        if (ant_valid && (running_before ? (mark_cycle == cycle && !latency_pending) : 1'b1)) begin
          release_pending = 1'b0;
          quiet           = 1'b0;
          comparing       = 1'b1;
          first_cycle     = cycle;
          index           = 0;
          pattern         = '0;
          valid_count     = 0;
          whole_cycles    = 0;
          whole_valid     = 0;
        end else if (cycle > release_strobe + release_latency + multiframe_cycles) begin
          fail($sformatf("no output after the strobe at %0d", release_strobe));
          release_pending = 1'b0;
        end
      end

      if (quiet && ant_valid && !(release_pending && cycle > release_strobe))
        fail($sformatf("cycle %0d: ant_valid while not running", cycle));

      if (comparing) begin
        offset = int'((cycle - first_cycle) % 9);

        // Two valid cycles in nine, at a fixed phase
        if (cycle - first_cycle < 9) begin
          pattern[offset] = ant_valid;
          if (offset == 8 && $countones(pattern) != 2)
            fail($sformatf("valid pattern %09b after cycle %0d", pattern, first_cycle));
        end else if (ant_valid != pattern[offset]) begin
          fail($sformatf("cycle %0d: ant_valid %b off the pattern %09b", cycle, ant_valid, pattern));
        end
        if (ant_valid) valid_count++;
        if (offset == 8) begin
          whole_cycles = cycle - first_cycle + 1;
          whole_valid  = valid_count;
        end

        if (ant_valid) begin
          for (int n = 0; n < 4; n++) begin
            if (index < compare_until[n] && index < expected_count &&
                ant_data[32*n +: 32] !== expected[index][32*n +: 32]) begin
              mismatches++;
              fail($sformatf("output %0d cycle %0d antenna %0d: expected %08h got %08h", index,
                             cycle, n, expected[index][32*n +: 32], ant_data[32*n +: 32]));
            end
            if (index >= zero_from[n] && ant_data[32*n +: 32] != '0) begin
              mismatches++;
              fail($sformatf("output %0d cycle %0d antenna %0d: expected zero got %08h", index,
                             cycle, n, ant_data[32*n +: 32]));
            end
          end
          if (index < mark_until && index < expected_count &&
              ant_mark !== expected[index][128]) begin
            mismatches++;
            fail($sformatf("output %0d cycle %0d: expected mark %b got %b", index, cycle,
                           expected[index][128], ant_mark));
          end
          if (index < mark_table_limit) begin
            mark_expected = (index % 8 == 0) && symbol_frame[index / 8];
            if (ant_mark !== mark_expected) begin
              mismatches++;
              fail($sformatf("output %0d cycle %0d (frame %0d): expected mark %b got %b", index,
                             cycle, index / 8, mark_expected, ant_mark));
            end
          end
          index++;
        end
      end
    end
  end

endmodule
