// ----------------------------------------------------------------------------
// delavan_duc_tb.sv  -  self-checking top-level testbench
// ----------------------------------------------------------------------------

module delavan_duc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_LATENCY     = 16'h000C;
  localparam logic [15:0] REG_MULTIFRAME  = 16'h0010;
  localparam logic [15:0] REG_COMMIT      = 16'h0014;
  localparam logic [15:0] REG_ERROR       = 16'h0018;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h001C;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0020;
  localparam logic [15:0] REG_FILL        = 16'h0024;
  localparam logic [15:0] REG_REPRIME     = 16'h0028;
  localparam logic [15:0] REG_FIXED_DELAY = 16'h002C;
  localparam logic [15:0] REG_LANE_JOINED = 16'h0030;
  localparam logic [15:0] REG_FRAME       = 16'h0034;

  localparam logic [15:0] WINDOW_SHADOW   = 16'h1000;
  localparam logic [15:0] WINDOW_ACTIVE   = 16'h1400;
  localparam logic [15:0] WINDOW_COEF     = 16'h2000;
  localparam logic [15:0] WINDOW_RAMP     = 16'h3000;

  localparam logic [31:0] BLOCK_ID        = 32'h4455_4301;

  localparam logic [31:0] CONTROL_ARM     = 32'h1;
  localparam logic [31:0] CONTROL_STOP    = 32'h2;

  localparam int STATUS_RUNNING        = 0;
  localparam int STATUS_ARMED          = 1;
  localparam int STATUS_COMMIT_PENDING = 2;
  localparam int STATUS_ACTIVE_BANK    = 3;

  localparam int ERROR_LANE_LOST      = 0;
  localparam int ERROR_MARKER_MISSING = 4;
  localparam int ERROR_MARKER_PLACE   = 8;
  localparam int ERROR_OVERFLOW       = 12;
  localparam int ERROR_CONTROL        = 16;
  localparam int ERROR_STROBE         = 20;
  localparam int ERROR_LATENCY        = 21;
  localparam int ERROR_DROP           = 22;
  localparam int ERROR_SATURATION     = 23;

  localparam logic [31:0] SATURATION_BITS    = 32'hF << ERROR_SATURATION;
  localparam int          ENABLE_SATURATION  = 26;

  localparam int IRQ_SWAP    = 0;
  localparam int IRQ_RELEASE = 1;

  localparam logic [7:0] CODE_MARKER  = 8'hBC;
  localparam logic [7:0] CODE_CONTROL = 8'h3C;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         lane_clk0, lane_clk1, lane_clk2, lane_clk3;
  logic [3:0]   lane_rst_n;
  logic [31:0]  lane_data0, lane_data1, lane_data2, lane_data3;
  logic         lane_ctrl0, lane_ctrl1, lane_ctrl2, lane_ctrl3;
  logic         core_clk;
  logic         core_rst_n;
  logic         frame_strobe;
  logic [127:0] ant_data;
  logic         ant_valid;
  logic         ant_mark;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         scan_en;
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;

  // hready is taken at the falling edge. A plain assign from hreadyout left
  // the simulator deciding the slave's address phase on a stale hready. The
  // value is the same, because hreadyout changes only after a rising edge.
  initial hready = 1'b1;
  always @(negedge hclk) hready = hreadyout;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  delavan_duc dut (
    .lane_clk0    (lane_clk0),
    .lane_clk1    (lane_clk1),
    .lane_clk2    (lane_clk2),
    .lane_clk3    (lane_clk3),
    .lane_rst_n0  (lane_rst_n[0]),
    .lane_rst_n1  (lane_rst_n[1]),
    .lane_rst_n2  (lane_rst_n[2]),
    .lane_rst_n3  (lane_rst_n[3]),
    .lane_data0   (lane_data0),
    .lane_data1   (lane_data1),
    .lane_data2   (lane_data2),
    .lane_data3   (lane_data3),
    .lane_ctrl0   (lane_ctrl0),
    .lane_ctrl1   (lane_ctrl1),
    .lane_ctrl2   (lane_ctrl2),
    .lane_ctrl3   (lane_ctrl3),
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench parts
  // --------------------------------------------------------------------------

  longint core_cycle = -1;

  duc_tb_lane_driver u_lane0 (
    .lane_clk  (lane_clk0),
    .lane_data (lane_data0),
    .lane_ctrl (lane_ctrl0)
  );

  duc_tb_lane_driver u_lane1 (
    .lane_clk  (lane_clk1),
    .lane_data (lane_data1),
    .lane_ctrl (lane_ctrl1)
  );

  duc_tb_lane_driver u_lane2 (
    .lane_clk  (lane_clk2),
    .lane_data (lane_data2),
    .lane_ctrl (lane_ctrl2)
  );

  duc_tb_lane_driver u_lane3 (
    .lane_clk  (lane_clk3),
    .lane_data (lane_data3),
    .lane_ctrl (lane_ctrl3)
  );

  duc_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  duc_tb_output_monitor u_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ant_data   (ant_data),
    .ant_valid  (ant_valid),
    .ant_mark   (ant_mark),
    .cycle      (core_cycle)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string  test_name       = "workload";
  string  case_name       = "";
  real    period_ns       = 0.904;
  longint core_period_ps  = 904;
  longint lane_period_ps  = 10848;
  longint hclk_period_ps  = 4000;
  longint hclk_origin_ps  = 1237;
  longint core_origin_ps  = 2000;
  bit     core_hold       = 1'b0;
  bit     clocks_on       = 1'b0;
  int     failures        = 0;
  int     fixed_delay     = 0;

  // Case sizes
  logic [31:0] params [8];
  logic [47:0] setup_lines [2048];
  int     case_words        = 0;
  int     case_expected     = 0;
  int     case_units        = 1;
  int     case_setup_count  = 0;
  int     multiframe_frames = 64;
  int     multiframe_cycles = 2304;
  int     multiframe_words  = 192;

  // Lanes
  longint lane_stream_start [4] = '{-1, -1, -1, -1};
  longint lane_first_marker [4] = '{-1, -1, -1, -1};
  longint lane_reset_end    [4] = '{0, 0, 0, 0};
  bit     lane_joined_now   [4] = '{0, 0, 0, 0};

  // Release
  longint release_strobe       = -1;
  longint release_read_cycle   = -1;
  int     release_latency      = 0;
  longint release_marker_edge [4] = '{0, 0, 0, 0};
  int     fill_expected       [4] = '{0, 0, 0, 0};
  bit     running              = 1'b0;

  // Strobes
  longint strobe_next   = -1;
  longint strobe_period = 0;
  int     strobe_count  = 0;

  // Interrupt expectation
  bit     irq_checks_on  = 1'b0;
  bit     irq_must_be_low = 1'b1;

  // Saturation flags count from outputs in this cycle on
  longint saturation_since = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 60) $display("FAIL: %0.1f ns %s", $realtime, text);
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

  task automatic wait_cycles(input longint count);
    longint target;
    target = core_cycle + count;
    while (core_cycle < target) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (core_cycle < target) @(negedge core_clk);
  endtask

  function automatic longint cycle_time_ps(input longint c);
    return core_origin_ps + c * core_period_ps;
  endfunction

  // First core edge at or after time t
  function automatic longint cycle_at_or_after(input longint t);
    longint c;
    c = (t - core_origin_ps + core_period_ps - 1) / core_period_ps;
    return c;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    forever begin
      longint held_from;
      wait_until_ps(cycle_time_ps(core_cycle + 1));
      core_clk   = 1'b1;
      core_cycle = core_cycle + 1;
      wait_until_ps(cycle_time_ps(core_cycle) + core_period_ps / 2);
      core_clk = 1'b0;
      if (core_hold) begin
        held_from = now_ps();
        wait (!core_hold);
        core_origin_ps += ((now_ps() - held_from) / core_period_ps + 1) * core_period_ps;
      end
    end
  end

  initial begin
    longint k;
    hclk = 1'b0;
    k    = 0;
    wait (clocks_on);
    forever begin
      wait_until_ps(hclk_origin_ps + k * hclk_period_ps);
      hclk = 1'b1;
      wait_until_ps(hclk_origin_ps + k * hclk_period_ps + hclk_period_ps / 2);
      hclk = 1'b0;
      k++;
    end
  end

  // --------------------------------------------------------------------------
  // Frame strobe, driven at the falling edge before the edge that samples it
  // --------------------------------------------------------------------------

  initial frame_strobe = 1'b0;

  always @(negedge core_clk) begin
    if (strobe_next >= 0 && core_cycle >= strobe_next) begin
      strobe_count++;
      strobe_next = (strobe_period > 0) ? strobe_next + strobe_period : -1;
    end
    frame_strobe = (strobe_next >= 0 && core_cycle + 1 == strobe_next);
  end

  task automatic strobe_once(input longint at_cycle);
    strobe_period = 0;
    strobe_next   = at_cycle;
  endtask

  // --------------------------------------------------------------------------
  // Interrupt line
  // --------------------------------------------------------------------------

  always @(negedge hclk) begin
    if (irq_checks_on) begin
      if ($isunknown(irq)) fail("irq unknown");
      if (irq_must_be_low && irq !== 1'b0) fail("irq high with no enabled source");
    end
  end

  task automatic finish_run();
    int total;
    total = failures + u_ahb.failures + u_monitor.failures;
    $display("SUMMARY test %s: %0d bench, %0d AHB and %0d output failures, %0d strobes",
             test_name, failures, u_ahb.failures, u_monitor.failures, strobe_count);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Test sequences
  // --------------------------------------------------------------------------

  // A class, so that each task is built once rather than at every call
  class bench_tests;

    // ------------------------------------------------------------------------
    // AHB transfers, each called here only so that the simulator builds them once
    // ------------------------------------------------------------------------

    task ahb_burst(input int count, input bit start_now);
      u_ahb.run_burst(count, start_now);
    endtask

    task ahb_transfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                      input logic [2:0] size, output logic [31:0] rdata, output bit error,
                      output int waits, input bit start_now = 1'b0);
      u_ahb.burst_addr[0]  = addr;
      u_ahb.burst_write[0] = write;
      u_ahb.burst_wdata[0] = wdata;
      u_ahb.burst_size[0]  = size;
      u_ahb.burst_trans[0] = 2'b10;
      u_ahb.burst_error[0] = 1'b1;
      u_ahb.burst_rdata[0] = '0;
      u_ahb.burst_waits[0] = 0;
      ahb_burst(1, start_now);
      rdata = u_ahb.burst_rdata[0];
      error = u_ahb.burst_error[0];
      waits = u_ahb.burst_waits[0];
    endtask

    task ahb_read(input logic [15:0] addr, output logic [31:0] rdata, output bit error,
                  input bit start_now = 1'b0);
      int waits;
      ahb_transfer(addr, 1'b0, '0, 3'd2, rdata, error, waits, start_now);
    endtask

    task ahb_write(input logic [15:0] addr, input logic [31:0] wdata, output bit error,
                   input bit start_now = 1'b0);
      logic [31:0] rdata;
      int          waits;
      ahb_transfer(addr, 1'b1, wdata, 3'd2, rdata, error, waits, start_now);
    endtask

    // ------------------------------------------------------------------------
    // Lane access by number
    // ------------------------------------------------------------------------

    function longint lane_rise(input int n, input longint k);
      case (n)
        0: return u_lane0.rise_ps(k);
        1: return u_lane1.rise_ps(k);
        2: return u_lane2.rise_ps(k);
        default: return u_lane3.rise_ps(k);
      endcase
    endfunction

    function longint lane_edge_before(input int n, input longint t);
      case (n)
        0: return u_lane0.edge_before(t);
        1: return u_lane1.edge_before(t);
        2: return u_lane2.edge_before(t);
        default: return u_lane3.edge_before(t);
      endcase
    endfunction

    function longint lane_cycle(input int n);
      case (n)
        0: return u_lane0.cycle;
        1: return u_lane1.cycle;
        2: return u_lane2.cycle;
        default: return u_lane3.cycle;
      endcase
    endfunction

    // Word sampled at lane edge k
    function logic [35:0] lane_word(input int n, input longint k);
      case (n)
        0: return u_lane0.word_at_edge(k);
        1: return u_lane1.word_at_edge(k);
        2: return u_lane2.word_at_edge(k);
        default: return u_lane3.word_at_edge(k);
      endcase
    endfunction

    task lane_start(input int n, input longint k);
      case (n)
        0: u_lane0.start_stream(k);
        1: u_lane1.start_stream(k);
        2: u_lane2.start_stream(k);
        default: u_lane3.start_stream(k);
      endcase
      lane_stream_start[n] = k;
    endtask

    task lane_stop(input int n);
      case (n)
        0: u_lane0.stop_stream();
        1: u_lane1.stop_stream();
        2: u_lane2.stop_stream();
        default: u_lane3.stop_stream();
      endcase
      lane_stream_start[n] = -1;
    endtask

    task lane_override(input int n, input longint k, input logic [35:0] word);
      case (n)
        0: u_lane0.set_override(k - lane_stream_start[0], word);
        1: u_lane1.set_override(k - lane_stream_start[1], word);
        2: u_lane2.set_override(k - lane_stream_start[2], word);
        default: u_lane3.set_override(k - lane_stream_start[3], word);
      endcase
    endtask

    // First multiframe start at or after lane edge k
    function longint marker_edge_from(input int n, input longint k);
      longint offset;
      if (lane_stream_start[n] < 0) return -1;
      if (k <= lane_stream_start[n]) return lane_stream_start[n];
      offset = (k - lane_stream_start[n] + multiframe_words - 1) / multiframe_words;
      return lane_stream_start[n] + offset * multiframe_words;
    endfunction

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task reg_read(input logic [15:0] addr, output logic [31:0] data);
      bit error;
      ahb_read(addr, data, error);
      if (error) fail($sformatf("read of %04h ended with ERROR", addr));
    endtask

    task reg_write(input logic [15:0] addr, input logic [31:0] data);
      bit error;
      ahb_write(addr, data, error);
      if (error) fail($sformatf("write of %08h to %04h ended with ERROR", data, addr));
    endtask

    task check_read(input logic [15:0] addr, input logic [31:0] expected,
                    input logic [31:0] mask, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: %04h reads %08h, expected %08h (mask %08h)", what, addr, data,
                       expected, mask));
    endtask

    // Bridged access after a reset or a timeout: ERROR is allowed until the
    // bridge is idle again, but an OKAY must carry the right data.
    task read_until_okay(input logic [15:0] addr, input logic [31:0] expected,
                         input string what);
      logic [31:0] data;
      bit          error;
      int          tries;
      for (tries = 0; tries < 40; tries++) begin
        ahb_read(addr, data, error);
        if (!error) break;
        if (data !== '0) fail($sformatf("%s: ERROR read returned %08h, not zero", what, data));
      end
      if (error) fail($sformatf("%s: still ERROR after %0d reads", what, tries));
      else if (data !== expected)
        fail($sformatf("%s: %04h reads %08h, expected %08h", what, addr, data, expected));
    endtask

    task write_burst(input int first, input int count, input bit shadow_only);
      int used;
      used = 0;
      for (int i = first; i < first + count; i++) begin
        logic [15:0] addr;
        addr = setup_lines[i][47:32];
        if (shadow_only && !(addr >= WINDOW_SHADOW && addr < WINDOW_ACTIVE)) continue;
        u_ahb.burst_addr[used]  = addr;
        u_ahb.burst_write[used] = 1'b1;
        u_ahb.burst_wdata[used] = setup_lines[i][31:0];
        u_ahb.burst_size[used]  = 3'd2;
        u_ahb.burst_trans[used] = 2'b10;
        u_ahb.burst_error[used] = 1'b1;
        used++;
      end
      if (used == 0) return;
      ahb_burst(used, 1'b0);
      for (int i = 0; i < used; i++)
        if (u_ahb.burst_error[i])
          fail($sformatf("set-up write of %08h to %04h ended with ERROR", u_ahb.burst_wdata[i],
                         u_ahb.burst_addr[i]));
    endtask

    task write_setup(input bit shadow_only);
      for (int i = 0; i < case_setup_count; i += 32)
        write_burst(i, (case_setup_count - i < 32) ? case_setup_count - i : 32, shadow_only);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    function bit file_exists(input string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0) return 1'b0;
      $fclose(fd);
      return 1'b1;
    endfunction

    task load_case(input string name);
      string dir;
      dir = {"tests/cases/", name, "/"};
      case_name = name;
      foreach (params[i]) params[i] = '0;
      if (!file_exists({dir, "params.hex"}) || !file_exists({dir, "setup.hex"}) ||
          !file_exists({dir, "expected.hex"}) || !file_exists({dir, "lane0.hex"}) ||
          !file_exists({dir, "lane1.hex"}) || !file_exists({dir, "lane2.hex"}) ||
          !file_exists({dir, "lane3.hex"}) || !file_exists({dir, "saturation.hex"})) begin
        fail($sformatf("vector files of case %s are missing", name));
        finish_run();
      end
      $readmemh({dir, "params.hex"}, params);
      case_words       = params[0];
      case_expected    = params[1];
      case_units       = params[2];
      case_setup_count = params[3];
      if (case_words <= 0 || case_words > 32768 || case_expected <= 0 || case_expected > 4096 ||
          case_setup_count <= 0 || case_setup_count > 2048) begin
        fail($sformatf("case %s: sizes out of range in params.hex", name));
        finish_run();
      end
      for (int i = 0; i < 2048; i++) setup_lines[i] = '0;
      $readmemh({dir, "setup.hex"}, setup_lines);
      u_lane0.load({dir, "lane0.hex"}, case_words);
      u_lane1.load({dir, "lane1.hex"}, case_words);
      u_lane2.load({dir, "lane2.hex"}, case_words);
      u_lane3.load({dir, "lane3.hex"}, case_words);
      u_monitor.load({dir, "expected.hex"}, case_expected);
      u_monitor.load_saturation({dir, "saturation.hex"});
      if (u_monitor.saturation_count < case_expected)
        fail($sformatf("case %s: %0d saturation flags for %0d outputs", name,
                       u_monitor.saturation_count, case_expected));
      multiframe_frames = ((case_units == 0) ? 1 : case_units) * 64;
      multiframe_cycles = multiframe_frames * 36;
      multiframe_words  = multiframe_frames * 3;
      if (case_words % multiframe_words != 0)
        fail($sformatf("case %s: %0d words is not a whole number of multiframes", name, case_words));
      $display("CASE %s: %0d words per lane, %0d outputs, multiframe %0d frames, %0d set-up writes",
               name, case_words, case_expected, multiframe_frames, case_setup_count);
    endtask

    // ------------------------------------------------------------------------
    // Reset and start
    // ------------------------------------------------------------------------

    task power_up();
      core_rst_n = 1'b0;
      lane_rst_n = 4'b0000;
      hresetn    = 1'b0;
      u_ahb.checks_on = 1'b1;
      clocks_on  = 1'b1;
      #100;
      @(negedge hclk);
      hresetn = 1'b1;
      #3.1;
      lane_rst_n = 4'b1111;
      for (int n = 0; n < 4; n++) lane_reset_end[n] = lane_cycle(n);
      #7.3;
      core_rst_n = 1'b1;
      wait_cycles(10);
      irq_checks_on = 1'b1;
    endtask

    task read_fixed_delay();
      logic [31:0] data;
      reg_read(REG_FIXED_DELAY, data);
      fixed_delay = int'(data[15:0]);
      $display("FIXED_DELAY %0d", fixed_delay);
      if (data[31:16] != 0 || fixed_delay < 40 || fixed_delay > 4000)
        fail($sformatf("FIXED_DELAY reads %08h", data));
    endtask

    task commit_and_swap(input bit check_irq);
      logic [31:0] status;
      logic [31:0] status_after;
      int          tries;
      reg_read(REG_STATUS, status);
      reg_write(REG_COMMIT, 32'h1);
      check_read(REG_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h1 << STATUS_COMMIT_PENDING,
                 "commit pending");
      strobe_once(core_cycle + 60);
      wait_cycles(100);
      for (tries = 0; tries < 10; tries++) begin
        reg_read(REG_STATUS, status_after);
        if (!status_after[STATUS_COMMIT_PENDING]) break;
      end
      if (status_after[STATUS_COMMIT_PENDING]) fail("commit still pending after the strobe");
      if (status_after[STATUS_ACTIVE_BANK] == status[STATUS_ACTIVE_BANK])
        fail("active bank unchanged after the swap");
      if (check_irq) begin
        check_read(REG_IRQ_STATUS, 32'h1 << IRQ_SWAP, 32'h1 << IRQ_SWAP, "IRQ_STATUS.SWAP");
        reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_SWAP);
        check_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_SWAP, "IRQ_STATUS.SWAP cleared");
      end
    endtask

    // Profiles end in both banks, so a core reset may leave either active
    task setup_case();
      write_setup(1'b0);
      commit_and_swap(1'b1);
      write_setup(1'b1);
    endtask

    task start_lanes(input int offsets [4]);
      for (int n = 0; n < 4; n++) begin
        longint k;
        k = lane_cycle(n) + 8 + offsets[n];
        lane_start(n, k);
        lane_first_marker[n] = marker_edge_from(n, lane_reset_end[n] + 4);
      end
    endtask

    // Word offsets that bring the marker skew closest to the target
    function void choose_offsets(input real target_ns, output int offsets [4]);
      real best;
      best = 1.0e9;
      for (int code = 0; code < 625; code++) begin
        int     w [4];
        longint t [4];
        longint earliest;
        longint latest;
        real    skew;
        w[0] = code % 5;
        w[1] = (code / 5) % 5;
        w[2] = (code / 25) % 5;
        w[3] = (code / 125) % 5;
        for (int n = 0; n < 4; n++) t[n] = lane_rise(n, lane_cycle(n) + 8 + w[n]);
        earliest = t[0];
        latest   = t[0];
        for (int n = 1; n < 4; n++) begin
          if (t[n] < earliest) earliest = t[n];
          if (t[n] > latest) latest = t[n];
        end
        skew = (latest - earliest) / 1000.0;
        if (skew <= 37.0 && (skew > target_ns ? skew - target_ns : target_ns - skew) < best) begin
          best = (skew > target_ns ? skew - target_ns : target_ns - skew);
          offsets = w;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------------

    // Picks the strobe so that every reader reads its marker in the middle of
    // the buffer window, moved by shift words, and arms the block. With parity
    // 0 or 1, lane 0's marker must be written with that wrap bit.
    // A planned multiframe m (0 or more) is the only one tried.
    task arm_release(input int latency, input int shift_words, input int parity,
                     input int limit, input bit was_running, input bit [3:0] joining,
                     input int planned = -1);
      longint delay;
      longint marker [4];
      longint low;
      longint high;
      longint target;
      longint read_cycle;
      longint strobe;
      longint earliest;
      longint latest;
      int     m;
      bit     found;

      delay = latency - fixed_delay;
      reg_write(REG_LATENCY, latency);
      found = 1'b0;
      for (m = (planned >= 0) ? planned : 0; m < ((planned >= 0) ? planned + 1 : 400) && !found; m++) begin
        bit usable;
        usable = 1'b1;
        for (int n = 0; n < 4; n++) begin
          if (!joining[n]) continue;
          marker[n] = lane_stream_start[n] + longint'(m) * multiframe_words;
          if (lane_stream_start[n] < 0 || marker[n] < lane_first_marker[n]) usable = 1'b0;
        end
        if (!usable) continue;
        if (parity >= 0 &&
            (((marker[0] - lane_first_marker[0]) / 64) % 2) != parity) continue;
        low  = -1;
        high = -1;
        for (int n = 0; n < 4; n++) begin
          longint lo_n;
          longint hi_n;
          if (!joining[n]) continue;
          lo_n = lane_rise(n, marker[n]) + 4 * lane_period_ps - 3 * n * core_period_ps;
          hi_n = lane_rise(n, marker[n]) + 60 * lane_period_ps - 3 * n * core_period_ps;
          if (low < 0 || lo_n > low) low = lo_n;
          if (high < 0 || hi_n < high) high = hi_n;
        end
        target = (low + high) / 2 + shift_words * lane_period_ps;
        if (target < low + lane_period_ps || target > high - lane_period_ps) begin
          fail($sformatf("no release window at multiframe %0d (window %0d to %0d ps)", m, low, high));
          return;
        end
        read_cycle = cycle_at_or_after(target);
        strobe     = read_cycle - (delay + 3);
        if (strobe >= core_cycle + 150) found = 1'b1;
      end
      m--;
      if (!found) begin
        fail("no strobe time found");
        return;
      end

      // Expected fill: words from the marker up to the read of lane 0's marker
      earliest = -1;
      latest   = -1;
      for (int n = 0; n < 4; n++) begin
        if (!joining[n]) begin
          fill_expected[n] = 0;
          continue;
        end
        release_marker_edge[n] = marker[n];
        fill_expected[n] = int'(lane_edge_before(n, cycle_time_ps(read_cycle)) - marker[n] + 1);
        if (earliest < 0 || lane_rise(n, marker[n]) < earliest) earliest = lane_rise(n, marker[n]);
        if (latest < 0 || lane_rise(n, marker[n]) > latest) latest = lane_rise(n, marker[n]);
      end

      release_strobe     = strobe;
      release_read_cycle = read_cycle;
      release_latency    = latency;
      strobe_period      = multiframe_cycles;
      strobe_next        = strobe;
      u_monitor.expect_release(strobe, latency, was_running, u_monitor.mark_cycle,
                               multiframe_cycles, limit);
      reg_write(REG_CONTROL, CONTROL_ARM);
      if (core_cycle >= strobe - 2) fail($sformatf("ARM completed at %0d, after the strobe at %0d",
                                                   core_cycle, strobe));
      $display("RELEASE strobe %0d read %0d latency %0d multiframe %0d skew %0.2f ns fill %0d %0d %0d %0d",
               strobe, read_cycle, latency, m, (latest - earliest) / 1000.0, fill_expected[0],
               fill_expected[1], fill_expected[2], fill_expected[3]);
      for (int n = 0; n < 4; n++) lane_joined_now[n] = joining[n];
    endtask

    // Registers after the release
    task check_release(input bit [3:0] joining);
      logic [31:0] data;
      wait_until_cycle(release_read_cycle + 60);
      running = 1'b1;
      reg_read(REG_STATUS, data);
      if (!data[STATUS_RUNNING] || data[STATUS_ARMED])
        fail($sformatf("STATUS %08h after the release", data));
      reg_read(REG_FILL, data);
      for (int n = 0; n < 4; n++) begin
        int fill;
        fill = int'(data[8*n +: 7]);
        if (data[8*n + 7]) fail($sformatf("FILL %08h: reserved bit of lane %0d set", data, n));
        if (joining[n] && (fill < fill_expected[n] - 2 || fill > fill_expected[n] + 2))
          fail($sformatf("FILL lane %0d reads %0d, true fill %0d", n, fill, fill_expected[n]));
      end
      check_read(REG_LANE_JOINED, {28'h0, joining}, 32'hFFFF_FFFF, "LANE_JOINED");
      check_read(REG_IRQ_STATUS, 32'h1 << IRQ_RELEASE, 32'h1 << IRQ_RELEASE, "IRQ_STATUS.RELEASE");
      reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_RELEASE);
    endtask

    // FRAME counts basic frames from the read of lane 0's marker
    task check_frame();
      logic [31:0] data;
      longint      start_cycle;
      longint      end_cycle;
      bit          matched;
      start_cycle = core_cycle;
      reg_read(REG_FRAME, data);
      end_cycle = core_cycle;
      matched = 1'b0;
      for (longint c = start_cycle - 4; c <= end_cycle + 1; c++) begin
        longint frame;
        frame = ((c - release_read_cycle) / 36) % multiframe_frames;
        if (data == (frame & 16'hFFFF)) matched = 1'b1;
      end
      if (!matched) fail($sformatf("FRAME reads %0d between cycles %0d and %0d", data, start_cycle, end_cycle));
    endtask

    task stop_block();
      u_monitor.pause();
      reg_write(REG_CONTROL, CONTROL_STOP);
      u_monitor.go_quiet();
      strobe_next = -1;
      running     = 1'b0;
      check_read(REG_STATUS, 32'h0, (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_ARMED), "STATUS after STOP");
    endtask

    // ------------------------------------------------------------------------
    // Error model
    // ------------------------------------------------------------------------

    // First frame since the release in which lane n breaks a control-word rule
    // (kind 0) or lacks its marker (kind 1), or -1 before frame limit.
    function longint reader_fault(input int n, input int kind, input longint limit);
      longint last_boundary;
      last_boundary = -1000;
      for (longint f = 0; f < limit; f++) begin
        logic [35:0] w0, w1, w2;
        bit ctrl_ok;
        bit fault;
        w0 = lane_word(n, release_marker_edge[n] + 3 * f);
        w1 = lane_word(n, release_marker_edge[n] + 3 * f + 1);
        w2 = lane_word(n, release_marker_edge[n] + 3 * f + 2);
        if (kind == 1) begin
          if (f % multiframe_frames == 0 && !(w0[32] && w0[31:24] == CODE_MARKER)) return f;
          continue;
        end
        ctrl_ok = w0[32] && (w0[31:24] == CODE_MARKER || w0[31:24] == CODE_CONTROL);
        fault   = !ctrl_ok || w1[32] || w2[32];
        if (ctrl_ok) begin
          if (f % 2 == 1) begin
            if (w0[15] || w0[16]) fault = 1'b1;
          end else if (w0[15]) begin
            if (f - last_boundary < 8) fault = 1'b1;
            else last_boundary = f;
          end
        end
        if (fault) return f;
      end
      return -1;
    endfunction

    // First lane edge at which lane n's writer sees a marker off address 0
    function longint writer_fault(input int n, input longint last_edge);
      if (lane_first_marker[n] < 0) return -1;
      for (longint k = lane_first_marker[n] + 1; k <= last_edge; k++) begin
        logic [35:0] w;
        w = lane_word(n, k);
        if (w[32] && w[31:24] == CODE_MARKER && ((k - lane_first_marker[n]) % 64) != 0) return k;
      end
      return -1;
    endfunction

    // Reads ERROR and checks it against the fixed expectation and against the
    // lane words read since the release.
    task check_errors(input logic [31:0] required_fixed, input logic [31:0] allowed_fixed,
                      input bit data_model);
      logic [31:0] data;
      logic [31:0] required;
      logic [31:0] allowed;
      longint      start_cycle;
      longint      end_cycle;
      start_cycle = core_cycle;
      reg_read(REG_ERROR, data);
      end_cycle = core_cycle;
      required = required_fixed;
      allowed  = allowed_fixed | required_fixed;
      if (data_model) begin
        longint frames_low;
        longint frames_high;
        frames_low  = (start_cycle - release_read_cycle) / 36 - 2;
        frames_high = (end_cycle - release_read_cycle) / 36 + 2;
        for (int n = 0; n < 4; n++) begin
          longint fault;
          if (!lane_joined_now[n]) continue;
          for (int kind = 0; kind < 2; kind++) begin
            int bit_index;
            bit_index = (kind == 0) ? ERROR_CONTROL + n : ERROR_MARKER_MISSING + n;
            fault = reader_fault(n, kind, frames_high);
            if (fault >= 0) allowed[bit_index] = 1'b1;
            if (fault >= 0 && fault < frames_low) required[bit_index] = 1'b1;
          end
          fault = writer_fault(n, lane_edge_before(n, cycle_time_ps(end_cycle)));
          if (fault >= 0) allowed[ERROR_MARKER_PLACE + n] = 1'b1;
          if (fault >= 0 && lane_rise(n, fault) < cycle_time_ps(start_cycle - 20))
            required[ERROR_MARKER_PLACE + n] = 1'b1;
        end
        saturation_expectation(start_cycle, end_cycle, required, allowed);
      end
      $display("ERROR reads %08h (required %08h, allowed %08h)", data, required, allowed);
      if ((data & required) != required || (data & ~allowed) != 0)
        fail($sformatf("ERROR reads %08h, required %08h, allowed %08h", data, required, allowed));
    endtask

    // SATURATION bits from the case's flags of the outputs of this run since
    // saturation_since. An output in cycle C sets its bits from cycle C + 2.
    // An antenna whose comparison was cut short may clip after the cut.
    task saturation_expectation(input longint start_cycle, input longint end_cycle,
                                inout logic [31:0] required, inout logic [31:0] allowed);
      if (!u_monitor.comparing) begin
        fail("SATURATION expected from the flags, but no run is compared");
        return;
      end
      for (int i = u_monitor.output_from(saturation_since); i < u_monitor.index; i++) begin
        longint c;
        c = u_monitor.output_cycle(i);
        if (c + 2 > end_cycle) break;
        if (i >= u_monitor.saturation_count) begin
          fail($sformatf("no saturation flag for output %0d of case %s", i, case_name));
          return;
        end
        for (int n = 0; n < 4; n++) begin
          bit zero;
          bit cut;
          bit clipped;
          zero    = i >= u_monitor.zero_from[n];
          cut     = !zero && u_monitor.compare_until[n] < u_monitor.release_limit &&
                    i >= u_monitor.compare_until[n];
          clipped = !zero && !cut && u_monitor.saturation[i][n];
          if (cut || clipped) allowed[ERROR_SATURATION + n] = 1'b1;
          if (clipped && c + 2 <= start_cycle) required[ERROR_SATURATION + n] = 1'b1;
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Resets with an access in the first hclk cycle after them
    // ------------------------------------------------------------------------

    // The reset ends just before a falling edge of hclk, so the access that
    // starts at that edge is sampled at the first rising edge after the reset.
    task async_reset_pulse(input int which, input longint length_ps,
                           input logic [15:0] addr, output logic [31:0] data,
                           output bit error);
      longint fall;
      longint start;
      fall = hclk_origin_ps + hclk_period_ps / 2;
      start = now_ps() + 2000;
      fall += ((start + length_ps + 300 - fall) / hclk_period_ps + 1) * hclk_period_ps;
      wait_until_ps(fall - length_ps - 300);
      if (which < 4) lane_rst_n[which] = 1'b0;
      else core_rst_n = 1'b0;
      if (which == 4) u_monitor.pause();
      wait_until_ps(fall - 300);
      if (which < 4) begin
        lane_rst_n[which] = 1'b1;
        lane_reset_end[which] = lane_cycle(which);
      end else begin
        core_rst_n = 1'b1;
        u_monitor.go_quiet();
      end
      @(negedge hclk);
      ahb_read(addr, data, error, 1'b1);
    endtask

    task hresetn_pulse(input logic [15:0] addr, output logic [31:0] data,
                       output bit error);
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_read(addr, data, error, 1'b1);
    endtask

    // Core reset while the lanes run on, then the registers are set again
    task core_reset_and_program(input bit lane_restart, input real skew_ns);
      int offsets [4];
      core_rst_n = 1'b0;
      u_monitor.pause();
      strobe_next = -1;
      running     = 1'b0;
      if (lane_restart) begin
        #3.3;
        lane_rst_n = 4'b0000;
        for (int n = 0; n < 4; n++) lane_stop(n);
        #(4 * lane_period_ps / 1000.0);
        lane_rst_n = 4'b1111;
        for (int n = 0; n < 4; n++) lane_reset_end[n] = lane_cycle(n);
        choose_offsets(skew_ns, offsets);
        start_lanes(offsets);
      end else begin
        #(23 * core_period_ps / 1000.0);
      end
      core_rst_n = 1'b1;
      u_monitor.go_quiet();
      wait_cycles(8);
      read_until_okay(REG_ID, BLOCK_ID, "ID after core reset");
      check_read(REG_LATENCY, 32'h0, 32'hFFFF_FFFF, "LATENCY after core reset");
      check_read(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after core reset");
      check_read(REG_STATUS, 32'h0, 32'h7, "STATUS after core reset");
      reg_write(REG_MULTIFRAME, case_units);
    endtask

    // ------------------------------------------------------------------------
    // Tests on case vectors
    // ------------------------------------------------------------------------

    // One release on a case, every output compared
    task run_case(input string name, input int latency_extra, input int parity);
      int offsets [4];
      load_case(name);
      setup_case();
      choose_offsets(17.0, offsets);
      start_lanes(offsets);
      arm_release(fixed_delay + latency_extra, 0, parity, case_expected, 1'b0, 4'hF);
      check_release(4'hF);
      check_frame();
      u_monitor.wait_index(case_expected,
                           release_strobe + fixed_delay + latency_extra + 5 * case_expected + 2000);
    endtask

    task test_workload();
      real msps;
      run_case("workload", 300, 1);
      if (u_monitor.whole_cycles > 0) begin
        msps = u_monitor.whole_valid * 1105.92 / u_monitor.whole_cycles;
        $display("FIGURE antenna_msps %0.3f", msps);
        if (u_monitor.whole_cycles < 9 * (case_expected / 2 - 1))
          fail($sformatf("only %0d cycles of sustained output", u_monitor.whole_cycles));
      end else begin
        fail("no sustained output to measure");
      end
      check_frame();
      check_errors(32'h0, 32'h0, 1'b1);
    endtask

    task test_mixed();
      run_case("mixed", 210, -1);
      check_errors(32'h0, 32'h0, 1'b1);
    endtask

    task test_reprime();
      logic [31:0] data;
      run_case("reprime", 120, -1);
      reg_read(REG_REPRIME, data);
      $display("FIGURE reprime_cycles %0d", data[7:0]);
      if (data[31:8] != 0) fail($sformatf("REPRIME reads %08h", data));
      if (data[7:0] == 0 || data[7:0] > 72) fail($sformatf("re-prime time %0d cycles", data[7:0]));
      check_errors(32'h0, 32'h0, 1'b1);
      stop_block();
      reg_write(REG_REPRIME, 32'h0);
      check_read(REG_REPRIME, 32'h0, 32'hFFFF_FFFF, "REPRIME after a write");
    endtask

    task test_errors();
      bit any;
      run_case("errors", 60, -1);
      any = 1'b0;
      for (int n = 0; n < 4; n++)
        if (reader_fault(n, 0, 2 * multiframe_frames) >= 0) any = 1'b1;
      if (!any) fail("the errors case breaks no control-word rule");
      check_errors(32'h0, 32'h0, 1'b1);
    endtask

    // Marker and control-word faults on the workload stream, which leave the
    // outputs unchanged
    task test_markers();
      int          offsets [4];
      logic [35:0] word;
      logic [31:0] required;
      load_case("workload");
      setup_case();
      choose_offsets(25.0, offsets);
      start_lanes(offsets);
      arm_release(fixed_delay + 400, 0, -1, case_expected, 1'b0, 4'hF);

      // Lanes 0 and 1 lose a marker, lanes 2 and 3 get one off address 0
      required = (32'h2 << ERROR_MARKER_MISSING) | (32'hC << ERROR_MARKER_PLACE);
      word = lane_word(0, release_marker_edge[0] + 3 * multiframe_words);
      if (word[16]) begin
        word[31:24] = CODE_CONTROL;
        lane_override(0, release_marker_edge[0] + 3 * multiframe_words, word);
        required |= 32'h1 << ERROR_MARKER_MISSING;
      end
      word = lane_word(1, release_marker_edge[1] + multiframe_words);
      word[31:24] = CODE_CONTROL;
      lane_override(1, release_marker_edge[1] + multiframe_words, word);
      word = lane_word(2, release_marker_edge[2] + 2 * multiframe_words + 30);
      word[31:24] = CODE_MARKER;
      lane_override(2, release_marker_edge[2] + 2 * multiframe_words + 30, word);
      word = lane_word(3, release_marker_edge[3] + multiframe_words + 60);
      word[31:24] = CODE_MARKER;
      lane_override(3, release_marker_edge[3] + multiframe_words + 60, word);

      // One bad control word per lane, in a frame with no boundary or symbol
      // start, so that each lane's ERROR.CONTROL bit has this cause alone
      for (int n = 0; n < 4; n++) begin
        longint fault_edge;
        fault_edge = release_marker_edge[n] + 3 * (10 + 7 * n);
        word = lane_word(n, fault_edge);
        if (n % 2 == 0) word[32] = 1'b0;
        else word[31:24] = 8'h5C;
        lane_override(n, fault_edge, word);
      end
      required |= 32'hF << ERROR_CONTROL;

      check_release(4'hF);
      u_monitor.wait_index(case_expected, release_strobe + fixed_delay + 400 + 5 * case_expected + 2000);
      check_errors(required, 32'h0, 1'b1);
    endtask

    // Marks over a whole multiframe of symbols of 1,112 and 1,096 samples
    task test_symbols();
      int offsets [4];
      int limit;
      int marks;
      load_case("symbols");
      setup_case();
      choose_offsets(8.0, offsets);
      start_lanes(offsets);
      arm_release(fixed_delay + 90, 0, -1, case_expected, 1'b0, 4'hF);
      marks = 0;
      for (int f = 0; f <= multiframe_frames && f < 16384; f++) begin
        logic [35:0] w;
        bit          start;
        w = lane_word(0, release_marker_edge[0] + 3 * f);
        start = 1'b0;
        if (w[32] && w[31:24] == CODE_MARKER && f % multiframe_frames == 0) start = 1'b1;
        if (w[32] && (w[31:24] == CODE_MARKER || w[31:24] == CODE_CONTROL) && f % 2 == 0 && w[16])
          start = 1'b1;
        u_monitor.symbol_frame[f] = start;
        if (start) marks++;
      end
      limit = 8 * multiframe_frames + 8;
      u_monitor.set_mark_table(limit);
      $display("SYMBOLS %0d symbol starts in %0d frames", marks, multiframe_frames);
      if (marks < 7) fail($sformatf("only %0d symbol starts in the symbols case", marks));
      check_release(4'hF);
      u_monitor.wait_index(limit, release_strobe + fixed_delay + 90 + 5 * limit + 2000);
      check_errors(32'h0, 32'h0, 1'b1);
    endtask

    // Releases over resets, lane phases, lane skews and several latencies
    task test_latency();
      int  offsets [4];
      int  latencies [6];
      int  shifts [6];
      int  kinds [6];
      real skews [6];
      int  limit;
      load_case("workload");
      setup_case();
      latencies = '{0, 1234, 1, multiframe_cycles + 300, 500, 252};
      shifts    = '{0, 12, -12, 0, 20, -20};
      kinds     = '{0, 0, 3, 1, 2, 3};
      skews     = '{10.0, 0.0, 37.0, 0.0, 0.0, 0.0};
      limit     = 600;
      for (int e = 0; e < 6; e++) begin
        case (kinds[e])
          1: stop_block();
          2: core_reset_and_program(1'b0, 0.0);
          3: core_reset_and_program(1'b1, skews[e]);
          default: ;
        endcase
        if (e == 0) begin
          choose_offsets(skews[e], offsets);
          start_lanes(offsets);
        end
        arm_release(fixed_delay + latencies[e], shifts[e], e % 2, limit, running, 4'hF);
        check_release(4'hF);
        u_monitor.wait_index(limit, release_strobe + fixed_delay + latencies[e] + 5 * limit + 2000);
        check_frame();
        check_errors(32'h0, (kinds[e] == 0) ? 32'h1 << ERROR_STROBE : 32'h0, 1'b1);
      end
      $display("FIGURE latency_error_cycles %0d", u_monitor.latency_error_max);
      if (u_monitor.latency_count != 6)
        fail($sformatf("%0d of 6 latencies measured", u_monitor.latency_count));
    endtask

    // Each reset alone in mid-traffic
    task test_resets();
      int          offsets [4];
      logic [31:0] data;
      bit          error;
      int          latency;
      logic [31:0] lost_allowed;
      load_case("workload");
      setup_case();
      choose_offsets(30.0, offsets);
      start_lanes(offsets);
      latency = fixed_delay + 200;
      arm_release(latency, 0, -1, case_expected, 1'b0, 4'hF);
      check_release(4'hF);
      lost_allowed = 32'h0;

      // Lane resets, one at a time, each at the minimum length
      for (int n = 0; n < 4; n++) begin
        int at_index;
        u_monitor.wait_index(150 + 440 * n, core_cycle + 40000);
        at_index = u_monitor.index;
        async_reset_pulse(n, 4 * lane_period_ps, REG_STATUS, data, error);
        if (error) fail($sformatf("access after lane %0d reset ended with ERROR", n));
        u_monitor.compare_until[n] = at_index;
        u_monitor.zero_from[n]     = at_index + 400;
        if (n == 0) u_monitor.mark_until = at_index;
        lane_first_marker[n] = marker_edge_from(n, lane_reset_end[n] + 4);
        lost_allowed |= (32'h1 << (ERROR_LANE_LOST + n)) | (32'h1 << (ERROR_OVERFLOW + n));
        wait_cycles(200);
        check_errors(32'h1 << (ERROR_LANE_LOST + n), lost_allowed, 1'b0);
        reg_write(REG_ERROR, 32'hFFFF_FFFF);
        check_read(REG_LANE_JOINED, {28'h0, 4'hF & (4'hF << (n + 1))}, 32'hF,
                   "LANE_JOINED after the lane reset");
        lost_allowed &= ~(32'h1 << (ERROR_LANE_LOST + n));

        // hresetn between the first two lane resets
        if (n == 0) begin
          u_monitor.wait_index(at_index + 200, core_cycle + 40000);
          hresetn_pulse(REG_LATENCY, data, error);
          if (error || data !== latency)
            fail($sformatf("first access after hresetn: %s, LATENCY %08h", error ? "ERROR" : "OKAY",
                           data));
          check_read(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING,
                     "STATUS after hresetn");
        end
      end
      u_monitor.wait_index(case_expected, core_cycle + 40000);
      check_read(REG_STATUS, 32'hF0, 32'hF0, "LANE_READY after the lanes rejoined the stream");

      // Rejoin at the next armed release, with the same latency
      arm_release(latency, 9, -1, 700, 1'b1, 4'hF);
      check_release(4'hF);
      u_monitor.wait_index(700, release_strobe + latency + 5 * 700 + 2000);
      check_errors(32'h0, lost_allowed | (32'h1 << ERROR_STROBE), 1'b1);

      // Core reset alone, at its minimum length
      u_monitor.wait_index(400 + 300, core_cycle + 40000);
      async_reset_pulse(4, 23 * core_period_ps, REG_ID, data, error);
      running = 1'b0;
      strobe_next = -1;
      if (!error && data !== BLOCK_ID)
        fail($sformatf("first access after core reset reads %08h", data));
      read_until_okay(REG_ID, BLOCK_ID, "ID after core reset");
      check_read(REG_LATENCY, 32'h0, 32'hFFFF_FFFF, "LATENCY after core reset");
      check_read(REG_MULTIFRAME, 32'h1, 32'hFFFF_FFFF, "MULTIFRAME after core reset");
      check_read(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after core reset");
      check_read(REG_STATUS, 32'hF0, 32'hF7, "STATUS after core reset");
      check_read(REG_LANE_JOINED, 32'h0, 32'hFFFF_FFFF, "LANE_JOINED after core reset");
      reg_write(REG_MULTIFRAME, case_units);
      arm_release(latency + 37, -6, -1, 600, 1'b0, 4'hF);
      check_release(4'hF);
      u_monitor.wait_index(600, release_strobe + latency + 37 + 5 * 600 + 2000);
      check_errors(32'h0, 32'h0, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Writer events across a core reset
    // ------------------------------------------------------------------------

    // A marker off address 0 on every lane, in the lane word nearest to core
    // cycle c. Nothing reads the lanes here, so a sample word may carry it.
    task place_markers(input longint c, output longint edges [4]);
      for (int n = 0; n < 4; n++) begin
        longint      k;
        logic [35:0] word;
        k = lane_edge_before(n, cycle_time_ps(c));
        if (cycle_time_ps(c) - lane_rise(n, k) > lane_period_ps / 2) k++;
        if ((k - lane_first_marker[n]) % 64 == 0) k++;
        word = lane_word(n, k);
        word[32]    = 1'b1;
        word[31:24] = CODE_MARKER;
        lane_override(n, k, word);
        edges[n] = k;
      end
    endtask

    function longint last_edge_cycle(input longint edges [4]);
      longint latest;
      latest = 0;
      for (int n = 0; n < 4; n++)
        if (cycle_at_or_after(lane_rise(n, edges[n])) > latest)
          latest = cycle_at_or_after(lane_rise(n, edges[n]));
      return latest;
    endfunction

    // Core reset at its minimum length, released at the falling edge after
    // edge reset_end
    task core_reset_alone(input longint reset_end);
      wait_until_cycle(reset_end - 23);
      core_rst_n = 1'b0;
      u_monitor.pause();
      wait_until_cycle(reset_end);
      core_rst_n = 1'b1;
      u_monitor.go_quiet();
      wait_cycles(8);
      read_until_okay(REG_ID, BLOCK_ID, "ID after core reset");
    endtask

    // The writers keep their error toggles through a core reset, and the core
    // ignores them for its first 128 cycles out of reset. Markers off address
    // 0 before the reset and in that time must leave ERROR clear, and the
    // next ones must set every lane's ERROR.MARKER_PLACE bit.
    task test_settle();
      int     offsets [4];
      longint edges [4];
      longint reset_end;
      load_case("workload");
      choose_offsets(20.0, offsets);
      start_lanes(offsets);
      wait_until_cycle(last_edge_cycle(lane_first_marker) + 10);
      check_read(REG_STATUS, 32'hF0, 32'hFF, "STATUS with every lane ready");

      // Every toggle set before the reset
      place_markers(core_cycle + 60, edges);
      wait_until_cycle(last_edge_cycle(edges) + 20);
      check_errors(32'hF << ERROR_MARKER_PLACE, 32'h0, 1'b0);

      reset_end = core_cycle + 40;
      core_reset_alone(reset_end);
      wait_until_cycle(reset_end + 250);
      check_read(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after a core reset with the toggles set");

      // Events about 95 cycles after the second reset, which the core ignores
      reset_end = core_cycle + 40;
      place_markers(reset_end + 95, edges);
      core_reset_alone(reset_end);
      $display("SETTLE core reset ends at cycle %0d, markers off address 0 at %0d %0d %0d %0d cycles after it",
               reset_end, cycle_at_or_after(lane_rise(0, edges[0])) - reset_end,
               cycle_at_or_after(lane_rise(1, edges[1])) - reset_end,
               cycle_at_or_after(lane_rise(2, edges[2])) - reset_end,
               cycle_at_or_after(lane_rise(3, edges[3])) - reset_end);
      wait_until_cycle(reset_end + 250);
      check_read(REG_ERROR, 32'h0, 32'hFFFF_FFFF,
                 "ERROR after markers in the first 128 cycles out of reset");

      // Events well after the reset
      place_markers(core_cycle + 60, edges);
      wait_until_cycle(last_edge_cycle(edges) + 20);
      check_errors(32'hF << ERROR_MARKER_PLACE, 32'h0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Latency sweep
    // ------------------------------------------------------------------------

    task lane_shape(input int n, input longint origin, input longint start);
      case (n)
        0: u_lane0.shape_clock(lane_period_ps, origin, 3, 1500, start);
        1: u_lane1.shape_clock(lane_period_ps, origin, 3, 1500, start);
        2: u_lane2.shape_clock(lane_period_ps, origin, 3, 1500, start);
        default: u_lane3.shape_clock(lane_period_ps, origin, 3, 1500, start);
      endcase
    endtask

    task lane_clock_start(input int n, input longint origin, input longint start);
      case (n)
        0: u_lane0.start_clock(lane_period_ps, origin, 3, 1500, start);
        1: u_lane1.start_clock(lane_period_ps, origin, 3, 1500, start);
        2: u_lane2.start_clock(lane_period_ps, origin, 3, 1500, start);
        default: u_lane3.start_clock(lane_period_ps, origin, 3, 1500, start);
      endcase
    endtask

    // Phase of time t against core_clk, in ps from the last core edge
    function longint core_phase_ps(input longint t);
      longint offset;
      offset = (t - core_origin_ps) % core_period_ps;
      return (offset < 0) ? offset + core_period_ps : offset;
    endfunction

    // Time nearest to t whose phase against core_clk is phase_ps
    function longint snap_to_phase(input longint t, input longint phase_ps);
      longint moved;
      moved = t - core_phase_ps(t) + phase_ps;
      if (moved - t > core_period_ps / 2) moved -= core_period_ps;
      if (t - moved > core_period_ps / 2) moved += core_period_ps;
      return moved;
    endfunction

    // Places each lane's clock so that its marker at edge marker_edge comes
    // at the lane's phase and rank within the skew. The earliest lane is
    // placed first, the latest at the skew from it but never beyond 40 ns,
    // and the lanes between at their share of it. Wander is included.
    task start_sweep_clocks(input real skew_ns, input int phase [4], input int rank [4],
                            input longint marker_edge, output longint marker_time [4]);
      longint phase_ps [4];
      longint wander_start [4];
      longint anchor_time;
      longint spread;
      int     earliest;
      int     latest;
      wander_start = '{0, 500, 1000, 1500};
      for (int n = 0; n < 4; n++) begin
        phase_ps[n] = (longint'(phase[n]) * core_period_ps + 4) / 8;
        if (rank[n] == 0) earliest = n;
        if (rank[n] == 3) latest = n;
      end
      anchor_time = cycle_time_ps(cycle_at_or_after(now_ps() + 300_000 + marker_edge * lane_period_ps));

      marker_time[earliest] = snap_to_phase(anchor_time, phase_ps[earliest]);
      marker_time[latest]   = snap_to_phase(marker_time[earliest] + longint'($rtoi(skew_ns * 1000.0 + 0.5)),
                                            phase_ps[latest]);
      if (marker_time[latest] - marker_time[earliest] > 40_000) marker_time[latest] -= core_period_ps;
      spread = marker_time[latest] - marker_time[earliest];
      for (int n = 0; n < 4; n++)
        if (rank[n] == 1 || rank[n] == 2)
          marker_time[n] = snap_to_phase(marker_time[earliest] + spread * rank[n] / 3, phase_ps[n]);

      // The shape at origin 0 gives the wander at the marker edge
      for (int n = 0; n < 4; n++) begin
        longint origin;
        lane_shape(n, 0, wander_start[n]);
        origin = marker_time[n] - lane_rise(n, marker_edge);
        lane_clock_start(n, origin, wander_start[n]);
      end
    endtask

    // Every reset at its minimum length, all asserted at one falling edge of
    // hclk
    task all_resets_pulse();
      @(negedge hclk);
      core_rst_n = 1'b0;
      lane_rst_n = 4'b0000;
      hresetn    = 1'b0;
      u_monitor.pause();
      strobe_next = -1;
      running     = 1'b0;
      fork
        begin
          repeat (4) @(posedge hclk);
          @(negedge hclk);
          hresetn = 1'b1;
        end
        begin
          #(23 * core_period_ps / 1000.0);
          core_rst_n = 1'b1;
          u_monitor.go_quiet();
        end
        begin
          #(4 * lane_period_ps / 1000.0);
          lane_rst_n = 4'b1111;
          for (int n = 0; n < 4; n++) lane_reset_end[n] = lane_cycle(n);
        end
      join
    endtask

    // One case of the sweep. A first release at FIXED_DELAY + 200 runs while
    // the case's reset is applied, alone or all together, at its minimum
    // length. The measured release follows at a planned multiframe, whose
    // markers come at the case's skew and lane phases.
    task test_sweep();
      int          stream_edge  = 16;
      int          first_frame  = 1;
      int          second_frame = 4;
      int          first_limit  = 100;
      int          limit        = 200;
      string       label;
      string       reset_kind;
      string       text;
      real         skew_ns;
      int          phase [4];
      int          rank [4];
      int          latency;
      int          seed;
      int          reset_lane;
      longint      marker_edge;
      longint      marker_time [4];
      longint      marker_phase [4];
      longint      earliest;
      longint      latest;
      logic [31:0] data;
      logic [31:0] allowed;
      bit          error;
      bit          core_was_reset;
      int          measured;

      // Case
      if (!$value$plusargs("case=%s", label)) label = "sweep";
      if (!$value$plusargs("skew_ns=%f", skew_ns)) skew_ns = 0.0;
      if (!$value$plusargs("reset=%s", reset_kind)) reset_kind = "none";
      if (!$value$plusargs("latency=%d", latency)) latency = fixed_delay;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("phases=%s", text)) text = "0,0,0,0";
      if ($sscanf(text, "%d,%d,%d,%d", phase[0], phase[1], phase[2], phase[3]) != 4)
        fail($sformatf("sweep: phases %s are not four numbers", text));
      if (!$value$plusargs("order=%s", text)) text = "0,1,2,3";
      if ($sscanf(text, "%d,%d,%d,%d", rank[0], rank[1], rank[2], rank[3]) != 4)
        fail($sformatf("sweep: order %s is not four numbers", text));
      for (int n = 0; n < 4; n++) begin
        int count;
        count = 0;
        for (int j = 0; j < 4; j++) if (rank[j] == n) count++;
        if (count != 1) fail($sformatf("sweep: order %0d,%0d,%0d,%0d is not a permutation of 0 to 3",
                                       rank[0], rank[1], rank[2], rank[3]));
        if (phase[n] < 0 || phase[n] > 7) fail($sformatf("sweep: lane %0d phase %0d outside 0 to 7", n, phase[n]));
      end
      reset_lane = -1;
      for (int n = 0; n < 4; n++)
        if (reset_kind == $sformatf("lane%0d", n)) reset_lane = n;
      if (reset_lane < 0 && reset_kind != "none" && reset_kind != "core" && reset_kind != "hresetn" &&
          reset_kind != "all")
        fail($sformatf("sweep: unknown reset %s", reset_kind));
      if (skew_ns < 0.0 || skew_ns > 40.0) fail($sformatf("sweep: skew %0.2f ns outside 0 to 40 ns", skew_ns));
      if (latency < fixed_delay || latency > 65535)
        fail($sformatf("sweep: latency %0d outside FIXED_DELAY to 65535", latency));
      if (failures > 0) return;
      $display("SWEEP case %s seed %0d: skew %0.2f ns, phases %0d,%0d,%0d,%0d eighths, order %0d,%0d,%0d,%0d, reset %s, latency %0d",
               label, seed, skew_ns, phase[0], phase[1], phase[2], phase[3], rank[0], rank[1], rank[2], rank[3],
               reset_kind, latency);

      load_case("workload");
      setup_case();

      // Lanes held in reset while their clocks start at the case's phases
      lane_rst_n = 4'b0000;
      marker_edge = stream_edge + longint'(second_frame) * multiframe_words;
      start_sweep_clocks(skew_ns, phase, rank, marker_edge, marker_time);
      for (int n = 0; n < 4; n++) while (lane_cycle(n) < 5) @(negedge core_clk);
      lane_rst_n = 4'b1111;
      for (int n = 0; n < 4; n++) begin
        lane_reset_end[n] = lane_cycle(n);
        lane_start(n, stream_edge);
        lane_first_marker[n] = marker_edge_from(n, lane_reset_end[n] + 4);
      end

      // First release, in traffic when the reset comes. Its read is 12 words
      // early, so that a run still sending after the reset marks in other
      // cycles than the measured one.
      release_latency = -1;
      arm_release(fixed_delay + 200, -12, -1, first_limit, 1'b0, 4'hF, first_frame);
      if (release_latency < 0) return;
      check_release(4'hF);
      u_monitor.wait_index(first_limit, release_strobe + fixed_delay + 200 + 5 * first_limit + 2000);

      core_was_reset = 1'b0;
      allowed = 32'h0;
      if (reset_lane >= 0) begin
        int at_index;
        at_index = u_monitor.index;
        async_reset_pulse(reset_lane, 4 * lane_period_ps, REG_STATUS, data, error);
        if (error) fail($sformatf("access after lane %0d reset ended with ERROR", reset_lane));
        u_monitor.compare_until[reset_lane] = at_index;
        if (reset_lane == 0) u_monitor.mark_until = at_index;
        lane_first_marker[reset_lane] = marker_edge_from(reset_lane, lane_reset_end[reset_lane] + 4);
        allowed |= (32'h1 << (ERROR_LANE_LOST + reset_lane)) | (32'h1 << (ERROR_OVERFLOW + reset_lane));
      end else if (reset_kind == "core") begin
        async_reset_pulse(4, 23 * core_period_ps, REG_ID, data, error);
        running = 1'b0;
        strobe_next = -1;
        core_was_reset = 1'b1;
        if (!error && data !== BLOCK_ID) fail($sformatf("first access after core reset reads %08h", data));
      end else if (reset_kind == "hresetn") begin
        hresetn_pulse(REG_LATENCY, data, error);
        if (error || data !== fixed_delay + 200)
          fail($sformatf("first access after hresetn: %s, LATENCY %08h", error ? "ERROR" : "OKAY", data));
      end else if (reset_kind == "all") begin
        all_resets_pulse();
        core_was_reset = 1'b1;
        for (int n = 0; n < 4; n++) lane_first_marker[n] = marker_edge_from(n, lane_reset_end[n] + 4);
      end
      if (core_was_reset) begin
        read_until_okay(REG_ID, BLOCK_ID, "ID after core reset");
        check_read(REG_LATENCY, 32'h0, 32'hFFFF_FFFF, "LATENCY after core reset");
        reg_write(REG_MULTIFRAME, case_units);
      end else begin
        allowed |= 32'h1 << ERROR_STROBE;
      end

      // Measured release
      release_latency = -1;
      arm_release(latency, 0, -1, limit, running, 4'hF, second_frame);
      if (release_latency < 0) return;
      check_release(4'hF);
      u_monitor.wait_index(limit, release_strobe + latency + 5 * limit + 2000);
      check_frame();
      check_errors(32'h0, allowed, 1'b1);

      // Markers as placed
      earliest = -1;
      latest   = -1;
      for (int n = 0; n < 4; n++) begin
        longint t;
        t = lane_rise(n, release_marker_edge[n]);
        marker_phase[n] = core_phase_ps(t);
        if (release_marker_edge[n] != marker_edge || t != marker_time[n])
          fail($sformatf("sweep: lane %0d released on edge %0d at %0d ps, planned edge %0d at %0d ps", n,
                         release_marker_edge[n], t, marker_edge, marker_time[n]));
        if (marker_phase[n] != (longint'(phase[n]) * core_period_ps + 4) / 8)
          fail($sformatf("sweep: lane %0d marker at phase %0d ps", n, marker_phase[n]));
        if (earliest < 0 || t < earliest) earliest = t;
        if (latest < 0 || t > latest) latest = t;
      end
      measured = (u_monitor.latency_count == 2) ? u_monitor.last_latency : -1;
      if (u_monitor.latency_count != 2) fail($sformatf("%0d of 2 latencies measured", u_monitor.latency_count));
      if (u_monitor.latency_error_max != 0)
        fail($sformatf("latency error of %0d cycles", u_monitor.latency_error_max));
      $display("SWEEP result %s: skew %0.3f ns, phases %0d,%0d,%0d,%0d ps, reset %s, latency %0d, measured %s, difference %s",
               label, (latest - earliest) / 1000.0, marker_phase[0], marker_phase[1], marker_phase[2],
               marker_phase[3], reset_kind, latency, (measured < 0) ? "none" : $sformatf("%0d", measured),
               (measured < 0) ? "none" : $sformatf("%0d", measured - latency));
    endtask

    // A bank swap at a strobe that falls between the control-word reads of a
    // boundary frame: all lanes keep the old bank for that frame.
    task test_swap();
      int          offsets [4];
      int          latency;
      logic [31:0] status;
      bit          error;
      longint      swap_strobe;
      int          new_profiles;
      logic [15:0] spare;
      logic [31:0] spare_value;
      load_case("workload");
      setup_case();
      choose_offsets(12.0, offsets);
      start_lanes(offsets);
      latency = fixed_delay + multiframe_cycles - 8;
      arm_release(latency, 0, -1, case_expected, 1'b0, 4'hF);
      check_release(4'hF);
      $display("SWAP strobes fall in cycle %0d of frame 0",
               (release_strobe + multiframe_cycles - release_read_cycle) % 36);
      u_monitor.wait_index(20, core_cycle + 20000);

      // Shadow bank: the same profiles with zero gain
      for (int i = 0; i < case_setup_count; i++) begin
        logic [15:0] addr;
        addr = setup_lines[i][47:32];
        if (addr >= WINDOW_SHADOW && addr < WINDOW_ACTIVE && addr[2]) setup_lines[i][15:0] = 16'h0;
      end
      write_setup(1'b1);
      spare = setup_lines[0][47:32];
      spare_value = setup_lines[0][31:0];
      for (int i = 0; i < case_setup_count; i++)
        if (setup_lines[i][47:32] >= WINDOW_SHADOW && setup_lines[i][47:32] < WINDOW_ACTIVE) begin
          spare       = setup_lines[i][47:32];
          spare_value = setup_lines[i][31:0];
        end
      reg_read(REG_STATUS, status);
      reg_write(REG_COMMIT, 32'h1);
      ahb_write(spare, ~spare_value, error);
      if (!error) fail("shadow write with a commit pending completed OKAY");
      swap_strobe = release_strobe + ((core_cycle + 32 - release_strobe + multiframe_cycles - 1) /
                                      multiframe_cycles) * multiframe_cycles;
      new_profiles = 8 * multiframe_frames * int'((swap_strobe - release_read_cycle) / multiframe_cycles + 1);
      $display("SWAP due at the strobe in cycle %0d, new profiles from output %0d", swap_strobe,
               new_profiles);
      if (new_profiles + 420 > case_expected)
        fail($sformatf("new profiles from output %0d leave too few outputs to check", new_profiles));
      for (int n = 0; n < 4; n++) begin
        u_monitor.compare_until[n] = new_profiles;
        u_monitor.zero_from[n]     = new_profiles + 320;
      end
      u_monitor.mark_until = case_expected;
      wait_until_cycle(swap_strobe + 100);
      check_read(REG_STATUS, status ^ (32'h1 << STATUS_ACTIVE_BANK),
                 (32'h1 << STATUS_ACTIVE_BANK) | (32'h1 << STATUS_COMMIT_PENDING), "STATUS after the swap");
      check_read(REG_IRQ_STATUS, 32'h1 << IRQ_SWAP, 32'h1 << IRQ_SWAP, "IRQ_STATUS.SWAP");
      check_read(spare + 16'h0400, spare_value, 32'hFFFF_FFFF, "refused shadow write");
      u_monitor.wait_index(case_expected, core_cycle + 40000);
      check_errors(32'h0, 32'h0, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Register and bridge tests, without vectors
    // ------------------------------------------------------------------------

    task expect_error(input logic [15:0] addr, input bit write, input logic [2:0] size,
                      input string what);
      logic [31:0] data;
      bit          error;
      int          waits;
      ahb_transfer(addr, write, 32'hFFFF_FFFF, size, data, error, waits);
      if (!error) fail($sformatf("%s at %04h size %0d: OKAY, expected ERROR", what, addr, size));
      else if (waits != 1) fail($sformatf("%s at %04h: ERROR after %0d wait states", what, addr, waits));
    endtask

    task expect_bridged(input logic [15:0] addr, input string what);
      logic [31:0] data;
      bit          error;
      int          waits;
      ahb_transfer(addr, 1'b0, 32'h0, 3'd2, data, error, waits);
      if (error || waits < 4 || waits > 64)
        fail($sformatf("%s at %04h: %s after %0d wait states", what, addr, error ? "ERROR" : "OKAY", waits));
    endtask

    function logic [31:0] pattern_word(input int seed, input int i);
      logic [31:0] x;
      x = 32'h9E37_79B9 * (i + 1) ^ (32'h85EB_CA6B * (seed + 3));
      return x ^ (x >> 15);
    endfunction

    task wait_irq(input bit level, input string what);
      int count;
      for (count = 0; count < 40 && irq !== level; count++) @(negedge hclk);
      if (irq !== level) fail($sformatf("irq not %0d: %s", level, what));
    endtask

    task set_irq_enable(input logic [31:0] value);
      irq_must_be_low = 1'b0;
      reg_write(REG_IRQ_ENABLE, value);
      if (value == 0) begin
        repeat (20) @(negedge hclk);
        irq_must_be_low = 1'b1;
      end
    endtask

    task test_registers();
      logic [31:0] data;
      logic [31:0] status;
      bit          error;
      int          waits;
      logic [15:0] unmapped [19];
      logic [15:0] read_only [6];
      longint      off_count;

      // Reset values
      check_read(REG_ID,          BLOCK_ID, 32'hFFFF_FFFF, "ID");
      check_read(REG_CONTROL,     32'h0,    32'hFFFF_FFFF, "CONTROL reset");
      check_read(REG_STATUS,      32'h0,    32'hFFFF_FFFF, "STATUS reset");
      check_read(REG_LATENCY,     32'h0,    32'hFFFF_FFFF, "LATENCY reset");
      check_read(REG_MULTIFRAME,  32'h1,    32'hFFFF_FFFF, "MULTIFRAME reset");
      check_read(REG_COMMIT,      32'h0,    32'hFFFF_FFFF, "COMMIT reset");
      check_read(REG_ERROR,       32'h0,    32'hFFFF_FFFF, "ERROR reset");
      check_read(REG_IRQ_STATUS,  32'h0,    32'hFFFF_FFFF, "IRQ_STATUS reset");
      check_read(REG_IRQ_ENABLE,  32'h0,    32'hFFFF_FFFF, "IRQ_ENABLE reset");
      check_read(REG_FILL,        32'h0,    32'hFFFF_FFFF, "FILL reset");
      check_read(REG_REPRIME,     32'h0,    32'hFFFF_FFFF, "REPRIME reset");
      check_read(REG_LANE_JOINED, 32'h0,    32'hFFFF_FFFF, "LANE_JOINED reset");
      check_read(REG_FRAME,       32'h0,    32'hFFFF_FFFF, "FRAME reset");
      expect_bridged(REG_ID, "bridged read");

      // Writable fields
      reg_write(REG_LATENCY, 32'hFFFF_FFFF);
      check_read(REG_LATENCY, 32'h0000_FFFF, 32'hFFFF_FFFF, "LATENCY field");
      reg_write(REG_LATENCY, 32'h1234_5678);
      check_read(REG_LATENCY, 32'h0000_5678, 32'hFFFF_FFFF, "LATENCY field");
      reg_write(REG_MULTIFRAME, 32'hFFFF_FFFF);
      check_read(REG_MULTIFRAME, 32'h0000_1FFF, 32'hFFFF_FFFF, "MULTIFRAME field");
      reg_write(REG_MULTIFRAME, 32'h0);
      check_read(REG_MULTIFRAME, 32'h0, 32'hFFFF_FFFF, "MULTIFRAME zero");
      irq_must_be_low = 1'b0;
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      check_read(REG_IRQ_ENABLE, 32'h3F7F_FFFF, 32'hFFFF_FFFF, "IRQ_ENABLE field");
      set_irq_enable(32'h0);
      check_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE cleared");
      reg_write(REG_CONTROL, CONTROL_ARM);
      check_read(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL.ARM");
      check_read(REG_STATUS, 32'h1 << STATUS_ARMED, 32'hFFFF_FFFF, "STATUS.ARMED");
      reg_write(REG_CONTROL, CONTROL_STOP);
      check_read(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after STOP");
      check_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after STOP");
      reg_write(REG_CONTROL, CONTROL_ARM);
      reg_write(REG_CONTROL, CONTROL_ARM | CONTROL_STOP);
      check_read(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "ARM with STOP");
      reg_write(REG_REPRIME, 32'hFFFF_FFFF);
      check_read(REG_REPRIME, 32'h0, 32'hFFFF_FFFF, "REPRIME after a write");

      // Read-only registers keep their values
      read_only = '{REG_ID, REG_STATUS, REG_FILL, REG_FIXED_DELAY, REG_LANE_JOINED, REG_FRAME};
      foreach (read_only[i]) begin
        logic [31:0] start_cycle;
        reg_read(read_only[i], start_cycle);
        ahb_write(read_only[i], ~start_cycle, error);
        check_read(read_only[i], start_cycle, 32'hFFFF_FFFF, "read-only register after a write");
      end

      // Shadow bank: direct writes, bridged reads, 32-bit halves
      for (int i = 0; i < 256; i += 32) begin
        for (int j = 0; j < 32; j++) begin
          u_ahb.burst_addr[j]  = WINDOW_SHADOW + 16'((i + j) * 4);
          u_ahb.burst_write[j] = 1'b1;
          u_ahb.burst_wdata[j] = pattern_word(1, i + j);
          u_ahb.burst_size[j]  = 3'd2;
          u_ahb.burst_trans[j] = 2'b10;
        end
        ahb_burst(32, 1'b0);
        for (int j = 0; j < 32; j++)
          if (u_ahb.burst_error[j] || u_ahb.burst_waits[j] != 0)
            fail($sformatf("shadow write %0d: error %b after %0d wait states", i + j,
                           u_ahb.burst_error[j], u_ahb.burst_waits[j]));
      end
      for (int i = 0; i < 256; i++)
        check_read(WINDOW_SHADOW + 16'(i * 4), pattern_word(1, i), 32'hFFFF_FFFF, "shadow bank");
      reg_write(WINDOW_SHADOW + 16'h0028, 32'h1357_9BDF);
      check_read(WINDOW_SHADOW + 16'h002C, pattern_word(1, 11), 32'hFFFF_FFFF, "other half kept");
      check_read(WINDOW_SHADOW + 16'h0028, 32'h1357_9BDF, 32'hFFFF_FFFF, "half written");
      reg_write(WINDOW_SHADOW + 16'h0028, pattern_word(1, 10));
      ahb_write(WINDOW_ACTIVE + 16'h0010, 32'h0, error);
      if (!error) fail("write to the active bank completed OKAY");

      // Commit, a refused shadow write, a second commit, then one swap
      reg_read(REG_STATUS, status);
      reg_write(REG_COMMIT, 32'h1);
      check_read(REG_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h1 << STATUS_COMMIT_PENDING,
                 "STATUS.COMMIT_PENDING");
      ahb_write(WINDOW_SHADOW + 16'h0100, 32'hDEAD_BEEF, error);
      if (!error) fail("shadow write with a commit pending completed OKAY");
      check_read(WINDOW_SHADOW + 16'h0100, pattern_word(1, 64), 32'hFFFF_FFFF, "refused shadow write");
      reg_write(REG_COMMIT, 32'h1);
      set_irq_enable(32'h1 << (24 + IRQ_SWAP));
      wait_cycles(200);
      if (irq !== 1'b0) fail("irq high before the swap");
      strobe_once(core_cycle + 50);
      wait_cycles(120);
      check_read(REG_STATUS, status ^ (32'h1 << STATUS_ACTIVE_BANK), 32'hF, "STATUS after the swap");
      check_read(REG_IRQ_STATUS, 32'h1 << IRQ_SWAP, 32'hFFFF_FFFF, "IRQ_STATUS.SWAP");
      wait_irq(1'b1, "swap");
      reg_write(REG_IRQ_STATUS, 32'h0);
      check_read(REG_IRQ_STATUS, 32'h1 << IRQ_SWAP, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
      reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_SWAP);
      check_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after W1C");
      wait_irq(1'b0, "swap cleared");
      set_irq_enable(32'h0);
      strobe_once(core_cycle + 50);
      wait_cycles(120);
      check_read(REG_STATUS, status ^ (32'h1 << STATUS_ACTIVE_BANK), 32'hF, "second commit absorbed");
      for (int i = 0; i < 256; i += 5)
        check_read(WINDOW_ACTIVE + 16'(i * 4), pattern_word(1, i), 32'hFFFF_FFFF, "active bank");
      check_read(WINDOW_ACTIVE + 16'h0100, pattern_word(1, 64), 32'hFFFF_FFFF, "active bank, refused write");
      for (int i = 0; i < 256; i += 3) reg_write(WINDOW_SHADOW + 16'(i * 4), pattern_word(2, i));
      for (int i = 0; i < 256; i += 3)
        check_read(WINDOW_SHADOW + 16'(i * 4), pattern_word(2, i), 32'hFFFF_FFFF, "new shadow bank");
      check_read(WINDOW_ACTIVE + 16'h0030, pattern_word(1, 12), 32'hFFFF_FFFF, "active bank kept");

      // Coefficients: one write reaches all four macros
      for (int i = 0; i < 128; i++) begin
        ahb_transfer(WINDOW_COEF + 16'((i % 4) * 512 + i * 4), 1'b1, pattern_word(3, i), 3'd2,
                       data, error, waits);
        if (error || waits != 0) fail($sformatf("coefficient write %0d: error %b waits %0d", i, error, waits));
      end
      for (int i = 0; i < 128; i++)
        check_read(WINDOW_COEF + 16'(((i + 1) % 4) * 512 + i * 4), pattern_word(3, i), 32'hFFFF_FFFF,
                   "coefficient alias");
      reg_write(WINDOW_COEF + 16'h0600 + 16'h0044, 32'h0246_8ACE);
      for (int alias_index = 0; alias_index < 4; alias_index++)
        check_read(WINDOW_COEF + 16'(alias_index * 512) + 16'h0044, 32'h0246_8ACE, 32'hFFFF_FFFF,
                   "coefficient in every macro");
      check_read(WINDOW_COEF + 16'h0040, pattern_word(3, 16), 32'hFFFF_FFFF, "coefficient other half");

      // Ramp table, bridged both ways
      for (int i = 0; i < 256; i += 32) begin
        for (int j = 0; j < 32; j++) begin
          u_ahb.burst_addr[j]  = WINDOW_RAMP + 16'((i + j) * 4);
          u_ahb.burst_write[j] = 1'b1;
          u_ahb.burst_wdata[j] = pattern_word(4, i + j);
          u_ahb.burst_size[j]  = 3'd2;
          u_ahb.burst_trans[j] = 2'b10;
        end
        ahb_burst(32, 1'b0);
        for (int j = 0; j < 32; j++)
          if (u_ahb.burst_error[j] || u_ahb.burst_waits[j] < 4)
            fail($sformatf("ramp write %0d: error %b after %0d wait states", i + j,
                           u_ahb.burst_error[j], u_ahb.burst_waits[j]));
      end
      for (int i = 0; i < 256; i++)
        check_read(WINDOW_RAMP + 16'(i * 4), pattern_word(4, i), 32'hFFFF_FFFF, "ramp table");
      // Unmapped addresses and bad transfers
      reg_write(REG_MULTIFRAME, 32'h1);
      reg_write(WINDOW_SHADOW, 32'h0F0F_0F0F);
      unmapped = '{16'h0038, 16'h003C, 16'h0040, 16'h00FC, 16'h0800, 16'h0FFC, 16'h1800,
                   16'h1FFC, 16'h2800, 16'h2FFC, 16'h3400, 16'h3FFC, 16'h4000, 16'h7FFC,
                   16'h8010, 16'h9000, 16'hA000, 16'hB000, 16'hFFFC};
      foreach (unmapped[i]) begin
        expect_error(unmapped[i], 1'b0, 3'd2, "unmapped read");
        expect_error(unmapped[i], 1'b1, 3'd2, "unmapped write");
      end
      check_read(REG_MULTIFRAME, 32'h1, 32'hFFFF_FFFF, "MULTIFRAME after an unmapped write");
      check_read(WINDOW_SHADOW, 32'h0F0F_0F0F, 32'hFFFF_FFFF, "shadow bank after an unmapped write");
      check_read(WINDOW_COEF, pattern_word(3, 0), 32'hFFFF_FFFF, "coefficients after an unmapped write");
      check_read(WINDOW_RAMP, pattern_word(4, 0), 32'hFFFF_FFFF, "ramp table after an unmapped write");
      reg_write(REG_LATENCY, 32'h0000_0321);
      expect_error(REG_LATENCY, 1'b1, 3'd0, "byte write");
      expect_error(REG_LATENCY, 1'b1, 3'd1, "halfword write");
      expect_error(REG_LATENCY, 1'b1, 3'd3, "doubleword write");
      expect_error(REG_LATENCY, 1'b0, 3'd1, "halfword read");
      expect_error(REG_LATENCY + 16'h1, 1'b1, 3'd2, "misaligned write");
      expect_error(REG_LATENCY + 16'h2, 1'b1, 3'd2, "misaligned write");
      expect_error(REG_LATENCY + 16'h3, 1'b0, 3'd2, "misaligned read");
      expect_error(WINDOW_SHADOW + 16'h8, 1'b1, 3'd1, "halfword shadow write");
      expect_error(WINDOW_COEF + 16'h2, 1'b1, 3'd2, "misaligned coefficient write");
      expect_error(WINDOW_RAMP + 16'h4, 1'b1, 3'd0, "byte ramp write");
      check_read(REG_LATENCY, 32'h0000_0321, 32'hFFFF_FFFF, "LATENCY after bad writes");
      u_ahb.null_transfer(2'b00, 1'b1);
      u_ahb.null_transfer(2'b01, 1'b1);
      u_ahb.null_transfer(2'b10, 1'b0);


      // ERROR.LATENCY: the block stays armed
      reg_write(REG_LATENCY, fixed_delay - 1);
      reg_write(REG_CONTROL, CONTROL_ARM);
      set_irq_enable(32'h1 << ERROR_LATENCY);
      strobe_once(core_cycle + 40);
      wait_cycles(80);
      check_read(REG_ERROR, 32'h1 << ERROR_LATENCY, 32'hFFFF_FFFF, "ERROR.LATENCY");
      check_read(REG_STATUS, 32'h1 << STATUS_ARMED, 32'h3, "still armed");
      wait_irq(1'b1, "ERROR.LATENCY");
      reg_write(REG_ERROR, 32'h0);
      check_read(REG_ERROR, 32'h1 << ERROR_LATENCY, 32'hFFFF_FFFF, "ERROR after writing 0");
      reg_write(REG_ERROR, 32'h1 << ERROR_LATENCY);
      check_read(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after W1C");
      wait_irq(1'b0, "ERROR.LATENCY cleared");
      set_irq_enable(32'h0);

      // Release with no lane ready: every lane is lost, the outputs are zero
      reg_write(REG_LATENCY, fixed_delay + 50);
      release_strobe     = core_cycle + 100;
      release_read_cycle = release_strobe + 50 + 3;
      u_monitor.expect_release(release_strobe, fixed_delay + 50, 1'b0, 0, 2304, 0);
      u_monitor.latency_pending = 1'b0;
      for (int n = 0; n < 4; n++) u_monitor.zero_from[n] = 0;
      strobe_period = 2304;
      strobe_next   = release_strobe;
      wait_until_cycle(release_read_cycle + 60);
      check_read(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h3, "running with no lane");
      check_read(REG_ERROR, 32'hF << ERROR_LANE_LOST, 32'hFFFF_FFFF, "ERROR.LANE_LOST at the release");
      check_read(REG_LANE_JOINED, 32'h0, 32'hFFFF_FFFF, "LANE_JOINED with no lane");
      check_read(REG_IRQ_STATUS, 32'h1 << IRQ_RELEASE, 32'hFFFF_FFFF, "IRQ_STATUS.RELEASE");
      set_irq_enable(32'h1 << (24 + IRQ_RELEASE));
      wait_irq(1'b1, "release");
      reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_RELEASE);
      wait_irq(1'b0, "release cleared");
      set_irq_enable(32'h0);
      reg_write(REG_ERROR, 32'hFFFF_FFFF);
      u_monitor.wait_index(200, core_cycle + 20000);
      check_frame();

      // Strobes on the multiframe count (MULTIFRAME 0 acts as 1), then one off it
      reg_write(REG_MULTIFRAME, 32'h0);
      wait_until_cycle(release_strobe + 2 * 2304 + 100);
      check_read(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "strobes on the multiframe count");
      off_count = core_cycle + 100;
      if ((off_count - release_strobe) % 2304 == 0) off_count++;
      strobe_once(off_count);
      wait_cycles(200);
      check_read(REG_ERROR, 32'h1 << ERROR_STROBE, 32'hFFFF_FFFF, "ERROR.STROBE");
      reg_write(REG_ERROR, 32'hFFFF_FFFF);

      // A strobe at the start of a basic frame that does not start a multiframe
      off_count = release_strobe + ((core_cycle + 100 - release_strobe) / 36) * 36;
      if ((off_count - release_strobe) % 2304 == 0) off_count += 36;
      strobe_once(off_count);
      wait_until_cycle(off_count + 100);
      check_read(REG_ERROR, 32'h1 << ERROR_STROBE, 32'hFFFF_FFFF, "ERROR.STROBE on a basic frame");
      check_frame();
      stop_block();
      reg_write(REG_ERROR, 32'hFFFF_FFFF);

      // Multiframe of three units: strobes one and two units after an aligned one
      reg_write(REG_MULTIFRAME, 32'h3);
      multiframe_frames = 3 * 64;
      multiframe_cycles = 3 * 2304;
      reg_write(REG_CONTROL, CONTROL_ARM);
      release_strobe     = core_cycle + 100;
      release_read_cycle = release_strobe + 50 + 3;
      u_monitor.expect_release(release_strobe, fixed_delay + 50, 1'b0, 0, multiframe_cycles, 0);
      u_monitor.latency_pending = 1'b0;
      for (int n = 0; n < 4; n++) u_monitor.zero_from[n] = 0;
      strobe_period = multiframe_cycles;
      strobe_next   = release_strobe;
      wait_until_cycle(release_read_cycle + 60);
      check_read(REG_ERROR, 32'hF << ERROR_LANE_LOST, 32'hFFFF_FFFF, "ERROR at a release of three units");
      reg_write(REG_ERROR, 32'hFFFF_FFFF);
      wait_until_cycle(release_strobe + multiframe_cycles + 100);
      check_read(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "strobe on a multiframe of three units");
      for (int units = 1; units < 3; units++) begin
        off_count = release_strobe + multiframe_cycles + units * 2304;
        strobe_once(off_count);
        wait_until_cycle(off_count + 100);
        check_read(REG_ERROR, 32'h1 << ERROR_STROBE, 32'hFFFF_FFFF,
                   $sformatf("ERROR.STROBE %0d units after a multiframe start", units));
        reg_write(REG_ERROR, 32'hFFFF_FFFF);
        check_frame();
      end
      stop_block();

      test_saturation();
    endtask

    // ------------------------------------------------------------------------
    // Saturation flags
    // ------------------------------------------------------------------------

    // Next stretch of antenna n from output from on, ended before output
    // limit: outputs first to last clipped, the outputs around them not
    function bit next_stretch(input int n, input int from, input int limit,
                              output int first, output int last);
      int i;
      first = -1;
      last  = -1;
      i     = from;
      while (i < limit && !u_monitor.saturation[i][n]) i++;
      if (i >= limit) return 1'b0;
      first = i;
      while (i < limit && u_monitor.saturation[i][n]) i++;
      last = i - 1;
      return i < limit;
    endfunction

    // Next stretch of antenna n in which no other antenna clips
    function bit solo_stretch(input int n, input int from, input int limit,
                              output int first, output int last);
      int i;
      i = from;
      while (next_stretch(n, i, limit, first, last)) begin
        bit alone;
        alone = 1'b1;
        for (int k = first; k <= last; k++)
          if ((u_monitor.saturation[k][3:0] & ~(4'h1 << n)) != 4'h0) alone = 1'b0;
        if (alone) return 1'b1;
        i = last + 1;
      end
      return 1'b0;
    endfunction

    // First output from output from on in which any antenna clips
    function int next_clipped(input int from);
      int i;
      i = from;
      while (i < u_monitor.saturation_count && u_monitor.saturation[i][3:0] == 4'h0) i++;
      return i;
    endfunction

    // Last clipped output before output limit
    function int last_clipped(input int limit);
      int i;
      i = limit - 1;
      while (i >= 0 && u_monitor.saturation[i][3:0] == 4'h0) i--;
      return i;
    endfunction

    // Next run of at least length outputs in which every antenna has I or Q
    // at 32767 or -32768 and does not clip
    function bit exact_run(input int from, input int limit, input int length,
                           output int first, output int last);
      first = -1;
      last  = -1;
      for (int i = from; i < limit; i++) begin
        bit exact;
        exact = 1'b1;
        for (int n = 0; n < 4; n++) begin
          logic [15:0] i_part;
          logic [15:0] q_part;
          i_part = u_monitor.expected[i][32*n+16 +: 16];
          q_part = u_monitor.expected[i][32*n +: 16];
          if (u_monitor.saturation[i][n] ||
              !(i_part inside {16'h7FFF, 16'h8000} || q_part inside {16'h7FFF, 16'h8000}))
            exact = 1'b0;
        end
        if (exact && first < 0) first = i;
        if (!exact && first >= 0) begin
          if (i - first >= length) begin
            last = i - 1;
            return 1'b1;
          end
          first = -1;
        end
      end
      return 1'b0;
    endfunction

    function bit clipped_between(input logic [3:0] antennas, input longint c0, input longint c1);
      for (int i = u_monitor.output_from(c0); u_monitor.output_cycle(i) <= c1; i++)
        if (i < u_monitor.saturation_count && (u_monitor.saturation[i][3:0] & antennas) != 4'h0)
          return 1'b1;
      return 1'b0;
    endfunction

    // W1C of SATURATION bits, which must come away from any clipped output
    // where strict is set. The flags count again from the end of the write.
    task clear_saturation(input logic [3:0] antennas, input bit strict);
      longint start_cycle;
      start_cycle = core_cycle;
      reg_write(REG_ERROR, {5'h0, antennas, 23'h0});
      if (strict && clipped_between(antennas, start_cycle - 2, core_cycle))
        fail($sformatf("SATURATION cleared in cycles %0d to %0d, next to a clipped output",
                       start_cycle, core_cycle));
      saturation_since = core_cycle;
    endtask

    // Antenna n clips alone: exactly its bit sets, a write of 0 to it keeps
    // it, a write of 1 clears it, and irq follows it under its own enable only
    task saturation_turn(input int n, input int last, input int next_first);
      logic [31:0] own;
      logic [31:0] others;
      own    = 32'h1 << (ERROR_SATURATION + n);
      others = (32'hF << ENABLE_SATURATION) & ~(32'h1 << (ENABLE_SATURATION + n));
      wait_until_cycle(u_monitor.output_cycle(last) + 2);
      if (clipped_between(4'hF & ~(4'h1 << n), saturation_since, core_cycle))
        fail($sformatf("saturation case: another antenna clips in the turn of antenna %0d", n));
      check_errors(own, 32'h0, 1'b1);

      // Every other ERROR enable: irq stays low
      reg_write(REG_IRQ_ENABLE, others | 32'h007F_FFFF);
      repeat (12) @(negedge hclk);
      set_irq_enable(32'h1 << (ENABLE_SATURATION + n));
      wait_irq(1'b1, $sformatf("SATURATION[%0d] enabled", n));
      reg_write(REG_ERROR, ~own);
      check_read(REG_ERROR, own, 32'hFFFF_FFFF, $sformatf("SATURATION[%0d] after a write of 0", n));
      clear_saturation(4'h1 << n, 1'b1);
      check_read(REG_ERROR, 32'h0, 32'hFFFF_FFFF, $sformatf("SATURATION[%0d] after W1C", n));
      wait_irq(1'b0, $sformatf("SATURATION[%0d] cleared", n));
      set_irq_enable(32'h0);
      if (core_cycle + 2 > u_monitor.output_cycle(next_first))
        fail($sformatf("turn of antenna %0d ran into the next clipped output", n));
    endtask

    function longint hclk_edge_near(input longint t);
      longint k;
      k = (t - hclk_origin_ps + hclk_period_ps / 2) / hclk_period_ps;
      return hclk_origin_ps + k * hclk_period_ps;
    endfunction

    // ERROR read, or SATURATION written with 1, with its address phase
    // sampled at the rising hclk edge at time sample_edge
    task timed_access(input longint sample_edge, input bit write, output logic [31:0] data);
      bit error;
      data = '0;
      wait_until_ps(sample_edge - hclk_period_ps / 2 - 200);
      @(negedge hclk);
      if (now_ps() != sample_edge - hclk_period_ps / 2)
        fail($sformatf("timed access planned for %0d ps starts at %0d ps", sample_edge, now_ps()));
      if (write) ahb_write(REG_ERROR, SATURATION_BITS, error, 1'b1);
      else ahb_read(REG_ERROR, data, error, 1'b1);
      if (error) fail($sformatf("timed %s of ERROR ended with ERROR", write ? "write" : "read"));
    endtask

    // Reads at the start of each stretch and writes of 1 at its end, at
    // offsets in ps from the edge of the stretch's first and last clipped
    // output. An access in cycle C + 2 reads the bit set, and a write in
    // cycle C + 1 keeps it, so both change at one offset: reads at or after
    // it read set, writes before it keep the bit. A write that the design
    // lets win over a new saturation moves the writes' offset a cycle
    // earlier. The reads locate the offset to half a cycle, and the writes
    // must then show it within a cycle below (the bit stays) and above (it
    // clears). The hclk edges fall 352 ps later against core_clk from one
    // stretch to the next, so the offsets sweep the cycle.
    task saturation_sweep(input int from, input int limit);
      longint     read_clear [4];
      longint     read_set   [4];
      longint     write_offset [64];
      logic [3:0] write_kept   [64];
      int         writes;
      int         reads;
      int         stretches;
      int         skipped;
      int         first;
      int         last;
      int         next_first;
      int         next_last;
      int         i;
      bit         clear_ok;
      longint     idle_from;
      longint     c_first;
      longint     c_last;
      longint     c_next;
      longint     target;
      longint     sample_edge;
      longint     offset;
      logic [31:0] data;

      for (int n = 0; n < 4; n++) begin
        read_clear[n] = -40000;
        read_set[n]   = 8000;
      end
      writes    = 0;
      reads     = 0;
      stretches = 0;
      skipped   = 0;
      idle_from = 0;

      // The last turn left the bits clear before the first stretch
      clear_ok = 1'b1;
      i         = from;
      while (next_stretch(0, i, limit, first, last)) begin
        for (int n = 1; n < 4; n++) begin
          int other_first;
          int other_last;
          if (!next_stretch(n, i, limit, other_first, other_last) || other_first != first ||
              other_last != last) begin
            fail($sformatf("saturation case: antenna %0d clips apart from antenna 0 at output %0d", n,
                           first));
            return;
          end
        end
        if (!next_stretch(0, last + 1, u_monitor.saturation_count, next_first, next_last))
          next_first = u_monitor.saturation_count;
        c_first = u_monitor.output_cycle(first);
        c_last  = u_monitor.output_cycle(last);
        c_next  = u_monitor.output_cycle(next_first);
        stretches++;

        // Read at the start, with the bits clear before it. A timed access
        // waits for 10 hclk cycles after the last one, so that the bridge is
        // idle and takes it at once.
        target      = (read_clear[0] + read_set[0]) / 2;
        sample_edge = hclk_edge_near(cycle_time_ps(c_first) + target);
        offset      = sample_edge - cycle_time_ps(c_first);
        if (clear_ok && sample_edge - hclk_period_ps / 2 > now_ps() + 300 &&
            sample_edge >= idle_from) begin
          timed_access(sample_edge, 1'b0, data);
          idle_from = now_ps() + 10 * hclk_period_ps;
          reads++;
          for (int n = 0; n < 4; n++) begin
            if (data[ERROR_SATURATION + n] && offset < read_set[n]) read_set[n] = offset;
            if (!data[ERROR_SATURATION + n] && offset > read_clear[n]) read_clear[n] = offset;
          end
        end else begin
          skipped++;
        end

        // Write of 1 at the end, then a read after the stretch
        target      = (read_clear[0] + read_set[0]) / 2;
        sample_edge = hclk_edge_near(cycle_time_ps(c_last) + target);
        offset      = sample_edge - cycle_time_ps(c_last);
        if (sample_edge - hclk_period_ps / 2 > now_ps() + 300 && sample_edge >= idle_from &&
            sample_edge >= cycle_time_ps(c_first + 4) && writes < 64) begin
          timed_access(sample_edge, 1'b1, data);
          wait_until_cycle(c_last + 2);
          reg_read(REG_ERROR, data);
          if (core_cycle <= c_next + 1) begin
            write_offset[writes] = offset;
            write_kept[writes]   = data[ERROR_SATURATION +: 4];
            writes++;
          end else begin
            skipped++;
          end
        end else begin
          skipped++;
        end

        // Clear before the next stretch
        wait_until_cycle(c_last + 2);
        clear_saturation(4'hF, 1'b0);
        clear_ok  = core_cycle <= c_next;
        idle_from = now_ps() + 10 * hclk_period_ps;
        i = last + 1;
      end

      $display("SATURATION sweep: %0d stretches, %0d reads and %0d writes, %0d skipped", stretches,
               reads, writes, skipped);
      for (int n = 0; n < 4; n++) begin
        int below;
        int above;
        below = 0;
        above = 0;
        $display("SATURATION[%0d] reads set from an offset between %0d and %0d ps", n, read_clear[n],
                 read_set[n]);
        if (read_set[n] - read_clear[n] > core_period_ps / 2)
          fail($sformatf("SATURATION[%0d]: read offset found only between %0d and %0d ps", n,
                         read_clear[n], read_set[n]));
        for (int w = 0; w < writes; w++) begin
          offset = write_offset[w];
          if (write_kept[w][n] && offset >= read_set[n])
            fail($sformatf("SATURATION[%0d] kept by a write at %0d ps, after its last set", n, offset));
          if (!write_kept[w][n] && offset <= read_clear[n])
            fail($sformatf("SATURATION[%0d] cleared by a write at %0d ps, in the cycle of a new saturation",
                           n, offset));
          if (write_kept[w][n] && offset > read_set[n] - core_period_ps && offset <= read_clear[n])
            below++;
          if (!write_kept[w][n] && offset >= read_set[n] && offset < read_set[n] + core_period_ps)
            above++;
        end
        $display("SATURATION[%0d] writes within a cycle of it: %0d below kept it, %0d above cleared it",
                 n, below, above);
        if (below == 0 || above == 0)
          fail($sformatf("SATURATION[%0d]: too few writes near the offset (%0d below, %0d above)", n,
                         below, above));
      end
    endtask

    // A core reset clears the bits and their enables
    task saturation_reset();
      int          first;
      int          last;
      logic [31:0] data;
      bit          error;
      if (!next_stretch(0, case_expected, u_monitor.saturation_count, first, last)) begin
        fail("saturation case: no clipped output after the compared ones");
        return;
      end
      wait_until_cycle(u_monitor.output_cycle(first) + 12);
      check_errors(SATURATION_BITS, 32'h0, 1'b1);
      set_irq_enable(32'hF << ENABLE_SATURATION);
      wait_irq(1'b1, "SATURATION enabled before a core reset");
      async_reset_pulse(4, 23 * core_period_ps, REG_ERROR, data, error);
      running     = 1'b0;
      strobe_next = -1;
      if (!error && data !== 32'h0) fail($sformatf("first read after core reset: ERROR %08h", data));
      read_until_okay(REG_ERROR, 32'h0, "ERROR after a core reset with SATURATION set");
      check_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a core reset");
      wait_irq(1'b0, "SATURATION after a core reset");
      repeat (20) @(negedge hclk);
      irq_must_be_low = 1'b1;
    endtask

    // Lead-in on every antenna, exact full scale, each antenna alone, the
    // sweep, then a core reset, with every output compared
    task test_saturation();
      int offsets [4];
      int first;
      int last;
      int from;
      load_case("saturation");
      setup_case();
      choose_offsets(14.0, offsets);
      start_lanes(offsets);
      arm_release(fixed_delay + 100, 0, -1, case_expected, 1'b0, 4'hF);
      check_release(4'hF);
      check_frame();
      saturation_since = 0;

      if (!next_stretch(0, 0, case_expected, first, last)) begin
        fail("saturation case: no clipped output");
        return;
      end
      wait_until_cycle(u_monitor.output_cycle(last) + 2);
      check_errors(SATURATION_BITS, 32'h0, 1'b1);
      clear_saturation(4'hF, 1'b1);
      check_errors(32'h0, 32'h0, 1'b1);

      // Exact full scale is no clip
      if (!exact_run(last + 1, case_expected, 64, first, last)) begin
        fail("saturation case: no run of exact full-scale outputs");
        return;
      end
      wait_until_cycle(u_monitor.output_cycle(first));
      clear_saturation(4'hF, 1'b1);
      wait_until_cycle(u_monitor.output_cycle(last) - 60);
      $display("SATURATION exact full scale on every antenna in outputs %0d to %0d", first, last);
      check_errors(32'h0, 32'h0, 1'b1);

      from = last + 1;
      for (int n = 0; n < 4; n++) begin
        int earlier;
        if (!solo_stretch(n, from, case_expected, first, last)) begin
          fail($sformatf("saturation case: no turn of antenna %0d", n));
          return;
        end
        earlier = last_clipped(first);
        if (earlier >= from) begin
          wait_until_cycle(u_monitor.output_cycle(earlier) + 2);
          check_errors(32'h0, 32'h0, 1'b1);
          clear_saturation(4'hF, 1'b1);
        end
        saturation_turn(n, last, next_clipped(last + 1));
        from = last + 1;
      end

      saturation_sweep(from, case_expected);
      u_monitor.wait_index(case_expected, core_cycle + 40000);
      check_errors(32'h0, 32'h0, 1'b1);
      saturation_reset();
    endtask

    task core_reset_on_address(input real offset_ns, input logic [15:0] addr,
                               input bit write, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit error);
      int taken;
      int waits;
      taken = 0;
      fork
        ahb_transfer(addr, write, wdata, 3'd2, rdata, error, waits);
        begin
          @(u_ahb.address_taken);
          #(offset_ns);
          core_rst_n = 1'b0;
          #(23 * core_period_ps / 1000.0);
          core_rst_n = 1'b1;
        end
      join
    endtask

    // Bridged accesses in one pipelined burst, each read right after a write
    // to another register or a read of another value
    task back_to_back();
      logic [15:0] addr  [13];
      bit          write [13];
      logic [31:0] value [13];
      reg_write(REG_LATENCY, 32'h0000_0A5A);
      reg_write(REG_MULTIFRAME, 32'h1);
      addr  = '{WINDOW_RAMP + 16'h0040, REG_LATENCY, REG_LATENCY, WINDOW_RAMP + 16'h0040,
                WINDOW_RAMP + 16'h0044, REG_LATENCY, REG_MULTIFRAME, WINDOW_RAMP + 16'h0044,
                REG_ID, REG_MULTIFRAME, REG_FIXED_DELAY, REG_MULTIFRAME, REG_LATENCY};
      write = '{1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 1, 0};
      value = '{32'h1357_2468, 32'h0000_0A5A, 32'h0000_0BCD, 32'h1357_2468,
                32'h0ACE_1357, 32'h0000_0BCD, 32'h0000_0005, 32'h0ACE_1357,
                BLOCK_ID, 32'h0000_0005, fixed_delay, 32'h0000_0001, 32'h0000_0BCD};
      foreach (addr[i]) begin
        u_ahb.burst_addr[i]  = addr[i];
        u_ahb.burst_write[i] = write[i];
        u_ahb.burst_wdata[i] = write[i] ? value[i] : 32'h0;
        u_ahb.burst_size[i]  = 3'd2;
        u_ahb.burst_trans[i] = 2'b10;
        u_ahb.burst_error[i] = 1'b1;
      end
      ahb_burst(13, 1'b0);
      foreach (addr[i]) begin
        if (u_ahb.burst_error[i] || u_ahb.burst_waits[i] < 4)
          fail($sformatf("back-to-back access %0d to %04h: error %b after %0d wait states", i, addr[i],
                         u_ahb.burst_error[i], u_ahb.burst_waits[i]));
        else if (!write[i] && u_ahb.burst_rdata[i] !== value[i])
          fail($sformatf("back-to-back read %0d of %04h: %08h, expected %08h", i, addr[i],
                         u_ahb.burst_rdata[i], value[i]));
      end
    endtask

    task test_bridge();
      logic [31:0] data;
      bit          error;
      bit          after_error;
      int          waits;
      logic [31:0] value;

      reg_write(WINDOW_RAMP + 16'h0014, 32'h0000_1111);
      reg_write(WINDOW_RAMP + 16'h001C, 32'h0000_2222);
      reg_write(WINDOW_RAMP + 16'h0024, 32'h0000_3333);
      back_to_back();

      // Accesses during a core reset
      core_rst_n = 1'b0;
      wait_until_ps(now_ps() + 40 * core_period_ps);
      ahb_read(REG_ID, data, error);
      if (!error || data !== '0) fail($sformatf("read in core reset: error %b data %08h", error, data));
      ahb_write(WINDOW_RAMP + 16'h0014, 32'h0000_DEAD, error);
      if (!error) fail("write in core reset completed OKAY");
      @(negedge hclk);
      core_rst_n = 1'b1;
      ahb_read(REG_ID, data, error, 1'b1);
      if (!error && data !== BLOCK_ID) fail($sformatf("first read after core reset: %08h", data));
      read_until_okay(REG_ID, BLOCK_ID, "ID after core reset");
      check_read(WINDOW_RAMP + 16'h0014, 32'h0000_1111, 32'hFFFF_FFFF, "write in core reset not performed");

      // Minimum core reset, then the reset values
      reg_write(REG_LATENCY, 32'h0000_1234);
      reg_write(REG_IRQ_ENABLE, 32'h0000_0001);
      irq_must_be_low = 1'b0;
      async_reset_pulse(4, 23 * core_period_ps, REG_LATENCY, data, error);
      if (!error && data !== 32'h0) fail($sformatf("first read after core reset: LATENCY %08h", data));
      read_until_okay(REG_LATENCY, 32'h0, "LATENCY after a minimum core reset");
      check_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a minimum core reset");
      repeat (20) @(negedge hclk);
      irq_must_be_low = 1'b1;

      // Core reset early in a bridged read and a bridged write: the core never
      // saw them, so the write is not performed
      core_reset_on_address(0.5, REG_ID, 1'b0, 32'h0, data, error);
      if (!error || data !== '0) fail($sformatf("read cut by core reset: error %b data %08h", error, data));
      read_until_okay(REG_ID, BLOCK_ID, "ID after a reset in a read");
      core_reset_on_address(0.5, WINDOW_RAMP + 16'h001C, 1'b1, 32'h0000_BEEF, data, error);
      if (!error) fail("write cut by core reset completed OKAY");
      read_until_okay(WINDOW_RAMP + 16'h001C, 32'h0000_2222, "write cut early by core reset");

      // Core reset later in the access: ERROR, and the write may be performed
      core_reset_on_address(6.0, REG_ID, 1'b0, 32'h0, data, error);
      if (!error || data !== '0) fail($sformatf("read cut late by core reset: error %b data %08h", error, data));
      read_until_okay(REG_ID, BLOCK_ID, "ID after a late reset in a read");
      core_reset_on_address(6.0, WINDOW_RAMP + 16'h0024, 1'b1, 32'h0000_4444, data, error);
      if (!error) fail("write cut late by core reset completed OKAY");
      read_until_okay(REG_ID, BLOCK_ID, "ID after a late reset in a write");
      reg_read(WINDOW_RAMP + 16'h0024, data);
      if (data !== 32'h0000_3333 && data !== 32'h0000_4444)
        fail($sformatf("write cut late by core reset left %08h", data));

      // hresetn in a bridged read and a bridged write
      reg_write(REG_LATENCY, 32'h0000_0555);
      fork
        ahb_read(REG_LATENCY, data, error);
        begin
          @(u_ahb.address_taken);
          hresetn_pulse(REG_LATENCY, value, after_error);
          if (after_error || value !== 32'h0000_0555)
            fail($sformatf("first read after hresetn: error %b data %08h", after_error, value));
        end
      join
      fork
        ahb_write(REG_LATENCY, 32'h0000_0666, error);
        begin
          @(u_ahb.address_taken);
          @(posedge hclk);
          hresetn_pulse(REG_LATENCY, value, after_error);
          if (after_error || (value !== 32'h0000_0555 && value !== 32'h0000_0666))
            fail($sformatf("first read after hresetn in a write: error %b data %08h", after_error,
                           value));
        end
      join
      read_until_okay(REG_ID, BLOCK_ID, "ID after hresetn");

      // Timeout with core_clk stopped; nothing may complete OKAY meanwhile
      reg_write(REG_LATENCY, 32'h0000_0101);
      core_hold = 1'b1;
      #20;
      ahb_transfer(REG_LATENCY, 1'b1, 32'h0000_0202, 3'd2, data, error, waits);
      if (!error || waits < 60 || waits > 70)
        fail($sformatf("write with core_clk stopped: error %b after %0d wait states", error, waits));
      ahb_write(REG_LATENCY, 32'h0000_0303, error);
      if (!error) fail("second write with core_clk stopped completed OKAY");
      ahb_read(REG_ID, data, error);
      if (!error || data !== '0) fail($sformatf("read with core_clk stopped: error %b data %08h", error, data));
      ahb_transfer(WINDOW_COEF + 16'h0008, 1'b1, 32'h0000_7777, 3'd2, data, error, waits);
      if (error || waits != 0) fail("coefficient write with core_clk stopped");
      #500;
      core_hold = 1'b0;
      wait_cycles(50);
      for (int tries = 0; tries < 40; tries++) begin
        ahb_read(REG_LATENCY, data, error);
        if (!error) break;
      end
      if (error || !(data == 32'h0101 || data == 32'h0202 || data == 32'h0303))
        fail($sformatf("LATENCY after the timeout: error %b data %08h", error, data));
      for (int tries = 0; tries < 40; tries++) begin
        value = 32'h0000_0400 + tries;
        ahb_write(REG_LATENCY, value, error);
        if (!error) break;
      end
      if (error) fail("no write completes after the timeout");
      check_read(REG_LATENCY, value, 32'hFFFF_FFFF, "write after the timeout");
      check_read(WINDOW_COEF + 16'h0208, 32'h0000_7777, 32'hFFFF_FFFF, "coefficient write in the stop");

      // Stop core_clk at several points of a read; a late acknowledge must
      // complete nothing
      for (int i = 0; i < 8; i++) begin
        logic [31:0] first_data;
        bit          first_error;
        reg_write(REG_LATENCY, 32'h0000_0500 + i);
        fork
          ahb_read(REG_ID, first_data, first_error);
          begin
            @(u_ahb.address_taken);
            #(0.6 + 0.7 * i);
            core_hold = 1'b1;
          end
        join
        if (!first_error && first_data !== BLOCK_ID)
          fail($sformatf("read stopped at %0d: OKAY with %08h", i, first_data));
        ahb_read(REG_LATENCY, data, error);
        if (!error) fail($sformatf("read with core_clk stopped (%0d): OKAY with %08h", i, data));
        #200;
        core_hold = 1'b0;
        for (int tries = 0; tries < 40; tries++) begin
          ahb_read(REG_LATENCY, data, error);
          if (!error) break;
        end
        if (error || data !== 32'h0000_0500 + i)
          fail($sformatf("read after the stop (%0d): error %b data %08h", i, error, data));
      end

      // Stop core_clk as a read completes, before the core drops its
      // acknowledge: the next access must wait for the fall and time out
      reg_write(REG_LATENCY, 32'h0000_0707);
      fork
        ahb_read(REG_ID, data, error);
        begin
          @(u_ahb.address_taken);
          @(posedge hreadyout);
          core_hold = 1'b1;
        end
      join
      if (error || data !== BLOCK_ID)
        fail($sformatf("read before the held acknowledge: error %b data %08h", error, data));
      ahb_transfer(REG_LATENCY, 1'b0, 32'h0, 3'd2, data, error, waits);
      if (!error || data !== '0 || waits < 60)
        fail($sformatf("read with the acknowledge held: error %b data %08h after %0d wait states",
                       error, data, waits));
      #200;
      core_hold = 1'b0;
      read_until_okay(REG_LATENCY, 32'h0000_0707, "LATENCY after the held acknowledge");
      read_until_okay(REG_ID, BLOCK_ID, "ID at the end");
    endtask

  endclass

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------


  initial begin
    longint     watchdog_ns;
    bench_tests tests;
    tests = new;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    core_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    lane_period_ps = 12 * core_period_ps;
    core_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    hresetn    = 1'b0;

    // Lanes: own phase offset and a slow triangular wander each. The sweep
    // starts them later, at the phases of its case.
    if (test_name != "sweep") begin
      u_lane0.start_clock(lane_period_ps, 1100, 3, 1500, 0);
      u_lane1.start_clock(lane_period_ps, 1500, 3, 1500, 500);
      u_lane2.start_clock(lane_period_ps, 1900, 3, 1500, 1000);
      u_lane3.start_clock(lane_period_ps, 2300, 3, 1500, 1500);
    end
    $display("RUN test %s, core_clk %0d ps, lane clocks %0d ps, hclk %0d ps", test_name,
             core_period_ps, lane_period_ps, hclk_period_ps);

    watchdog_ns = (test_name == "symbols") ? 800_000 : 300_000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    tests.power_up();

    // The synchronizer model can hold the core's reset state in hclk a cycle
    // longer than the ten core cycles that power-up allows, and a bridged
    // access then ends with ERROR, so the sweep waits for the bridge first.
    if (test_name == "sweep") tests.read_until_okay(REG_ID, BLOCK_ID, "ID after power-up");
    tests.read_fixed_delay();
    case (test_name)
      "workload":  tests.test_workload();
      "mixed":     tests.test_mixed();
      "reprime":   tests.test_reprime();
      "errors":    tests.test_errors();
      "markers":   tests.test_markers();
      "symbols":   tests.test_symbols();
      "latency":   tests.test_latency();
      "resets":    tests.test_resets();
      "settle":    tests.test_settle();
      "sweep":     tests.test_sweep();
      "swap":      tests.test_swap();
      "registers": tests.test_registers();
      "bridge":    tests.test_bridge();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
