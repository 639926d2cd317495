// ----------------------------------------------------------------------------
// duc_context.sv  -  deframers, profile banks and carrier entries
// ----------------------------------------------------------------------------

module duc_context (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             running,
  input  logic             release_pulse,
  input  logic [5:0]       frame_cycle,
  input  logic [18:0]      frame_index,

  // Lane output registers
  input  logic [3:0]       word_valid,
  input  logic [3:0][31:0] word_data,
  input  logic [3:0]       word_ctrl,
  output logic [3:0]       err_control,

  // Entry stream to the gain stage
  output logic             entry_valid,
  output logic [2:0]       entry_carrier,
  output logic             entry_new,
  output logic [15:0]      entry_i,
  output logic [15:0]      entry_q,
  output logic             entry_ratio,
  output logic [2:0]       entry_coef_block,
  output logic             entry_context,
  output logic             entry_prime,
  output logic             entry_new_profile,
  output logic             entry_symbol_start,
  output logic             entry_restart,
  output logic [15:0]      entry_gain,
  output logic [1:0]       entry_ramp_mode,

  // NCO frequency of each applied profile
  output logic             nco_load_valid,
  output logic [2:0]       nco_load_carrier,
  output logic [31:0]      nco_load_frequency,

  // Commit and swap
  input  logic             strobe_pulse,
  input  logic             commit_request,
  output logic [1:0]       commit_state,
  output logic             commit_pending,
  output logic             active_bank,
  output logic             evt_swap,

  // Profile writes on hclk
  input  logic             hclk,
  input  logic [1:0]       prof_write_en,
  input  logic [6:0]       prof_write_addr,
  input  logic [63:0]      prof_write_data,
  input  logic [63:0]      prof_write_mask,

  // Bridged profile reads
  input  logic             prof_read_req,
  input  logic             prof_read_bank,
  input  logic [6:0]       prof_read_addr,
  output logic             prof_read_ack,
  output logic [63:0]      prof_read_data,

  // Test
  input  logic             scan_en
);

  import duc_pkg::*;

  localparam logic [5:0] LAST_CYCLE = 6'(FRAME_CYCLES - 1);

  // --------------------------------------------------------------------------
  // Slots of the lane output registers
  // --------------------------------------------------------------------------

  // Decoded one cycle ahead from the frame counter. The slots of the cycle
  // of a release belong to the run before it and are dropped.
  logic [5:0] next_cycle;
  logic [3:0] control_next;
  logic       sample_next;
  logic [2:0] carrier_next;

  assign next_cycle = (frame_cycle == LAST_CYCLE) ? 6'd0 : frame_cycle + 6'd1;

  always_comb begin
    control_next = '0;
    sample_next  = 1'b0;
    carrier_next = '0;
    for (int n = 0; n < 4; n++) begin
      if (next_cycle == 6'(3 * n + 2)) begin
        control_next[n] = 1'b1;
      end
      if (next_cycle == 6'(3 * n + 2 + LANE_CYCLES)) begin
        sample_next  = 1'b1;
        carrier_next = 3'(2 * n);
      end
      if (next_cycle == 6'(3 * n + 2 + 2 * LANE_CYCLES)) begin
        sample_next  = 1'b1;
        carrier_next = 3'(2 * n + 1);
      end
    end
  end

  logic [3:0] control_slot;
  logic       sample_slot;
  logic [2:0] sample_carrier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_slot   <= '0;
      sample_slot    <= 1'b0;
      sample_carrier <= '0;
    end else begin
      control_slot   <= running ? control_next : 4'd0;
      sample_slot    <= running && sample_next;
      sample_carrier <= carrier_next;
    end
  end

  logic [1:0] sample_lane;
  logic [3:0] control_live;
  logic [3:0] sample_live;
  logic       frame_even;

  assign sample_lane = sample_carrier[2:1];
  assign frame_even  = !frame_index[0];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      control_live[n] = control_slot[n] && word_valid[n] && !release_pulse;
      sample_live[n]  = sample_slot && (sample_lane == 2'(n)) && word_valid[n] && !release_pulse;
    end
  end

  // --------------------------------------------------------------------------
  // Deframers
  // --------------------------------------------------------------------------

  logic [3:0]      profile_request;
  logic [3:0][3:0] profile_even;
  logic [3:0][3:0] profile_odd;
  logic [3:0]      frame_boundary;
  logic [3:0]      frame_symbol;
  logic [3:0]      frame_even_flag;

  for (genvar n = 0; n < 4; n++) begin : g_deframer
    duc_deframer u_deframer (
      .clk             (clk),
      .rst_n           (rst_n),
      .release_pulse   (release_pulse),
      .control_slot    (control_live[n]),
      .sample_slot     (sample_live[n]),
      .frame_even      (frame_even),
      .word_data       (word_data[n]),
      .word_ctrl       (word_ctrl[n]),
      .profile_request (profile_request[n]),
      .profile_even    (profile_even[n]),
      .profile_odd     (profile_odd[n]),
      .frame_boundary  (frame_boundary[n]),
      .frame_symbol    (frame_symbol[n]),
      .frame_even_flag (frame_even_flag[n]),
      .err_control     (err_control[n])
    );
  end

  // --------------------------------------------------------------------------
  // Commit and swap
  // --------------------------------------------------------------------------

  logic       commit_step;
  logic [4:0] commit_wait;
  logic       commit_aged;
  logic       swap_due;
  logic       swap;

  assign commit_pending = commit_state[1] ^ commit_state[0];
  assign active_bank    = commit_state[1];

  assign commit_step = commit_request && !commit_pending;
  assign commit_aged = (commit_wait == 5'd0);

  // While running, the bank changes at the end of cycle 0, ahead of the
  // first profile read in cycle 3, so every boundary of a frame sees one
  // bank.
  assign swap = commit_pending
             && (swap_due || (strobe_pulse && commit_aged))
             && (!running || (frame_cycle == 6'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state <= '0;
      commit_wait  <= '0;
      swap_due     <= 1'b0;
      evt_swap     <= 1'b0;
    end else begin
      if (commit_step || swap) begin
        commit_state <= {commit_state[0], ~commit_state[1]};
      end

      if (commit_step) begin
        commit_wait <= 5'd31;
      end else if (!commit_aged) begin
        commit_wait <= commit_wait - 5'd1;
      end

      if (swap) begin
        swap_due <= 1'b0;
      end else if (commit_pending && strobe_pulse && commit_aged) begin
        swap_due <= 1'b1;
      end

      evt_swap <= swap;
    end
  end

  // --------------------------------------------------------------------------
  // Profile bank reads
  // --------------------------------------------------------------------------

  logic       first_request;
  logic [1:0] first_lane;
  logic       second_request;
  logic [1:0] second_lane;
  logic       context_read;
  logic [6:0] context_addr;
  logic       bridge_pending;
  logic       bridge_issue;

  always_comb begin
    first_request = |profile_request;
    first_lane    = '0;
    for (int n = 0; n < 4; n++) begin
      if (profile_request[n]) begin
        first_lane = 2'(n);
      end
    end
  end

  assign context_read = first_request || second_request;
  assign context_addr = first_request ? {first_lane, 1'b0, profile_even[first_lane]}
                                      : {second_lane, 1'b1, profile_odd[second_lane]};

  assign bridge_issue = bridge_pending && !(context_read && (prof_read_bank == active_bank));

  logic [1:0]       bank_read_en;
  logic [1:0][6:0]  bank_read_addr;
  logic [1:0][63:0] bank_read_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (context_read && (active_bank == 1'(b))) begin
        bank_read_en[b]   = 1'b1;
        bank_read_addr[b] = context_addr;
      end else begin
        bank_read_en[b]   = bridge_issue && (prof_read_bank == 1'(b));
        bank_read_addr[b] = prof_read_addr;
      end
    end
  end

  duc_regfile_128x64 #(.WRITE_GATE(1'b0)) u_profile_bank0 (
    .read_clk   (clk),
    .read_en    (bank_read_en[0]),
    .read_addr  (bank_read_addr[0]),
    .read_data  (bank_read_data[0]),
    .write_clk  (hclk),
    .write_en   (prof_write_en[0]),
    .write_addr (prof_write_addr),
    .write_data (prof_write_data),
    .write_mask (prof_write_mask),
    .scan_en    (scan_en)
  );

  duc_regfile_128x64 #(.WRITE_GATE(1'b0)) u_profile_bank1 (
    .read_clk   (clk),
    .read_en    (bank_read_en[1]),
    .read_addr  (bank_read_addr[1]),
    .read_data  (bank_read_data[1]),
    .write_clk  (hclk),
    .write_en   (prof_write_en[1]),
    .write_addr (prof_write_addr),
    .write_data (prof_write_data),
    .write_mask (prof_write_mask),
    .scan_en    (scan_en)
  );

  // Bridged read data comes straight from the macro in the cycle of the
  // acknowledge, while the bank and address are still held
  assign prof_read_data = bank_read_data[prof_read_bank];

  logic       applied_valid;
  logic [2:0] applied_carrier;
  logic       applied_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_request  <= 1'b0;
      second_lane     <= '0;
      bridge_pending  <= 1'b0;
      prof_read_ack   <= 1'b0;
      applied_valid   <= 1'b0;
      applied_carrier <= '0;
      applied_bank    <= 1'b0;
    end else begin
      second_request <= first_request;
      second_lane    <= first_lane;

      if (prof_read_req) begin
        bridge_pending <= 1'b1;
      end else if (bridge_issue) begin
        bridge_pending <= 1'b0;
      end
      prof_read_ack <= bridge_issue;

      applied_valid   <= context_read;
      applied_carrier <= context_addr[6:4];
      applied_bank    <= active_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Applied profiles
  // --------------------------------------------------------------------------

  logic [63:0] profile_word;

  assign profile_word = bank_read_data[applied_bank];

  // Each carrier's profile is written on its own gated clock, which Verilator
  // reports as several drivers of one array. The waiver covers only these
  // declarations. The arrays are packed, because an unpacked array read at a
  // variable index and written on eight clocks reads as a memory that the
  // RTL check cannot map.
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][15:0] profile_gain;
  logic [7:0]       profile_ratio;
  logic [7:0][2:0]  profile_coef_block;
  logic [7:0][1:0]  profile_ramp_mode;
  logic [7:0]       profile_context;
  logic [7:0]       profile_prime;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar c = 0; c < 8; c++) begin : g_profile
    logic profile_enable;
    logic profile_clk;

    assign profile_enable = !rst_n || (applied_valid && (applied_carrier == 3'(c)));

    duc_clock_gate u_gate_profile (
      .clk       (clk),
      .enable    (profile_enable),
      .scan_en   (scan_en),
      .gated_clk (profile_clk)
    );

    always_ff @(posedge profile_clk) begin
      if (!rst_n) begin
        profile_gain[c]       <= '0;
        profile_ratio[c]      <= 1'b0;
        profile_coef_block[c] <= '0;
        profile_ramp_mode[c]  <= '0;
        profile_context[c]    <= 1'b0;
        profile_prime[c]      <= 1'b0;
      end else begin
        profile_gain[c]       <= profile_word[47:32];
        profile_ratio[c]      <= profile_word[48];
        profile_coef_block[c] <= profile_word[51:49];
        profile_ramp_mode[c]  <= profile_word[53:52];
        profile_context[c]    <= profile_word[54];
        profile_prime[c]      <= profile_word[55];
      end
    end
  end

  // NCO frequency of each applied profile
  logic nco_load_enable;
  logic nco_load_clk;

  assign nco_load_enable = !rst_n || applied_valid;

  duc_clock_gate u_gate_nco_load (
    .clk       (clk),
    .enable    (nco_load_enable),
    .scan_en   (scan_en),
    .gated_clk (nco_load_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_load_valid <= 1'b0;
    end else begin
      nco_load_valid <= applied_valid;
    end
  end

  always_ff @(posedge nco_load_clk) begin
    if (!rst_n) begin
      nco_load_carrier   <= '0;
      nco_load_frequency <= '0;
    end else begin
      nco_load_carrier   <= applied_carrier;
      nco_load_frequency <= profile_word[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic        entry_next;
  logic        sample_new;
  logic        sample_new_profile;
  logic [31:0] sample_word;
  logic [7:0]  restart_pending;

  assign entry_next         = |sample_live;
  assign sample_word        = word_data[sample_lane];
  assign sample_new         = !profile_ratio[sample_carrier] || frame_even_flag[sample_lane];
  assign sample_new_profile = sample_new && frame_boundary[sample_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending    <= '0;
      entry_valid        <= 1'b0;
      entry_carrier      <= '0;
      entry_new          <= 1'b0;
      entry_i            <= '0;
      entry_q            <= '0;
      entry_ratio        <= 1'b0;
      entry_coef_block   <= '0;
      entry_context      <= 1'b0;
      entry_prime        <= 1'b0;
      entry_new_profile  <= 1'b0;
      entry_symbol_start <= 1'b0;
      entry_restart      <= 1'b0;
      entry_gain         <= '0;
      entry_ramp_mode    <= '0;
    end else begin
      if (release_pulse) begin
        restart_pending <= '1;
      end else if (entry_next) begin
        restart_pending[sample_carrier] <= 1'b0;
      end

      entry_valid   <= entry_next;
      entry_carrier <= sample_carrier;
      entry_restart <= entry_next && restart_pending[sample_carrier];

      // A second-half entry carries only its carrier, kind and restart flag
      if (entry_next && sample_new) begin
        entry_new          <= 1'b1;
        entry_i            <= sample_word[31:16];
        entry_q            <= sample_word[15:0];
        entry_ratio        <= profile_ratio[sample_carrier];
        entry_coef_block   <= profile_coef_block[sample_carrier];
        entry_context      <= profile_context[sample_carrier];
        entry_prime        <= sample_new_profile && profile_prime[sample_carrier];
        entry_new_profile  <= sample_new_profile;
        entry_symbol_start <= frame_symbol[sample_lane];
        entry_gain         <= profile_gain[sample_carrier];
        entry_ramp_mode    <= sample_new_profile ? profile_ramp_mode[sample_carrier] : 2'd0;
      end else begin
        entry_new          <= 1'b0;
        entry_i            <= '0;
        entry_q            <= '0;
        entry_ratio        <= 1'b0;
        entry_coef_block   <= '0;
        entry_context      <= 1'b0;
        entry_prime        <= 1'b0;
        entry_new_profile  <= 1'b0;
        entry_symbol_start <= 1'b0;
        entry_gain         <= '0;
        entry_ramp_mode    <= '0;
      end
    end
  end

endmodule
