// ----------------------------------------------------------------------------
// tb_cordic.sv  -  CORDIC rotator against the exact iteration
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_cordic;

  localparam int VECTORS = 20000;
  localparam int LATENCY = 17;

  logic clk = 1'b0;

  always #0.452 clk = ~clk;

  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [17:0] in_angle;
  logic [19:0] out_x;
  logic [19:0] out_y;

  duc_cordic u_cordic (
    .clk      (clk),
    .in_i     (in_i),
    .in_q     (in_q),
    .in_angle (in_angle),
    .out_x    (out_x),
    .out_y    (out_y)
  );

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  function automatic void rotate(input int sample_i, input int sample_q, input int t,
                                 output int x_out, output int y_out);
    int arctangent[16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                           163, 81, 41, 20, 10, 5, 3, 1};
    int turns;
    int z;
    int x;
    int y;
    int x_next;
    int d;
    turns = (t + 32768) >>> 16;
    z     = t - turns * 65536;
    case (turns % 4)
      0: begin
        x = sample_i;
        y = sample_q;
      end
      1: begin
        x = -sample_q;
        y = sample_i;
      end
      2: begin
        x = -sample_i;
        y = -sample_q;
      end
      default: begin
        x = sample_q;
        y = -sample_i;
      end
    endcase
    x = 4 * x;
    y = 4 * y;
    for (int i = 0; i < 16; i++) begin
      d      = (z >= 0) ? 1 : -1;
      x_next = x - d * (y >>> i);
      y      = y + d * (x >>> i);
      x      = x_next;
      z      = z - d * arctangent[i];
    end
    x_out = x;
    y_out = y;
  endfunction

  // --------------------------------------------------------------------------
  // Vectors: quadrant edges and full scale first, then random
  // --------------------------------------------------------------------------

  int unsigned rng_state;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int pick_sample();
    int unsigned r;
    r = random_word();
    case (r % 6)
      0:       return 32767;
      1:       return -32768;
      2:       return -32767;
      default: return int'(signed'(r[31:16]));
    endcase
  endfunction

  int vec_i    [VECTORS];
  int vec_q    [VECTORS];
  int vec_t    [VECTORS];
  int expect_x [VECTORS];
  int expect_y [VECTORS];

  int edges[12] = '{0, 1, 32767, 32768, 65535, 98303, 98304, 163839, 163840,
                    229375, 229376, 262143};

  int errors = 0;

  initial begin
    if (!$value$plusargs("seed=%d", rng_state)) begin
      rng_state = 1;
    end
    rng_state = rng_state * 32'h9e37_79b9 + 32'h7f4a_7c15;

    for (int k = 0; k < VECTORS; k++) begin
      vec_i[k] = pick_sample();
      vec_q[k] = pick_sample();
      vec_t[k] = int'(random_word() % 262144);
      if (k < 12 * 16) begin
        vec_t[k] = edges[k % 12];
      end
      rotate(vec_i[k], vec_q[k], vec_t[k], expect_x[k], expect_y[k]);
    end

    for (int k = 0; k < VECTORS + LATENCY; k++) begin
      @(negedge clk);
      if (k < VECTORS) begin
        in_i     = 16'(vec_i[k]);
        in_q     = 16'(vec_q[k]);
        in_angle = 18'(vec_t[k]);
      end
      if (k >= LATENCY) begin
        if (int'(signed'(out_x)) != expect_x[k - LATENCY] || int'(signed'(out_y)) != expect_y[k - LATENCY]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR vector %0d: %0d %0d, expected %0d %0d", k - LATENCY,
                     signed'(out_x), signed'(out_y), expect_x[k - LATENCY], expect_y[k - LATENCY]);
          end
        end
      end
    end

    $display("checked %0d rotations", VECTORS);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
