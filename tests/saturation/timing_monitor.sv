// ----------------------------------------------------------------------------
// timing_monitor.sv  -  SATURATION flags checked in absolute core cycles
// ----------------------------------------------------------------------------

module saturation_timing_monitor (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ant_valid,
  input  logic [127:0] ant_data,
  input  logic [3:0]   flags,
  input  logic         reg_access,
  input  logic         reg_write,
  input  logic [3:0]   reg_offset,
  input  logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,
  input  logic [3:0]   saturation_bits,
  input  logic [3:0]   saturation_enable,
  input  logic         other_sources,
  input  logic         irq_level,
  input  logic         irq
);

  // Picosecond units, so that $time gives edge times exactly
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [3:0] OFFSET_CONTROL    = 4'd1;
  localparam logic [3:0] OFFSET_ERROR      = 4'd6;
  localparam logic [3:0] OFFSET_IRQ_ENABLE = 4'd8;
  localparam int         SATURATION_LSB    = 23;
  localparam longint     NEVER             = -64'sd1000000;
  localparam int         MAX_MESSAGES      = 40;

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------

  longint cycle          = -2;
  bit     started        = 1'b0;
  bit     have_before    = 1'b0;
  longint last_reset     = NEVER;
  longint recent_flag [4][3];
  longint clear_cut   [4];
  logic [3:0] enable_ref = '0;

  logic [3:0] bits_before    = '0;
  logic [3:0] enable_before  = '0;
  bit         other_before   = 1'b0;
  bit         reset_before   = 1'b0;
  longint     last_flag_any  = NEVER;

  // Results
  int     failures         = 0;
  longint flag_cycles      = 0;
  longint flag_count       = 0;
  longint model_flags      = 0;
  longint model_beyond     = 0;
  int     error_reads      = 0;
  int     reads_set        = 0;
  int     reads_clear      = 0;
  int     reads_edge       = 0;
  int     enable_reads     = 0;
  int     clears           = 0;
  int     clears_beside    = 0;
  int     resets           = 0;
  int     skipped_accesses = 0;
  longint state_cycles     = 0;
  longint level_cycles     = 0;
  longint level_high       = 0;
  longint hclk_edges       = 0;
  int     irq_rises        = 0;
  int     irq_falls        = 0;
  int     hclk_skipped     = 0;
  int     stops            = 0;
  int     stops_clipping   = 0;

  initial begin
    for (int n = 0; n < 4; n++) begin
      clear_cut[n] = NEVER;
      for (int k = 0; k < 3; k++) recent_flag[n][k] = NEVER;
    end
  end

  // Mismatch kinds, counted apart in the summary
  typedef enum int {READ, ENABLE_READ, STATE, ENABLE_STATE, LEVEL, IRQ, FLAG, MODEL, RUN} kind_t;
  int by_kind [RUN + 1];

  function automatic void mismatch(input kind_t kind, input string text);
    failures++;
    by_kind[kind]++;
    if (failures <= MAX_MESSAGES) $display("SATURATION TIMING MISMATCH: %s", text);
  endfunction

  // Bit n as the interface document states it for an access in cycle a: a
  // flag in some cycle c with c + 2 <= a, after the last core reset and
  // after the last clear (a write of 1 in w clears flags up to w - 2).
  function automatic bit reference_bit(input int n, input longint a);
    longint latest;
    latest = flag_before(n, a - 2);
    return latest > last_reset && latest > clear_cut[n];
  endfunction

  // Latest flag of antenna n in cycle a or before. The three kept are
  // enough, since only the cycle before a check can hold a newer one.
  function automatic longint flag_before(input int n, input longint a);
    longint latest;
    latest = NEVER;
    for (int k = 0; k < 3; k++)
      if (recent_flag[n][k] <= a && recent_flag[n][k] > latest) latest = recent_flag[n][k];
    return latest;
  endfunction

  // A read in cycle a next to the turn of a bit: a flag in a - 1 or a - 2
  // that a reset or clear has not cut
  function automatic bit at_edge(input longint a);
    for (int n = 0; n < 4; n++) begin
      longint latest;
      latest = flag_before(n, a - 1);
      if (latest >= a - 2 && latest > last_reset && latest > clear_cut[n]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [3:0] reference_bits(input longint a);
    logic [3:0] value;
    for (int n = 0; n < 4; n++) value[n] = reference_bit(n, a);
    return value;
  endfunction

  function automatic bit full_scale(input logic [15:0] part);
    return part == 16'h7FFF || part == 16'h8000;
  endfunction

  // --------------------------------------------------------------------------
  // Core cycles
  // --------------------------------------------------------------------------

  // Each edge closes the cycle that it ends, numbered as the bench numbers
  // core_cycle (the first edge starts cycle 0)
  longint core_edge_ps = -1;
  longint hclk_edge_ps = -1;
  int     coincident   = 0;

  always @(posedge core_clk) begin
    logic [3:0] expected_bits;
    bit         expected_level;
    bit         in_reset;

    cycle        = cycle + 1;
    core_edge_ps = longint'($time);
    if (core_edge_ps == hclk_edge_ps) coincident++;
    in_reset = !core_reset_n;

    // Checks begin after the first cycle of core reset
    if (started) begin
      expected_bits = reference_bits(cycle);

      // Register state and interrupt level
      state_cycles++;
      if (saturation_bits !== expected_bits)
        mismatch(STATE, $sformatf("cycle %0d: SATURATION state %04b, expected %04b", cycle,
                           saturation_bits, expected_bits));
      if (saturation_enable !== enable_ref)
        mismatch(ENABLE_STATE, $sformatf("cycle %0d: SATURATION enables %04b, expected %04b", cycle,
                           saturation_enable, enable_ref));
      if (have_before) begin
        expected_level = !reset_before && (other_before || (bits_before & enable_before) != 4'h0);
        level_cycles++;
        if (irq_level) level_high++;
        if (irq_level !== expected_level)
          mismatch(LEVEL, $sformatf("cycle %0d: interrupt level %b, expected %b (bits %04b, enables %04b in cycle %0d, other sources %b)",
                             cycle, irq_level, expected_level, bits_before, enable_before, cycle - 1,
                             other_before));
      end

      // Flags beside their samples
      if (flags != 4'h0) flag_cycles++;
      for (int n = 0; n < 4; n++) begin
        if (!flags[n]) continue;
        flag_count++;
        last_flag_any = cycle;
        if (!ant_valid)
          mismatch(FLAG, $sformatf("cycle %0d antenna %0d: flag without ant_valid", cycle, n));
        else if (!full_scale(ant_data[32*n+16 +: 16]) && !full_scale(ant_data[32*n +: 16]))
          mismatch(FLAG, $sformatf("cycle %0d antenna %0d: flag with I %04h and Q %04h", cycle, n,
                             ant_data[32*n+16 +: 16], ant_data[32*n +: 16]));
      end
      check_model_flags();

      // State carried into the next cycle, before this cycle's write acts
      bits_before   = expected_bits;
      enable_before = enable_ref;
      other_before  = other_sources;
      reset_before  = in_reset;
      have_before   = 1'b1;

      // Register access
      if (reg_access && in_reset) begin
        skipped_accesses++;
      end else if (reg_access && !reg_write && reg_offset == OFFSET_ERROR) begin
        error_reads++;
        if (reg_rdata[26:23] != 4'h0) reads_set++;
        if (reg_rdata[26:23] != 4'hF) reads_clear++;
        if (at_edge(cycle)) reads_edge++;
        for (int n = 0; n < 4; n++)
          if (reg_rdata[SATURATION_LSB + n] !== expected_bits[n])
            mismatch(READ, $sformatf("cycle %0d antenna %0d: ERROR read %08h, SATURATION[%0d] expected %b read %b (flag in cycle %0d, clear in %0d, reset in %0d)",
                               cycle, n, reg_rdata, n, expected_bits[n], reg_rdata[SATURATION_LSB + n],
                               flag_before(n, cycle - 2), clear_cut[n] + 2, last_reset));
        if (reg_rdata[31:27] != 5'h0)
          mismatch(READ, $sformatf("cycle %0d: ERROR read %08h with reserved bits set", cycle, reg_rdata));
      end else if (reg_access && !reg_write && reg_offset == OFFSET_IRQ_ENABLE) begin
        enable_reads++;
        if (reg_rdata[29:26] !== enable_ref || reg_rdata[31:30] != 2'b00)
          mismatch(ENABLE_READ, $sformatf("cycle %0d: IRQ_ENABLE read %08h, enables expected %04b read %04b",
                             cycle, reg_rdata, enable_ref, reg_rdata[29:26]));
      end else if (reg_access && reg_write && reg_offset == OFFSET_ERROR && reg_wdata[26:23] != 4'h0) begin
        clears++;
        for (int n = 0; n < 4; n++) begin
          if (!reg_wdata[SATURATION_LSB + n]) continue;
          if (recent_flag[n][0] == cycle - 1 || recent_flag[n][1] == cycle - 1 ||
              recent_flag[n][2] == cycle - 1)
            clears_beside++;
          clear_cut[n] = cycle - 2;
        end
      end else if (reg_access && reg_write && reg_offset == OFFSET_IRQ_ENABLE) begin
        enable_ref = reg_wdata[29:26];
      end else if (reg_access && reg_write && reg_offset == OFFSET_CONTROL && reg_wdata[1]) begin
        report_stop();
      end
    end

    if (started || in_reset) begin
      for (int n = 0; n < 4; n++) begin
        if (flags[n]) begin
          recent_flag[n][2] = recent_flag[n][1];
          recent_flag[n][1] = recent_flag[n][0];
          recent_flag[n][0] = cycle;
        end
      end
      if (in_reset) begin
        if (last_reset != cycle - 1) resets++;
        last_reset = cycle;
        enable_ref = '0;
        started    = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flags against the model
  // --------------------------------------------------------------------------

  // The bench's output monitor counts the outputs of the run and holds the
  // model's flags of the case. It counts an output at the falling edge, so
  // at the closing edge the output of this cycle is one below its index.
  function automatic void check_model_flags();
    int index;
    if (!ant_valid || !delavan_duc_tb.u_monitor.checks_on || !delavan_duc_tb.u_monitor.comparing)
      return;
    index = delavan_duc_tb.u_monitor.index - 1;
    if (index < 0) return;
    if (index == 0 && cycle != delavan_duc_tb.u_monitor.first_cycle)
      mismatch(RUN, $sformatf("cycle %0d: first output, which the bench counts in cycle %0d", cycle,
                         delavan_duc_tb.u_monitor.first_cycle));
    if (index >= delavan_duc_tb.u_monitor.saturation_count) begin
      model_beyond++;
      return;
    end
    for (int n = 0; n < 4; n++) begin
      bit zero;
      bit cut;
      bit expected;
      zero = index >= delavan_duc_tb.u_monitor.zero_from[n];
      cut  = !zero && delavan_duc_tb.u_monitor.compare_until[n] < delavan_duc_tb.u_monitor.release_limit &&
             index >= delavan_duc_tb.u_monitor.compare_until[n];
      if (cut) continue;
      expected = !zero && delavan_duc_tb.u_monitor.saturation[index][n];
      model_flags++;
      if (flags[n] !== expected)
        mismatch(MODEL, $sformatf("cycle %0d antenna %0d: output %0d flag expected %b read %b", cycle, n,
                           index, expected, flags[n]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // STOP
  // --------------------------------------------------------------------------

  // A STOP counts as one during clipping where a flag came in the last nine
  // cycles, one period of the valid pattern, or the model clips one of the
  // next two outputs that the run would have sent.
  function automatic void report_stop();
    int         next;
    logic [3:0] model;
    bit         clipping;
    string      last;
    string      verdict;
    next  = -1;
    model = '0;
    if (delavan_duc_tb.u_monitor.saturation_count > 0 && delavan_duc_tb.u_monitor.first_cycle > 0) begin
      next = delavan_duc_tb.u_monitor.output_from(cycle);
      for (int i = next; i < next + 2 && i < delavan_duc_tb.u_monitor.saturation_count; i++)
        model |= delavan_duc_tb.u_monitor.saturation[i][3:0];
    end
    clipping = cycle - last_flag_any <= 9 || model != 4'h0;
    stops++;
    if (clipping) stops_clipping++;
    last    = (last_flag_any == NEVER) ? "none" : $sformatf("in cycle %0d", last_flag_any);
    verdict = clipping ? "clipping" : "not clipping";
    $display("SATURATION TIMING stop in cycle %0d: last flag %s, next output %0d with model flags %04b, %s",
             cycle, last, next, model, verdict);
  endfunction

  // --------------------------------------------------------------------------
  // irq on hclk
  // --------------------------------------------------------------------------

  // irq after an edge is the level sampled at the edge before it, so the
  // value seen at edge k is the level sampled at edge k - 2. Edges with
  // hresetn low at either of the two edges before are left out, since the
  // interface document does not time irq around hresetn.
  bit level_at   [2] = '{1'b0, 1'b0};
  bit reset_at   [2] = '{1'b1, 1'b1};
  bit irq_before     = 1'b0;
  int hclk_seen      = 0;

  always @(posedge hclk) begin
    hclk_edge_ps = longint'($time);
    if (hclk_edge_ps == core_edge_ps) coincident++;
    if (started) begin
      if (hclk_seen >= 2 && !reset_at[0] && !reset_at[1]) begin
        hclk_edges++;
        if (irq !== level_at[1])
          mismatch(IRQ, $sformatf("hclk edge at %0d ps (core cycle %0d): irq %b, level two edges before %b",
                             hclk_edge_ps, cycle, irq, level_at[1]));
        if (irq && !irq_before) irq_rises++;
        if (!irq && irq_before) irq_falls++;
      end else begin
        hclk_skipped++;
      end
      hclk_seen++;
    end
    irq_before  = irq;
    level_at[1] = level_at[0];
    level_at[0] = irq_level;
    reset_at[1] = reset_at[0];
    reset_at[0] = !hresetn;
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  final begin
    string verdict;
    if (!started) mismatch(RUN, "no core reset seen, nothing checked");
    if (reads_set == 0) mismatch(RUN, "no ERROR read with a SATURATION bit set");
    if (reads_clear == 0) mismatch(RUN, "no ERROR read with a SATURATION bit clear");
    if (coincident != 0) mismatch(RUN, $sformatf("%0d core and hclk edges at one time", coincident));
    verdict = (failures == 0) ? "PASS" : "FAIL";
    $display("SATURATION TIMING %s: %0d flag cycles (%0d flags, %0d against the model, %0d outputs without a model flag), %0d ERROR reads (%0d with a bit set, %0d with a bit clear, %0d a cycle or two after a flag), %0d IRQ_ENABLE reads, %0d clears (%0d beside a new flag), %0d resets, %0d state and %0d level cycles (%0d high), %0d hclk edges (%0d irq rises, %0d falls, %0d left out), %0d accesses in reset left out, %0d stops (%0d while clipping), %0d mismatches (%0d read, %0d IRQ_ENABLE read, %0d state, %0d enable, %0d level, %0d irq, %0d flag, %0d model, %0d run)",
             verdict, flag_cycles, flag_count, model_flags, model_beyond, error_reads, reads_set,
             reads_clear, reads_edge, enable_reads, clears, clears_beside, resets, state_cycles, level_cycles,
             level_high, hclk_edges, irq_rises, irq_falls, hclk_skipped, skipped_accesses, stops,
             stops_clipping, failures, by_kind[READ], by_kind[ENABLE_READ], by_kind[STATE],
             by_kind[ENABLE_STATE], by_kind[LEVEL], by_kind[IRQ], by_kind[FLAG], by_kind[MODEL],
             by_kind[RUN]);
  end

endmodule

bind delavan_duc_tb saturation_timing_monitor u_saturation_timing (
  .core_clk          (core_clk),
  .core_reset_n      (dut.core_reset_n),
  .hclk              (hclk),
  .hresetn           (hresetn),
  .ant_valid         (ant_valid),
  .ant_data          (ant_data),
  .flags             (dut.u_combiner.ant_saturated),
  .reg_access        (dut.u_registers.reg_access),
  .reg_write         (dut.u_registers.reg_write),
  .reg_offset        (dut.u_registers.reg_offset),
  .reg_wdata         (dut.u_registers.reg_wdata),
  .reg_rdata         (dut.u_registers.reg_rdata),
  .saturation_bits   (dut.u_registers.saturation_bits),
  .saturation_enable (dut.u_registers.saturation_enable),
  .other_sources     (|{dut.u_registers.error_bits & dut.u_registers.error_enable,
                        dut.u_registers.irq_status & dut.u_registers.status_enable}),
  .irq_level         (dut.irq_level),
  .irq               (irq)
);
