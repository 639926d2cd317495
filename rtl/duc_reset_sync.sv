// ----------------------------------------------------------------------------
// duc_reset_sync.sv  -  reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------------

module duc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic reset_stage1;
  logic reset_stage2;

`ifdef DUC_SYNC_JITTER

  // Simulation only: the first stage takes the release one cycle late at
  // random.
  logic released;
  logic late;

  duc_sync_jitter #(.WIDTH(1)) u_jitter (
    .clk  (clk),
    .late (late)
  );

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      released     <= 1'b0;
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      released     <= 1'b1;
      reset_stage1 <= released || !late;
      reset_stage2 <= reset_stage1;
    end
  end

`else

  // These two flops keep their asynchronous reset and stay out of the scan
  // chains, because the reset must reach the domain without a clock.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

`endif

  assign sync_rst_n = reset_stage2;

endmodule
