// ----------------------------------------------------------------------------
// duc_ram_256x32.sv  -  wrapper of the single-port 256x32 RAM
// ----------------------------------------------------------------------------

module duc_ram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        scan_en
);

  // The clock runs only in the cycles that access the RAM, which holds its
  // read data between accesses. Shift mode opens the gate.
  logic gclk;

  duc_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  fakeram7_256x32 u_macro (
    .clk     (gclk),
    .ce_in   (enable),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
