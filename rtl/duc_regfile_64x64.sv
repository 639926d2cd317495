// ----------------------------------------------------------------------------
// duc_regfile_64x64.sv  -  wrapper of the two-clock 64x64 register file
// ----------------------------------------------------------------------------

module duc_regfile_64x64 (
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        scan_en
);

  // The read clock runs only in the cycles that read, and the macro holds
  // its read data between reads. Shift mode opens the gate. The write port
  // is on hclk or a lane clock, whose small trees a gate would skew more
  // than it saves.
  logic read_gclk;

  duc_clock_gate u_read_gate (
    .clk       (read_clk),
    .enable    (read_en),
    .scan_en   (scan_en),
    .gated_clk (read_gclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_gclk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
