// ----------------------------------------------------------------------------
// tb_front_gain.sv  -  testbench of the gain and ramp stage
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_front_gain;

  localparam int CORE_PERIOD = 904;
  localparam int LATENCY     = 4;

  localparam int CARRIER_ORDER [8] = '{0, 2, 4, 6, 1, 3, 5, 7};

  // --------------------------------------------------------------------------
  // Clock, reset and DUT
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  logic        entry_valid = 1'b0;
  logic [2:0]  entry_carrier = '0;
  logic        entry_new = 1'b0;
  logic [15:0] entry_i = '0;
  logic [15:0] entry_q = '0;
  logic        entry_ratio = 1'b0;
  logic [2:0]  entry_coef_block = '0;
  logic        entry_context = 1'b0;
  logic        entry_prime = 1'b0;
  logic        entry_new_profile = 1'b0;
  logic        entry_symbol_start = 1'b0;
  logic        entry_restart = 1'b0;
  logic [15:0] entry_gain = '0;
  logic [1:0]  entry_ramp_mode = '0;

  logic        gain_valid;
  logic [2:0]  gain_carrier;
  logic        gain_new;
  logic [15:0] gain_i;
  logic [15:0] gain_q;
  logic        gain_ratio;
  logic [2:0]  gain_coef_block;
  logic        gain_context;
  logic        gain_prime;
  logic        gain_new_profile;
  logic        gain_symbol_start;
  logic        gain_restart;

  logic        ramp_req = 1'b0;
  logic        ramp_write = 1'b0;
  logic [7:0]  ramp_addr = '0;
  logic [31:0] ramp_wdata = '0;
  logic        ramp_ack;
  logic [31:0] ramp_rdata;

  duc_gain_ramp u_dut (.*);

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [2:0]  carrier;
    logic        kind_new;
    logic [15:0] i;
    logic [15:0] q;
    logic        ratio;
    logic [2:0]  coef_block;
    logic        history_context;
    logic        prime;
    logic        new_profile;
    logic        symbol_start;
    logic        restart;
  } element_t;

  logic [31:0] ramp_table [256];
  int          model_position [8];
  bit          model_up [8];
  element_t    expected [$];
  int          expected_cycle [$];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int saturated = 0;
  int clamped_high = 0;
  int clamped_low = 0;

  function automatic logic [15:0] scale(input logic [15:0] x, input logic [15:0] gain, input logic [15:0] r);
    longint factor;
    longint product;
    longint y;
    factor  = (longint'(gain) * longint'(r) + 64'sd16384) >>> 15;
    product = longint'($signed(x)) * factor + 64'sd8192;
    y       = product >>> 14;
    if (y > 32767) begin
      y = 32767;
    end
    if (y < -32768) begin
      y = -32768;
    end
    return 16'(y);
  endfunction

  function automatic void check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge, because the simulator runs
  // nonblocking assignments of initial blocks as blocking ones.

  bit          long_ramps = 0;
  int          bridge_reads = 0;
  int          bridge_waits = 0;
  logic [31:0] bridge_expect;
  bit          bridge_busy = 0;
  bit          bridge_is_write;
  int          bridge_start;

  task automatic drive_entry(input int density, input bit edges, input int carrier);
    element_t    e;
    logic [15:0] gain;
    logic [1:0]  mode;
    int          c;
    int          position;
    bit          up;
    logic [15:0] r;

    if (($urandom % 100) >= density) begin
      entry_valid = 1'b0;
      entry_new   = 1'b0;
      return;
    end

    c = (carrier < 0) ? int'($urandom % 8) : carrier;
    e = '0;
    e.valid           = 1'b1;
    e.carrier         = 3'(c);
    e.kind_new        = ($urandom % 8) != 0;
    e.restart         = !long_ramps && (($urandom % 50) == 0);
    gain              = 16'(edges ? (($urandom % 2) != 0 ? 16'hFFFF : 16'($urandom)) : 16'($urandom));
    mode              = 2'd0;
    if (e.kind_new) begin
      e.i               = edges ? 16'(($urandom % 2) != 0 ? 16'h8000 : 16'h7FFF) : 16'($urandom);
      e.q               = 16'($urandom);
      e.ratio           = 1'($urandom);
      e.coef_block      = 3'($urandom);
      e.history_context = 1'($urandom);
      e.new_profile     = ($urandom % 6) == 0;
      e.prime           = e.new_profile && 1'($urandom);
      e.symbol_start    = 1'($urandom);
      if (long_ramps) begin
        e.new_profile = ($urandom % 400) == 0;
        e.prime       = 1'b0;
      end
      if (e.new_profile) begin
        mode = long_ramps ? ((c < 4) ? 2'd1 : 2'd2) : 2'($urandom);
      end
    end else begin
      gain = '0;
    end

    // Model: a restart entry starts from position 0, down
    position = e.restart ? 0 : model_position[c];
    up       = e.restart ? 0 : model_up[c];
    if (e.kind_new) begin
      if (mode == 2'd1) up = 1;
      if (mode == 2'd2) up = 0;
      r = ramp_table[position][15:0];
      if (up && position == 255) clamped_high++;
      if (!up && position == 0) clamped_low++;
      model_position[c] = up ? ((position == 255) ? 255 : position + 1) : ((position == 0) ? 0 : position - 1);
      model_up[c]       = up;
    end else begin
      model_position[c] = position;
      model_up[c]       = up;
    end

    entry_valid        = 1'b1;
    entry_carrier      = e.carrier;
    entry_new          = e.kind_new;
    entry_i            = e.i;
    entry_q            = e.q;
    entry_ratio        = e.ratio;
    entry_coef_block   = e.coef_block;
    entry_context      = e.history_context;
    entry_prime        = e.prime;
    entry_new_profile  = e.new_profile;
    entry_symbol_start = e.symbol_start;
    entry_restart      = e.restart;
    entry_gain         = gain;
    entry_ramp_mode    = mode;

    if (e.kind_new) begin
      e.i = scale(e.i, gain, r);
      e.q = scale(e.q, gain, r);
    end
    expected.push_back(e);
    expected_cycle.push_back(cycle + LATENCY);
  endtask

  // Bridged accesses: a pulse, address and data held until the acknowledge
  task automatic drive_bridge(input bit allow_writes);
    if (bridge_busy) begin
      ramp_req = 1'b0;
      return;
    end
    if (($urandom % 10) != 0) begin
      ramp_req = 1'b0;
      return;
    end
    bridge_busy     = 1;
    bridge_start    = cycle;
    bridge_is_write = allow_writes && (($urandom % 3) == 0);
    ramp_req   = 1'b1;
    ramp_write = bridge_is_write;
    ramp_addr  = 8'($urandom);
    ramp_wdata = $urandom;
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    // Values seen here belong to the cycle that ends at this edge
    if (rst_n && gain_valid) begin
      element_t e;
      int       due;
      check(expected.size() > 0, "output without an entry");
      if (expected.size() > 0) begin
        e   = expected.pop_front();
        due = expected_cycle.pop_front();
        check(due == cycle, $sformatf("output in cycle %0d, expected %0d", cycle, due));
        check(gain_carrier == e.carrier, "carrier");
        check(gain_new == e.kind_new, "kind");
        check(gain_i == e.i, $sformatf("I %h expected %h (carrier %0d)", gain_i, e.i, e.carrier));
        check(gain_q == e.q, $sformatf("Q %h expected %h", gain_q, e.q));
        check(gain_ratio == e.ratio, "ratio");
        check(gain_coef_block == e.coef_block, "coef block");
        check(gain_context == e.history_context, "context");
        check(gain_prime == e.prime, "prime");
        check(gain_new_profile == e.new_profile, "new profile");
        check(gain_symbol_start == e.symbol_start, "symbol start");
        check(gain_restart == e.restart, "restart");
        if (e.kind_new && (e.i == 16'h7FFF || e.i == 16'h8000)) begin
          saturated++;
        end
        checked++;
      end
    end

    if (rst_n && ramp_ack) begin
      check(bridge_busy, "acknowledge without a request");
      if (bridge_busy) begin
        if (!bridge_is_write) begin
          check(ramp_rdata == ramp_table[ramp_addr], $sformatf("bridged read %0d: %h expected %h", ramp_addr, ramp_rdata, ramp_table[ramp_addr]));
          bridge_reads++;
        end else begin
          ramp_table[ramp_addr] = ramp_wdata;
        end
        if (cycle - bridge_start > 2) begin
          bridge_waits++;
        end
        bridge_busy = 0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    for (int c = 0; c < 8; c++) begin
      model_position[c] = 0;
      model_up[c]       = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Load the table through bridged writes, no entries
    for (int a = 0; a < 256; a++) begin
      logic [31:0] word;
      word = (a == 0) ? 32'h0000_0000 : (a == 255) ? 32'h0000_FFFF : {16'($urandom), 16'($urandom)};
      bridge_busy     = 1;
      bridge_is_write = 1;
      bridge_start    = cycle;
      ramp_req   = 1'b1;
      ramp_write = 1'b1;
      ramp_addr  = 8'(a);
      ramp_wdata = word;
      @(negedge clk);
      ramp_req = 1'b0;
      while (bridge_busy) @(negedge clk);
    end
    @(negedge clk);

    // Dense random entries against random bridged reads
    for (int n = 0; n < 20000; n++) begin
      drive_entry(70, (n % 7) == 0, -1);
      drive_bridge(0);
      @(negedge clk);
    end

    // Long ramps, so that the positions reach both ends
    long_ramps = 1;
    for (int n = 0; n < 30000; n++) begin
      drive_entry(95, 0, -1);
      drive_bridge(0);
      @(negedge clk);
    end

    long_ramps = 0;

    // The stream pattern of a running block: one entry per carrier per frame
    for (int frame = 0; frame < 200; frame++) begin
      for (int position = 0; position < 36; position++) begin
        if ((position >= 15) && ((position - 15) % 3 == 0)) begin
          drive_entry(100, 0, CARRIER_ORDER[(position - 15) / 3]);
        end else begin
          entry_valid = 1'b0;
          entry_new   = 1'b0;
        end
        drive_bridge(0);
        @(negedge clk);
      end
    end

    entry_valid = 1'b0;
    entry_new   = 1'b0;
    ramp_req    = 1'b0;
    repeat (20) @(negedge clk);

    check(expected.size() == 0, $sformatf("%0d entries never came out", expected.size()));
    check(bridge_reads > 100, "too few bridged reads");
    check(bridge_waits > 10, "no bridged read waited for the gain stage");
    check(saturated > 10, "saturation not reached");
    check(clamped_high > 0, "position 255 not reached");
    check(clamped_low > 0, "position 0 not held");

    $display("gain: %0d outputs, %0d bridged reads (%0d waited), %0d saturating inputs, %0d/%0d clamps",
             checked, bridge_reads, bridge_waits, saturated, clamped_high, clamped_low);
    if (errors == 0) begin
      $display("PASS tb_front_gain");
    end else begin
      $display("FAIL tb_front_gain: %0d errors", errors);
    end
    $finish;
  end

endmodule
