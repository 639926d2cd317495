// ----------------------------------------------------------------------------
// duc_sync_jitter.sv  -  random late capture of synchronizer first stages
// ----------------------------------------------------------------------------

// Simulation model only, never synthesized. A bit of late is high for one
// destination edge at random, and the first stage then takes its input as
// sampled at the edge before. Each instance draws from its own stream,
// seeded by +seed and its hierarchical name, so a run repeats exactly.
// +sync_jitter=0 holds late low, which leaves a wrapped netlist as it was.
module duc_sync_jitter #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  output logic [WIDTH-1:0] late
);

  logic [31:0] state;
  bit          enabled;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    string path;
    int    seed;
    int    setting;
    path = $sformatf("%m");
    enabled = !($value$plusargs("sync_jitter=%d", setting) && setting == 0);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // FNV-1a of the name, mixed with the seed
    state = 32'h811C_9DC5 ^ seed;
    for (int i = 0; i < path.len(); i++) state = (state ^ 32'(path[i])) * 32'h0100_0193;
    if (state == '0) state = 32'h1;
    for (int i = 0; i < 8; i++) state = xorshift(state);
    late = '0;
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] draw;
    for (int i = 0; i < WIDTH; i++) begin
      state   = xorshift(state);
      draw[i] = state[31];
    end
    late <= enabled ? draw : '0;
  end

endmodule
