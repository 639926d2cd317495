// ----------------------------------------------------------------------------
// duc_regfile_128x64.sv  -  wrapper of the two-clock 128x64 register file
// ----------------------------------------------------------------------------

module duc_regfile_128x64 #(
  parameter bit WRITE_GATE = 1'b1
) (
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        scan_en
);

  // Each port's clock runs only in the cycles that it reads or writes, and
  // the macro holds its read data between reads. Shift mode opens the
  // gates. A write port on hclk stays ungated, since a gate would skew the
  // small hclk tree more than it saves.
  logic read_gclk;
  logic write_gclk;

  duc_clock_gate u_read_gate (
    .clk       (read_clk),
    .enable    (read_en),
    .scan_en   (scan_en),
    .gated_clk (read_gclk)
  );

  if (WRITE_GATE) begin : g_write_gate
    duc_clock_gate u_write_gate (
      .clk       (write_clk),
      .enable    (write_en),
      .scan_en   (scan_en),
      .gated_clk (write_gclk)
    );
  end else begin : g_write_clock
    assign write_gclk = write_clk;
  end

  fakeregfile_128x64 u_macro (
    .rclk      (read_gclk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_gclk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
