// ----------------------------------------------------------------------------
// duc_sync.sv  -  two-stage synchronizer for level signals
// ----------------------------------------------------------------------------

module duc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

`ifdef DUC_SYNC_JITTER

  // Simulation only: each bit of the first stage takes a change of its
  // input one cycle late at random.
  logic [WIDTH-1:0] async_last;
  logic [WIDTH-1:0] late;

  duc_sync_jitter #(.WIDTH(WIDTH)) u_jitter (
    .clk  (clk),
    .late (late)
  );

  always_ff @(posedge clk) begin
    async_last <= async_in;
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= (async_in & ~late) | (async_last & late);
      sync_stage2 <= sync_stage1;
    end
  end

`else

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= async_in;
      sync_stage2 <= sync_stage1;
    end
  end

`endif

  assign sync_out = sync_stage2;

endmodule
