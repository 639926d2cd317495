diff -ruN a/tb/delavan_duc_tb.sv b/tb/delavan_duc_tb.sv
--- a/tb/delavan_duc_tb.sv	2026-12-25 09:22:25.075493747 +0000
+++ b/tb/delavan_duc_tb.sv	2026-12-25 09:40:58.179555165 +0000
@@ -49,6 +49,10 @@
   localparam int ERROR_STROBE         = 20;
   localparam int ERROR_LATENCY        = 21;
   localparam int ERROR_DROP           = 22;
+  localparam int ERROR_SATURATION     = 23;
+
+  localparam logic [31:0] SATURATION_BITS    = 32'hF << ERROR_SATURATION;
+  localparam int          ENABLE_SATURATION  = 26;
 
   localparam int IRQ_SWAP    = 0;
   localparam int IRQ_RELEASE = 1;
@@ -240,6 +244,9 @@
   bit     irq_checks_on  = 1'b0;
   bit     irq_must_be_low = 1'b1;
 
+  // Saturation flags count from outputs in this cycle on
+  longint saturation_since = 0;
+
   function automatic void fail(input string text);
     failures++;
     if (failures <= 60) $display("FAIL: %0.1f ns %s", $realtime, text);
@@ -569,7 +576,7 @@
       if (!file_exists({dir, "params.hex"}) || !file_exists({dir, "setup.hex"}) ||
           !file_exists({dir, "expected.hex"}) || !file_exists({dir, "lane0.hex"}) ||
           !file_exists({dir, "lane1.hex"}) || !file_exists({dir, "lane2.hex"}) ||
-          !file_exists({dir, "lane3.hex"})) begin
+          !file_exists({dir, "lane3.hex"}) || !file_exists({dir, "saturation.hex"})) begin
         fail($sformatf("vector files of case %s are missing", name));
         finish_run();
       end
@@ -590,6 +597,10 @@
       u_lane2.load({dir, "lane2.hex"}, case_words);
       u_lane3.load({dir, "lane3.hex"}, case_words);
       u_monitor.load({dir, "expected.hex"}, case_expected);
+      u_monitor.load_saturation({dir, "saturation.hex"});
+      if (u_monitor.saturation_count < case_expected)
+        fail($sformatf("case %s: %0d saturation flags for %0d outputs", name,
+                       u_monitor.saturation_count, case_expected));
       multiframe_frames = ((case_units == 0) ? 1 : case_units) * 64;
       multiframe_cycles = multiframe_frames * 36;
       multiframe_words  = multiframe_frames * 3;
@@ -920,12 +931,44 @@
           if (fault >= 0 && lane_rise(n, fault) < cycle_time_ps(start_cycle - 20))
             required[ERROR_MARKER_PLACE + n] = 1'b1;
         end
+        saturation_expectation(start_cycle, end_cycle, required, allowed);
       end
       $display("ERROR reads %08h (required %08h, allowed %08h)", data, required, allowed);
       if ((data & required) != required || (data & ~allowed) != 0)
         fail($sformatf("ERROR reads %08h, required %08h, allowed %08h", data, required, allowed));
     endtask
 
+    // SATURATION bits from the case's flags of the outputs of this run since
+    // saturation_since. An output in cycle C sets its bits from cycle C + 2.
+    // An antenna whose comparison was cut short may clip after the cut.
+    task saturation_expectation(input longint start_cycle, input longint end_cycle,
+                                inout logic [31:0] required, inout logic [31:0] allowed);
+      if (!u_monitor.comparing) begin
+        fail("SATURATION expected from the flags, but no run is compared");
+        return;
+      end
+      for (int i = u_monitor.output_from(saturation_since); i < u_monitor.index; i++) begin
+        longint c;
+        c = u_monitor.output_cycle(i);
+        if (c + 2 > end_cycle) break;
+        if (i >= u_monitor.saturation_count) begin
+          fail($sformatf("no saturation flag for output %0d of case %s", i, case_name));
+          return;
+        end
+        for (int n = 0; n < 4; n++) begin
+          bit zero;
+          bit cut;
+          bit clipped;
+          zero    = i >= u_monitor.zero_from[n];
+          cut     = !zero && u_monitor.compare_until[n] < u_monitor.release_limit &&
+                    i >= u_monitor.compare_until[n];
+          clipped = !zero && !cut && u_monitor.saturation[i][n];
+          if (cut || clipped) allowed[ERROR_SATURATION + n] = 1'b1;
+          if (clipped && c + 2 <= start_cycle) required[ERROR_SATURATION + n] = 1'b1;
+        end
+      end
+    endtask
+
     // ------------------------------------------------------------------------
     // Resets with an access in the first hclk cycle after them
     // ------------------------------------------------------------------------
