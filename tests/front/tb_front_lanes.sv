// ----------------------------------------------------------------------------
// tb_front_lanes.sv  -  testbench of the lanes, release and input path
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_front_lanes;

  import duc_pkg::*;

  localparam int CORE_PERIOD  = 904;
  localparam int LANE_PERIOD  = LANE_CYCLES * CORE_PERIOD;
  localparam int FIRST_MARKER = 10;

  localparam int READ_CYCLE [8] = '{12, 24, 15, 27, 18, 30, 21, 33};

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------

  // 0: errors, lane reset and a second release; 1: two-unit multiframes and
  // no release delay; 2: two lanes off frequency, overflow and underflow
  int scenario = 0;
  int lane_shift = 0;
  int units;
  int words;
  int multiframe_cycles;
  int release_delay;
  int strobe_offset;
  int multiframes;
  int lane_phase [4];
  int lane_period [4];
  bit check_data [4];
  bit configured = 0;

  // Injected faults
  int misplace_lane   = -1;
  int misplace_word   = -1;
  int missing_lane    = -1;
  int missing_frame   = -1;

  initial begin
    void'($value$plusargs("scenario=%d", scenario));
    for (int n = 0; n < 4; n++) begin
      lane_period[n] = LANE_PERIOD;
      check_data[n]  = 1;
    end
    case (scenario)
      1: begin
        units         = 2;
        release_delay = 0;
        strobe_offset = 230;
        multiframes   = 4;
        lane_phase    = '{41000, 1500, 20700, 6100};
      end
      2: begin
        units          = 1;
        release_delay  = 200;
        strobe_offset  = 2;
        multiframes    = 16;
        lane_phase     = '{3100, 16400, 30200, 43100};
        lane_period[1] = LANE_PERIOD - 200;
        lane_period[2] = LANE_PERIOD + 200;
        check_data[1]  = 0;
        check_data[2]  = 0;
      end
      default: begin
        units         = 1;
        release_delay = 200;
        strobe_offset = 2;
        multiframes   = 10;
        lane_phase    = '{3100, 16400, 30200, 43100};
        misplace_lane = 1;
        misplace_word = 2 * 192 + 50;
        missing_lane  = 3;
        missing_frame = 3;
      end
    endcase
    // A shift of every lane clock against the core clock
    if ($value$plusargs("shift=%d", lane_shift)) begin
      for (int n = 0; n < 4; n++) begin
        lane_phase[n] += lane_shift;
      end
    end
    words             = 192 * units;
    multiframe_cycles = words * LANE_CYCLES;
    configured        = 1;
  end

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [3:0] lane_clk = '0;
  logic [3:0] lane_rst_n = '0;
  logic       hclk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar n = 0; n < 4; n++) begin : g_lane_clock
    initial begin
      wait (configured);
      #(lane_phase[n]);
      forever begin
        #(lane_period[n] / 2) lane_clk[n] = 1'b1;
        #(lane_period[n] - lane_period[n] / 2) lane_clk[n] = 1'b0;
      end
    end

    initial begin
      wait (configured);
      #(lane_phase[n] + 25000);
      lane_rst_n[n] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // DUT: the input path as the top level wires it
  // --------------------------------------------------------------------------

  logic core_reset_n;

  duc_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_n)
  );

  logic [15:0] cfg_latency = '0;
  logic [12:0] cfg_multiframe_units = 13'd1;
  logic        arm_request = 1'b0;
  logic        stop_request = 1'b0;
  logic        frame_strobe = 1'b0;

  logic        running;
  logic        armed;
  logic        strobe_pulse;
  logic        release_pulse;
  logic [5:0]  frame_cycle;
  logic [18:0] frame_index;
  logic [3:0]  lane_ready;
  logic [3:0]  lane_joined;
  logic        err_strobe;
  logic        err_latency;
  logic [3:0]  err_lane_lost;

  logic [3:0][31:0] lane_data;
  logic [3:0]       lane_ctrl;

  logic [3:0]       word_valid;
  logic [3:0][31:0] word_data;
  logic [3:0]       word_ctrl;
  logic [3:0][6:0]  lane_fill;
  logic [3:0]       err_marker_missing;
  logic [3:0]       err_marker_place;
  logic [3:0]       err_overflow;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    duc_lane #(.LANE(n)) u_lane (
      .lane_clk           (lane_clk[n]),
      .lane_rst_n         (lane_rst_n[n]),
      .lane_data          (lane_data[n]),
      .lane_ctrl          (lane_ctrl[n]),
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .release_pulse      (release_pulse),
      .running            (running),
      .joined             (lane_joined[n]),
      .frame_cycle        (frame_cycle),
      .frame_index        (frame_index),
      .ready              (lane_ready[n]),
      .word_valid         (word_valid[n]),
      .word_data          (word_data[n]),
      .word_ctrl          (word_ctrl[n]),
      .fill               (lane_fill[n]),
      .err_marker_missing (err_marker_missing[n]),
      .err_marker_place   (err_marker_place[n]),
      .err_overflow       (err_overflow[n]),
      .scan_en            (1'b0)
    );
  end

  duc_release u_release (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .frame_strobe         (frame_strobe),
    .cfg_latency          (cfg_latency),
    .cfg_multiframe_units (cfg_multiframe_units),
    .arm_request          (arm_request),
    .stop_request         (stop_request),
    .lane_ready           (lane_ready),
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

  logic [3:0]  err_control;
  logic        entry_valid;
  logic [2:0]  entry_carrier;
  logic        entry_new;
  logic [15:0] entry_i;
  logic [15:0] entry_q;
  logic        entry_ratio;
  logic [2:0]  entry_coef_block;
  logic        entry_context;
  logic        entry_prime;
  logic        entry_new_profile;
  logic        entry_symbol_start;
  logic        entry_restart;
  logic [15:0] entry_gain;
  logic [1:0]  entry_ramp_mode;
  logic        nco_load_valid;
  logic [2:0]  nco_load_carrier;
  logic [31:0] nco_load_frequency;
  logic [1:0]  commit_state;
  logic        commit_pending;
  logic        active_bank;
  logic        evt_swap;
  logic        prof_read_ack;
  logic [63:0] prof_read_data;

  duc_context u_context (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .running            (running),
    .release_pulse      (release_pulse),
    .frame_cycle        (frame_cycle),
    .frame_index        (frame_index),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_ctrl          (word_ctrl),
    .err_control        (err_control),
    .entry_valid        (entry_valid),
    .entry_carrier      (entry_carrier),
    .entry_new          (entry_new),
    .entry_i            (entry_i),
    .entry_q            (entry_q),
    .entry_ratio        (entry_ratio),
    .entry_coef_block   (entry_coef_block),
    .entry_context      (entry_context),
    .entry_prime        (entry_prime),
    .entry_new_profile  (entry_new_profile),
    .entry_symbol_start (entry_symbol_start),
    .entry_restart      (entry_restart),
    .entry_gain         (entry_gain),
    .entry_ramp_mode    (entry_ramp_mode),
    .nco_load_valid     (nco_load_valid),
    .nco_load_carrier   (nco_load_carrier),
    .nco_load_frequency (nco_load_frequency),
    .strobe_pulse       (strobe_pulse),
    .commit_request     (1'b0),
    .commit_state       (commit_state),
    .commit_pending     (commit_pending),
    .active_bank        (active_bank),
    .evt_swap           (evt_swap),
    .hclk               (hclk),
    .prof_write_en      (2'b00),
    .prof_write_addr    (7'd0),
    .prof_write_data    (64'd0),
    .prof_write_mask    (64'd0),
    .prof_read_req      (1'b0),
    .prof_read_bank     (1'b0),
    .prof_read_addr     (7'd0),
    .prof_read_ack      (prof_read_ack),
    .prof_read_data     (prof_read_data),
    .scan_en            (1'b0)
  );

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
  logic        ramp_ack;
  logic [31:0] ramp_rdata;

  duc_gain_ramp u_gain (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .entry_valid        (entry_valid),
    .entry_carrier      (entry_carrier),
    .entry_new          (entry_new),
    .entry_i            (entry_i),
    .entry_q            (entry_q),
    .entry_ratio        (entry_ratio),
    .entry_coef_block   (entry_coef_block),
    .entry_context      (entry_context),
    .entry_prime        (entry_prime),
    .entry_new_profile  (entry_new_profile),
    .entry_symbol_start (entry_symbol_start),
    .entry_restart      (entry_restart),
    .entry_gain         (entry_gain),
    .entry_ramp_mode    (entry_ramp_mode),
    .gain_valid         (gain_valid),
    .gain_carrier       (gain_carrier),
    .gain_new           (gain_new),
    .gain_i             (gain_i),
    .gain_q             (gain_q),
    .gain_ratio         (gain_ratio),
    .gain_coef_block    (gain_coef_block),
    .gain_context       (gain_context),
    .gain_prime         (gain_prime),
    .gain_new_profile   (gain_new_profile),
    .gain_symbol_start  (gain_symbol_start),
    .gain_restart       (gain_restart),
    .ramp_req           (1'b0),
    .ramp_write         (1'b0),
    .ramp_addr          (8'd0),
    .ramp_wdata         (32'd0),
    .ramp_ack           (ramp_ack),
    .ramp_rdata         (ramp_rdata),
    .scan_en            (1'b0)
  );

  // --------------------------------------------------------------------------
  // Lane words
  // --------------------------------------------------------------------------

  // Word k of a lane counts lane clock edges. Samples carry the lane and the
  // word's position m from the first marker, so that every read is checked.
  function automatic void lane_word(input int n, input int k, output logic [31:0] data, output logic ctrl);
    int m;
    int frame;
    int slot;
    m = k - FIRST_MARKER;
    if (m < 0) begin
      data = (k % 3 == 0) ? {CODE_CONTROL, 24'(k)} : {8'hDE, 24'(k)};
      ctrl = (k % 3 == 0);
      return;
    end
    frame = (m % words) / 3;
    slot  = m % 3;
    if (slot == 0) begin
      ctrl = 1'b1;
      if ((frame == 0) && !((n == missing_lane) && (m / words == missing_frame))) begin
        data = {CODE_MARKER, 7'd0, 1'b0, 1'b1, 15'd0};
      end else begin
        data = {CODE_CONTROL, 24'd0};
        if (frame == 0) begin
          data[15] = 1'b1;
        end
      end
    end else begin
      ctrl = 1'b0;
      data = {2'(n), 30'(m)};
      if ((n == misplace_lane) && (m == misplace_word)) begin
        data = {CODE_MARKER, 24'd0};
        ctrl = 1'b1;
      end
    end
  endfunction

  int lane_sent [4];
  int lane_sampled [4];
  int lane0_marker_cycle = -1;

  int cycle = 0;

  for (genvar n = 0; n < 4; n++) begin : g_lane_words
    initial begin
      lane_sent[n]    = 0;
      lane_sampled[n] = 0;
      lane_data[n]    = '0;
      lane_ctrl[n]    = 1'b0;
    end

    // Words change on the falling edge, half a period ahead of the writer
    always @(negedge lane_clk[n]) begin
      logic [31:0] data;
      logic        ctrl;
      lane_word(n, lane_sent[n], data, ctrl);
      lane_data[n] = data;
      lane_ctrl[n] = ctrl;
      lane_sent[n] = lane_sent[n] + 1;
    end

    always @(posedge lane_clk[n]) begin
      lane_sampled[n] = lane_sent[n];
      if ((n == 0) && (lane_sent[n] == FIRST_MARKER + 1)) begin
        lane0_marker_cycle = cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  int count_latency = 0;
  int count_strobe = 0;
  int count_lane_lost [4];
  int count_marker_missing [4];
  int count_marker_place [4];
  int count_overflow [4];
  int count_control [4];
  int count_underflow [4];
  int count_writer_overflow [4];
  int first_underflow [4];
  int first_writer_overflow [4];
  bit writer_toggle_last [4];
  int releases = 0;
  int words_checked = 0;
  int idle_checked = 0;
  int entries_checked = 0;

  int last_strobe = -1;
  int release_cycle = -1;
  int expect_word [4];
  int fill_low [4];
  int fill_high [4];
  bit fill_due = 0;
  bit usable_history [4][2];
  bit stop_last = 0;
  bit carrier_started [8];
  logic [3:0][31:0] word_data_last;
  logic [3:0]       ready_last;
  int gain_due [$];
  int gain_carrier_due [$];

  initial begin
    for (int n = 0; n < 4; n++) begin
      count_lane_lost[n]      = 0;
      count_marker_missing[n] = 0;
      count_marker_place[n]   = 0;
      count_overflow[n]       = 0;
      count_control[n]        = 0;
      count_underflow[n]      = 0;
      count_writer_overflow[n] = 0;
      writer_toggle_last[n]   = 0;
      first_underflow[n]       = -1;
      first_writer_overflow[n] = -1;
      expect_word[n]          = -1;
    end
  end

  always @(posedge core_clk) begin
    // Values seen here are those of the cycle that ends at this edge
    if (core_reset_n) begin
      if (err_latency) count_latency++;
      if (err_strobe) count_strobe++;
      for (int n = 0; n < 4; n++) begin
        if (err_lane_lost[n]) count_lane_lost[n]++;
        if (err_marker_missing[n]) count_marker_missing[n]++;
        if (err_marker_place[n]) count_marker_place[n]++;
        if (err_overflow[n]) count_overflow[n]++;
        if (err_control[n]) count_control[n]++;
      end

      // Fill levels, one cycle after the release
      if (fill_due) begin
        for (int n = 0; n < 4; n++) begin
          if (lane_joined[n] && check_data[n]) begin
            check((int'(lane_fill[n]) >= fill_low[n]) && (int'(lane_fill[n]) <= fill_high[n]),
                  $sformatf("lane %0d fill %0d, expected %0d to %0d", n, lane_fill[n], fill_low[n], fill_high[n]));
          end
        end
        fill_due = 0;
      end

      // Entries in cycle R(c) + 3 and the gain stage 4 cycles later. This
      // runs ahead of the release check, because an entry in the cycle of a
      // release still belongs to the run before it.
      if (entry_valid) begin
        int position;
        position = (cycle - release_cycle) % FRAME_CYCLES;
        check(position == (READ_CYCLE[entry_carrier] + 3) % FRAME_CYCLES,
              $sformatf("carrier %0d entry in frame cycle %0d", entry_carrier, position));
        check(entry_restart == !carrier_started[entry_carrier], $sformatf("carrier %0d restart flag", entry_carrier));
        carrier_started[entry_carrier] = 1;
        if (entry_new) begin
          check({entry_i, entry_q} == word_data_last[entry_carrier / 2], $sformatf("carrier %0d entry sample", entry_carrier));
        end
        gain_due.push_back(cycle + 4);
        gain_carrier_due.push_back(int'(entry_carrier));
        entries_checked++;
      end
      if (gain_valid) begin
        check((gain_due.size() > 0) && (gain_due[0] == cycle) && (gain_carrier_due[0] == int'(gain_carrier)),
              "gain output out of step with the entries");
        if (gain_due.size() > 0) begin
          void'(gain_due.pop_front());
          void'(gain_carrier_due.pop_front());
        end
      end
      // Release: lane 0's marker is read in cycle S + D + 3
      if (release_pulse) begin
        releases++;
        check(cycle == last_strobe + release_delay + 3,
              $sformatf("release in cycle %0d, strobe in %0d", cycle, last_strobe));
        check(g_lane[0].u_lane.u_buffer.read_en && (g_lane[0].u_lane.u_buffer.read_addr == 6'd0),
              "lane 0 does not read address 0 in the release cycle");
        check(frame_cycle == 6'd0 && frame_index == 19'd0, "frame counters at the release");
        release_cycle = cycle;
        if ((scenario == 0) && (releases == 1)) begin
          check(g_lane[0].u_lane.u_reader.write_pointer[6] && g_lane[3].u_lane.u_reader.write_pointer[6],
                "first release does not see the wrap bit set");
        end
        for (int n = 0; n < 4; n++) begin
          int written;
          int marker;
          written      = lane_sampled[n] - FIRST_MARKER;
          marker       = (written / words) * words;
          fill_low[n]  = written - marker - 1;
          fill_high[n] = written - marker;
          expect_word[n] = lane_joined[n] ? marker : -1;
          check(lane_joined[n] == ready_last[n], $sformatf("lane %0d joined %0d, ready %0d", n, lane_joined[n], ready_last[n]));
        end
        for (int c = 0; c < 8; c++) begin
          carrier_started[c] = 0;
        end
        fill_due = 1;
      end

      // Lane output register: slot, data and the feed of a lane that left.
      // Words in the release cycle and the one after it were read before the
      // release and are passed over.
      for (int n = 0; n < 4; n++) begin
        if (word_valid[n] && (cycle > release_cycle + 1)) begin
          int slot;
          // A word read just before a STOP may still come out in the
          // first stopped cycle
          check(running || stop_last, $sformatf("lane %0d word while stopped", n));
          slot = int'(frame_cycle) - 2 - 3 * n;
          check(!running || ((slot >= 0) && (slot % LANE_CYCLES == 0) && (slot / LANE_CYCLES < 3)),
                $sformatf("lane %0d word in frame cycle %0d", n, frame_cycle));
          slot = slot / LANE_CYCLES;
          if (running && usable_history[n][1]) begin
            if (check_data[n] && (expect_word[n] >= 0)) begin
              logic [31:0] data;
              logic        ctrl;
              lane_word(n, expect_word[n] + FIRST_MARKER, data, ctrl);
              check((word_data[n] == data) && (word_ctrl[n] == ctrl),
                    $sformatf("lane %0d word %0d: %h/%0d, expected %h/%0d", n, expect_word[n], word_data[n], word_ctrl[n], data, ctrl));
              if (slot == 0) begin
                check((((expect_word[n] % words) / 3) == int'(frame_index)), $sformatf("lane %0d frame %0d", n, frame_index));
              end
              expect_word[n]++;
              words_checked++;
            end
          end else if (running) begin
            if (slot == 0) begin
              check((word_data[n] == {CODE_CONTROL, 24'd0}) && word_ctrl[n], $sformatf("lane %0d idle control word", n));
            end else begin
              check((word_data[n] == 32'd0) && !word_ctrl[n], $sformatf("lane %0d zero sample", n));
            end
            expect_word[n] = -1;
            idle_checked++;
          end
        end
        usable_history[n][1] = usable_history[n][0];
        usable_history[n][0] = running && lane_joined[n] && lane_ready[n];
      end

      word_data_last = word_data;
      ready_last     = lane_ready;
      stop_last      = stop_request;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Which side found an overflow or underflow, seen inside the lanes
  for (genvar n = 0; n < 4; n++) begin : g_probe
    always @(posedge core_clk) begin
      if (g_lane[n].u_lane.u_reader.slot_underflow) begin
        if (count_underflow[n] == 0) first_underflow[n] = cycle;
        count_underflow[n]++;
      end
      if (g_lane[n].u_lane.u_writer.overflow_toggle != writer_toggle_last[n]) begin
        if (count_writer_overflow[n] == 0) first_writer_overflow[n] = cycle;
        count_writer_overflow[n]++;
      end
      writer_toggle_last[n] = g_lane[n].u_lane.u_writer.overflow_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Core inputs change on the falling edge. The strobe is driven in the
  // second half of cycle S - 1, and the edge that starts cycle S samples it.
  task automatic strobe_at(input int at);
    while (cycle < at) @(negedge core_clk);
    frame_strobe = 1'b1;
    last_strobe  = cycle + 1;
    @(negedge core_clk);
    frame_strobe = 1'b0;
  endtask

  task automatic pulse(ref logic request);
    request = 1'b1;
    @(negedge core_clk);
    request = 1'b0;
  endtask

  task automatic wait_cycle(input int at);
    while (cycle < at) @(negedge core_clk);
  endtask

  int strobe_base;

  initial begin
    wait (configured);
    cfg_multiframe_units = 13'(units);
    repeat (30) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (lane0_marker_cycle >= 0);
    @(negedge core_clk);
    strobe_base = lane0_marker_cycle + strobe_offset;

    if (scenario == 0) begin
      // A latency below the fixed delay is refused and the block stays armed
      cfg_latency = 16'(FIXED_DELAY - 60);
      pulse(arm_request);
      strobe_at(strobe_base);
      wait_cycle(strobe_base + 10);
      check(armed && !running && (count_latency == 1), "latency error does not keep the block armed");
      cfg_latency = 16'(FIXED_DELAY + release_delay);

      // Release in the second multiframe, where the writers' wrap bit is 1
      strobe_at(strobe_base + multiframe_cycles);
      wait_cycle(strobe_base + multiframe_cycles + release_delay + 10);
      check(running && !armed && (lane_joined == 4'hF), "first release");

      strobe_at(strobe_base + 2 * multiframe_cycles);
      strobe_at(strobe_base + 3 * multiframe_cycles);

      // Lane 2 reset for five lane cycles in mid-traffic
      strobe_at(strobe_base + 4 * multiframe_cycles);
      wait_cycle(strobe_base + 4 * multiframe_cycles + 500);
      lane_rst_n[2] = 1'b0;
      #(5 * LANE_PERIOD);
      lane_rst_n[2] = 1'b1;
      wait_cycle(strobe_base + 4 * multiframe_cycles + 600);
      check(running && (lane_joined == 4'b1011) && (count_lane_lost[2] == 1), "lane 2 did not leave");

      // A strobe off the multiframe count
      strobe_at(strobe_base + 5 * multiframe_cycles);
      strobe_at(strobe_base + 5 * multiframe_cycles + 777);
      strobe_at(strobe_base + 6 * multiframe_cycles);
      check(lane_ready == 4'hF, "lane 2 not ready after its first marker");
      check(lane_joined == 4'b1011, "lane 2 rejoined before a release");

      // ARM while running: the next strobe releases again and lane 2 rejoins
      wait_cycle(strobe_base + 6 * multiframe_cycles + 100);
      pulse(arm_request);
      strobe_at(strobe_base + 7 * multiframe_cycles);
      wait_cycle(strobe_base + 7 * multiframe_cycles + release_delay + 10);
      check(running && (lane_joined == 4'hF) && (releases == 2), "second release");
      strobe_at(strobe_base + 8 * multiframe_cycles);
      strobe_at(strobe_base + 9 * multiframe_cycles);
    end else begin
      cfg_latency = 16'(FIXED_DELAY + release_delay);
      pulse(arm_request);
      for (int j = 0; j < multiframes; j++) begin
        strobe_at(strobe_base + j * multiframe_cycles);
      end
    end

    // STOP: the readers stop at once
    wait_cycle(last_strobe + 1000);
    stop_request = 1'b1;
    @(negedge core_clk);
    stop_request = 1'b0;
    check(!running && !armed && (lane_joined == 4'd0), "STOP");
    repeat (40) @(negedge core_clk);

    // Expected errors
    case (scenario)
      0: begin
        check(count_latency == 1, $sformatf("%0d latency errors", count_latency));
        check(count_strobe == 1, $sformatf("%0d strobe errors", count_strobe));
        for (int n = 0; n < 4; n++) begin
          check(count_lane_lost[n] == ((n == 2) ? 1 : 0), $sformatf("lane %0d: %0d lane-lost errors", n, count_lane_lost[n]));
          check(count_marker_place[n] == ((n == 1) ? 1 : 0), $sformatf("lane %0d: %0d marker-place errors", n, count_marker_place[n]));
          check(count_marker_missing[n] == ((n == 3) ? 1 : 0), $sformatf("lane %0d: %0d marker-missing errors", n, count_marker_missing[n]));
          check(count_overflow[n] == 0, $sformatf("lane %0d: %0d overflow errors", n, count_overflow[n]));
          check(count_control[n] == ((n == 1) ? 1 : 0), $sformatf("lane %0d: %0d control errors", n, count_control[n]));
        end
        check(releases == 2, "releases");
        check(idle_checked > 100, "lane 2 was not fed idle words");
      end
      2: begin
        check(count_overflow[1] > 0, "no overflow on the fast lane");
        check(count_overflow[2] > 0, "no underflow on the slow lane");
        check(count_writer_overflow[1] > 0, "the fast lane's writer found no overflow");
        // Once the fast writer has lapped the reader, the reader's check
        // fires as well
        check((count_underflow[1] == 0) || (first_writer_overflow[1] < first_underflow[1]),
              "the fast lane's reader found an underflow before its writer found an overflow");
        check(count_underflow[2] > 0, "the slow lane's reader found no underflow");
        for (int n = 0; n < 4; n += 3) begin
          check(count_overflow[n] == 0, $sformatf("lane %0d: %0d overflow errors", n, count_overflow[n]));
          check(count_marker_missing[n] == 0, $sformatf("lane %0d: %0d marker-missing errors", n, count_marker_missing[n]));
        end
        check(count_strobe == 0 && count_latency == 0, "strobe or latency error");
        check(releases == 1, "releases");
      end
      default: begin
        for (int n = 0; n < 4; n++) begin
          check(count_lane_lost[n] + count_marker_place[n] + count_marker_missing[n] + count_overflow[n] + count_control[n] == 0,
                $sformatf("lane %0d errors", n));
        end
        check(count_strobe == 0 && count_latency == 0, "strobe or latency error");
        check(releases == 1, "releases");
      end
    endcase
    check(words_checked > 1000, "too few words checked");

    $display("lanes scenario %0d shift %0d: %0d releases, %0d words, %0d idle words and %0d entries checked, fills %0d %0d %0d %0d, overflow %0d %0d %0d %0d",
             scenario, lane_shift, releases, words_checked, idle_checked, entries_checked, lane_fill[0], lane_fill[1], lane_fill[2], lane_fill[3],
             count_overflow[0], count_overflow[1], count_overflow[2], count_overflow[3]);
    if (errors == 0) begin
      $display("PASS tb_front_lanes scenario %0d shift %0d", scenario, lane_shift);
    end else begin
      $display("FAIL tb_front_lanes scenario %0d shift %0d: %0d errors", scenario, lane_shift, errors);
    end
    $finish;
  end

  initial begin
    #(500_000_000);
    $display("FAIL tb_front_lanes scenario %0d: timeout", scenario);
    $finish;
  end

endmodule
