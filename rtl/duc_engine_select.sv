// ----------------------------------------------------------------------------
// duc_engine_select.sv  -  earliest-start MAC selection tree
// ----------------------------------------------------------------------------

module duc_engine_select #(
  parameter int MAC_COUNT = 12
) (
  input  logic [MAC_COUNT-1:0][4:0] offer,
  input  logic [MAC_COUNT-1:0]      mask,
  output logic [3:0]                index,
  output logic [4:0]                delay
);

  // Ties go to the lower index
  logic [15:0][4:0] level0_delay;
  logic [7:0][4:0]  level1_delay;
  logic [3:0][4:0]  level2_delay;
  logic [1:0][4:0]  level3_delay;
  logic [7:0][0:0]  level1_index;
  logic [3:0][1:0]  level2_index;
  logic [1:0][2:0]  level3_index;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      if ((m < MAC_COUNT) && !mask[m % MAC_COUNT]) begin
        level0_delay[m] = offer[m % MAC_COUNT];
      end else begin
        level0_delay[m] = 5'd31;
      end
    end

    for (int n = 0; n < 8; n++) begin
      if (level0_delay[2 * n + 1] < level0_delay[2 * n]) begin
        level1_delay[n] = level0_delay[2 * n + 1];
        level1_index[n] = 1'b1;
      end else begin
        level1_delay[n] = level0_delay[2 * n];
        level1_index[n] = 1'b0;
      end
    end

    for (int n = 0; n < 4; n++) begin
      if (level1_delay[2 * n + 1] < level1_delay[2 * n]) begin
        level2_delay[n] = level1_delay[2 * n + 1];
        level2_index[n] = {1'b1, level1_index[2 * n + 1]};
      end else begin
        level2_delay[n] = level1_delay[2 * n];
        level2_index[n] = {1'b0, level1_index[2 * n]};
      end
    end

    for (int n = 0; n < 2; n++) begin
      if (level2_delay[2 * n + 1] < level2_delay[2 * n]) begin
        level3_delay[n] = level2_delay[2 * n + 1];
        level3_index[n] = {1'b1, level2_index[2 * n + 1]};
      end else begin
        level3_delay[n] = level2_delay[2 * n];
        level3_index[n] = {1'b0, level2_index[2 * n]};
      end
    end

    if (level3_delay[1] < level3_delay[0]) begin
      delay = level3_delay[1];
      index = {1'b1, level3_index[1]};
    end else begin
      delay = level3_delay[0];
      index = {1'b0, level3_index[0]};
    end
  end

endmodule
