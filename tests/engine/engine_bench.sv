// ----------------------------------------------------------------------------
// engine_bench.sv  -  engine instance with its checkers
// ----------------------------------------------------------------------------

module engine_bench #(
  parameter int MAC_COUNT = 12
) (
  input  logic              clk,
  input  logic              rst_n,
  input  int                cycle,
  input  logic              rerelease,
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

  // Run and frame of each entry, for the bench alone
  input  int                gain_run,
  input  int                gain_run_frame,

  // Release, with the cut and whole frames of the run that it cuts
  input  logic              release_pulse,
  input  int                release_cut,
  input  int                release_frames,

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
  input  logic [1:0]        expect_release_kind,

  input  logic              reprime_clear,
  input  logic              report,
  output logic              failed
);

  localparam int JOB_LATENCY  = 22;
  localparam int BOUND        = 72;
  localparam int CANCEL_DELAY = 8;
  localparam int START_LIMIT  = 10;
  localparam int SLOTS        = 4;
  localparam int FREE_OFFER   = 7;
  localparam int PERIOD_LIMIT = 12;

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
    .release_pulse     (release_pulse),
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
  int releases;
  int cuts;
  int pairs_covered;
  int steady_cuts;
  int jobs_cancelled;
  int jobs_done_at_cancel;
  int macs_busy;
  int in_flight_exact;
  int taken_at_cancel;
  int zeroed;
  int not_emitted;
  int unissued;
  int new_run_wait;
  int first_frame_wait;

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
  int   entry_run [8];
  int   entry_run_frame [8];

  // --------------------------------------------------------------------------
  // Releases and cuts
  // --------------------------------------------------------------------------

  // Run k starts with release k. A cut run is checked for a steady schedule
  // up to two frames before its cut, whose jobs all start before the cancel.
  int   cancel_cycle;
  int   run_cut [int];
  int   run_slot [int];
  int   cut_run [$];
  int   cut_last [$];
  int   covered [36][SLOTS];
  logic unissued_pair [36][SLOTS];
  logic previous_valid;
  int   previous_carrier;
  int   previous_phase;

  function automatic string run_origin(input int run);
    if (!run_cut.exists(run)) begin
      return "before any release";
    end else if (run_cut[run] < 0) begin
      return $sformatf("released from idle, slot position %0d", run_slot[run]);
    end
    return $sformatf("cut %0d, slot position %0d", run_cut[run], run_slot[run]);
  endfunction

  task automatic note_unissued(input int carrier, input int phase, input int run, input int frame);
    unissued++;
    if (run_cut.exists(run) && (run_cut[run] >= 0)) begin
      unissued_pair[run_cut[run]][run_slot[run]] = 1'b1;
    end
    if (unissued <= 20) begin
      $display("MAC_COUNT %0d cycle %0d: carrier %0d phase %0d of run %0d frame %0d not issued, best offer %0d cycles (%s)",
               MAC_COUNT, cycle, carrier, phase, run, frame, int'(dut.select_delay), run_origin(run));
    end
  endtask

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
  int   job_run [MAC_COUNT][2];
  int   job_frame [MAC_COUNT][2];
  int   slot_finish [8][2];
  int   slot_arrival [8][2];

  // Start pattern of each frame of each run, for the period search. Jobs are
  // named by their place in the entry, so that ratio changes leave it alone.
  string pattern [int];
  int    pattern_wait [int];

  function automatic int pattern_key(input int run, input int frame);
    return run * 4096 + frame;
  endfunction

  task automatic job_move(input int m, input int from, input int to);
    job_carrier[m][to]  = job_carrier[m][from];
    job_phase[m][to]    = job_phase[m][from];
    job_issue[m][to]    = job_issue[m][from];
    job_delay[m][to]    = job_delay[m][from];
    job_arrival[m][to]  = job_arrival[m][from];
    job_start[m][to]    = job_start[m][from];
    job_measured[m][to] = job_measured[m][from];
    job_run[m][to]      = job_run[m][from];
    job_frame[m][to]    = job_frame[m][from];
  endtask

  task automatic job_pop(input int m);
    job_move(m, 1, 0);
    job_count[m]--;
  endtask

  // Taps that are all done by the end of the cancel cycle still give their
  // result. Every other job, started or not, is dropped without one. A
  // dropped job still counts in the re-prime register, which takes its
  // value at the issue.
  task automatic cancel_jobs();
    for (int m = 0; m < MAC_COUNT; m++) begin
      int kept;
      kept = 0;
      for (int n = 0; n < job_count[m]; n++) begin
        if ((job_start[m][n] >= 0) && (job_start[m][n] + 19 <= cycle)) begin
          if (job_start[m][n] + 19 == cycle) begin
            jobs_done_at_cancel++;
          end
          job_move(m, n, kept);
          kept++;
        end else begin
          jobs_cancelled++;
          if (job_measured[m][n]) begin
            int reprime;
            reprime = job_issue[m][n] + job_delay[m][n] + JOB_LATENCY - job_arrival[m][n] + 7 +
                      read_cycle(job_carrier[m][n]);
            if (reprime > reprime_since_clear) begin
              reprime_since_clear = reprime;
            end
          end
        end
      end
      job_count[m] = kept;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin

      // Releases
      if (release_pulse) begin
        run_cut[releases]  = release_cut;
        run_slot[releases] = int'(dut.cycle_phase);
        cancel_cycle       = cycle + CANCEL_DELAY;
        if (release_cut >= 0) begin
          cuts++;
          covered[release_cut][dut.cycle_phase]++;
          cut_run.push_back(releases - 1);
          cut_last.push_back(release_frames - 2);
        end
        releases++;
      end

      // Entries
      if (gain_valid) begin
        entry_cycle[gain_carrier]       = cycle;
        entry_new[gain_carrier]         = gain_new;
        entry_new_profile[gain_carrier] = gain_new_profile;
        entry_run[gain_carrier]         = gain_run;
        entry_run_frame[gain_carrier]   = gain_run_frame;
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
            job_run[m][n]      = entry_run[carrier];
            job_frame[m][n]    = entry_run_frame[carrier];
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
            if (rerelease && (job_run[m][n] > 0)) begin
              if (cycle - job_issue[m][n] > new_run_wait) begin
                new_run_wait = cycle - job_issue[m][n];
              end
              if ((job_frame[m][n] == 0) && (cycle - job_issue[m][n] > first_frame_wait)) begin
                first_frame_wait = cycle - job_issue[m][n];
              end
            end
            if (job_frame[m][n] >= 0) begin
              int key;
              int frame_start;
              key         = pattern_key(job_run[m][n], job_frame[m][n]);
              frame_start = job_arrival[m][n] - 7 - read_cycle(job_carrier[m][n]);
              pattern[key] = {pattern[key], $sformatf(" c%0d.%0d:m%0d@%0d", job_carrier[m][n],
                              job_phase[m][n] % 2, m, cycle - frame_start)};
              if (!pattern_wait.exists(key) || (cycle - job_arrival[m][n] > pattern_wait[key])) begin
                pattern_wait[key] = cycle - job_arrival[m][n];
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

      // Jobs not issued, with the cut that started their run
      if (rerelease) begin
        if (gain_valid && !dut.issue_valid) begin
          note_unissued(gain_carrier, gain_new ? 0 : 2, gain_run, gain_run_frame);
        end
        if (previous_valid && !gain_valid && !dut.issue_valid) begin
          note_unissued(previous_carrier, previous_phase + 1, entry_run[previous_carrier],
                        entry_run_frame[previous_carrier]);
        end
      end
      previous_valid   = gain_valid;
      previous_carrier = gain_carrier;
      previous_phase   = gain_new ? 0 : 2;

      // Cancel, and every MAC free in the next cycle
      if (cycle == cancel_cycle) begin
        cancel_jobs();
      end
      if (cycle == cancel_cycle + 1) begin
        for (int m = 0; m < MAC_COUNT; m++) begin
          if (int'(dut.mac_offer[m]) > FREE_OFFER) begin
            macs_busy++;
            fail($sformatf("MAC %0d not free after the cancel, offer %0d", m, dut.mac_offer[m]));
          end
        end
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
      if (!cf_valid && expect_valid && (expect_release_kind == 2'd2)) begin
        not_emitted++;
        fail($sformatf("carrier %0d output after the cancel not emitted (%s)", expect_carrier,
                       run_origin(releases - 1)));
      end else if (cf_valid != expect_valid) begin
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
        if (expect_release_kind == 2'd2) begin
          zeroed++;
          if (err_drop) begin
            drops++;
            fail($sformatf("carrier %0d err_drop after the cancel", cf_carrier));
          end
          if ({cf_i, cf_q} != 32'd0) begin
            fail($sformatf("carrier %0d value %08h after the cancel, expected zero", cf_carrier, {cf_i, cf_q}));
          end
        end else if (err_drop) begin
          drops++;
        end else begin
          compared++;
          if (expect_release_kind == 2'd1) begin
            in_flight_exact++;
            if (cycle == cancel_cycle + 1) begin
              taken_at_cancel++;
            end
          end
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

  function automatic logic steady_before(input int run, input int last);
    for (int p = 1; p <= PERIOD_LIMIT; p++) begin
      logic same;
      same = 1'b1;
      for (int f = last - 3 * p + 1; f <= last - p; f++) begin
        if ((f < 0) || !pattern.exists(pattern_key(run, f)) || !pattern.exists(pattern_key(run, f + p)) ||
            (pattern[pattern_key(run, f)] != pattern[pattern_key(run, f + p)])) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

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
      logic  pass;
      int    period_wait;
      string unissued_list;
      check_register();
      if (rerelease) begin
        int unissued_pairs;
        pairs_covered  = 0;
        unissued_pairs = 0;
        unissued_list  = "";
        for (int cut = 0; cut < 36; cut++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (covered[cut][slot] > 0) begin
              pairs_covered++;
            end
            if (unissued_pair[cut][slot]) begin
              unissued_pairs++;
              unissued_list = {unissued_list, $sformatf(" %0d/%0d", cut, slot)};
            end
          end
        end
        if (unissued_pairs == 36 * SLOTS) begin
          unissued_list = " all";
        end
        steady_cuts = 0;
        for (int i = 0; i < cut_run.size(); i++) begin
          if (steady_before(cut_run[i], cut_last[i])) begin
            steady_cuts++;
          end
        end
        pass = (errors == 0) && (drops == 0) && (reprime_worst <= BOUND) && (unissued == 0) &&
               (pairs_covered == 36 * SLOTS) && (steady_cuts == cuts);
      end else begin
        find_period();
        pass = (errors == 0) && (drops == 0) && (reprime_worst <= BOUND) && (period > 0);
      end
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
      if (rerelease) begin
        $display("  cuts run %0d, covering %0d of %0d pairs of cut and slot position, steady schedule before %0d",
                 cuts, pairs_covered, 36 * SLOTS, steady_cuts);
        $display("  jobs cancelled %0d, %0d more ended their taps in the cancel cycle, MACs not free after a cancel %0d",
                 jobs_cancelled, jobs_done_at_cancel, macs_busy);
        $display("  outputs in flight at a release: %0d exact up to the cycle after the cancel (%0d in that cycle), %0d zero after it, %0d not emitted",
                 in_flight_exact, taken_at_cancel, zeroed, not_emitted);
        $display("  new-run jobs: largest wait from issue to first tap %0d cycles (%0d in a run's first frame, limit %0d), not issued %0d",
                 new_run_wait, first_frame_wait, START_LIMIT, unissued);
        if (unissued > 0) begin
          $display("  cuts/slot positions whose run left a job unissued:%s", unissued_list);
        end
      end else if (period > 0) begin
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
    releases                = 0;
    cuts                    = 0;
    pairs_covered           = 0;
    steady_cuts             = 0;
    jobs_cancelled          = 0;
    jobs_done_at_cancel     = 0;
    macs_busy               = 0;
    in_flight_exact         = 0;
    taken_at_cancel         = 0;
    zeroed                  = 0;
    not_emitted             = 0;
    unissued                = 0;
    new_run_wait            = 0;
    first_frame_wait        = 0;
    cancel_cycle            = -100;
    previous_valid          = 1'b0;
    previous_carrier        = 0;
    previous_phase          = 0;
    for (int cut = 0; cut < 36; cut++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        covered[cut][slot]       = 0;
        unissued_pair[cut][slot] = 1'b0;
      end
    end
  end

endmodule
