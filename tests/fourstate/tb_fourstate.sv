// ----------------------------------------------------------------------------
// tb_fourstate.sv  -  control outputs known after reset
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_fourstate;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  localparam int CORE_PERIOD = 904;
  localparam int LANE_PERIOD = 10850;
  localparam int HCLK_PERIOD = 4000;

  // Every reset is held past the longest minimum (four lane cycles), and
  // the outputs are watched for this many core cycles after release.
  localparam int RESET_TIME   = 100000;
  localparam int WATCH_CYCLES = 400;

  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0000;
  logic       hclk     = 1'b0;

  logic       core_rst_n = 1'b0;
  logic [3:0] lane_rst_n = 4'b0000;
  logic       hresetn    = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // The lane clocks start at four phases, since their phase is unknown.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(1000 + lane * LANE_PERIOD / 4);
      forever #(LANE_PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic [127:0] ant_data;
  logic         ant_valid;
  logic         ant_mark;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [21:0]  scan_out;

  // Idle inputs: no transfer, no frame strobe, no lane word, no shift
  delavan_duc dut (
    .lane_clk0    (lane_clk[0]),
    .lane_clk1    (lane_clk[1]),
    .lane_clk2    (lane_clk[2]),
    .lane_clk3    (lane_clk[3]),
    .lane_rst_n0  (lane_rst_n[0]),
    .lane_rst_n1  (lane_rst_n[1]),
    .lane_rst_n2  (lane_rst_n[2]),
    .lane_rst_n3  (lane_rst_n[3]),
    .lane_data0   (32'd0),
    .lane_data1   (32'd0),
    .lane_data2   (32'd0),
    .lane_data3   (32'd0),
    .lane_ctrl0   (1'b0),
    .lane_ctrl1   (1'b0),
    .lane_ctrl2   (1'b0),
    .lane_ctrl3   (1'b0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .frame_strobe (1'b0),
    .ant_data     (ant_data),
    .ant_valid    (ant_valid),
    .ant_mark     (ant_mark),
    .hclk         (hclk),
    .hresetn      (hresetn),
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
    .scan_en      (1'b0),
    .scan_in      (22'd0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reset release
  // --------------------------------------------------------------------------

  logic released = 1'b0;

  // hresetn is released just after an hclk edge, as AHB-Lite has it.
  initial begin
    #(RESET_TIME);
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    @(posedge hclk);
    #(HCLK_PERIOD / 4);
    hresetn  = 1'b1;
    released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int unknown_core = 0;
  int unknown_hclk = 0;
  int samples      = 0;

  // Each output is sampled just before the edge of its own clock.
  always @(negedge core_clk) begin
    if (released) begin
      samples++;
      if ($isunknown({ant_valid, ant_mark, scan_out})) begin
        unknown_core++;
        if (unknown_core <= 10) begin
          $display("X at %0t ps: ant_valid %b ant_mark %b scan_out %b", $time, ant_valid, ant_mark, scan_out);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (released && $isunknown({hreadyout, hresp, irq})) begin
      unknown_hclk++;
      if (unknown_hclk <= 10) begin
        $display("X at %0t ps: hreadyout %b hresp %b irq %b", $time, hreadyout, hresp, irq);
      end
    end
  end

  initial begin
    wait (released);
    repeat (WATCH_CYCLES) @(posedge core_clk);
    $display("fourstate: %0d core samples, %0d unknown on core outputs, %0d unknown on hclk outputs",
             samples, unknown_core, unknown_hclk);
    if (unknown_core + unknown_hclk > 0) begin
      $fatal(1, "fourstate: control outputs unknown after reset");
    end
    $display("fourstate: PASS");
    $finish;
  end

endmodule
