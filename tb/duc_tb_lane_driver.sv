// ----------------------------------------------------------------------------
// duc_tb_lane_driver.sv  -  lane clock and word stream of one lane
// ----------------------------------------------------------------------------

module duc_tb_lane_driver (
  output logic        lane_clk,
  output logic [31:0] lane_data,
  output logic        lane_ctrl
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WORDS = 32768;

  // --------------------------------------------------------------------------
  // Stream contents
  // --------------------------------------------------------------------------

  logic [35:0] words [MAX_WORDS];
  int          word_count       = 0;
  logic [35:0] overrides [longint];

  // --------------------------------------------------------------------------
  // Clock shape, in ps
  // --------------------------------------------------------------------------

  longint period_ps      = 10848;
  longint origin_ps      = 0;
  longint wander_step_ps = 0;
  longint wander_span_ps = 0;
  longint wander_start   = 0;
  bit     clock_on       = 1'b0;

  // Index of the last rising edge, and the rising edge that samples line 0
  longint cycle          = -1;
  longint stream_start   = -1;

  initial begin
    lane_clk  = 1'b0;
    lane_data = '0;
    lane_ctrl = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Set-up, called by the bench
  // --------------------------------------------------------------------------

  task automatic load(input string path, input int count);
    for (int i = 0; i < MAX_WORDS; i++) words[i] = '0;
    $readmemh(path, words);
    word_count = count;
  endtask

  // The shape alone, so that edge times can be read before the clock starts
  task automatic shape_clock(input longint period, input longint origin,
                             input longint step, input longint span,
                             input longint start);
    period_ps      = period;
    origin_ps      = origin;
    wander_step_ps = step;
    wander_span_ps = span;
    wander_start   = start;
  endtask

  task automatic start_clock(input longint period, input longint origin,
                             input longint step, input longint span,
                             input longint start);
    shape_clock(period, origin, step, span, start);
    clock_on = 1'b1;
  endtask

  task automatic start_stream(input longint first_edge);
    stream_start = first_edge;
  endtask

  task automatic stop_stream();
    stream_start = -1;
  endtask

  task automatic set_override(input longint index, input logic [35:0] word);
    overrides[index] = word;
  endtask

  // --------------------------------------------------------------------------
  // Edge times and words
  // --------------------------------------------------------------------------

  // Triangular phase wander between -span and +span, step ps per cycle
  function automatic longint wander(input longint k);
    longint length;
    longint u;
    if (wander_step_ps == 0 || wander_span_ps == 0) return 0;
    length = 4 * wander_span_ps / wander_step_ps;
    u = (k + wander_start) % length;
    if (u < length / 2) return -wander_span_ps + u * wander_step_ps;
    return wander_span_ps - (u - length / 2) * wander_step_ps;
  endfunction

  function automatic longint rise_ps(input longint k);
    return origin_ps + k * period_ps + wander(k);
  endfunction

  // Last rising edge at or before time t
  function automatic longint edge_before(input longint t);
    longint k;
    k = (t - origin_ps) / period_ps + 2;
    while (k > 0 && rise_ps(k) > t) k--;
    return k;
  endfunction

  function automatic logic [35:0] stream_word(input longint index);
    if (overrides.exists(index)) return overrides[index];
    if (word_count == 0) return '0;
    return words[index % word_count];
  endfunction

  function automatic logic [35:0] word_at_edge(input longint k);
    if (stream_start < 0 || k < stream_start) return '0;
    return stream_word(k - stream_start);
  endfunction

  function automatic longint now_ps();
    real now;
    // Inside a longer expression the simulator rounds $realtime to whole ns
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  task automatic wait_until_ps(input longint t);
    longint now;
    now = now_ps();
    if (t > now) #((t - now) / 1000.0);
  endtask

  // --------------------------------------------------------------------------
  // Clock and words, each word driven half a period before its edge
  // --------------------------------------------------------------------------

  initial begin
    logic [35:0] word;
    wait (clock_on);
    forever begin
      wait_until_ps(rise_ps(cycle + 1));
      lane_clk = 1'b1;
      cycle    = cycle + 1;
      wait_until_ps(rise_ps(cycle) + period_ps / 2);
      lane_clk  = 1'b0;
      word      = word_at_edge(cycle + 1);
      lane_data = word[31:0];
      lane_ctrl = word[32];
    end
  end

endmodule
