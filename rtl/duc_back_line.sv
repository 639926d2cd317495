// ----------------------------------------------------------------------------
// duc_back_line.sv  -  clock-gated sample delay line
// ----------------------------------------------------------------------------

module duc_back_line #(
  parameter int DEPTH = 11,
  parameter int WIDTH = 32
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        shift,
  input  logic [WIDTH-1:0]            in_data,
  output logic [DEPTH-1:0][WIDTH-1:0] taps
);

  logic gated_clk;

  duc_clock_gate u_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    taps[0] <= in_data;
    for (int k = 1; k < DEPTH; k++) begin
      taps[k] <= taps[k-1];
    end
  end

endmodule
