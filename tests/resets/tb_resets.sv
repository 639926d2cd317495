// ----------------------------------------------------------------------------
// tb_resets.sv  -  minimum-length resets from a random start
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_resets;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_LATENCY     = 16'h000C;
  localparam logic [15:0] REG_MULTIFRAME  = 16'h0010;
  localparam logic [15:0] REG_ERROR       = 16'h0018;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h001C;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0020;
  localparam logic [15:0] REG_FIXED_DELAY = 16'h002C;
  localparam logic [15:0] REG_LANE_JOINED = 16'h0030;
  localparam logic [15:0] WINDOW_RAMP     = 16'h3000;

  localparam logic [31:0] BLOCK_ID     = 32'h4455_4301;
  localparam logic [31:0] CONTROL_ARM  = 32'h1;
  localparam logic [31:0] CONTROL_STOP = 32'h2;
  localparam logic [31:0] ERROR_ALL    = 32'h007F_FFFF;
  localparam logic [31:0] IRQ_ALL      = 32'h0000_0003;
  localparam logic [31:0] ENABLE_MASK  = 32'h037F_FFFF;

  // --------------------------------------------------------------------------
  // Clocks and minimum reset lengths, in ps
  // --------------------------------------------------------------------------

  // Core edges fall on multiples of 4 ps, hclk edges on 5 mod 8 and lane
  // edges on 1 mod 8, and every reset edge driven here on 2 mod 8, so that no
  // two of them ever meet in one time step.
  localparam longint CORE_PERIOD = 904;
  localparam longint CORE_ORIGIN = 1000;
  localparam longint HCLK_PERIOD = 4000;
  localparam longint HCLK_ORIGIN = 1237;
  localparam longint LANE_PERIOD = 12 * CORE_PERIOD;

  localparam longint CORE_RESET_PS  = 20000;
  localparam longint LANE_RESET_PS  = 4 * LANE_PERIOD;
  localparam int     HRESET_CYCLES  = 4;
  localparam longint LONG_RESET_PS  = 100000;

  // Multiframe of one unit
  localparam int MULTIFRAME_WORDS  = 192;
  localparam int MULTIFRAME_CYCLES = 2304;

  // AHB results
  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int HANG      = 2;
  localparam int ABANDONED = 3;

  localparam int RESPONSE_LIMIT = 80;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         core_clk     = 1'b0;
  logic         hclk         = 1'b0;
  logic         core_rst_n   = 1'b1;
  logic         hresetn      = 1'b1;
  logic [3:0]   lane_rst_n   = 4'b1111;
  logic         frame_strobe = 1'b0;
  logic [127:0] ant_data;
  logic         ant_valid;
  logic         ant_mark;
  logic         hsel         = 1'b0;
  logic [15:0]  haddr        = '0;
  logic [1:0]   htrans       = 2'b00;
  logic         hwrite       = 1'b0;
  logic [2:0]   hsize        = 3'd2;
  logic [31:0]  hwdata       = '0;
  logic         hready       = 1'b1;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [21:0]  scan_out;

  longint lane_origin [4];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        clk  = 1'b0;
    logic [31:0] data = '0;
    logic        ctrl = 1'b0;

    // Each word is driven at the falling edge before the edge that takes it
    initial begin
      logic [32:0] word;
      longint      k;
      #1;
      k = 0;
      forever begin
        #(lane_origin[n] + k * LANE_PERIOD - LANE_PERIOD / 2 - $time);
        clk  = 1'b0;
        word = lane_word(k);
        {ctrl, data} = word;
        #(lane_origin[n] + k * LANE_PERIOD - $time);
        clk = 1'b1;
        k++;
      end
    end
  end

  delavan_duc dut (
    .lane_clk0    (g_lane[0].clk),
    .lane_clk1    (g_lane[1].clk),
    .lane_clk2    (g_lane[2].clk),
    .lane_clk3    (g_lane[3].clk),
    .lane_rst_n0  (lane_rst_n[0]),
    .lane_rst_n1  (lane_rst_n[1]),
    .lane_rst_n2  (lane_rst_n[2]),
    .lane_rst_n3  (lane_rst_n[3]),
    .lane_data0   (g_lane[0].data),
    .lane_data1   (g_lane[1].data),
    .lane_data2   (g_lane[2].data),
    .lane_data3   (g_lane[3].data),
    .lane_ctrl0   (g_lane[0].ctrl),
    .lane_ctrl1   (g_lane[1].ctrl),
    .lane_ctrl2   (g_lane[2].ctrl),
    .lane_ctrl3   (g_lane[3].ctrl),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .frame_strobe (frame_strobe),
    .ant_data     (ant_data),
    .ant_valid    (ant_valid),
    .ant_mark     (ant_mark),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (22'd0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Lane words
  // --------------------------------------------------------------------------

  // No word carries a boundary, so the profiles keep their reset values and
  // the random contents of the profile macros are never applied.
  function automatic logic [32:0] lane_word(input longint k);
    if (k < 0) return '0;
    if (k % MULTIFRAME_WORDS == 0) return {1'b1, 8'hBC, 24'h0};
    if (k % 3 == 0) return {1'b1, 8'h3C, 24'h0};
    return '0;
  endfunction

  function automatic longint lane_edge(input int n, input longint k);
    return lane_origin[n] + k * LANE_PERIOD;
  endfunction

  // Index of the first lane edge after time t
  function automatic longint lane_edge_after(input int n, input longint t);
    if (t < lane_origin[n]) return 0;
    return (t - lane_origin[n]) / LANE_PERIOD + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  longint core_cycle = -1;

  initial begin
    #(CORE_ORIGIN);
    forever begin
      core_clk   = 1'b1;
      core_cycle = core_cycle + 1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(HCLK_ORIGIN);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  function automatic longint core_edge(input longint c);
    return CORE_ORIGIN + c * CORE_PERIOD;
  endfunction

  // Next time at or after t that no clock edge can share
  function automatic longint free_time(input longint t);
    return t + ((2 - (t % 8)) + 8) % 8;
  endfunction

  task automatic wait_until(input longint t);
    if (t > $time) #(t - $time);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Failures and case lines
  // --------------------------------------------------------------------------

  int failures      = 0;
  int case_failures = 0;
  int cases_passed  = 0;
  int cases_failed  = 0;

  function automatic void fail(input string text);
    failures++;
    case_failures++;
    if (failures <= 60) $display("  FAIL %0.3f ns: %s", $realtime / 1000.0, text);
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic void case_line(input string name, input string note);
    if (case_failures == 0) cases_passed++;
    else cases_failed++;
    $display("case %s %s %s", padded(name, 58), (case_failures == 0) ? "PASS" : "FAIL", note);
    case_failures = 0;
  endfunction

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  // hready follows hreadyout, taken at the falling edge like every input
  always @(negedge hclk) hready = hreadyout;

  // Checks during hresetn, from the first edge that samples it low
  bit hresetn_sampled_low = 1'b0;

  always @(posedge hclk) hresetn_sampled_low = !hresetn;

  always @(negedge hclk) begin
    if (hresetn_sampled_low && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("in hresetn: hreadyout %b hresp %b", hreadyout, hresp));
  end

  // One transfer, with its address phase driven at the next falling edge of
  // hclk, or at the current one with at_once set. It returns just after the
  // rising edge that completes it.
  task automatic ahb(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata, output int result, input bit at_once = 1'b0);
    int          waits;
    logic        ready;
    logic        response;
    logic [31:0] data;

    if (!at_once) @(negedge hclk);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'd2;
    rdata  = '0;
    @(posedge hclk);
    if (!hresetn) begin
      hsel   = 1'b0;
      htrans = 2'b00;
      result = ABANDONED;
      return;
    end

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    waits  = 0;
    forever begin
      ready    = hreadyout;
      response = hresp;
      data     = hrdata;
      @(posedge hclk);
      if (!hresetn) begin
        result = ABANDONED;
        return;
      end
      if ($isunknown({ready, response})) begin
        fail($sformatf("hreadyout %b hresp %b unknown at %04h", ready, response, addr));
        result = HANG;
        return;
      end
      if (ready) begin
        result = response ? ERROR : OKAY;
        rdata  = data;
        return;
      end
      waits++;
      if (waits > RESPONSE_LIMIT) begin
        fail($sformatf("no response from %04h after %0d cycles", addr, waits));
        result = HANG;
        return;
      end
      @(negedge hclk);
    end
  endtask

  function automatic string result_name(input int result);
    case (result)
      OKAY:    return "OKAY";
      ERROR:   return "ERROR";
      HANG:    return "hang";
      default: return "abandoned";
    endcase
  endfunction

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int result;
    ahb(addr, 1'b0, '0, data, result);
    if (result != OKAY) fail($sformatf("read of %04h ended %s", addr, result_name(result)));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int          result;
    ahb(addr, 1'b1, data, unused, result);
    if (result != OKAY) fail($sformatf("write of %08h to %04h ended %s", data, addr,
                                       result_name(result)));
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, addr, data,
                     expected, mask));
  endtask

  // --------------------------------------------------------------------------
  // Frame strobe and output monitor
  // --------------------------------------------------------------------------

  longint strobe_cycle = -1;

  always @(negedge core_clk) frame_strobe = (strobe_cycle >= 0 && core_cycle + 1 == strobe_cycle);

  // The monitor samples at the falling edge, so a value belongs to the cycle
  // of the last rising edge.
  bit         known        = 1'b0;
  bit         quiet        = 1'b0;
  bit         pattern_on   = 1'b0;
  longint     first_valid  = -1;
  longint     first_mark   = -1;
  logic [8:0] valid_history = '0;

  always @(negedge core_clk) begin
    if (known && $isunknown({ant_valid, ant_mark}))
      fail($sformatf("cycle %0d: ant_valid %b ant_mark %b unknown", core_cycle, ant_valid, ant_mark));
    if (known && !ant_valid && (ant_mark || ant_data != '0))
      fail($sformatf("cycle %0d: ant_mark %b data %032h without ant_valid", core_cycle, ant_mark,
                     ant_data));
    if (quiet && ant_valid) fail($sformatf("cycle %0d: ant_valid while stopped", core_cycle));

    if (pattern_on && strobe_cycle >= 0 && core_cycle > strobe_cycle) begin
      if (first_valid < 0 && ant_valid) first_valid = core_cycle;
      if (first_valid >= 0 && core_cycle >= first_valid + 9 && ant_valid !== valid_history[8])
        fail($sformatf("cycle %0d: ant_valid %b breaks the 9-cycle pattern", core_cycle, ant_valid));
      if (ant_valid && ant_mark) begin
        if (first_mark < 0) first_mark = core_cycle;
        else if ((core_cycle - first_mark) % MULTIFRAME_CYCLES != 0)
          fail($sformatf("cycle %0d: mark off the multiframe of the mark at %0d", core_cycle,
                         first_mark));
      end
    end
    valid_history = {valid_history[7:0], ant_valid};
    if (pattern_on && first_valid >= 0 && core_cycle == first_valid + 8 &&
        valid_history != 9'b1_1000_0000)
      fail($sformatf("valid pattern %09b from cycle %0d, not two adjacent in nine", valid_history,
                     first_valid));
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  longint lane_release [4] = '{0, 0, 0, 0};

  task automatic pulse_core(input longint length);
    longint start;
    start = $time;
    pattern_on = 1'b0;
    core_rst_n = 1'b0;
    wait_core_cycles(1);
    known = 1'b1;
    #(length - ($time - start));
    core_rst_n = 1'b1;
    quiet = 1'b1;
  endtask

  task automatic pulse_lane(input int n, input longint length);
    lane_rst_n[n] = 1'b0;
    #(length);
    lane_rst_n[n] = 1'b1;
    lane_release[n] = $time;
  endtask

  // hresetn is driven at falling edges and sampled low by exactly cycles
  // rising edges.
  task automatic pulse_hresetn(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Bit 0 is the core, bit 1 hclk and bits 5:2 the lanes. The domains in
  // which are pulsed, those in minimum at their minimum lengths.
  task automatic pulse_resets(input bit [5:0] which, input bit [5:0] minimum);
    wait_until(free_time($time + 1000));
    fork
      if (which[0]) pulse_core(minimum[0] ? CORE_RESET_PS : LONG_RESET_PS);
      if (which[1]) pulse_hresetn(minimum[1] ? HRESET_CYCLES : int'(LONG_RESET_PS / HCLK_PERIOD));
      if (which[2]) pulse_lane(0, minimum[2] ? LANE_RESET_PS : LONG_RESET_PS);
      if (which[3]) pulse_lane(1, minimum[3] ? LANE_RESET_PS : LONG_RESET_PS);
      if (which[4]) pulse_lane(2, minimum[4] ? LANE_RESET_PS : LONG_RESET_PS);
      if (which[5]) pulse_lane(3, minimum[5] ? LANE_RESET_PS : LONG_RESET_PS);
    join
  endtask

  task automatic pulse_one(input int domain);
    wait_until(free_time($time + 1000));
    case (domain)
      0:       pulse_core(CORE_RESET_PS);
      1:       pulse_hresetn(HRESET_CYCLES);
      default: pulse_lane(domain - 2, LANE_RESET_PS);
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Checks that the block works
  // --------------------------------------------------------------------------

  int fixed_delay   = 100;
  int latency_value = 0;

  // Every synchronizer has settled 40 hclk cycles after the resets, so the
  // first read must already end with OKAY.
  task automatic check_registers(input string what);
    logic [31:0] data;
    logic [31:0] value;
    repeat (40) @(posedge hclk);
    check_read(REG_ID, BLOCK_ID, '1, {what, ": ID"});
    reg_read(REG_FIXED_DELAY, data);
    fixed_delay = int'(data[15:0]);
    if (data[31:16] != 0 || fixed_delay < 40 || fixed_delay > 4000)
      fail($sformatf("%s: FIXED_DELAY reads %08h", what, data));

    value = $urandom & 32'hFFFF;
    reg_write(REG_LATENCY, value);
    check_read(REG_LATENCY, value, '1, {what, ": LATENCY"});
    latency_value = int'(value);
    value = $urandom & 32'h1FFF;
    reg_write(REG_MULTIFRAME, value);
    check_read(REG_MULTIFRAME, value, '1, {what, ": MULTIFRAME"});
    value = $urandom & ENABLE_MASK;
    reg_write(REG_IRQ_ENABLE, value);
    check_read(REG_IRQ_ENABLE, value, '1, {what, ": IRQ_ENABLE"});

    reg_write(REG_MULTIFRAME, 32'd1);
    reg_write(REG_IRQ_ENABLE, 32'd0);
  endtask

  // Lane n's marker at edge k is written if the writer is out of reset
  // there, which it is from the third edge after the release, behind the two
  // synchronizer stages.
  function automatic bit marker_taken(input int n, input longint k);
    return k >= lane_edge_after(n, lane_release[n]) + 2;
  endfunction

  // Release at a strobe chosen so that every reader reads its marker about
  // 20 words after it was written, then the latency, the output pattern, the
  // joined lanes and the error flags.
  task automatic check_release(input string what, input bit keep_running);
    longint      m;
    longint      read_time;
    longint      read_cycle;
    longint      strobe;
    int          latency;
    int          delay;

    latency = fixed_delay + 20 + int'($urandom_range(0, 300));
    delay   = latency - fixed_delay;
    for (m = lane_edge_after(0, $time) / MULTIFRAME_WORDS; ; m++) begin
      bit usable;
      usable    = 1'b1;
      read_time = 0;
      for (int n = 0; n < 4; n++) begin
        longint t;
        t = lane_edge(n, m * MULTIFRAME_WORDS);
        if (!marker_taken(n, m * MULTIFRAME_WORDS)) usable = 1'b0;
        if (t > read_time) read_time = t;
      end
      read_time  = read_time + 20 * LANE_PERIOD;
      read_cycle = (read_time - CORE_ORIGIN + CORE_PERIOD - 1) / CORE_PERIOD;
      strobe     = read_cycle - delay - 3;
      if (usable && core_edge(strobe) > $time + 300000) break;
    end

    reg_write(REG_LATENCY, latency);
    latency_value = latency;
    reg_write(REG_ERROR, ERROR_ALL);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    check_read(REG_STATUS, 32'h0, 32'h3, {what, ": STATUS before ARM"});
    first_valid  = -1;
    first_mark   = -1;
    strobe_cycle = strobe;
    reg_write(REG_CONTROL, CONTROL_ARM);
    if (core_cycle >= strobe - 4)
      fail($sformatf("%s: ARM done in cycle %0d, too late for the strobe in %0d", what,
                     core_cycle, strobe));
    wait_until(core_edge(strobe - 2));
    quiet      = 1'b0;
    pattern_on = 1'b1;

    wait_until(core_edge(strobe + latency + 400));
    if (first_mark != strobe + latency)
      fail($sformatf("%s: strobe in cycle %0d, LATENCY %0d, first mark in cycle %0d", what,
                     strobe, latency, first_mark));
    if (first_valid < 0) fail($sformatf("%s: no ant_valid after the release", what));

    check_read(REG_STATUS, 32'hF1, 32'hF3, {what, ": STATUS after the release"});
    check_read(REG_LANE_JOINED, 32'hF, '1, {what, ": LANE_JOINED"});
    check_read(REG_ERROR, 32'h0, '1, {what, ": ERROR after the release"});
    check_read(REG_IRQ_STATUS, 32'h2, '1, {what, ": IRQ_STATUS after the release"});

    if (!keep_running) stop_block(what);
  endtask

  task automatic stop_block(input string what);
    pattern_on = 1'b0;
    reg_write(REG_CONTROL, CONTROL_STOP);
    strobe_cycle = -1;
    wait_core_cycles(4);
    quiet = 1'b1;
    check_read(REG_STATUS, 32'h0, 32'h3, {what, ": STATUS after STOP"});
  endtask

  // --------------------------------------------------------------------------
  // Case 1: resets from a random start
  // --------------------------------------------------------------------------

  task automatic case_random_start();
    string names [6] = '{"core_rst_n", "hresetn", "lane_rst_n0", "lane_rst_n1",
                         "lane_rst_n2", "lane_rst_n3"};

    pulse_resets(6'b111111, 6'b111111);
    check_registers("all resets");
    check_release("all resets", 1'b0);
    case_line("1  all resets together, minimum lengths", $sformatf("LATENCY %0d", latency_value));

    // With a redraw each domain starts from a new random state, the others
    // are brought up first by long resets, and then the domain's own reset
    // comes alone. Without one, each reset comes alone on the working block.
    for (int domain = 0; domain < 6; domain++) begin
`ifdef REDRAW_STATE
      `REDRAW_STATE;
      known      = 1'b0;
      quiet      = 1'b0;
      pattern_on = 1'b0;
      pulse_resets(~(6'b1 << domain), 6'b000000);
      wait_until($time + 50000);
`endif
      pulse_one(domain);
      check_registers(names[domain]);
      check_release(names[domain], 1'b0);
      case_line($sformatf("1  %s alone, minimum length", names[domain]),
                $sformatf("LATENCY %0d", latency_value));
    end
  endtask

  // --------------------------------------------------------------------------
  // Case 2: core_rst_n in each core cycle of a bridged access
  // --------------------------------------------------------------------------

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ  = 1;
  localparam int KIND_RAMP  = 2;

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_WRITE: return "register write";
      KIND_READ:  return "register read";
      default:    return "ramp-table write";
    endcase
  endfunction

  // LATENCY write, ID read or ramp-table write of one step
  task automatic access(input int kind, input logic [7:0] step, input logic [31:0] value,
                        output logic [31:0] data, output int result, input bit at_once);
    case (kind)
      KIND_WRITE: ahb(REG_LATENCY, 1'b1, value, data, result, at_once);
      KIND_READ:  ahb(REG_ID, 1'b0, '0, data, result, at_once);
      default:    ahb(WINDOW_RAMP + 16'(step) * 4, 1'b1, value, data, result, at_once);
    endcase
  endtask

  // Rising edge of the address phase to completion of an undisturbed
  // access, in ps
  task automatic access_span(input int kind, output longint span);
    logic [31:0] data;
    int          result;
    longint      start;
    @(negedge hclk);
    start = $time + HCLK_PERIOD / 2;
    access(kind, 8'd200, 32'h1234, data, result, 1'b1);
    span = $time - start;
    if (result != OKAY)
      fail($sformatf("undisturbed %s ended %s", kind_name(kind), result_name(result)));
    if (kind == KIND_WRITE) latency_value = 32'h1234;
  endtask

  // The ramp table has no reset. A cut write reaches its own step or none,
  // and never a neighbour.
  task automatic read_ramp(input logic [7:0] step, output logic [31:0] words [3]);
    for (int d = 0; d < 3; d++) reg_read(WINDOW_RAMP + 16'(step + d - 1) * 4, words[d]);
  endtask

  task automatic check_ramp(input string what, input logic [7:0] step,
                            input logic [31:0] earlier [3], input logic [31:0] value,
                            input bit performed);
    logic [31:0] later [3];
    read_ramp(step, later);
    if (later[0] !== earlier[0] || later[2] !== earlier[2])
      fail($sformatf("%s: ramp steps %0d and %0d changed from %08h %08h to %08h %08h", what,
                     step - 1, step + 1, earlier[0], earlier[2], later[0], later[2]));
    if (later[1] !== value && (performed || later[1] !== earlier[1]))
      fail($sformatf("%s: ramp step %0d reads %08h, written %08h over %08h%s", what, step,
                     later[1], value, earlier[1], performed ? " with OKAY" : ""));
  endtask

  task automatic case_core_reset(input int kind);
    longint span;
    int     points;
    int     outcome [4] = '{0, 0, 0, 0};
    int     refused = 0;

    access_span(kind, span);
    points = int'(span / CORE_PERIOD) + 4;

    for (int j = -2; j < points - 2; j++) begin
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] ramp_before [3];
      logic [7:0]  step;
      int          result;
      int          result_after;
      longint      offset;
      longint      h1;
      longint      done;
      bit          probe;
      string       what;

      what   = $sformatf("core reset in %s, cycle %0d", kind_name(kind), j);
      probe  = (j % 2 != 0);
      value  = $urandom;
      step   = 8'($urandom_range(2, 253));
      offset = longint'(j) * CORE_PERIOD + longint'($urandom_range(50, CORE_PERIOD - 50));
      if (kind == KIND_RAMP) read_ramp(step, ramp_before);

      @(negedge hclk);
      fork
        begin
          access(kind, step, value, data, result, 1'b1);
          done = $time;
        end
        begin
          wait_until(free_time($time + HCLK_PERIOD / 2 + offset));
          pulse_core(CORE_RESET_PS);
          repeat (2) @(posedge core_clk);
          @(posedge hclk);
          h1 = $time;
        end
      join
      outcome[result]++;

      if (result == HANG) fail({what, ": the access hangs"});
      if (kind == KIND_READ && result == OKAY && data !== BLOCK_ID)
        fail($sformatf("%s: ID read OKAY with %08h", what, data));
      if (kind == KIND_READ && result == ERROR && data !== '0)
        fail($sformatf("%s: ID read ERROR with %08h", what, data));
      if (done > h1) fail({what, ": the access still open after the synchronizers"});

      // h2 is the edge that brings the synchronized core reset to hclk, so an
      // address phase there is refused and one at the next edge is taken.
      if (probe) begin
        @(negedge hclk);
        ahb(REG_LATENCY, 1'b0, '0, data, result_after, 1'b1);
        if (result_after != ERROR)
          fail($sformatf("%s: access at the synchronizer edge ended %s, not ERROR", what,
                         result_name(result_after)));
        else refused++;
        ahb(REG_LATENCY, 1'b0, '0, data, result_after);
      end else begin
        @(posedge hclk);
        @(negedge hclk);
        ahb(REG_LATENCY, 1'b0, '0, data, result_after, 1'b1);
      end
      if (result_after != OKAY)
        fail($sformatf("%s, access %s: first access after the synchronizers ended %s", what,
                       result_name(result), result_name(result_after)));
      else if (data !== 32'h0)
        fail($sformatf("%s: LATENCY reads %08h after the reset, not 0", what, data));

      if (kind == KIND_RAMP) check_ramp(what, step, ramp_before, value, result == OKAY);
      value = $urandom & 32'hFFFF;
      reg_write(REG_LATENCY, value);
      check_read(REG_LATENCY, value, '1, {what, ": LATENCY written after"});
      check_read(REG_ID, BLOCK_ID, '1, {what, ": ID"});
    end

    case_line($sformatf("2  core_rst_n in each core cycle of a %s", kind_name(kind)),
              $sformatf("%0d points: %0d OKAY, %0d ERROR, %0d refused at h2", points,
                        outcome[OKAY], outcome[ERROR], refused));
  endtask

  // --------------------------------------------------------------------------
  // Case 3: hresetn in each hclk cycle of a bridged access
  // --------------------------------------------------------------------------

  task automatic case_hresetn(input int kind, input logic [31:0] enable);
    longint span;
    int     points;
    int     outcome [4] = '{0, 0, 0, 0};

    access_span(kind, span);
    points = int'(span / HCLK_PERIOD) + 2;

    for (int i = 0; i < points; i++) begin
      logic [31:0] data;
      logic [31:0] data_after;
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] ramp_before [3];
      logic [7:0]  step;
      int          result;
      int          result_after;
      string       what;

      what      = $sformatf("hresetn in %s, cycle %0d", kind_name(kind), i);
      step      = 8'($urandom_range(2, 253));
      old_value = latency_value;
      value     = (kind == KIND_WRITE) ? ($urandom & 32'hFFFF) : $urandom;
      if (value == old_value) value ^= 32'h1;
      if (kind == KIND_RAMP) begin
        read_ramp(step, ramp_before);
        old_value = ramp_before[1];
      end

      @(negedge hclk);
      fork
        access(kind, step, value, data, result, 1'b1);
        begin
          repeat (i) @(negedge hclk);
          hresetn = 1'b0;
          repeat (HRESET_CYCLES) @(posedge hclk);
          @(negedge hclk);
          hresetn = 1'b1;
          case (kind)
            KIND_WRITE: ahb(REG_LATENCY, 1'b0, '0, data_after, result_after, 1'b1);
            KIND_READ:  ahb(REG_ID, 1'b0, '0, data_after, result_after, 1'b1);
            default:    ahb(WINDOW_RAMP + 16'(step) * 4, 1'b0, '0, data_after, result_after, 1'b1);
          endcase
        end
      join
      outcome[result]++;

      if (result == HANG) fail({what, ": the access hangs"});
      if (kind == KIND_READ && result == OKAY && data !== BLOCK_ID)
        fail($sformatf("%s: ID read OKAY with %08h", what, data));
      if (kind == KIND_READ && result == ERROR && data !== '0)
        fail($sformatf("%s: ID read ERROR with %08h", what, data));

      if (result_after != OKAY)
        fail($sformatf("%s: access in the first cycle after it ended %s", what,
                       result_name(result_after)));
      else if (kind == KIND_READ && data_after !== BLOCK_ID)
        fail($sformatf("%s: ID reads %08h in the first cycle after it", what, data_after));
      else if (kind != KIND_READ && data_after !== value &&
               !(result != OKAY && data_after === old_value))
        fail($sformatf("%s: reads %08h in the first cycle after it, written %08h over %08h, %s",
                       what, data_after, value, old_value, result_name(result)));

      if (kind == KIND_RAMP) check_ramp(what, step, ramp_before, data_after, 1'b1);
      value = $urandom & 32'hFFFF;
      reg_write(REG_LATENCY, value);
      check_read(REG_LATENCY, value, '1, {what, ": LATENCY written after"});
      latency_value = value;
    end

    check_read(REG_IRQ_ENABLE, enable, '1, "hresetn: IRQ_ENABLE kept");
    check_read(REG_MULTIFRAME, 32'h1, '1, "hresetn: MULTIFRAME kept");
    check_read(REG_STATUS, 32'hF1, 32'hF3, "hresetn: STATUS, still running");
    check_read(REG_LANE_JOINED, 32'hF, '1, "hresetn: LANE_JOINED");
    check_read(REG_ERROR, 32'h0, '1, "hresetn: ERROR");

    case_line($sformatf("3  hresetn in each hclk cycle of a %s", kind_name(kind)),
              $sformatf("%0d points: %0d OKAY, %0d ERROR, %0d abandoned", points,
                        outcome[OKAY], outcome[ERROR], outcome[ABANDONED]));
  endtask

  // --------------------------------------------------------------------------
  // Case 4: lane_rst_nN around the lane's marker write
  // --------------------------------------------------------------------------

  localparam int LANE_FIRST = -8;
  localparam int LANE_LAST  = 2;

  task automatic case_lane_reset(input int n);
    int taken_count = 0;

    for (longint k = LANE_FIRST; k <= LANE_LAST; k++) begin
      logic [31:0] data;
      longint      marker;
      longint      start;
      bit          taken;

      // Reset around a marker well ahead
      marker = (lane_edge_after(n, $time + 60 * LANE_PERIOD) / MULTIFRAME_WORDS + 1) *
               MULTIFRAME_WORDS;
      start  = free_time(lane_edge(n, marker + k) + 500 + ($urandom % (LANE_PERIOD - 1000)));
      wait_until(start);
      pulse_lane(n, LANE_RESET_PS);
      taken = marker_taken(n, marker);
      taken_count += taken;

      wait_until(lane_edge(n, marker + 16));
      reg_read(REG_STATUS, data);
      if (data[4 + n] !== taken)
        fail($sformatf("lane %0d reset from edge %0d of the marker: LANE_READY %b, expected %b",
                       n, k, data[4 + n], taken));
      check_read(REG_ERROR, 32'h1 << n, '1, $sformatf("lane %0d reset %0d: ERROR.LANE_LOST", n, k));
      check_read(REG_LANE_JOINED, ~(32'h1 << n) & 32'hF, '1,
                 $sformatf("lane %0d reset %0d: LANE_JOINED", n, k));

      stop_block($sformatf("lane %0d reset %0d", n, k));
      check_release($sformatf("lane %0d reset %0d", n, k), 1'b1);
    end

    case_line($sformatf("4  lane_rst_n%0d around its marker write", n),
              $sformatf("%0d points, marker taken in %0d", LANE_LAST - LANE_FIRST + 1,
                        taken_count));
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int          seed;
    logic [31:0] enable;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Lane phases
    for (int n = 0; n < 4; n++)
      lane_origin[n] = 6001 + 8 * longint'($urandom_range(0, LANE_PERIOD / 8 - 1));
    $display("lane phases %0d %0d %0d %0d ps", lane_origin[0] % LANE_PERIOD,
             lane_origin[1] % LANE_PERIOD, lane_origin[2] % LANE_PERIOD,
             lane_origin[3] % LANE_PERIOD);

    case_random_start();

    for (int kind = 0; kind < 3; kind++) case_core_reset(kind);
    check_registers("after the core resets");
    check_release("after the core resets", 1'b1);
    case_line("2  release after the core resets", $sformatf("LATENCY %0d", latency_value));

    enable = $urandom & ENABLE_MASK & ~ERROR_ALL;
    reg_write(REG_IRQ_ENABLE, enable);
    for (int kind = 0; kind < 3; kind++) case_hresetn(kind, enable);

    for (int n = 0; n < 4; n++) case_lane_reset(n);

    $display("resets: %0d passed, %0d failed", cases_passed, cases_failed);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end
    $display("FAIL");
    $fatal(1, "%0d failures", failures);
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL");
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
