// ----------------------------------------------------------------------------
// tb_gating_nco.sv  -  gated NCO mixer against release 1.0
// ----------------------------------------------------------------------------

module tb_gating_nco;

  localparam int CARRIERS = 8;
  localparam int WARMUP   = 40;

  // --------------------------------------------------------------------------
  // Clock and stimulus
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  always #452 clk = ~clk;

  logic             rst_n;
  logic             in_valid;
  logic [1:0]       in_antenna;
  logic [1:0][15:0] in_i;
  logic [1:0][15:0] in_q;
  logic [1:0]       in_new_profile;
  logic             in_symbol_start;
  logic [1:0]       in_restart;
  logic             nco_load_valid;
  logic [2:0]       nco_load_carrier;
  logic [31:0]      nco_load_frequency;

  // --------------------------------------------------------------------------
  // Release 1.0 and gated mixers
  // --------------------------------------------------------------------------

  logic             old_valid;
  logic [1:0]       old_antenna;
  logic [1:0][19:0] old_x;
  logic [1:0][19:0] old_y;
  logic             old_symbol_start;
  logic             old_restart;

  logic             new_valid;
  logic [1:0]       new_antenna;
  logic [1:0][19:0] new_x;
  logic [1:0][19:0] new_y;
  logic             new_symbol_start;
  logic             new_restart;

  duc_nco_mixer_release10 u_old (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_antenna         (in_antenna),
    .in_i               (in_i),
    .in_q               (in_q),
    .in_new_profile     (in_new_profile),
    .in_symbol_start    (in_symbol_start),
    .in_restart         (in_restart),
    .nco_load_valid     (nco_load_valid),
    .nco_load_carrier   (nco_load_carrier),
    .nco_load_frequency (nco_load_frequency),
    .out_valid          (old_valid),
    .out_antenna        (old_antenna),
    .out_x              (old_x),
    .out_y              (old_y),
    .out_symbol_start   (old_symbol_start),
    .out_restart        (old_restart)
  );

  duc_nco_mixer u_new (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_antenna         (in_antenna),
    .in_i               (in_i),
    .in_q               (in_q),
    .in_new_profile     (in_new_profile),
    .in_symbol_start    (in_symbol_start),
    .in_restart         (in_restart),
    .nco_load_valid     (nco_load_valid),
    .nco_load_carrier   (nco_load_carrier),
    .nco_load_frequency (nco_load_frequency),
    .out_valid          (new_valid),
    .out_antenna        (new_antenna),
    .out_x              (new_x),
    .out_y              (new_y),
    .out_symbol_start   (new_symbol_start),
    .out_restart        (new_restart),
    .scan_en            (1'b0)
  );

  // --------------------------------------------------------------------------
  // Loads of each gated group
  // --------------------------------------------------------------------------

  longint pending_loads   [CARRIERS];
  longint frequency_loads [CARRIERS];
  longint phase_loads     [CARRIERS / 2];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier_count
    always @(posedge u_new.g_pending[c].pending_clk) begin
      if (rst_n) begin
        pending_loads[c]++;
      end
    end

    always @(posedge u_new.g_frequency[c].frequency_clk) begin
      if (rst_n) begin
        frequency_loads[c]++;
      end
    end
  end

  for (genvar n = 0; n < CARRIERS / 2; n++) begin : g_antenna_count
    always @(posedge u_new.g_phase[n].phase_clk) begin
      if (rst_n) begin
        phase_loads[n]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  longint cycle;
  longint reset_cycles;

  `define COMPARE(NAME, OLD, NEW) \
    if ((OLD) !== (NEW)) begin \
      $display("MISMATCH cycle %0d %s release10=%h gated=%h", cycle, NAME, OLD, NEW); \
      $fatal(1, "gated NCO mixer differs from release 1.0"); \
    end

  task automatic compare();
    `COMPARE("out_valid", old_valid, new_valid)
    `COMPARE("out_antenna", old_antenna, new_antenna)
    `COMPARE("out_x[0]", old_x[0], new_x[0])
    `COMPARE("out_x[1]", old_x[1], new_x[1])
    `COMPARE("out_y[0]", old_y[0], new_y[0])
    `COMPARE("out_y[1]", old_y[1], new_y[1])
    `COMPARE("out_symbol_start", old_symbol_start, new_symbol_start)
    `COMPARE("out_restart", old_restart, new_restart)
    for (int c = 0; c < CARRIERS; c++) begin
      `COMPARE($sformatf("pending[%0d]", c), u_old.pending[c], u_new.pending[c])
      `COMPARE($sformatf("frequency[%0d]", c), u_old.frequency[c], u_new.frequency[c])
      `COMPARE($sformatf("phase[%0d]", c), u_old.phase[c], u_new.phase[c])
    end
  endtask

  // --------------------------------------------------------------------------
  // Random inputs
  // --------------------------------------------------------------------------

  // Reset pulses of 1 to 8 cycles start about once in 2,000 cycles
  int reset_left;

  task automatic drive();
    if (reset_left > 0) begin
      reset_left--;
    end else if ($urandom_range(1999) == 0) begin
      reset_left = 1 + $urandom_range(7);
    end
    rst_n              = (reset_left == 0);
    in_valid           = 1'($urandom);
    in_antenna         = 2'($urandom);
    in_i               = {16'($urandom), 16'($urandom)};
    in_q               = {16'($urandom), 16'($urandom)};
    in_new_profile     = 2'($urandom);
    in_symbol_start    = 1'($urandom);
    in_restart         = ($urandom_range(7) == 0) ? 2'($urandom) : 2'b00;
    nco_load_valid     = 1'($urandom);
    nco_load_carrier   = 3'($urandom);
    nco_load_frequency = $urandom;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  longint cycles;
  int     seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2000000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Reset long enough to flush the rotators, whose stages have no reset
    reset_left = WARMUP;
    drive();
    for (cycle = 0; cycle < WARMUP; cycle++) begin
      @(negedge clk);
      drive();
    end

    reset_cycles = 0;
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare();
      drive();
      if (!rst_n) begin
        reset_cycles++;
      end
    end

    $display("seed %0d: %0d cycles compared, %0d in reset", seed, cycles, reset_cycles);
    for (int c = 0; c < CARRIERS; c++) begin
      $display("loads carrier %0d: pending %0d, frequency %0d", c, pending_loads[c], frequency_loads[c]);
    end
    for (int n = 0; n < CARRIERS / 2; n++) begin
      $display("loads antenna %0d: phase %0d", n, phase_loads[n]);
    end
    $display("GATING PASS");
    $finish;
  end

endmodule
