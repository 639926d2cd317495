// ----------------------------------------------------------------------------
// duc_nco_mixer.sv  -  phase accumulators and two CORDIC rotators
// ----------------------------------------------------------------------------

module duc_nco_mixer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [1:0]       in_antenna,
  input  logic [1:0][15:0] in_i,
  input  logic [1:0][15:0] in_q,
  input  logic [1:0]       in_new_profile,
  input  logic             in_symbol_start,
  input  logic [1:0]       in_restart,

  input  logic             nco_load_valid,
  input  logic [2:0]       nco_load_carrier,
  input  logic [31:0]      nco_load_frequency,

  output logic             out_valid,
  output logic [1:0]       out_antenna,
  output logic [1:0][19:0] out_x,
  output logic [1:0][19:0] out_y,
  output logic             out_symbol_start,
  output logic             out_restart,

  // Test
  input  logic             scan_en
);

  localparam int CARRIERS = 8;

  // Register stages of duc_cordic, from its inputs to its outputs
  localparam int ROTATOR_LATENCY = 17;

  // --------------------------------------------------------------------------
  // Pending frequencies
  // --------------------------------------------------------------------------

  // Each carrier's word is written on its own gated clock, which Verilator
  // reports as several drivers of one array. The waiver covers only these
  // declarations.
  /* verilator lint_off MULTIDRIVEN */
  logic [CARRIERS-1:0][31:0] pending;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar c = 0; c < CARRIERS; c++) begin : g_pending
    logic pending_enable;
    logic pending_clk;

    assign pending_enable = !rst_n || (nco_load_valid && (nco_load_carrier == 3'(c)));

    duc_clock_gate u_gate_pending (
      .clk       (clk),
      .enable    (pending_enable),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (!rst_n) begin
        pending[c] <= '0;
      end else begin
        pending[c] <= nco_load_frequency;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase accumulators
  // --------------------------------------------------------------------------

  // Lane 0 serves carrier 2n and lane 1 carrier 2n + 1 of antenna n. Each
  // sample is turned by the current phase, which then advances by the
  // frequency. A new-profile sample takes the pending frequency first.
  /* verilator lint_off MULTIDRIVEN */
  logic [CARRIERS-1:0][31:0] frequency;
  logic [CARRIERS-1:0][31:0] phase;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0][31:0]          lane_phase;
  logic [1:0][31:0]          lane_step;
  logic [1:0][31:0]          lane_phase_next;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [2:0] carrier;

    assign carrier            = {in_antenna, 1'(l)};
    assign lane_phase[l]      = in_restart[l] ? '0 : phase[carrier];
    assign lane_step[l]       = in_new_profile[l] ? pending[carrier] : frequency[carrier];
    assign lane_phase_next[l] = lane_phase[l] + lane_step[l];
  end

  // A carrier's frequency loads only on its new-profile sample, whose step
  // is always the pending frequency.
  for (genvar c = 0; c < CARRIERS; c++) begin : g_frequency
    logic frequency_enable;
    logic frequency_clk;

    assign frequency_enable = !rst_n || (in_valid && (in_antenna == 2'(c / 2)) && in_new_profile[c % 2]);

    duc_clock_gate u_gate_frequency (
      .clk       (clk),
      .enable    (frequency_enable),
      .scan_en   (scan_en),
      .gated_clk (frequency_clk)
    );

    always_ff @(posedge frequency_clk) begin
      if (!rst_n) begin
        frequency[c] <= '0;
      end else begin
        frequency[c] <= pending[c];
      end
    end
  end

  // Both phases of an antenna load together
  for (genvar n = 0; n < CARRIERS / 2; n++) begin : g_phase
    logic phase_enable;
    logic phase_clk;

    assign phase_enable = !rst_n || (in_valid && (in_antenna == 2'(n)));

    duc_clock_gate u_gate_phase (
      .clk       (clk),
      .enable    (phase_enable),
      .scan_en   (scan_en),
      .gated_clk (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      if (!rst_n) begin
        phase[2 * n]     <= '0;
        phase[2 * n + 1] <= '0;
      end else begin
        phase[2 * n]     <= lane_phase_next[0];
        phase[2 * n + 1] <= lane_phase_next[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rotators
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < 2; l++) begin : g_rotator
    duc_cordic u_cordic (
      .clk      (clk),
      .in_i     (in_i[l]),
      .in_q     (in_q[l]),
      .in_angle (lane_phase[l][31:14]),
      .out_x    (out_x[l]),
      .out_y    (out_y[l])
    );
  end

  // --------------------------------------------------------------------------
  // Element control beside the rotators
  // --------------------------------------------------------------------------

  logic [ROTATOR_LATENCY-1:0]      delay_valid;
  logic [ROTATOR_LATENCY-1:0][1:0] delay_antenna;
  logic [ROTATOR_LATENCY-1:0]      delay_symbol_start;
  logic [ROTATOR_LATENCY-1:0]      delay_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[ROTATOR_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_antenna      <= {delay_antenna[ROTATOR_LATENCY-2:0], in_antenna};
    delay_symbol_start <= {delay_symbol_start[ROTATOR_LATENCY-2:0], in_symbol_start};
    delay_restart      <= {delay_restart[ROTATOR_LATENCY-2:0], in_restart[0]};
  end

  assign out_valid        = delay_valid[ROTATOR_LATENCY-1];
  assign out_antenna      = delay_antenna[ROTATOR_LATENCY-1];
  assign out_symbol_start = delay_symbol_start[ROTATOR_LATENCY-1];
  assign out_restart      = delay_restart[ROTATOR_LATENCY-1];

endmodule
