// ----------------------------------------------------------------------------
// tb_sync_jitter.sv  -  delays of the synchronizers with and without the model
// ----------------------------------------------------------------------------

module tb_sync_jitter;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH   = 7;
  localparam int CHANGES = 400;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             async_rst_n = 1'b0;
  logic [WIDTH-1:0] async_in = '0;
  logic [WIDTH-1:0] sync_out;
  logic             sync_rst_n;
  longint           edges = 0;

  always #0.5 clk = ~clk;
  always @(posedge clk) edges++;

  duc_sync #(.WIDTH(WIDTH)) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (async_in),
    .sync_out (sync_out)
  );

  duc_reset_sync u_reset (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  // Edges from a change, made between two edges, to the edge after which
  // the output shows it
  int     counts [5];
  int     release_counts [5];
  int     failures = 0;
  bit     model;

  task automatic count(input longint from, inout int tally [5]);
    longint taken;
    taken = edges - from;
    if (taken < 2 || taken > 3) begin
      failures++;
      $display("FAIL: change shown after %0d edges", taken);
    end else begin
      tally[taken]++;
    end
  endtask

  initial begin
    int expected_late;
    model = $test$plusargs("model");
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // One bit a change, then every bit at once
    for (int i = 0; i < CHANGES; i++) begin
      int     which;
      longint from;
      which = i % (WIDTH + 1);
      @(negedge clk);
      from = edges;
      if (which == WIDTH) async_in = ~async_in;
      else async_in[which] = ~async_in[which];
      while (sync_out !== async_in) @(negedge clk);
      count(from, counts);
      repeat (i % 3) @(negedge clk);
    end

    // Reset releases
    for (int i = 0; i < CHANGES / 4; i++) begin
      longint from;
      @(negedge clk);
      async_rst_n = 1'b0;
      #0.2;
      if (sync_rst_n !== 1'b0) begin
        failures++;
        $display("FAIL: reset not asserted at once");
      end
      repeat (1 + i % 3) @(negedge clk);
      async_rst_n = 1'b1;
      from = edges;
      while (sync_rst_n !== 1'b1) @(negedge clk);
      count(from, release_counts);
    end

    $display("sync jitter: changes after 2 and 3 edges: %0d %0d, releases %0d %0d", counts[2], counts[3],
             release_counts[2], release_counts[3]);
    expected_late = model ? 1 : 0;
    if ((counts[3] > 0) != expected_late || (release_counts[3] > 0) != expected_late) begin
      failures++;
      $display("FAIL: late captures %s with the model %s", (counts[3] > 0) ? "seen" : "not seen",
               model ? "on" : "off");
    end
    if (model && (counts[2] == 0 || release_counts[2] == 0)) begin
      failures++;
      $display("FAIL: every change late with the model on");
    end
    $display("sync jitter: %s", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
