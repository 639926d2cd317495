// ----------------------------------------------------------------------------
// duc_engine.sv  -  channel-filter engine, shared by eight carriers
// ----------------------------------------------------------------------------

module duc_engine #(
  parameter int MAC_COUNT = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  // Release of the readers, in the cycle of lane 0's marker read
  input  logic        release_pulse,

  // Gain stream
  input  logic        gain_valid,
  input  logic [2:0]  gain_carrier,
  input  logic        gain_new,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_q,
  input  logic        gain_ratio,
  input  logic [2:0]  gain_coef_block,
  input  logic        gain_context,
  input  logic        gain_prime,
  input  logic        gain_new_profile,
  input  logic        gain_symbol_start,
  input  logic        gain_restart,

  // Channel-filter stream
  output logic        cf_valid,
  output logic [2:0]  cf_carrier,
  output logic [15:0] cf_i,
  output logic [15:0] cf_q,
  output logic        cf_new_profile,
  output logic        cf_symbol_start,
  output logic        cf_restart,

  // Coefficient writes
  input  logic        hclk,
  input  logic        coef_write_en,
  input  logic [5:0]  coef_write_addr,
  input  logic [63:0] coef_write_data,
  input  logic [63:0] coef_write_mask,

  // Bridged coefficient reads
  input  logic        coef_read_req,
  input  logic [1:0]  coef_read_macro,
  input  logic [5:0]  coef_read_addr,
  output logic        coef_read_ack,
  output logic [63:0] coef_read_data,

  // Status
  output logic        err_drop,
  input  logic        reprime_clear,
  output logic [7:0]  reprime_max,

  // Test
  input  logic        scan_en
);

  // --------------------------------------------------------------------------
  // Timing of the engine
  // --------------------------------------------------------------------------

  // An entry arrives 7 cycles after its read and leaves 40 cycles after it. A
  // job writes its result 22 cycles after its first tap, and the output
  // register takes it in the same cycle, so a job must start at most 10 cycles
  // after its issue.
  localparam int ENTRY_DELAY   = 7;
  localparam int RELEASE_DELAY = duc_pkg::ENGINE_RELEASE - ENTRY_DELAY;
  localparam int JOB_LATENCY   = 22;
  localparam int START_LIMIT   = RELEASE_DELAY - 1 - JOB_LATENCY;
  localparam int HISTORY_TAPS  = 20;

  // A release cancels every job in flight one cycle after the earlier run's
  // last entry can have issued its second job. The new run's first entry
  // comes with a sample read at least 12 cycles after the release.
  localparam int CANCEL_DELAY  = ENTRY_DELAY + 1;

  logic [1:0] cycle_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_phase <= 2'd0;
    end else begin
      cycle_phase <= cycle_phase + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Cancel at a release
  // --------------------------------------------------------------------------

  logic [CANCEL_DELAY-1:0] release_line;
  logic                    cancel_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_line <= '0;
    end else begin
      release_line <= {release_line[CANCEL_DELAY-2:0], release_pulse};
    end
  end

  assign cancel_all = release_line[CANCEL_DELAY-1];

  // --------------------------------------------------------------------------
  // Carrier state
  // --------------------------------------------------------------------------

  logic [7:0][1:0][5:0] pointer;
  logic [7:0][1:0][4:0] fill;
  logic [7:0]           last_context;
  logic [7:0][2:0]      last_block;

  logic       job_context;
  logic [4:0] current_fill;
  logic [5:0] current_pointer;
  logic [4:0] base_fill;
  logic [4:0] job_fill;
  logic [5:0] newest;
  logic [2:0] job_block;
  logic [5:0] job_coef_word;
  logic [5:0] job_history_word;
  logic [4:0] job_zero_taps;
  logic [1:0] job_phase;

  always_comb begin
    job_context     = gain_new ? gain_context : (!gain_restart && last_context[gain_carrier]);
    current_fill    = gain_restart ? 5'd0 : fill[gain_carrier][job_context];
    current_pointer = gain_restart ? 6'd0 : pointer[gain_carrier][job_context];
    base_fill       = gain_prime ? 5'd0 : current_fill;

    if (gain_new) begin
      job_fill  = (base_fill == 5'(HISTORY_TAPS)) ? base_fill : base_fill + 5'd1;
      newest    = current_pointer;
      job_block = gain_coef_block;
      job_phase = 2'd0;
    end else begin
      job_fill  = current_fill;
      newest    = current_pointer - 6'd1;
      job_block = gain_restart ? 3'd0 : last_block[gain_carrier];
      job_phase = 2'd2;
    end

    job_coef_word    = 6'(job_block) * 6'd10 + 6'(job_phase) * 6'd5 + 6'd4;
    job_history_word = newest - 6'(HISTORY_TAPS - 2);
    job_zero_taps    = 5'(HISTORY_TAPS) - job_fill;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer      <= '0;
      fill         <= '0;
      last_context <= '0;
      last_block   <= '0;
    end else if (gain_valid) begin
      if (gain_restart) begin
        pointer[gain_carrier]      <= '0;
        fill[gain_carrier]         <= '0;
        last_context[gain_carrier] <= 1'b0;
        last_block[gain_carrier]   <= 3'd0;
      end
      if (gain_new) begin
        pointer[gain_carrier][job_context] <= newest + 6'd1;
        fill[gain_carrier][job_context]    <= job_fill;
        last_context[gain_carrier]         <= job_context;
        last_block[gain_carrier]           <= gain_coef_block;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry register for the second job
  // --------------------------------------------------------------------------

  logic       entry_valid;
  logic [2:0] entry_carrier;
  logic [1:0] entry_phase;
  logic       entry_context;
  logic [4:0] entry_zero_taps;
  logic [5:0] entry_history_word;
  logic [5:0] entry_coef_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= gain_valid;
    end
  end

  logic entry_enable;
  logic entry_clk;

  assign entry_enable = gain_valid;

  duc_clock_gate u_gate_entry (
    .clk       (clk),
    .enable    (entry_enable),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_carrier      <= gain_carrier;
    entry_phase        <= job_phase + 2'd1;
    entry_context      <= job_context;
    entry_zero_taps    <= job_zero_taps;
    entry_history_word <= job_history_word;
    entry_coef_word    <= job_coef_word + 6'd5;
  end

  // --------------------------------------------------------------------------
  // History write
  // --------------------------------------------------------------------------

  // A new sample goes into the upper half of its word in the cycle after its
  // entry and into the lower half of the next word one cycle later.
  logic        write_valid;
  logic        write_second;
  logic [2:0]  write_carrier;
  logic [6:0]  write_addr;
  logic [31:0] write_sample;
  logic [63:0] write_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_second <= 1'b0;
    end else if (gain_valid && gain_new) begin
      write_valid  <= 1'b1;
      write_second <= 1'b0;
    end else if (write_valid && !write_second) begin
      write_second <= 1'b1;
    end else begin
      write_valid  <= 1'b0;
      write_second <= 1'b0;
    end
  end

  logic write_data_enable;
  logic write_data_clk;

  assign write_data_enable = gain_valid && gain_new;

  duc_clock_gate u_gate_write_data (
    .clk       (clk),
    .enable    (write_data_enable),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_carrier <= gain_carrier;
    write_sample  <= {gain_i, gain_q};
  end

  always_ff @(posedge clk) begin
    if (write_data_enable) begin
      write_addr <= {job_context, newest};
    end else if (write_valid && !write_second) begin
      write_addr[5:0] <= write_addr[5:0] + 6'd1;
    end
  end

  assign write_mask = write_second ? {32'h0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'h0};

  // --------------------------------------------------------------------------
  // MAC array signals
  // --------------------------------------------------------------------------

  logic [MAC_COUNT-1:0]       mac_issue;
  logic [MAC_COUNT-1:0][4:0]  mac_offer;
  logic [MAC_COUNT-1:0]       mac_history_read;
  logic [MAC_COUNT-1:0][2:0]  mac_history_carrier;
  logic [MAC_COUNT-1:0][6:0]  mac_history_addr;
  logic [MAC_COUNT-1:0]       mac_coef_read;
  logic [MAC_COUNT-1:0][5:0]  mac_coef_addr;
  logic [MAC_COUNT-1:0]       mac_job_start;
  logic [MAC_COUNT-1:0]       mac_result_write;
  logic [MAC_COUNT-1:0][31:0] mac_result_value;

  // --------------------------------------------------------------------------
  // History macros
  // --------------------------------------------------------------------------

  logic [7:0]       history_read_en;
  logic [7:0][6:0]  history_read_addr;
  logic [7:0][63:0] history_read_data;
  logic [7:0]       history_write_en;
  logic [7:0]       history_read_done;

  // Each carrier's slice loads on a gated clock of its own. Lint reports such
  // an array as driven from several clocks, so the warning is waived here.
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][63:0] history_side;
  /* verilator lint_on MULTIDRIVEN */

  always_comb begin
    history_read_en   = '0;
    history_read_addr = '0;
    for (int c = 0; c < 8; c++) begin
      for (int m = 0; m < MAC_COUNT; m++) begin
        if (mac_history_read[m] && (mac_history_carrier[m] == 3'(c))) begin
          history_read_en[c]   = 1'b1;
          history_read_addr[c] = history_read_addr[c] | mac_history_addr[m];
        end
      end
      history_write_en[c] = write_valid && (write_carrier == 3'(c));
    end
  end

  duc_regfile_128x64 u_history0 (
    .read_clk   (clk),
    .read_en    (history_read_en[0]),
    .read_addr  (history_read_addr[0]),
    .read_data  (history_read_data[0]),
    .write_clk  (clk),
    .write_en   (history_write_en[0]),
    .write_addr (write_addr),
    .write_data ({2{write_sample}}),
    .write_mask (write_mask),
    .scan_en    (scan_en)
  );

  duc_regfile_128x64 u_history1 (
    .read_clk   (clk),
    .read_en    (history_read_en[1]),
    .read_addr  (history_read_addr[1]),
    .read_data  (history_read_data[1]),
    .write_clk  (clk),
    .write_en   (history_write_en[1]),
    .write_addr (write_addr),
    .write_data ({2{write_sample}}),
    .write_mask (write_mask),
    .scan_en    (scan_en)
  );

  duc_regfile_128x64 u_history2 (
    .read_clk   (clk),
    .read_en    (history_read_en[2]),
    .read_addr  (history_read_addr[2]),
    .read_data  (history_read_data[2]),
    .write_clk  (clk),
    .write_en   (history_write_en[2]),
    .write_addr (write_addr),
    .write_data ({2{write_sample}}),
    .write_mask (write_mask),
    .scan_en    (scan_en)
  );

  duc_regfile_128x64 u_history3 (
    .read_clk   (clk),
    .read_en    (history_read_en[3]),
    .read_addr  (history_read_addr[3]),
    .read_data  (history_read_data[3]),
    .write_clk  (clk),
    .write_en   (history_write_en[3]),
    .write_addr (write_addr),
    .write_data ({2{write_sample}}),
    .write_mask (write_mask),
    .scan_en    (scan_en)
  );

  duc_regfile_128x64 u_history4 (
    .read_clk   (clk),
    .read_en    (history_read_en[4]),
    .read_addr  (history_read_addr[4]),
    .read_data  (history_read_data[4]),
    .write_clk  (clk),
    .write_en   (history_write_en[4]),
    .write_addr (write_addr),
    .write_data ({2{write_sample}}),
    .write_mask (write_mask),
    .scan_en    (scan_en)
  );

  duc_regfile_128x64 u_history5 (
    .read_clk   (clk),
    .read_en    (history_read_en[5]),
    .read_addr  (history_read_addr[5]),
    .read_data  (history_read_data[5]),
    .write_clk  (clk),
    .write_en   (history_write_en[5]),
    .write_addr (write_addr),
    .write_data ({2{write_sample}}),
    .write_mask (write_mask),
    .scan_en    (scan_en)
  );

  duc_regfile_128x64 u_history6 (
    .read_clk   (clk),
    .read_en    (history_read_en[6]),
    .read_addr  (history_read_addr[6]),
    .read_data  (history_read_data[6]),
    .write_clk  (clk),
    .write_en   (history_write_en[6]),
    .write_addr (write_addr),
    .write_data ({2{write_sample}}),
    .write_mask (write_mask),
    .scan_en    (scan_en)
  );

  duc_regfile_128x64 u_history7 (
    .read_clk   (clk),
    .read_en    (history_read_en[7]),
    .read_addr  (history_read_addr[7]),
    .read_data  (history_read_data[7]),
    .write_clk  (clk),
    .write_en   (history_write_en[7]),
    .write_addr (write_addr),
    .write_data ({2{write_sample}}),
    .write_mask (write_mask),
    .scan_en    (scan_en)
  );

  // Read registers beside the history macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_read_done <= '0;
    end else begin
      history_read_done <= history_read_en;
    end
  end

  logic [7:0] history_side_enable;
  logic [7:0] history_side_clk;

  assign history_side_enable = history_read_done;

  for (genvar c = 0; c < 8; c++) begin : g_history_side
    duc_clock_gate u_gate_history_side (
      .clk       (clk),
      .enable    (history_side_enable[c]),
      .scan_en   (scan_en),
      .gated_clk (history_side_clk[c])
    );

    always_ff @(posedge history_side_clk[c]) begin
      history_side[c] <= history_read_data[c];
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient macros
  // --------------------------------------------------------------------------

  // MAC m reads macro m mod 4 in its own cycle phase (coef_slot below). The
  // bridge takes a cycle that the MACs of its macro leave free.
  logic [3:0]       engine_coef_read;
  logic [3:0][5:0]  engine_coef_addr;
  logic [3:0]       coef_read_en;
  logic [3:0][5:0]  coef_read_addr_macro;
  logic [3:0][63:0] coef_read_data_macro;
  logic [3:0]       coef_read_done;

  // Gated clock for each macro's slice, waived as for history_side
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][63:0] coef_side;
  /* verilator lint_on MULTIDRIVEN */

  logic       bridge_pending;
  logic [1:0] bridge_macro;
  logic [5:0] bridge_addr;
  logic       bridge_read;
  logic       bridge_read_done;

  always_comb begin
    engine_coef_read = '0;
    engine_coef_addr = '0;
    for (int m = 0; m < MAC_COUNT; m++) begin
      if (mac_coef_read[m]) begin
        engine_coef_read[m % 4] = 1'b1;
        engine_coef_addr[m % 4] = engine_coef_addr[m % 4] | mac_coef_addr[m];
      end
    end

    bridge_read = bridge_pending && !engine_coef_read[bridge_macro];

    for (int q = 0; q < 4; q++) begin
      coef_read_en[q]         = engine_coef_read[q];
      coef_read_addr_macro[q] = engine_coef_addr[q];
      if (bridge_read && (bridge_macro == 2'(q))) begin
        coef_read_en[q]         = 1'b1;
        coef_read_addr_macro[q] = bridge_addr;
      end
    end
  end

  duc_regfile_64x64 u_coef0 (
    .read_clk   (clk),
    .read_en    (coef_read_en[0]),
    .read_addr  (coef_read_addr_macro[0]),
    .read_data  (coef_read_data_macro[0]),
    .write_clk  (hclk),
    .write_en   (coef_write_en),
    .write_addr (coef_write_addr),
    .write_data (coef_write_data),
    .write_mask (coef_write_mask),
    .scan_en    (scan_en)
  );

  duc_regfile_64x64 u_coef1 (
    .read_clk   (clk),
    .read_en    (coef_read_en[1]),
    .read_addr  (coef_read_addr_macro[1]),
    .read_data  (coef_read_data_macro[1]),
    .write_clk  (hclk),
    .write_en   (coef_write_en),
    .write_addr (coef_write_addr),
    .write_data (coef_write_data),
    .write_mask (coef_write_mask),
    .scan_en    (scan_en)
  );

  duc_regfile_64x64 u_coef2 (
    .read_clk   (clk),
    .read_en    (coef_read_en[2]),
    .read_addr  (coef_read_addr_macro[2]),
    .read_data  (coef_read_data_macro[2]),
    .write_clk  (hclk),
    .write_en   (coef_write_en),
    .write_addr (coef_write_addr),
    .write_data (coef_write_data),
    .write_mask (coef_write_mask),
    .scan_en    (scan_en)
  );

  duc_regfile_64x64 u_coef3 (
    .read_clk   (clk),
    .read_en    (coef_read_en[3]),
    .read_addr  (coef_read_addr_macro[3]),
    .read_data  (coef_read_data_macro[3]),
    .write_clk  (hclk),
    .write_en   (coef_write_en),
    .write_addr (coef_write_addr),
    .write_data (coef_write_data),
    .write_mask (coef_write_mask),
    .scan_en    (scan_en)
  );

  // Read registers beside the coefficient macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_read_done <= '0;
    end else begin
      coef_read_done <= coef_read_en;
    end
  end

  logic [3:0] coef_side_enable;
  logic [3:0] coef_side_clk;

  assign coef_side_enable = coef_read_done;

  for (genvar q = 0; q < 4; q++) begin : g_coef_side
    duc_clock_gate u_gate_coef_side (
      .clk       (clk),
      .enable    (coef_side_enable[q]),
      .scan_en   (scan_en),
      .gated_clk (coef_side_clk[q])
    );

    always_ff @(posedge coef_side_clk[q]) begin
      coef_side[q] <= coef_read_data_macro[q];
    end
  end

  // --------------------------------------------------------------------------
  // Bridged coefficient reads
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_pending   <= 1'b0;
      bridge_read_done <= 1'b0;
      coef_read_ack    <= 1'b0;
    end else begin
      if (coef_read_req) begin
        bridge_pending <= 1'b1;
      end else if (bridge_read) begin
        bridge_pending <= 1'b0;
      end
      bridge_read_done <= bridge_read;
      coef_read_ack    <= bridge_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_read_req) begin
      bridge_macro <= coef_read_macro;
      bridge_addr  <= coef_read_addr;
    end
  end

  assign coef_read_data = coef_side[bridge_macro];

  // --------------------------------------------------------------------------
  // Job selection and issue
  // --------------------------------------------------------------------------

  // The tree chooses, one cycle ahead, the MAC that starts a job first. The
  // first job of an entry issues in the entry's own cycle and the second in
  // the next one.
  logic [3:0] select_index;
  logic [4:0] select_delay;
  logic [3:0] next_index;
  logic [4:0] next_delay;

  duc_engine_select #(.MAC_COUNT(MAC_COUNT)) u_select (
    .offer (mac_offer),
    .mask  (mac_issue),
    .index (next_index),
    .delay (next_delay)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_delay <= 5'd31;
    end else begin
      select_delay <= next_delay;
    end
  end

  always_ff @(posedge clk) begin
    select_index <= next_index;
  end

  // A second job meeting a new entry in the same cycle gives way and is
  // dropped, which only an irregular stream can cause.
  logic       issue_even;
  logic       issue_valid;
  logic [3:0] issue_index;
  logic [4:0] issue_delay;
  logic [2:0] issue_carrier;
  logic [1:0] issue_phase;
  logic       issue_context;
  logic [4:0] issue_zero_taps;
  logic [5:0] issue_history_word;
  logic [5:0] issue_coef_word;

  always_comb begin
    issue_even = gain_valid;
    if (issue_even) begin
      issue_valid        = select_delay <= 5'(START_LIMIT);
      issue_index        = select_index;
      issue_delay        = select_delay;
      issue_carrier      = gain_carrier;
      issue_phase        = job_phase;
      issue_context      = job_context;
      issue_zero_taps    = job_zero_taps;
      issue_history_word = job_history_word;
      issue_coef_word    = job_coef_word;
    end else begin
      issue_valid        = entry_valid && (select_delay <= 5'(START_LIMIT));
      issue_index        = select_index;
      issue_delay        = select_delay;
      issue_carrier      = entry_carrier;
      issue_phase        = entry_phase;
      issue_context      = entry_context;
      issue_zero_taps    = entry_zero_taps;
      issue_history_word = entry_history_word;
      issue_coef_word    = entry_coef_word;
    end

    for (int m = 0; m < MAC_COUNT; m++) begin
      mac_issue[m] = issue_valid && (issue_index == 4'(m));
    end
  end

  // --------------------------------------------------------------------------
  // MACs
  // --------------------------------------------------------------------------

  // Slots of the MACs of one macro form a column of a Latin square, so that
  // every count from 9 to 16 spreads the MACs over the four cycle phases
  function automatic int coef_slot(input int mac);
    case (mac / 4)
      0:       return mac % 4;
      1:       return (mac % 4 == 0) ? 1 : (mac % 4 == 1) ? 3 : (mac % 4 == 2) ? 0 : 2;
      2:       return (mac % 4 == 0) ? 2 : (mac % 4 == 1) ? 0 : (mac % 4 == 2) ? 3 : 1;
      default: return 3 - mac % 4;
    endcase
  endfunction

  for (genvar m = 0; m < MAC_COUNT; m++) begin : g_mac
    duc_mac #(.COEF_SLOT(coef_slot(m))) u_mac (
      .clk                (clk),
      .rst_n              (rst_n),
      .cycle_phase        (cycle_phase),
      .issue              (mac_issue[m]),
      .issue_delay        (issue_delay),
      .issue_carrier      (issue_carrier),
      .issue_context      (issue_context),
      .issue_zero_taps    (issue_zero_taps),
      .issue_history_word (issue_history_word),
      .issue_coef_word    (issue_coef_word),
      .cancel             (cancel_all),
      .offer              (mac_offer[m]),
      .history_read       (mac_history_read[m]),
      .history_carrier    (mac_history_carrier[m]),
      .history_addr       (mac_history_addr[m]),
      .history_word       (history_side),
      .coef_read          (mac_coef_read[m]),
      .coef_addr          (mac_coef_addr[m]),
      .coef_word          (coef_side[m % 4]),
      .job_start          (mac_job_start[m]),
      .result_write       (mac_result_write[m]),
      .result_value       (mac_result_value[m]),
      .scan_en            (scan_en)
    );
  end

  // --------------------------------------------------------------------------
  // Output slots and release
  // --------------------------------------------------------------------------

  duc_engine_output #(
    .MAC_COUNT     (MAC_COUNT),
    .RELEASE_DELAY (RELEASE_DELAY)
  ) u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .entry_valid        (gain_valid),
    .entry_carrier      (gain_carrier),
    .entry_new_profile  (gain_new_profile),
    .entry_symbol_start (gain_symbol_start),
    .entry_restart      (gain_restart),
    .issue_valid        (issue_valid),
    .issue_carrier      (issue_carrier),
    .issue_parity       (issue_phase[0]),
    .issue_index        (issue_index),
    .cancel_all         (cancel_all),
    .mac_value          (mac_result_value),
    .cf_valid           (cf_valid),
    .cf_carrier         (cf_carrier),
    .cf_i               (cf_i),
    .cf_q               (cf_q),
    .cf_new_profile     (cf_new_profile),
    .cf_symbol_start    (cf_symbol_start),
    .cf_restart         (cf_restart),
    .err_drop           (err_drop),
    .scan_en            (scan_en)
  );

  // --------------------------------------------------------------------------
  // Re-prime time
  // --------------------------------------------------------------------------

  // The first job of an entry issues in the entry's own cycle, so its result
  // is written JOB_LATENCY cycles after its start. A job that is dropped counts
  // as the largest time.
  logic       reprime_measure;
  logic [7:0] reprime_time;
  logic [5:0] read_cycle;

  assign read_cycle      = 6'd12 + 6'(3 * gain_carrier[2:1]) + (gain_carrier[0] ? 6'd12 : 6'd0);
  assign reprime_measure = gain_valid && gain_new && gain_new_profile;
  assign reprime_time    = issue_valid ? 8'(select_delay) + 8'(JOB_LATENCY + ENTRY_DELAY) + 8'(read_cycle)
                                       : 8'hFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reprime_max <= 8'd0;
    end else if (reprime_clear) begin
      reprime_max <= reprime_measure ? reprime_time : 8'd0;
    end else if (reprime_measure && (reprime_time > reprime_max)) begin
      reprime_max <= reprime_time;
    end
  end

endmodule
