// ----------------------------------------------------------------------------
// tb_scan_shift.sv  -  pattern flush through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_scan_shift;

  localparam int CHAINS       = 22;
  localparam int SHIFT_PERIOD = 10000;
  localparam int CHECK_BITS   = 256;
  localparam int MAX_CYCLES   = 16384;

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  // One line a chain: its flop count and 1 where it inverts, as traced from
  // the netlist
  int length   [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  initial begin
    string table_file;
    int    handle;
    int    flops;
    int    inverts;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot open %s", table_file);
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d\n", flops, inverts) != 2) begin
        $fatal(1, "scan shift: %s has no line for chain %0d", table_file, chain);
      end
      length[chain]   = flops;
      inverted[chain] = inverts[0];
      if (flops + CHECK_BITS > cycles) begin
        cycles = flops + CHECK_BITS;
      end
    end
    $fclose(handle);
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d shift cycles needed, at most %0d kept", cycles, MAX_CYCLES);
    end
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Every clock shifts at the tester period, in phase.
  logic shift_clock = 1'b0;

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [127:0] ant_data;
  logic         ant_valid;
  logic         ant_mark;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  delavan_duc dut (
    .lane_clk0    (shift_clock),
    .lane_clk1    (shift_clock),
    .lane_clk2    (shift_clock),
    .lane_clk3    (shift_clock),
    .lane_rst_n0  (1'b1),
    .lane_rst_n1  (1'b1),
    .lane_rst_n2  (1'b1),
    .lane_rst_n3  (1'b1),
    .lane_data0   (32'd0),
    .lane_data1   (32'd0),
    .lane_data2   (32'd0),
    .lane_data3   (32'd0),
    .lane_ctrl0   (1'b0),
    .lane_ctrl1   (1'b0),
    .lane_ctrl2   (1'b0),
    .lane_ctrl3   (1'b0),
    .core_clk     (shift_clock),
    .core_rst_n   (1'b1),
    .frame_strobe (1'b0),
    .ant_data     (ant_data),
    .ant_valid    (ant_valid),
    .ant_mark     (ant_mark),
    .hclk         (shift_clock),
    .hresetn      (1'b1),
    .hsel         (1'b0),
    .haddr        (16'd0),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  bit history [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int wrong   [CHAINS];
  int first_wrong [CHAINS];

  // A bit applied before the rising edge of cycle n leaves the chain before
  // the edge of cycle n + length.
  initial begin
    logic [31:0] pattern [CHAINS];
    logic        expected;
    int          failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain]     = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      checked[chain]     = 0;
      wrong[chain]       = 0;
      first_wrong[chain] = -1;
    end
    #1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge shift_clock);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          expected = history[chain][cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle;
            end
            wrong[chain]++;
          end
        end
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
        history[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
    end

    failed = 0;
    $display("chain  length  inverts  checked    wrong  first wrong cycle");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %7s  %7d  %7d  %0d", chain, length[chain], inverted[chain] ? "yes" : "no",
               checked[chain], wrong[chain], first_wrong[chain]);
      if (length[chain] == 0 || wrong[chain] > 0 || checked[chain] < CHECK_BITS) begin
        failed++;
      end
    end
    $display("scan shift: %0d chains, %0d failed, %0d shift cycles", CHAINS, failed, cycles);
    if (failed > 0) begin
      $fatal(1, "scan shift: %0d chains do not shift", failed);
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