@@ -1734,7 +1777,7 @@
       check_read(REG_MULTIFRAME, 32'h0, 32'hFFFF_FFFF, "MULTIFRAME zero");
       irq_must_be_low = 1'b0;
       reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-      check_read(REG_IRQ_ENABLE, 32'h037F_FFFF, 32'hFFFF_FFFF, "IRQ_ENABLE field");
+      check_read(REG_IRQ_ENABLE, 32'h3F7F_FFFF, 32'hFFFF_FFFF, "IRQ_ENABLE field");
       set_irq_enable(32'h0);
       check_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE cleared");
       reg_write(REG_CONTROL, CONTROL_ARM);
@@ -1966,6 +2009,384 @@
         check_frame();
       end
       stop_block();
+
+      test_saturation();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Saturation flags
+    // ------------------------------------------------------------------------
+
+    // Next stretch of antenna n from output from on, ended before output
+    // limit: outputs first to last clipped, the outputs around them not
+    function bit next_stretch(input int n, input int from, input int limit,
+                              output int first, output int last);
+      int i;
+      first = -1;
+      last  = -1;
+      i     = from;
+      while (i < limit && !u_monitor.saturation[i][n]) i++;
+      if (i >= limit) return 1'b0;
+      first = i;
+      while (i < limit && u_monitor.saturation[i][n]) i++;
+      last = i - 1;
+      return i < limit;
+    endfunction
+
+    // Next stretch of antenna n in which no other antenna clips
+    function bit solo_stretch(input int n, input int from, input int limit,
+                              output int first, output int last);
+      int i;
+      i = from;
+      while (next_stretch(n, i, limit, first, last)) begin
+        bit alone;
+        alone = 1'b1;
+        for (int k = first; k <= last; k++)
+          if ((u_monitor.saturation[k][3:0] & ~(4'h1 << n)) != 4'h0) alone = 1'b0;
+        if (alone) return 1'b1;
+        i = last + 1;
+      end
+      return 1'b0;
+    endfunction
+
+    // First output from output from on in which any antenna clips
+    function int next_clipped(input int from);
+      int i;
+      i = from;
+      while (i < u_monitor.saturation_count && u_monitor.saturation[i][3:0] == 4'h0) i++;
+      return i;
+    endfunction
+
+    // Last clipped output before output limit
+    function int last_clipped(input int limit);
+      int i;
+      i = limit - 1;
+      while (i >= 0 && u_monitor.saturation[i][3:0] == 4'h0) i--;
+      return i;
+    endfunction
+
+    // Next run of at least length outputs in which every antenna has I or Q
+    // at 32767 or -32768 and does not clip
+    function bit exact_run(input int from, input int limit, input int length,
+                           output int first, output int last);
+      first = -1;
+      last  = -1;
+      for (int i = from; i < limit; i++) begin
+        bit exact;
+        exact = 1'b1;
+        for (int n = 0; n < 4; n++) begin
+          logic [15:0] i_part;
+          logic [15:0] q_part;
+          i_part = u_monitor.expected[i][32*n+16 +: 16];
+          q_part = u_monitor.expected[i][32*n +: 16];
+          if (u_monitor.saturation[i][n] ||
+              !(i_part inside {16'h7FFF, 16'h8000} || q_part inside {16'h7FFF, 16'h8000}))
+            exact = 1'b0;
+        end
+        if (exact && first < 0) first = i;
+        if (!exact && first >= 0) begin
+          if (i - first >= length) begin
+            last = i - 1;
+            return 1'b1;
+          end
+          first = -1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    function bit clipped_between(input logic [3:0] antennas, input longint c0, input longint c1);
+      for (int i = u_monitor.output_from(c0); u_monitor.output_cycle(i) <= c1; i++)
+        if (i < u_monitor.saturation_count && (u_monitor.saturation[i][3:0] & antennas) != 4'h0)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // W1C of SATURATION bits, which must come away from any clipped output
+    // where strict is set. The flags count again from the end of the write.
+    task clear_saturation(input logic [3:0] antennas, input bit strict);
+      longint start_cycle;
+      start_cycle = core_cycle;
+      reg_write(REG_ERROR, {5'h0, antennas, 23'h0});
+      if (strict && clipped_between(antennas, start_cycle - 2, core_cycle))
+        fail($sformatf("SATURATION cleared in cycles %0d to %0d, next to a clipped output",
+                       start_cycle, core_cycle));
+      saturation_since = core_cycle;
+    endtask
+
+    // Antenna n clips alone: exactly its bit sets, a write of 0 to it keeps
+    // it, a write of 1 clears it, and irq follows it under its own enable only
+    task saturation_turn(input int n, input int last, input int next_first);
+      logic [31:0] own;
+      logic [31:0] others;
+      own    = 32'h1 << (ERROR_SATURATION + n);
+      others = (32'hF << ENABLE_SATURATION) & ~(32'h1 << (ENABLE_SATURATION + n));
+      wait_until_cycle(u_monitor.output_cycle(last) + 2);
+      if (clipped_between(4'hF & ~(4'h1 << n), saturation_since, core_cycle))
+        fail($sformatf("saturation case: another antenna clips in the turn of antenna %0d", n));
+      check_errors(own, 32'h0, 1'b1);
+
+      // Every other ERROR enable: irq stays low
+      reg_write(REG_IRQ_ENABLE, others | 32'h007F_FFFF);
+      repeat (12) @(negedge hclk);
+      set_irq_enable(32'h1 << (ENABLE_SATURATION + n));
+      wait_irq(1'b1, $sformatf("SATURATION[%0d] enabled", n));
+      reg_write(REG_ERROR, ~own);
+      check_read(REG_ERROR, own, 32'hFFFF_FFFF, $sformatf("SATURATION[%0d] after a write of 0", n));
+      clear_saturation(4'h1 << n, 1'b1);
+      check_read(REG_ERROR, 32'h0, 32'hFFFF_FFFF, $sformatf("SATURATION[%0d] after W1C", n));
+      wait_irq(1'b0, $sformatf("SATURATION[%0d] cleared", n));
+      set_irq_enable(32'h0);
+      if (core_cycle + 2 > u_monitor.output_cycle(next_first))
+        fail($sformatf("turn of antenna %0d ran into the next clipped output", n));
+    endtask
+
+    function longint hclk_edge_near(input longint t);
+      longint k;
+      k = (t - hclk_origin_ps + hclk_period_ps / 2) / hclk_period_ps;
+      return hclk_origin_ps + k * hclk_period_ps;
+    endfunction
+
+    // ERROR read, or SATURATION written with 1, with its address phase
+    // sampled at the rising hclk edge at time sample_edge
+    task timed_access(input longint sample_edge, input bit write, output logic [31:0] data);
+      bit error;
+      data = '0;
+      wait_until_ps(sample_edge - hclk_period_ps / 2 - 200);
+      @(negedge hclk);
+      if (now_ps() != sample_edge - hclk_period_ps / 2)
+        fail($sformatf("timed access planned for %0d ps starts at %0d ps", sample_edge, now_ps()));
+      if (write) ahb_write(REG_ERROR, SATURATION_BITS, error, 1'b1);
+      else ahb_read(REG_ERROR, data, error, 1'b1);
+      if (error) fail($sformatf("timed %s of ERROR ended with ERROR", write ? "write" : "read"));
+    endtask
+
+    // Reads at the start of each stretch and writes of 1 at its end, at
+    // offsets in ps from the edge of the stretch's first and last clipped
+    // output. An access in cycle C + 2 reads the bit set, and a write in
+    // cycle C + 1 keeps it, so both change at one offset: reads at or after
+    // it read set, writes before it keep the bit. A write that the design
+    // lets win over a new saturation moves the writes' offset a cycle
+    // earlier. The reads locate the offset to half a cycle, and the writes
+    // must then show it within a cycle below (the bit stays) and above (it
+    // clears). The hclk edges fall 352 ps later against core_clk from one
+    // stretch to the next, so the offsets sweep the cycle.
+    task saturation_sweep(input int from, input int limit);
+      longint     read_clear [4];
+      longint     read_set   [4];
+      longint     write_offset [64];
+      logic [3:0] write_kept   [64];
+      int         writes;
+      int         reads;
+      int         stretches;
+      int         skipped;
+      int         first;
+      int         last;
+      int         next_first;
+      int         next_last;
+      int         i;
+      bit         clear_ok;
+      longint     idle_from;
+      longint     c_first;
+      longint     c_last;
+      longint     c_next;
+      longint     target;
+      longint     sample_edge;
+      longint     offset;
+      logic [31:0] data;
+
+      for (int n = 0; n < 4; n++) begin
+        read_clear[n] = -40000;
+        read_set[n]   = 8000;
+      end
+      writes    = 0;
+      reads     = 0;
+      stretches = 0;
+      skipped   = 0;
+      idle_from = 0;
+
+      // The last turn left the bits clear before the first stretch
+      clear_ok = 1'b1;
+      i         = from;
+      while (next_stretch(0, i, limit, first, last)) begin
+        for (int n = 1; n < 4; n++) begin
+          int other_first;
+          int other_last;
+          if (!next_stretch(n, i, limit, other_first, other_last) || other_first != first ||
+              other_last != last) begin
+            fail($sformatf("saturation case: antenna %0d clips apart from antenna 0 at output %0d", n,
+                           first));
+            return;
+          end
+        end
+        if (!next_stretch(0, last + 1, u_monitor.saturation_count, next_first, next_last))
+          next_first = u_monitor.saturation_count;
+        c_first = u_monitor.output_cycle(first);
+        c_last  = u_monitor.output_cycle(last);
+        c_next  = u_monitor.output_cycle(next_first);
+        stretches++;
+
+        // Read at the start, with the bits clear before it. A timed access
+        // waits for 10 hclk cycles after the last one, so that the bridge is
+        // idle and takes it at once.
+        target      = (read_clear[0] + read_set[0]) / 2;
+        sample_edge = hclk_edge_near(cycle_time_ps(c_first) + target);
+        offset      = sample_edge - cycle_time_ps(c_first);
+        if (clear_ok && sample_edge - hclk_period_ps / 2 > now_ps() + 300 &&
+            sample_edge >= idle_from) begin
+          timed_access(sample_edge, 1'b0, data);
+          idle_from = now_ps() + 10 * hclk_period_ps;
+          reads++;
+          for (int n = 0; n < 4; n++) begin
+            if (data[ERROR_SATURATION + n] && offset < read_set[n]) read_set[n] = offset;
+            if (!data[ERROR_SATURATION + n] && offset > read_clear[n]) read_clear[n] = offset;
+          end
+        end else begin
+          skipped++;
+        end
+
+        // Write of 1 at the end, then a read after the stretch
+        target      = (read_clear[0] + read_set[0]) / 2;
+        sample_edge = hclk_edge_near(cycle_time_ps(c_last) + target);
+        offset      = sample_edge - cycle_time_ps(c_last);
+        if (sample_edge - hclk_period_ps / 2 > now_ps() + 300 && sample_edge >= idle_from &&
+            sample_edge >= cycle_time_ps(c_first + 4) && writes < 64) begin
+          timed_access(sample_edge, 1'b1, data);
+          wait_until_cycle(c_last + 2);
+          reg_read(REG_ERROR, data);
+          if (core_cycle <= c_next + 1) begin
+            write_offset[writes] = offset;
+            write_kept[writes]   = data[ERROR_SATURATION +: 4];
+            writes++;
+          end else begin
+            skipped++;
+          end
+        end else begin
+          skipped++;
+        end
+
+        // Clear before the next stretch
+        wait_until_cycle(c_last + 2);
+        clear_saturation(4'hF, 1'b0);
+        clear_ok  = core_cycle <= c_next;
+        idle_from = now_ps() + 10 * hclk_period_ps;
+        i = last + 1;
+      end
+
+      $display("SATURATION sweep: %0d stretches, %0d reads and %0d writes, %0d skipped", stretches,
+               reads, writes, skipped);
+      for (int n = 0; n < 4; n++) begin
+        int below;
+        int above;
+        below = 0;
+        above = 0;
+        $display("SATURATION[%0d] reads set from an offset between %0d and %0d ps", n, read_clear[n],
+                 read_set[n]);
+        if (read_set[n] - read_clear[n] > core_period_ps / 2)
+          fail($sformatf("SATURATION[%0d]: read offset found only between %0d and %0d ps", n,
+                         read_clear[n], read_set[n]));
+        for (int w = 0; w < writes; w++) begin
+          offset = write_offset[w];
+          if (write_kept[w][n] && offset >= read_set[n])
+            fail($sformatf("SATURATION[%0d] kept by a write at %0d ps, after its last set", n, offset));
+          if (!write_kept[w][n] && offset <= read_clear[n])
+            fail($sformatf("SATURATION[%0d] cleared by a write at %0d ps, in the cycle of a new saturation",
+                           n, offset));
+          if (write_kept[w][n] && offset > read_set[n] - core_period_ps && offset <= read_clear[n])
+            below++;
+          if (!write_kept[w][n] && offset >= read_set[n] && offset < read_set[n] + core_period_ps)
+            above++;
+        end
+        $display("SATURATION[%0d] writes within a cycle of it: %0d below kept it, %0d above cleared it",
+                 n, below, above);
+        if (below == 0 || above == 0)
+          fail($sformatf("SATURATION[%0d]: too few writes near the offset (%0d below, %0d above)", n,
+                         below, above));
+      end
+    endtask
+
+    // A core reset clears the bits and their enables
+    task saturation_reset();
+      int          first;
+      int          last;
+      logic [31:0] data;
+      bit          error;
+      if (!next_stretch(0, case_expected, u_monitor.saturation_count, first, last)) begin
+        fail("saturation case: no clipped output after the compared ones");
+        return;
+      end
+      wait_until_cycle(u_monitor.output_cycle(first) + 12);
+      check_errors(SATURATION_BITS, 32'h0, 1'b1);
+      set_irq_enable(32'hF << ENABLE_SATURATION);
+      wait_irq(1'b1, "SATURATION enabled before a core reset");
+      async_reset_pulse(4, 23 * core_period_ps, REG_ERROR, data, error);
+      running     = 1'b0;
+      strobe_next = -1;
+      if (!error && data !== 32'h0) fail($sformatf("first read after core reset: ERROR %08h", data));
+      read_until_okay(REG_ERROR, 32'h0, "ERROR after a core reset with SATURATION set");
+      check_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a core reset");
+      wait_irq(1'b0, "SATURATION after a core reset");
+      repeat (20) @(negedge hclk);
+      irq_must_be_low = 1'b1;
+    endtask
+
+    // Lead-in on every antenna, exact full scale, each antenna alone, the
+    // sweep, then a core reset, with every output compared
+    task test_saturation();
+      int offsets [4];
+      int first;
+      int last;
+      int from;
+      load_case("saturation");
+      setup_case();
+      choose_offsets(14.0, offsets);
+      start_lanes(offsets);
+      arm_release(fixed_delay + 100, 0, -1, case_expected, 1'b0, 4'hF);
+      check_release(4'hF);
+      check_frame();
+      saturation_since = 0;
+
+      if (!next_stretch(0, 0, case_expected, first, last)) begin
+        fail("saturation case: no clipped output");
+        return;
+      end
+      wait_until_cycle(u_monitor.output_cycle(last) + 2);
+      check_errors(SATURATION_BITS, 32'h0, 1'b1);
+      clear_saturation(4'hF, 1'b1);
+      check_errors(32'h0, 32'h0, 1'b1);
+
+      // Exact full scale is no clip
+      if (!exact_run(last + 1, case_expected, 64, first, last)) begin
+        fail("saturation case: no run of exact full-scale outputs");
+        return;
+      end
+      wait_until_cycle(u_monitor.output_cycle(first));
+      clear_saturation(4'hF, 1'b1);
+      wait_until_cycle(u_monitor.output_cycle(last) - 60);
+      $display("SATURATION exact full scale on every antenna in outputs %0d to %0d", first, last);
+      check_errors(32'h0, 32'h0, 1'b1);
+
+      from = last + 1;
+      for (int n = 0; n < 4; n++) begin
+        int earlier;
+        if (!solo_stretch(n, from, case_expected, first, last)) begin
+          fail($sformatf("saturation case: no turn of antenna %0d", n));
+          return;
+        end
+        earlier = last_clipped(first);
+        if (earlier >= from) begin
+          wait_until_cycle(u_monitor.output_cycle(earlier) + 2);
+          check_errors(32'h0, 32'h0, 1'b1);
+          clear_saturation(4'hF, 1'b1);
+        end
+        saturation_turn(n, last, next_clipped(last + 1));
+        from = last + 1;
+      end
+
+      saturation_sweep(from, case_expected);
+      u_monitor.wait_index(case_expected, core_cycle + 40000);
+      check_errors(32'h0, 32'h0, 1'b1);
+      saturation_reset();
     endtask
 
     task core_reset_on_address(input real offset_ns, input logic [15:0] addr,
diff -ruN a/tb/duc_tb_output_monitor.sv b/tb/duc_tb_output_monitor.sv
--- a/tb/duc_tb_output_monitor.sv	2026-12-25 09:22:25.075835368 +0000
+++ b/tb/duc_tb_output_monitor.sv	2026-12-25 09:25:01.695386788 +0000
@@ -16,6 +16,7 @@
 
   localparam int MAX_EXPECTED = 4096;
   localparam int MAX_FRAMES   = 16384;
+  localparam int MAX_FLAGS    = 65536;
   localparam int NO_LIMIT     = 32'h7fff_ffff;
 
   // --------------------------------------------------------------------------
@@ -33,6 +34,18 @@
     expected_count = count;
   endtask
 
+  // Antennas clipped in each output, antenna n in bit n. Bit 4 marks an
+  // output that the file does not reach.
+  logic [4:0]   saturation [MAX_FLAGS];
+  int           saturation_count = 0;
+
+  task automatic load_saturation(input string path);
+    for (int i = 0; i < MAX_FLAGS; i++) saturation[i] = 5'h10;
+    $readmemh(path, saturation);
+    saturation_count = 0;
+    while (saturation_count < MAX_FLAGS && !saturation[saturation_count][4]) saturation_count++;
+  endtask
+
   // --------------------------------------------------------------------------
   // State set by the bench
   // --------------------------------------------------------------------------
@@ -54,6 +67,7 @@
   int     compare_until [4] = '{0, 0, 0, 0};
   int     zero_from     [4] = '{NO_LIMIT, NO_LIMIT, NO_LIMIT, NO_LIMIT};
   int     mark_until       = 0;
+  int     release_limit    = 0;
 
   // Results
   int     failures         = 0;
@@ -108,6 +122,7 @@
       zero_from[n]     = NO_LIMIT;
     end
     mark_until        = limit;
+    release_limit     = limit;
   endfunction
 
   function automatic void set_mark_table(input int limit);
@@ -119,6 +134,24 @@
     return int'(((at_cycle - first_cycle) * 2) / 9);
   endfunction
 
+  // Cycle of output i of the run, from its valid pattern, once the first
+  // nine cycles are seen
+  function automatic longint output_cycle(input int i);
+    int second;
+    second = 0;
+    for (int k = 1; k < 9; k++) if (pattern[k]) second = k;
+    return first_cycle + 9 * longint'(i / 2) + ((i % 2 == 1) ? second : 0);
+  endfunction
+
+  // First output of the run in cycle c or later
+  function automatic int output_from(input longint c);
+    int i;
+    if (c <= first_cycle) return 0;
+    i = int'(((c - first_cycle) / 9) * 2);
+    while (output_cycle(i) < c) i++;
+    return i;
+  endfunction
+
   function automatic bit old_phase(input longint at_cycle);
     if (!running_before) return 1'b0;
     return ((at_cycle - old_mark_cycle) % multiframe_cycles) == 0;
