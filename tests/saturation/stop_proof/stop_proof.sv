// ----------------------------------------------------------------------------
// stop_proof.sv  -  combiner flag properties over unconstrained inputs
// ----------------------------------------------------------------------------

module saturation_stop_proof #(
  parameter int RESET_CYCLES  = 1,
  parameter bit HISTORY_GUARD = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             running,
  input logic             in_valid,
  input logic [1:0]       in_antenna,
  input logic [1:0][19:0] in_x,
  input logic [1:0][19:0] in_y,
  input logic             in_symbol_start,
  input logic             in_restart
);

  logic [127:0] ant_data;
  logic         ant_valid;
  logic         ant_mark;
  logic [3:0]   ant_saturated;

  duc_combiner u_combiner (
    .clk             (clk),
    .rst_n           (rst_n),
    .running         (running),
    .in_valid        (in_valid),
    .in_antenna      (in_antenna),
    .in_x            (in_x),
    .in_y            (in_y),
    .in_symbol_start (in_symbol_start),
    .in_restart      (in_restart),
    .ant_data        (ant_data),
    .ant_valid       (ant_valid),
    .ant_mark        (ant_mark),
    .ant_saturated   (ant_saturated)
  );

  // --------------------------------------------------------------------------
  // Reset from power-up
  // --------------------------------------------------------------------------

  // Cycles since power-up, held at 15
  logic [3:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    if (cycle < 4'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Reference of each element
  // --------------------------------------------------------------------------

  // The rounded sums are taken from the combiner's first stage, whose
  // arithmetic the testbench checks against the model. A reference product
  // here would ask the solver to prove two multipliers equal, which it does
  // not finish.
  function automatic logic outside16(input logic signed [18:0] rounded);
    return (rounded > 19'sd32767) || (rounded < -19'sd32768);
  endfunction

  function automatic logic [15:0] limited(input logic signed [18:0] rounded);
    if (rounded > 19'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;

  assign rounded_i = u_combiner.scaled_x;
  assign rounded_q = u_combiner.scaled_y;

  // Rounded elements in order, one a cycle whether valid or not. Antenna n's
  // output in cycle t carries the element rounded in cycle t - 7 + 2n.
  logic [6:0][31:0] element_sample;
  logic [6:0]       element_clipped;

  always_ff @(posedge clk) begin
    element_sample  <= {element_sample[5:0], limited(rounded_i), limited(rounded_q)};
    element_clipped <= {element_clipped[5:0], outside16(rounded_i) | outside16(rounded_q)};
  end

  // --------------------------------------------------------------------------
  // Release and previous cycle
  // --------------------------------------------------------------------------

  // A restart element (antenna 0 with in_restart) taken out of reset, and
  // whether one came since the last reset or STOP
  logic restart_taken;
  logic released;

  always_ff @(posedge clk) begin
    restart_taken <= rst_n & in_valid & in_restart & (in_antenna == 2'd0);
    released      <= rst_n & running & (released | restart_taken);
  end

  logic checking;
  logic prev_rst_n;
  logic prev_running;
  logic prev_released;

  assign checking = (cycle != 4'd0);

  always_ff @(posedge clk) begin
    prev_rst_n    <= rst_n;
    prev_running  <= running;
    prev_released <= released;
  end

  logic outputs_zero;

  assign outputs_zero = !ant_valid && !ant_mark && (ant_saturated == 4'd0) && (ant_data == '0);

  // --------------------------------------------------------------------------
  // Properties of all four flags
  // --------------------------------------------------------------------------

  always_comb begin
    if (checking) begin
      flag_needs_valid:    assert ((ant_saturated == 4'd0) || ant_valid);
      idle_outputs_zero:   assert (ant_valid || outputs_zero);
      stop_outputs_zero:   assert (prev_running || outputs_zero);
      reset_outputs_zero:  assert (prev_rst_n || outputs_zero);
      valid_after_restart: assert (!ant_valid || prev_released);

      // The release state has no bound on its age, so k-induction needs it
      // tied to the combiner's own enable.
      released_is_enable: assert (released == u_combiner.enabled);
    end
  end

  // --------------------------------------------------------------------------
  // Properties of each antenna
  // --------------------------------------------------------------------------

  for (genvar n = 0; n < 4; n++) begin : antenna
    localparam int AGE = 6 - 2 * n;

    logic [15:0] part_i;
    logic [15:0] part_q;
    logic        known;

    assign part_i = ant_data[32 * n + 16 +: 16];
    assign part_q = ant_data[32 * n +: 16];

    // The history has no reset. After a reset shorter than four cycles, its
    // power-up contents can reach an output in cycles 4 to 6, through a
    // window order that the mixer never sends. The guard leaves those out.
    assign known = !HISTORY_GUARD || (cycle > 4'(AGE));

    always_comb begin
      if (checking && known) begin
        flag_full_scale: assert (!ant_saturated[n] || (part_i == 16'h7fff) || (part_i == 16'h8000) ||
                                 (part_q == 16'h7fff) || (part_q == 16'h8000));
        flag_is_clip:    assert (ant_saturated[n] == (ant_valid && element_clipped[AGE]));
        sample_matches:  assert (!ant_valid || (ant_data[32 * n +: 32] == element_sample[AGE]));
      end
    end

    // Reached with a sample rounded after power-up
    always_comb begin
      if (checking && (cycle > 4'(AGE))) begin
        flagged:             cover (ant_valid && ant_saturated[n]);
        flagged_before_stop: cover (ant_valid && ant_saturated[n] && !running);
      end
    end
  end

  // A pair whose first sample is flagged, cut by STOP before its second
  logic prev_flagged;

  always_ff @(posedge clk) begin
    prev_flagged <= ant_valid && (ant_saturated != 4'd0);
  end

  always_comb begin
    if (cycle > 4'd7) begin
      pair_cut_after_flag: cover (prev_flagged && !prev_running && !ant_valid);
      pair_flagged_twice:  cover (prev_flagged && ant_valid && (ant_saturated != 4'd0));
    end
  end

endmodule
