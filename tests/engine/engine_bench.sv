// ----------------------------------------------------------------------------
// engine_bench.sv  -  engine instance with its checkers
// ----------------------------------------------------------------------------

module engine_bench #(
  parameter int MAC_COUNT = 12
) (
  input  logic              clk,
  input  logic              rst_n,
  input  int                cycle,
  input  int                run_cycle,
  input  int                period_first,
  input  int                period_last,

  // Gain stream
  input  logic              gain_valid,
  input  logic [2:0]        gain_carrier,
  input  logic              gain_new,
  input  logic [15:0]       gain_i,
  input  logic [15:0]       gain_q,
  input  logic              gain_ratio,
  input  logic [2:0]        gain_coef_block,
  input  logic              gain_context,
  input  logic              gain_prime,
  input  logic              gain_new_profile,
  input  logic              gain_symbol_start,
  input  logic              gain_restart,

  // Coefficient writes and their image
  input  logic              hclk,
  input  logic              coef_write_en,
  input  logic [5:0]        coef_write_addr,
  input  logic [63:0]       coef_write_data,
  input  logic [63:0]       coef_write_mask,
  input  logic [63:0][63:0] coef_image,
  input  logic              bridge_enable,

  // Expected channel-filter stream
  input  logic              expect_valid,
  input  logic [2:0]        expect_carrier,
  input  logic [31:0]       expect_value,
  input  logic [2:0]        expect_tags,
  input  logic              expect_old_profile,
  input  logic [31:0]       expect_new_value,
  input  int                expect_boundary_start,

  input  logic              reprime_clear,
  input  logic              report,
  output logic              failed
);

  localparam int JOB_LATENCY = 22;
  localparam int BOUND       = 72;

  function automatic int read_cycle(input int carrier);
    return (carrier % 2 == 0) ? 12 + 3 * (carrier / 2) : 24 + 3 * (carrier / 2);
  endfunction

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------

  logic        cf_valid;
  logic [2:0]  cf_carrier;
  logic [15:0] cf_i;
  logic [15:0] cf_q;
  logic        cf_new_profile;
  logic        cf_symbol_start;
  logic        cf_restart;
  logic        coef_read_req;
  logic [1:0]  coef_read_macro;
  logic [5:0]  coef_read_addr;
  logic        coef_read_ack;
  logic [63:0] coef_read_data;
  logic        err_drop;
  logic [7:0]  reprime_max;

  duc_engine #(.MAC_COUNT(MAC_COUNT)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .release_pulse     (1'b0),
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
    .cf_valid          (cf_valid),
    .cf_carrier        (cf_carrier),
    .cf_i              (cf_i),
    .cf_q              (cf_q),
    .cf_new_profile    (cf_new_profile),
    .cf_symbol_start   (cf_symbol_start),
    .cf_restart        (cf_restart),
    .hclk              (hclk),
    .coef_write_en     (coef_write_en),
    .coef_write_addr   (coef_write_addr),
    .coef_write_data   (coef_write_data),
    .coef_write_mask   (coef_write_mask),
    .coef_read_req     (coef_read_req),
    .coef_read_macro   (coef_read_macro),
    .coef_read_addr    (coef_read_addr),
    .coef_read_ack     (coef_read_ack),
    .coef_read_data    (coef_read_data),
    .err_drop          (err_drop),
    .reprime_clear     (reprime_clear),
    .reprime_max       (reprime_max),
    .scan_en           (1'b0)
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  int errors;
  int outputs;
  int compared;
  int drops;
  int port_conflicts;
  int late_jobs;
  int schedule_errors;
  int old_profile_checked;
  int old_profile_in_flight;
  int old_profile_distinct;
  int reprime_measured;
  int reprime_worst;
  int reprime_since_clear;
  int reprime_register_errors;
  int reprime_boundaries;
  int bridge_reads;
  int bridge_worst;
  int worst_wait;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MAC_COUNT %0d cycle %0d: %s", MAC_COUNT, cycle, message);
    end
  endtask

  // The register is compared where no job is in flight: at each clear, which
  // falls between runs, and at the report.
  task automatic check_register();
    if (int'(reprime_max) != reprime_since_clear) begin
      reprime_register_errors++;
      fail($sformatf("reprime_max %0d, measured %0d", reprime_max, reprime_since_clear));
    end
  endtask

  // --------------------------------------------------------------------------
  // Entries seen by the engine
  // --------------------------------------------------------------------------

  int   entry_cycle [8];
  logic entry_new [8];
  logic entry_new_profile [8];

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  // Each MAC holds at most a running job and a pending one, kept here in
  // issue order.
  int   job_count [MAC_COUNT];
  int   job_carrier [MAC_COUNT][2];
  int   job_phase [MAC_COUNT][2];
  int   job_issue [MAC_COUNT][2];
  int   job_delay [MAC_COUNT][2];
  int   job_arrival [MAC_COUNT][2];
  int   job_start [MAC_COUNT][2];
  logic job_measured [MAC_COUNT][2];
  int   slot_finish [8][2];
  int   slot_arrival [8][2];

  // Start pattern of each frame of the run, for the period search. Jobs are
  // named by their place in the entry, so that ratio changes leave it alone.
  string pattern [int];
  int    pattern_wait [int];

  task automatic job_pop(input int m);
    job_carrier[m][0]  = job_carrier[m][1];
    job_phase[m][0]    = job_phase[m][1];
    job_issue[m][0]    = job_issue[m][1];
    job_delay[m][0]    = job_delay[m][1];
    job_arrival[m][0]  = job_arrival[m][1];
    job_start[m][0]    = job_start[m][1];
    job_measured[m][0] = job_measured[m][1];
    job_count[m]--;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin

      // Entries
      if (gain_valid) begin
        entry_cycle[gain_carrier]       = cycle;
        entry_new[gain_carrier]         = gain_new;
        entry_new_profile[gain_carrier] = gain_new_profile;
        slot_finish[gain_carrier][0]    = -1;
        slot_finish[gain_carrier][1]    = -1;
        slot_arrival[gain_carrier][0]   = cycle;
        slot_arrival[gain_carrier][1]   = cycle;
      end

      for (int m = 0; m < MAC_COUNT; m++) begin

        // Issue
        if (dut.mac_issue[m]) begin
          int n;
          int carrier;
          int phase;
          carrier = int'(dut.issue_carrier);
          phase   = int'(dut.issue_phase);
          if ((phase % 2 == 0) && (entry_cycle[carrier] != cycle)) begin
            fail($sformatf("job of carrier %0d phase %0d issued %0d cycles after its entry",
                           carrier, phase, cycle - entry_cycle[carrier]));
          end
          if (job_count[m] >= 2) begin
            fail($sformatf("MAC %0d holds more than two jobs", m));
          end else begin
            n = job_count[m];
            job_carrier[m][n]  = carrier;
            job_phase[m][n]    = phase;
            job_issue[m][n]    = cycle;
            job_delay[m][n]    = int'(dut.issue_delay);
            job_arrival[m][n]  = entry_cycle[carrier];
            job_start[m][n]    = -1;
            job_measured[m][n] = (phase == 0) && entry_new[carrier] && entry_new_profile[carrier];
            job_count[m]++;
          end
        end

        // First tap
        if (dut.mac_job_start[m]) begin
          int n;
          n = (job_count[m] > 0 && job_start[m][0] < 0) ? 0 :
              (job_count[m] > 1 && job_start[m][1] < 0) ? 1 : -1;
          if (n < 0) begin
            fail($sformatf("MAC %0d starts a job that was never issued", m));
          end else begin
            job_start[m][n] = cycle;
            if (cycle != job_issue[m][n] + job_delay[m][n]) begin
              schedule_errors++;
              fail($sformatf("MAC %0d started at %0d, offered %0d", m, cycle,
                             job_issue[m][n] + job_delay[m][n]));
            end
            if (cycle - job_arrival[m][n] > worst_wait) begin
              worst_wait = cycle - job_arrival[m][n];
            end
            if (run_cycle >= 0) begin
              int first;
              first = job_arrival[m][n] - 7 - read_cycle(job_carrier[m][n]) - (cycle - run_cycle);
              if (first >= 0) begin
                int frame;
                frame = first / 36;
                pattern[frame] = {pattern[frame], $sformatf(" c%0d.%0d:m%0d@%0d", job_carrier[m][n],
                                  job_phase[m][n] % 2, m, run_cycle - 36 * frame)};
                if (!pattern_wait.exists(frame) || (cycle - job_arrival[m][n] > pattern_wait[frame])) begin
                  pattern_wait[frame] = cycle - job_arrival[m][n];
                end
              end
            end
          end
        end

        // Result written
        if (dut.mac_result_write[m]) begin
          if (job_count[m] == 0) begin
            fail($sformatf("MAC %0d writes a result without a job", m));
          end else begin
            int carrier;
            int parity;
            int limit;
            carrier = job_carrier[m][0];
            parity  = job_phase[m][0] % 2;
            limit   = job_arrival[m][0] + 32 + parity;
            if ((job_start[m][0] < 0) || (cycle != job_start[m][0] + JOB_LATENCY)) begin
              schedule_errors++;
              fail($sformatf("MAC %0d result of carrier %0d phase %0d at %0d, start %0d",
                             m, carrier, job_phase[m][0], cycle, job_start[m][0]));
            end
            if (cycle > limit) begin
              late_jobs++;
              fail($sformatf("carrier %0d phase %0d finished at %0d, after its release at %0d",
                             carrier, job_phase[m][0], cycle, limit + 1));
            end
            if (job_arrival[m][0] == slot_arrival[carrier][parity]) begin
              slot_finish[carrier][parity] = cycle;
            end
            if (job_measured[m][0]) begin
              int reprime;
              reprime = cycle - job_arrival[m][0] + 7 + read_cycle(carrier);
              reprime_measured++;
              if (reprime > reprime_worst) begin
                reprime_worst = reprime;
              end
              if (reprime > reprime_since_clear) begin
                reprime_since_clear = reprime;
              end
            end
            job_pop(m);
          end
        end
      end

      // Dropped new-profile jobs count as the largest re-prime time
      if (gain_valid && gain_new && gain_new_profile && !dut.issue_valid) begin
        reprime_measured++;
        reprime_worst       = 255;
        reprime_since_clear = 255;
      end

      if (reprime_clear) begin
        check_register();
        reprime_since_clear = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 8; c++) begin
        int readers;
        readers = 0;
        for (int m = 0; m < MAC_COUNT; m++) begin
          if (dut.mac_history_read[m] && (int'(dut.mac_history_carrier[m]) == c)) begin
            readers++;
          end
        end
        if (readers > 1) begin
          port_conflicts++;
          fail($sformatf("history macro %0d read by %0d MACs in one cycle", c, readers));
        end
      end
      for (int q = 0; q < 4; q++) begin
        int readers;
        readers = (dut.bridge_read && (int'(dut.bridge_macro) == q)) ? 1 : 0;
        for (int m = q; m < MAC_COUNT; m += 4) begin
          if (dut.mac_coef_read[m]) begin
            readers++;
          end
        end
        if (readers > 1) begin
          port_conflicts++;
          fail($sformatf("coefficient macro %0d read %0d times in one cycle", q, readers));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel-filter stream
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      if (err_drop && !cf_valid) begin
        fail("err_drop without an output element");
      end
      if (cf_valid != expect_valid) begin
        fail($sformatf("cf_valid %0d, expected %0d", cf_valid, expect_valid));
      end else if (cf_valid) begin
        outputs++;
        if (cf_carrier != expect_carrier) begin
          fail($sformatf("carrier %0d, expected %0d", cf_carrier, expect_carrier));
        end
        if ({cf_new_profile, cf_symbol_start, cf_restart} != expect_tags) begin
          fail($sformatf("carrier %0d tags %b, expected %b", cf_carrier,
                         {cf_new_profile, cf_symbol_start, cf_restart}, expect_tags));
        end
        if (err_drop) begin
          drops++;
        end else begin
          compared++;
          if ({cf_i, cf_q} != expect_value) begin
            fail($sformatf("carrier %0d value %08h, expected %08h", cf_carrier, {cf_i, cf_q}, expect_value));
          end
          if (expect_old_profile) begin
            int parity;
            parity = (cycle - slot_arrival[cf_carrier][0] == 34) ? 1 : 0;
            old_profile_checked++;
            if (expect_new_value != expect_value) begin
              old_profile_distinct++;
            end
            if (slot_finish[cf_carrier][parity] >= expect_boundary_start) begin
              old_profile_in_flight++;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bridged coefficient reads
  // --------------------------------------------------------------------------

  int bridge_count;

  // Requests change just after an edge, and the acknowledge is looked at
  // just after each edge, in the cycle that it marks.
  initial begin
    coef_read_req   = 1'b0;
    coef_read_macro = 2'd0;
    coef_read_addr  = 6'd0;
    bridge_count    = 0;
    forever begin
      @(posedge clk);
      #1;
      if (bridge_enable && (cycle % 89 == MAC_COUNT)) begin
        int waited;
        int macro;
        int addr;
        macro = bridge_count % 4;
        addr  = (bridge_count * 13 + MAC_COUNT) % 64;
        bridge_count++;
        coef_read_req   = 1'b1;
        coef_read_macro = 2'(macro);
        coef_read_addr  = 6'(addr);
        @(posedge clk);
        #1;
        coef_read_req = 1'b0;
        waited = 1;
        while (!coef_read_ack && waited < 64) begin
          @(posedge clk);
          #1;
          waited++;
        end
        if (!coef_read_ack) begin
          fail($sformatf("bridged read of macro %0d word %0d not acknowledged", macro, addr));
        end else begin
          bridge_reads++;
          if (waited > bridge_worst) begin
            bridge_worst = waited;
          end
          if (coef_read_data != coef_image[addr]) begin
            fail($sformatf("bridged read of macro %0d word %0d gave %016h, expected %016h",
                           macro, addr, coef_read_data, coef_image[addr]));
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  int period;
  int periodic_from;

  function automatic void find_period();
    period        = 0;
    periodic_from = -1;
    for (int p = 1; p <= 24 && period == 0; p++) begin
      logic same;
      same = 1'b1;
      for (int f = period_last - 3 * p; f + p <= period_last; f++) begin
        if (!pattern.exists(f) || !pattern.exists(f + p) || pattern[f] != pattern[f + p]) begin
          same = 1'b0;
        end
      end
      if (same && (period_last - 3 * p >= period_first)) begin
        period = p;
      end
    end
    if (period > 0) begin
      periodic_from = period_last - period;
      while (periodic_from > period_first && pattern.exists(periodic_from - 1) &&
             pattern[periodic_from - 1] == pattern[periodic_from - 1 + period]) begin
        periodic_from--;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (report) begin
      logic pass;
      int   period_wait;
      check_register();
      find_period();
      pass = (errors == 0) && (drops == 0) && (reprime_worst <= BOUND) && (period > 0);
      failed <= !pass;
      period_wait = 0;
      $display("");
      $display("MAC_COUNT %0d", MAC_COUNT);
      $display("  outputs %0d, compared bit-exact %0d, mismatches and other errors %0d",
               outputs, compared, errors);
      $display("  dropped samples %0d (err_drop pulses)", drops);
      $display("  re-prime worst %0d cycles over %0d new-profile samples, register %0d since its last clear",
               reprime_worst, reprime_measured, reprime_max);
      $display("  jobs finished after their release %0d, read-port conflicts %0d, schedule errors %0d",
               late_jobs, port_conflicts, schedule_errors);
      $display("  longest wait from entry to first tap %0d cycles", worst_wait);
      $display("  old-profile jobs at boundaries %0d checked, %0d still running at the boundary word, %0d differ from the new profile",
               old_profile_checked, old_profile_in_flight, old_profile_distinct);
      $display("  bridged coefficient reads %0d, longest %0d cycles from request to acknowledge",
               bridge_reads, bridge_worst);
      if (period > 0) begin
        for (int f = periodic_from; f < periodic_from + period; f++) begin
          if (pattern_wait[f] > period_wait) begin
            period_wait = pattern_wait[f];
          end
        end
        $display("  schedule repeats every %0d frames (%0d cycles) from frame %0d, largest wait in the period %0d",
                 period, 36 * period, periodic_from, period_wait);
        for (int f = periodic_from; f < periodic_from + period; f++) begin
          $display("    frame %0d:%s", f, pattern[f]);
        end
      end else begin
        $display("  schedule shows no period of up to 24 frames");
      end
      $display("  %s", pass ? "PASS" : "FAIL");
    end
  end

  initial begin
    for (int m = 0; m < MAC_COUNT; m++) begin
      job_count[m] = 0;
    end
    failed                  = 1'b0;
    errors                  = 0;
    outputs                 = 0;
    compared                = 0;
    drops                   = 0;
    port_conflicts          = 0;
    late_jobs               = 0;
    schedule_errors         = 0;
    old_profile_checked     = 0;
    old_profile_in_flight   = 0;
    old_profile_distinct    = 0;
    reprime_measured        = 0;
    reprime_worst           = 0;
    reprime_since_clear     = 0;
    reprime_register_errors = 0;
    reprime_boundaries      = 0;
    bridge_reads            = 0;
    bridge_worst            = 0;
    worst_wait              = 0;
  end

endmodule
