// ----------------------------------------------------------------------------
// control_tb.sv  -  testbench of the AHB slave, bridge and registers
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module control_tb;

  import duc_pkg::*;

  localparam int HCLK_HALF   = 2000;
  localparam int CORE_HALF   = 452;
  localparam int HCLK_PERIOD = 2 * HCLK_HALF;
  localparam int CORE_PERIOD = 2 * CORE_HALF;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  localparam int NONE     = 0;
  localparam int REGISTER = 1;
  localparam int SHADOW   = 2;
  localparam int ACTIVE   = 3;
  localparam int COEF     = 4;
  localparam int RAMP     = 5;

  // ==========================================================================
  // Checks and random numbers
  // ==========================================================================

  int unsigned seed;
  int unsigned random_state;
  int          passed = 0;
  int          failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 60) $display("FAIL %0t ps: %s", $time, what);
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_word() % limit;
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // hclk edges sit at 1 mod 8 ps and core edges at 0 or 4 mod 8 ps, so the
  // two clocks never share an edge and the phase differs with the seed.
  logic hclk       = 1'b0;
  logic core_clk   = 1'b0;
  bit   core_stop  = 1'b0;
  logic hresetn    = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5679;
    #(8 * (seed % 500) + 1);
    forever #HCLK_HALF hclk = ~hclk;
  end

  initial begin
    forever begin
      #CORE_HALF;
      if (!core_stop || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #2_000_000_000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_reset_n;
  logic        hsel   = 1'b0;
  logic [15:0] haddr  = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        hclk_reset_n;

  logic [1:0]  commit_state;
  logic        irq_level;
  logic        bridge_req;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic [1:0]  prof_write_en;
  logic [6:0]  prof_write_addr;
  logic [63:0] prof_write_data;
  logic [63:0] prof_write_mask;
  logic        coef_write_en;
  logic [5:0]  coef_write_addr;
  logic [63:0] coef_write_data;
  logic [63:0] coef_write_mask;

  logic [15:0]     cfg_latency;
  logic [12:0]     cfg_multiframe_units;
  logic            arm_request;
  logic            stop_request;
  logic            commit_request;
  logic            reprime_clear;
  logic            running     = 1'b0;
  logic            armed;
  logic            commit_pending;
  logic            active_bank;
  logic [3:0]      lane_ready  = 4'b0101;
  logic [3:0]      lane_joined = 4'b0011;
  logic [3:0][6:0] lane_fill   = {7'd9, 7'd100, 7'd0, 7'd127};
  logic [18:0]     frame_index = 19'h5_A5C3;
  logic [7:0]      reprime_max;
  logic            release_pulse;
  logic            evt_swap;
  logic [3:0]      err_lane_lost;
  logic [3:0]      err_marker_missing;
  logic [3:0]      err_marker_place;
  logic [3:0]      err_overflow;
  logic [3:0]      err_control;
  logic            err_strobe;
  logic            err_latency;
  logic            err_drop;
  logic [3:0]      err_saturation;

  logic        prof_read_req;
  logic        prof_read_bank;
  logic [6:0]  prof_read_addr;
  logic        prof_read_ack;
  logic [63:0] prof_read_data;
  logic        coef_read_req;
  logic [1:0]  coef_read_macro;
  logic [5:0]  coef_read_addr;
  logic        coef_read_ack;
  logic [63:0] coef_read_data;
  logic        ramp_req;
  logic        ramp_write;
  logic [7:0]  ramp_addr;
  logic [31:0] ramp_wdata;
  logic        ramp_ack;
  logic [31:0] ramp_rdata;

  int unsigned target_delay = 0;
  int          protocol_errors;

  assign hready = hreadyout;

  duc_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_n)
  );

  duc_ahb_slave u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .core_reset_n    (core_reset_n),
    .commit_state    (commit_state),
    .irq_level       (irq_level),
    .bridge_req      (bridge_req),
    .bridge_write    (bridge_write),
    .bridge_addr     (bridge_addr),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack      (bridge_ack),
    .bridge_rdata    (bridge_rdata),
    .prof_write_en   (prof_write_en),
    .prof_write_addr (prof_write_addr),
    .prof_write_data (prof_write_data),
    .prof_write_mask (prof_write_mask),
    .coef_write_en   (coef_write_en),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .coef_write_mask (coef_write_mask),
    .hclk_reset_n    (hclk_reset_n)
  );

  duc_registers u_registers (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .hresetn              (hclk_reset_n),
    .bridge_req           (bridge_req),
    .bridge_write         (bridge_write),
    .bridge_addr          (bridge_addr),
    .bridge_wdata         (bridge_wdata),
    .bridge_ack           (bridge_ack),
    .bridge_rdata         (bridge_rdata),
    .cfg_latency          (cfg_latency),
    .cfg_multiframe_units (cfg_multiframe_units),
    .arm_request          (arm_request),
    .stop_request         (stop_request),
    .commit_request       (commit_request),
    .reprime_clear        (reprime_clear),
    .running              (running),
    .armed                (armed),
    .commit_pending       (commit_pending),
    .active_bank          (active_bank),
    .lane_ready           (lane_ready),
    .lane_joined          (lane_joined),
    .lane_fill            (lane_fill),
    .frame_index          (frame_index),
    .reprime_max          (reprime_max),
    .release_pulse        (release_pulse),
    .evt_swap             (evt_swap),
    .err_lane_lost        (err_lane_lost),
    .err_marker_missing   (err_marker_missing),
    .err_marker_place     (err_marker_place),
    .err_overflow         (err_overflow),
    .err_control          (err_control),
    .err_strobe           (err_strobe),
    .err_latency          (err_latency),
    .err_drop             (err_drop),
    .err_saturation       (err_saturation),
    .irq_level            (irq_level),
    .prof_read_req        (prof_read_req),
    .prof_read_bank       (prof_read_bank),
    .prof_read_addr       (prof_read_addr),
    .prof_read_ack        (prof_read_ack),
    .prof_read_data       (prof_read_data),
    .coef_read_req        (coef_read_req),
    .coef_read_macro      (coef_read_macro),
    .coef_read_addr       (coef_read_addr),
    .coef_read_ack        (coef_read_ack),
    .coef_read_data       (coef_read_data),
    .ramp_req             (ramp_req),
    .ramp_write           (ramp_write),
    .ramp_addr            (ramp_addr),
    .ramp_wdata           (ramp_wdata),
    .ramp_ack             (ramp_ack),
    .ramp_rdata           (ramp_rdata)
  );

  control_targets u_targets (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .hclk            (hclk),
    .delay           (target_delay),
    .prof_write_en   (prof_write_en),
    .prof_write_addr (prof_write_addr),
    .prof_write_data (prof_write_data),
    .prof_write_mask (prof_write_mask),
    .coef_write_en   (coef_write_en),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .coef_write_mask (coef_write_mask),
    .prof_read_req   (prof_read_req),
    .prof_read_bank  (prof_read_bank),
    .prof_read_addr  (prof_read_addr),
    .prof_read_ack   (prof_read_ack),
    .prof_read_data  (prof_read_data),
    .coef_read_req   (coef_read_req),
    .coef_read_macro (coef_read_macro),
    .coef_read_addr  (coef_read_addr),
    .coef_read_ack   (coef_read_ack),
    .coef_read_data  (coef_read_data),
    .ramp_req        (ramp_req),
    .ramp_write      (ramp_write),
    .ramp_addr       (ramp_addr),
    .ramp_wdata      (ramp_wdata),
    .ramp_ack        (ramp_ack),
    .ramp_rdata      (ramp_rdata),
    .protocol_errors (protocol_errors)
  );

  // ==========================================================================
  // Core-side stand-ins
  // ==========================================================================

  // Core cycle count and the time of the latest core edge. Cycle n starts at
  // edge n, so a task reads the current cycle and a clocked block the one
  // that is ending.
  int unsigned core_cycle     = 0;
  time         core_edge_time = 0;

  always @(posedge core_clk) begin
    core_cycle    <= core_cycle + 1;
    core_edge_time = $time;
  end

  // Basic-frame cycle of the readers, 0 at lane 0's control-word read
  int frame_cycle = 0;

  always_ff @(posedge core_clk) begin
    if (!running) begin
      frame_cycle <= 0;
    end else begin
      frame_cycle <= (frame_cycle == FRAME_CYCLES - 1) ? 0 : frame_cycle + 1;
    end
  end

  // Commit count of the context manager. A request steps it at the end of
  // its own cycle unless a commit is pending, which absorbs it. The late
  // step and the hold are core faults for the slave's wait on an odd count.
  int          commit_timer;
  int unsigned commit_age;
  bit          swap_due;
  int unsigned commit_delay = 0;
  bit          commit_hold  = 1'b0;
  bit          swap_strobe  = 1'b0;
  logic        swap_event;
  logic        commit_taken;
  logic        commit_step;
  logic        strobe_aged;
  logic        commit_swap;

  assign commit_pending = commit_state[1] ^ commit_state[0];
  assign active_bank    = commit_state[1];

  assign commit_taken = commit_request && !commit_pending && (commit_timer < 0) && !commit_hold;
  assign commit_step  = (commit_taken && (commit_delay == 0)) || (commit_timer == 0);
  assign strobe_aged  = swap_strobe && commit_pending && (commit_age >= 32);
  assign commit_swap  = commit_pending && (swap_due || strobe_aged) && (!running || (frame_cycle == 0));

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      commit_state <= 2'b00;
      commit_timer <= -1;
      commit_age   <= 0;
      swap_due     <= 1'b0;
      swap_event   <= 1'b0;
    end else begin
      if (commit_step || commit_swap) begin
        commit_state <= {commit_state[0], ~commit_state[1]};
      end

      if (commit_taken && (commit_delay > 0)) begin
        commit_timer <= commit_delay - 1;
      end else if (commit_timer >= 0) begin
        commit_timer <= commit_timer - 1;
      end

      if (commit_step) begin
        commit_age <= 1;
      end else if (commit_age < 1000) begin
        commit_age <= commit_age + 1;
      end

      if (commit_swap) begin
        swap_due <= 1'b0;
      end else if (strobe_aged) begin
        swap_due <= 1'b1;
      end

      swap_event <= commit_swap;
    end
  end

  // Steps of the count, by cycle and time
  int unsigned step_count    = 0;
  int unsigned swap_count    = 0;
  int unsigned request_cycle = 0;
  int unsigned swap_cycle    = 0;
  time         swap_time     = 0;

  always @(posedge core_clk) begin
    if (commit_request) request_cycle = core_cycle;
    if (core_reset_n && commit_step) step_count++;
    if (core_reset_n && commit_swap) begin
      swap_count++;
      swap_cycle = core_cycle;
      swap_time  = $time;
    end
  end

  // Release unit: ARM sets, STOP clears
  logic armed_state;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      armed_state <= 1'b0;
    end else if (stop_request) begin
      armed_state <= 1'b0;
    end else if (arm_request) begin
      armed_state <= 1'b1;
    end
  end

  assign armed = armed_state;

  // Engine's re-prime maximum, cleared by the register write
  logic [7:0] reprime_value = 8'd0;
  bit         reprime_load  = 1'b0;

  always_ff @(posedge core_clk) begin
    if (reprime_clear) begin
      reprime_max <= 8'd0;
    end else if (reprime_load) begin
      reprime_max <= reprime_value;
    end
  end

  // Error and status events, also in the exact cycle of a clearing write
  logic [26:0] error_pulse        = '0;
  logic [22:0] error_collide      = '0;
  logic [3:0]  saturation_collide = '0;
  logic [1:0]  status_pulse       = '0;
  logic [1:0]  status_collide     = '0;
  logic        error_write_next;
  logic [26:0] error_events;

  // A saturation flag passes one register stage before it sets its bit, so it
  // meets a clearing write when it is high one cycle before the write acts.
  // That is the cycle in which the core half begins the access.
  assign error_write_next = u_registers.u_bridge.begin_access && bridge_write && (bridge_addr == 16'h0018);

  assign error_events = error_pulse | {saturation_collide & {4{error_write_next}},
                                       error_collide & {23{u_registers.write_error}}};

  assign {err_saturation, err_drop, err_latency, err_strobe, err_control, err_overflow,
          err_marker_place, err_marker_missing, err_lane_lost} = error_events;

  assign evt_swap      = swap_event | status_pulse[0] | (status_collide[0] & u_registers.write_irq_status);
  assign release_pulse = status_pulse[1] | (status_collide[1] & u_registers.write_irq_status);

  // Pulses to the other units, each exactly one cycle long
  int   arm_pulses     = 0;
  int   stop_pulses    = 0;
  int   commit_pulses  = 0;
  int   reprime_pulses = 0;
  logic pulses_before  = 1'b0;

  always @(posedge core_clk) begin
    if (arm_request) arm_pulses++;
    if (stop_request) stop_pulses++;
    if (commit_request) commit_pulses++;
    if (reprime_clear) reprime_pulses++;
    if (pulses_before && (arm_request || stop_request || commit_request || reprime_clear)) begin
      check(1'b0, "a request pulse lasted more than one cycle");
    end
    pulses_before = arm_request || stop_request || commit_request || reprime_clear;
  end

  // ==========================================================================
  // Bridge monitors
  // ==========================================================================

  // Every request rise is numbered with its bus. The core must take each
  // rise at most once, with the bus of that rise, and every OKAY of a bridged
  // access needs the core to have taken its own request.
  int          request_rises = 0;
  int          core_taken    = 0;
  int          core_begins   = 0;
  logic [15:0] rise_addr;
  logic        rise_write;
  logic [31:0] rise_wdata;
  logic        request_before = 1'b0;

  always @(posedge hclk) begin
    #1;
    if (bridge_req && !request_before) begin
      request_rises++;
      rise_addr  = bridge_addr;
      rise_write = bridge_write;
      rise_wdata = bridge_wdata;
    end else if (bridge_req) begin
      check((bridge_addr == rise_addr) && (bridge_write == rise_write) && (bridge_wdata == rise_wdata),
            "bridge bus changed while the request was high");
    end
    request_before = bridge_req;
  end

  always @(posedge core_clk) begin
    if (u_registers.u_bridge.begin_access) begin
      core_begins++;
      check(core_taken != request_rises, "core took one request twice, or one that was never raised");
      check((bridge_addr == rise_addr) && (bridge_write == rise_write) && (bridge_wdata == rise_wdata),
            "core took a bus other than that of the latest request");
      core_taken = request_rises;
    end
  end

  // Request rise, by time and by the first core edge that samples it high
  time         request_rise_time = 0;
  int unsigned request_edge      = 0;
  logic        request_sampled   = 1'b0;

  always @(posedge bridge_req) request_rise_time = $time;

  always @(posedge core_clk) begin
    if (bridge_req && !request_sampled) request_edge = core_cycle + 1;
    request_sampled = bridge_req;
  end

  logic [31:0] ack_data;
  logic        ack_before = 1'b0;

  always @(posedge core_clk) begin
    #1;
    if (bridge_ack && ack_before) begin
      check(bridge_rdata === ack_data, $sformatf("read data changed while the acknowledge was high (%h, %h)", bridge_rdata, ack_data));
    end
    ack_data   = bridge_rdata;
    ack_before = bridge_ack;
  end

  // Direct writes expected at the macro write ports, in order
  typedef struct {
    bit          coef;
    bit          bank;
    logic [6:0]  word;
    bit          high;
    logic [31:0] data;
  } macro_write_t;

  macro_write_t expected_writes [$];
  bit           stray_allowed = 1'b0;
  macro_write_t stray_write;
  int           stray_seen = 0;

  function automatic bit write_matches(input macro_write_t w);
    logic [63:0] mask;
    mask = w.high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (w.coef) begin
      return coef_write_en && (prof_write_en == 2'b00) && (coef_write_addr == w.word[5:0])
          && (coef_write_mask == mask) && (coef_write_data == {w.data, w.data});
    end
    return !coef_write_en && (prof_write_en == (w.bank ? 2'b10 : 2'b01))
        && (prof_write_addr == w.word) && (prof_write_mask == mask)
        && (prof_write_data == {w.data, w.data});
  endfunction

  always @(posedge hclk) begin
    if ((prof_write_en != 2'b00) || coef_write_en) begin
      if (stray_allowed && write_matches(stray_write)) begin
        stray_seen++;
      end else if (expected_writes.size() == 0) begin
        check(1'b0, $sformatf("unexpected macro write en=%b/%b addr=%h", prof_write_en, coef_write_en,
                              prof_write_addr));
      end else begin
        check(write_matches(expected_writes[0]), $sformatf("macro write differs from transfer (word %h)",
                                                           expected_writes[0].word));
        void'(expected_writes.pop_front());
      end
    end
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [63:0] profile_ref [2][128];
  logic [63:0] coef_ref    [4][64];
  logic [31:0] ramp_ref    [256];
  logic [15:0] latency_ref;
  logic [12:0] multiframe_ref;
  logic [29:0] enable_ref;
  logic [26:0] error_ref;
  logic [1:0]  status_ref;

  task automatic reset_register_model();
    latency_ref    = '0;
    multiframe_ref = 13'd1;
    enable_ref     = '0;
    error_ref      = '0;
    status_ref     = '0;
  endtask

  function automatic int region_of(input logic [15:0] addr);
    if ((addr[15:6] == 10'd0) && (addr[5:3] != 3'b111)) return REGISTER;
    if (addr[15:10] == 6'b000100) return SHADOW;
    if (addr[15:10] == 6'b000101) return ACTIVE;
    if (addr[15:11] == 5'b00100) return COEF;
    if (addr[15:10] == 6'b001100) return RAMP;
    return NONE;
  endfunction

  function automatic bit direct_write(input bit write, input logic [15:0] addr);
    return write && ((region_of(addr) == SHADOW) || (region_of(addr) == COEF));
  endfunction

  function automatic bit bridged(input bit write, input logic [15:0] addr);
    return (region_of(addr) != NONE) && !direct_write(write, addr) && !(write && (region_of(addr) == ACTIVE));
  endfunction

  function automatic bit model_error(input bit write, input logic [15:0] addr, input logic [2:0] size);
    if ((size != 3'd2) || (addr[1:0] != 2'b00)) return 1'b1;
    if (region_of(addr) == NONE) return 1'b1;
    if (write && (region_of(addr) == ACTIVE)) return 1'b1;
    if (write && (region_of(addr) == SHADOW) && commit_pending) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] half_of(input logic [63:0] word, input bit high);
    return high ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [31:0] model_read(input logic [15:0] addr);
    case (region_of(addr))
      REGISTER: begin
        case (addr[5:2])
          4'd0:  return BLOCK_ID;
          4'd1:  return {31'd0, armed};
          4'd2:  return {24'd0, lane_ready, active_bank, commit_pending, armed, running};
          4'd3:  return {16'd0, latency_ref};
          4'd4:  return {19'd0, multiframe_ref};
          4'd6:  return {5'd0, error_ref};
          4'd7:  return {30'd0, status_ref};
          4'd8:  return {2'd0, enable_ref};
          4'd9:  return {1'b0, lane_fill[3], 1'b0, lane_fill[2], 1'b0, lane_fill[1], 1'b0, lane_fill[0]};
          4'd10: return {24'd0, reprime_max};
          4'd11: return 32'(FIXED_DELAY);
          4'd12: return {28'd0, lane_joined};
          4'd13: return {16'd0, frame_index[15:0]};
          default: return 32'd0;
        endcase
      end
      SHADOW: return half_of(profile_ref[!active_bank][addr[9:3]], addr[2]);
      ACTIVE: return half_of(profile_ref[active_bank][addr[9:3]], addr[2]);
      COEF:   return half_of(coef_ref[addr[10:9]][addr[8:3]], addr[2]);
      RAMP:   return ramp_ref[addr[9:2]];
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [63:0] merge_half(input logic [63:0] word, input bit high, input logic [31:0] data);
    return high ? {data, word[31:0]} : {word[63:32], data};
  endfunction

  function automatic void model_write(input logic [15:0] addr, input logic [31:0] data);
    case (region_of(addr))
      REGISTER: begin
        case (addr[5:2])
          4'd3: latency_ref    = data[15:0];
          4'd4: multiframe_ref = data[12:0];
          4'd6: error_ref      = error_ref & ~data[26:0];
          4'd7: status_ref     = status_ref & ~data[1:0];
          4'd8: enable_ref     = {data[29:24], 1'b0, data[22:0]};
          default: ;
        endcase
      end
      SHADOW: profile_ref[!active_bank][addr[9:3]] = merge_half(profile_ref[!active_bank][addr[9:3]], addr[2], data);
      COEF: begin
        for (int m = 0; m < 4; m++) begin
          coef_ref[m][addr[8:3]] = merge_half(coef_ref[m][addr[8:3]], addr[2], data);
        end
      end
      RAMP: ramp_ref[addr[9:2]] = data;
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          done;
    bit          resp;
    logic [31:0] rdata;
    int          waits;
    bit          error_wait;
    time         end_time;
  } transfer_t;

  transfer_t sequence_list [$];

  task automatic push(input bit write, input logic [15:0] addr, input logic [31:0] wdata = 32'd0,
                      input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ, input bit sel = 1'b1);
    transfer_t t;
    t.sel        = sel;
    t.trans      = trans;
    t.write      = write;
    t.addr       = addr;
    t.size       = size;
    t.wdata      = wdata;
    t.done       = 1'b0;
    t.resp       = 1'b0;
    t.rdata      = '0;
    t.waits      = 0;
    t.error_wait = 1'b0;
    t.end_time   = 0;
    sequence_list.push_back(t);
  endtask

  // Bus checks at the end of each data phase
  function automatic void complete(input int index);
    transfer_t t;
    macro_write_t w;
    t = sequence_list[index];
    if (!(t.sel && t.trans[1])) begin
      check(!t.resp && (t.waits == 0), "IDLE, BUSY or unselected transfer was not a zero-wait OKAY");
      return;
    end
    if (t.resp) begin
      check(t.error_wait, $sformatf("ERROR at %h without its first cycle", t.addr));
      if (!t.write) check(t.rdata == 32'd0, $sformatf("read with ERROR at %h returned data", t.addr));
      return;
    end
    if (direct_write(t.write, t.addr)) begin
      w.coef = (region_of(t.addr) == COEF);
      w.bank = !active_bank;
      w.word = t.addr[9:3];
      w.high = t.addr[2];
      w.data = t.wdata;
      expected_writes.push_back(w);
    end else begin
      check((core_taken == request_rises) && (rise_addr == t.addr) && (rise_write == t.write)
            && (!t.write || (rise_wdata == t.wdata)),
            $sformatf("bridged %s at %h completed OKAY without the core taking it",
                      t.write ? "write" : "read", t.addr));
    end
  endfunction

  // Runs the list, pipelined as AHB-Lite allows. It is entered just after an
  // hclk edge and drives the first address phase in that cycle.
  task automatic run();
    int   next      = 0;
    int   addr_slot = -1;
    int   data_slot = -1;
    bit   advanced  = 1'b1;
    logic ready_last;
    logic resp_last;
    logic [31:0] rdata_last;
    forever begin
      if (advanced) begin
        if (data_slot >= 0) begin
          sequence_list[data_slot].end_time = $time - 1;
          sequence_list[data_slot].done  = 1'b1;
          sequence_list[data_slot].resp  = resp_last;
          sequence_list[data_slot].rdata = rdata_last;
          complete(data_slot);
        end
        data_slot = addr_slot;
        addr_slot = (next < sequence_list.size()) ? next : -1;
        if (addr_slot >= 0) next++;
        if (addr_slot >= 0) begin
          hsel   = sequence_list[addr_slot].sel;
          htrans = sequence_list[addr_slot].trans;
          hwrite = sequence_list[addr_slot].write;
          haddr  = sequence_list[addr_slot].addr;
          hsize  = sequence_list[addr_slot].size;
        end else begin
          hsel   = 1'b0;
          htrans = IDLE;
          hwrite = random_word() % 2 == 1;
          haddr  = 16'(random_word());
          hsize  = 3'd2;
        end
        hwdata = (data_slot >= 0) ? sequence_list[data_slot].wdata : random_word();
      end else if (data_slot >= 0) begin
        sequence_list[data_slot].waits++;
        if (resp_last) sequence_list[data_slot].error_wait = 1'b1;
        check(sequence_list[data_slot].waits < 200, "transfer never completed");
        if (sequence_list[data_slot].waits >= 200) return;
      end
      if ((addr_slot < 0) && (data_slot < 0)) break;
      ready_last = hreadyout;
      resp_last  = hresp;
      rdata_last = hrdata;
      @(posedge hclk);
      #1;
      advanced = ready_last;
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic go();
    hclk_cycles(1);
    run();
  endtask

  // Checks every transfer of the list against the model, in order
  task automatic check_sequence();
    foreach (sequence_list[i]) begin
      transfer_t t;
      bit expect_error;
      t = sequence_list[i];
      if (!(t.sel && t.trans[1])) continue;
      expect_error = model_error(t.write, t.addr, t.size);
      check(t.resp == expect_error, $sformatf("%s %h size %0d: response %0d, expected %0d",
                                              t.write ? "write" : "read", t.addr, t.size, t.resp, expect_error));
      if (t.resp != expect_error) continue;
      if (expect_error) begin
        check(t.waits == 1, $sformatf("ERROR at %h took %0d wait states", t.addr, t.waits));
      end else if (direct_write(t.write, t.addr)) begin
        check(t.waits == 0, $sformatf("direct write at %h took %0d wait states", t.addr, t.waits));
        model_write(t.addr, t.wdata);
      end else begin
        check((t.waits >= 4) && (t.waits <= BRIDGE_TIMEOUT),
              $sformatf("bridged access at %h took %0d wait states", t.addr, t.waits));
        if (t.write) begin
          model_write(t.addr, t.wdata);
        end else begin
          check(t.rdata == model_read(t.addr), $sformatf("read %h: %h, expected %h", t.addr, t.rdata,
                                                         model_read(t.addr)));
        end
      end
    end
    sequence_list.delete();
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output bit resp, output logic [31:0] rdata, output int waits);
    sequence_list.delete();
    push(write, addr, wdata);
    go();
    resp  = sequence_list[0].resp;
    rdata = sequence_list[0].rdata;
    waits = sequence_list[0].waits;
    sequence_list.delete();
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    bit resp;
    logic [31:0] rdata;
    int waits;
    access(1'b0, addr, 32'd0, resp, rdata, waits);
    check(!resp && (rdata == value), $sformatf("%s: read %h gave %h resp %0d, expected %h", what, addr,
                                              rdata, resp, value));
  endtask

  task automatic write_okay(input logic [15:0] addr, input logic [31:0] data);
    bit resp;
    logic [31:0] rdata;
    int waits;
    access(1'b1, addr, data, resp, rdata, waits);
    check(!resp, $sformatf("write %h failed", addr));
    if (!resp) model_write(addr, data);
  endtask

  // ==========================================================================
  // Core-domain stimulus
  // ==========================================================================

  task automatic pulse_errors(input logic [26:0] mask);
    @(posedge core_clk);
    #1;
    error_pulse = mask;
    @(posedge core_clk);
    #1;
    error_pulse = '0;
    error_ref   = error_ref | mask;
  endtask

  task automatic pulse_status(input logic [1:0] mask);
    @(posedge core_clk);
    #1;
    status_pulse = mask;
    @(posedge core_clk);
    #1;
    status_pulse = '0;
    status_ref   = status_ref | mask;
  endtask

  task automatic strobe();
    @(posedge core_clk);
    #1;
    swap_strobe = 1'b1;
    @(posedge core_clk);
    #1;
    swap_strobe = 1'b0;
  endtask

  task automatic set_reprime(input logic [7:0] value);
    @(posedge core_clk);
    #1;
    reprime_value = value;
    reprime_load  = 1'b1;
    @(posedge core_clk);
    #1;
    reprime_load = 1'b0;
  endtask

  task automatic core_reset_pulse(input int length_ps);
    core_rst_n = 1'b0;
    #(length_ps);
    core_rst_n = 1'b1;
  endtask

  // Waits until the hclk half sees the core out of reset and idle
  task automatic wait_core_ready();
    int guard = 0;
    while (!(u_ahb.core_up && !u_ahb.recovering && !bridge_req && !u_ahb.ack_seen) && (guard < 1000)) begin
      hclk_cycles(1);
      guard++;
    end
    check(guard < 1000, "bridge never became idle");
    hclk_cycles(2);
  endtask

  function automatic logic [31:0] pattern(input int a, input int b);
    return (32'(a) * 32'h0101_0101) ^ (32'(b) * 32'h9E37_79B9) ^ 32'h5A5A_0F0F;
  endfunction

  // Macro contents, read behind the bus
  function automatic logic [63:0] shadow_word(input int word);
    if (active_bank) return u_targets.g_profile[0].u_bank.u_macro.memory[word];
    return u_targets.g_profile[1].u_bank.u_macro.memory[word];
  endfunction

  function automatic logic [63:0] coef_word(input int macro, input int word);
    case (macro)
      0: return u_targets.g_coef[0].u_coef.u_macro.memory[word];
      1: return u_targets.g_coef[1].u_coef.u_macro.memory[word];
      2: return u_targets.g_coef[2].u_coef.u_macro.memory[word];
      default: return u_targets.g_coef[3].u_coef.u_macro.memory[word];
    endcase
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset();
    // During hresetn the slave ignores its inputs and answers OKAY
    for (int i = 0; i < 8; i++) begin
      hsel   = 1'b1;
      htrans = NONSEQ;
      hwrite = i[0];
      haddr  = (i < 4) ? 16'h000C : 16'h1008;
      hsize  = (i == 5) ? 3'd1 : 3'd2;
      hwdata = random_word();
      hclk_cycles(1);
      check(hreadyout && !hresp, "slave not ready with OKAY during hresetn");
      check(!bridge_req && (prof_write_en == 2'b00) && !coef_write_en, "slave acted during hresetn");
    end
    hsel   = 1'b0;
    htrans = IDLE;
    core_rst_n = 1'b1;
    hclk_cycles(4);
    hresetn = 1'b1;
    hclk_cycles(4);
  endtask

  task automatic test_reset_values();
    reset_register_model();
    set_reprime(8'd57);
    for (int offset = 0; offset < 64; offset += 4) push(1'b0, 16'(offset));
    go();
    check_sequence();
    check(cfg_latency == 16'd0, "LATENCY output not reset");
    check(cfg_multiframe_units == 13'd1, "MULTIFRAME output not reset to 1");
    check(!irq, "irq high after reset");
  endtask

  task automatic test_registers();
    logic [15:0] read_only [6] = '{16'h0000, 16'h0008, 16'h0024, 16'h002C, 16'h0030, 16'h0034};
    int arm_before;
    int stop_before;
    int commit_before;
    int reprime_before;

    // Read-write registers and their reserved bits
    push(1'b1, 16'h000C, 32'hFFFF_FFFF);
    push(1'b0, 16'h000C);
    push(1'b1, 16'h000C, 32'h1234_00A0);
    push(1'b0, 16'h000C);
    push(1'b1, 16'h0010, 32'hFFFF_FFFF);
    push(1'b0, 16'h0010);
    push(1'b1, 16'h0020, 32'hFFFF_FFFF);
    push(1'b0, 16'h0020);
    push(1'b1, 16'h0020, 32'h0000_0000);
    push(1'b0, 16'h0020);
    go();
    check_sequence();
    check(cfg_latency == 16'h00A0, "LATENCY output differs");
    check(cfg_multiframe_units == 13'h1FFF, "MULTIFRAME output differs");

    // A length of 0 reads back as 0 and acts as 1
    write_okay(16'h0010, 32'd0);
    expect_read(16'h0010, 32'd0, "MULTIFRAME of zero");
    check(cfg_multiframe_units == 13'd1, "MULTIFRAME of zero does not act as 1");
    write_okay(16'h0010, 32'd6);
    check(cfg_multiframe_units == 13'd6, "MULTIFRAME output differs after 6");

    // Read-only registers ignore writes
    arm_before     = arm_pulses;
    stop_before    = stop_pulses;
    commit_before  = commit_pulses;
    reprime_before = reprime_pulses;
    foreach (read_only[i]) begin
      push(1'b1, read_only[i], 32'hFFFF_FFFF);
      push(1'b0, read_only[i]);
    end
    push(1'b1, 16'h0014, 32'hFFFF_FFFE);
    push(1'b0, 16'h0014);
    go();
    check_sequence();
    check((arm_pulses == arm_before) && (stop_pulses == stop_before) && (commit_pulses == commit_before)
          && (reprime_pulses == reprime_before), "a write to a read-only register sent a pulse");

    // CONTROL: ARM, STOP, and STOP winning over ARM
    write_okay(16'h0004, 32'h0000_0001);
    check((arm_pulses == arm_before + 1) && (stop_pulses == stop_before), "ARM write gave no single pulse");
    expect_read(16'h0004, 32'd1, "CONTROL while armed");
    expect_read(16'h0008, {24'd0, lane_ready, 4'b0010}, "STATUS while armed");
    write_okay(16'h0004, 32'h0000_0002);
    check((stop_pulses == stop_before + 1) && (arm_pulses == arm_before + 1), "STOP write gave no single pulse");
    expect_read(16'h0004, 32'd0, "CONTROL after STOP");
    write_okay(16'h0004, 32'h0000_0001);
    write_okay(16'h0004, 32'hFFFF_FFFF);
    check((stop_pulses == stop_before + 2) && (arm_pulses == arm_before + 2), "ARM with STOP sent ARM");
    expect_read(16'h0004, 32'd0, "CONTROL after ARM with STOP");
    write_okay(16'h0004, 32'h0000_0000);
    check((stop_pulses == stop_before + 2) && (arm_pulses == arm_before + 2), "CONTROL of zero sent a pulse");

    // COMMIT of zero sends nothing
    write_okay(16'h0014, 32'h0000_0000);
    check(commit_pulses == commit_before, "COMMIT of zero sent a pulse");

    // REPRIME: any write clears it
    set_reprime(8'd77);
    expect_read(16'h0028, 32'd77, "REPRIME value");
    write_okay(16'h0028, 32'h0000_0000);
    check(reprime_pulses == reprime_before + 1, "REPRIME write sent no pulse");
    expect_read(16'h0028, 32'd0, "REPRIME after clear");
    set_reprime(8'd200);
    write_okay(16'h0028, 32'hFFFF_FFFF);
    check(reprime_pulses == reprime_before + 2, "second REPRIME write sent no pulse");

    // Live inputs
    @(posedge core_clk);
    #1;
    running     = 1'b1;
    lane_ready  = 4'b1110;
    lane_joined = 4'b1001;
    lane_fill   = {7'd1, 7'd2, 7'd64, 7'd33};
    frame_index = 19'h7_0001;
    for (int offset = 0; offset < 56; offset += 4) push(1'b0, 16'(offset));
    go();
    check_sequence();
    @(posedge core_clk);
    #1;
    running = 1'b0;
  endtask

  task automatic test_error_register();
    // Every ERROR bit, set by its own pulse and cleared by its own write
    for (int b = 0; b < 27; b++) begin
      pulse_errors(27'(1) << b);
      expect_read(16'h0018, {5'd0, error_ref}, $sformatf("ERROR bit %0d set", b));
    end
    write_okay(16'h0018, 32'h0000_0000);
    expect_read(16'h0018, {5'd0, error_ref}, "ERROR after writing zero");
    for (int b = 0; b < 27; b += 2) begin
      write_okay(16'h0018, 32'(1) << b);
    end
    expect_read(16'h0018, {5'd0, error_ref}, "ERROR after clearing even bits");
    write_okay(16'h0018, 32'hFFFF_FFFF);
    expect_read(16'h0018, 32'd0, "ERROR after clearing all");

    // An error in the cycle of the clearing write is kept
    pulse_errors(27'h000408);
    error_collide = 23'h100008;
    write_okay(16'h0018, 32'h007F_FFFF);
    error_collide = '0;
    error_ref     = error_ref | 27'h100008;
    expect_read(16'h0018, 32'h0010_0008, "ERROR with an error during its clear");
    write_okay(16'h0018, 32'h007F_FFFF);

    // IRQ_STATUS alike
    pulse_status(2'b01);
    expect_read(16'h001C, 32'd1, "IRQ_STATUS SWAP");
    pulse_status(2'b10);
    expect_read(16'h001C, 32'd3, "IRQ_STATUS RELEASE");
    write_okay(16'h001C, 32'd1);
    expect_read(16'h001C, 32'd2, "IRQ_STATUS after clearing SWAP");
    status_collide = 2'b10;
    write_okay(16'h001C, 32'hFFFF_FFFF);
    status_collide = 2'b00;
    status_ref     = 2'b10;
    expect_read(16'h001C, 32'd2, "IRQ_STATUS with a release during its clear");
    write_okay(16'h001C, 32'd2);
    expect_read(16'h001C, 32'd0, "IRQ_STATUS after clearing all");
  endtask

  task automatic expect_irq(input bit level, input string what);
    hclk_cycles(8);
    check(irq == level, $sformatf("irq %0d, expected %0d: %s", irq, level, what));
  endtask

  task automatic test_interrupt();
    write_okay(16'h0020, 32'h0000_0080);
    expect_irq(1'b0, "enabled bit clear");
    pulse_errors(27'h000040);
    expect_irq(1'b0, "disabled error set");
    pulse_errors(27'h000080);
    expect_irq(1'b1, "enabled error set");
    write_okay(16'h0020, 32'h0000_0000);
    expect_irq(1'b0, "enable cleared");
    write_okay(16'h0020, 32'h0040_0080);
    expect_irq(1'b1, "enable set again");
    write_okay(16'h0018, 32'h0000_0080);
    expect_irq(1'b0, "enabled error cleared");
    pulse_errors(27'h400000);
    expect_irq(1'b1, "DROP error with its enable");
    write_okay(16'h0018, 32'hFFFF_FFFF);
    expect_irq(1'b0, "all errors cleared");
    write_okay(16'h0020, 32'h0100_0000);
    pulse_status(2'b10);
    expect_irq(1'b0, "RELEASE without its enable");
    pulse_status(2'b01);
    expect_irq(1'b1, "SWAP with its enable");
    write_okay(16'h001C, 32'd1);
    expect_irq(1'b0, "SWAP cleared");
    write_okay(16'h0020, 32'h0200_0000);
    expect_irq(1'b1, "RELEASE enabled");
    write_okay(16'h001C, 32'd3);
    expect_irq(1'b0, "RELEASE cleared");
    write_okay(16'h0020, 32'h0000_0000);
  endtask

  task automatic test_saturation();
    int begins;

    // Set and cleared one antenna at a time
    for (int n = 0; n < 4; n++) begin
      pulse_errors(27'(1) << (23 + n));
      expect_read(16'h0018, {5'd0, error_ref}, $sformatf("SATURATION[%0d] set", n));
      write_okay(16'h0018, ~(32'(1) << (23 + n)));
      expect_read(16'h0018, {5'd0, error_ref}, $sformatf("SATURATION[%0d] after clearing the others", n));
      write_okay(16'h0018, 32'(1) << (23 + n));
      expect_read(16'h0018, 32'd0, $sformatf("SATURATION[%0d] cleared", n));
    end

    // A flag one cycle ahead of its clearing write is kept
    begins = core_begins;
    saturation_collide = 4'b0100;
    write_okay(16'h0018, 32'h0780_0000);
    saturation_collide = '0;
    check(core_begins == begins + 1, "clearing write of SATURATION not taken once");
    error_ref = error_ref | 27'h200_0000;
    expect_read(16'h0018, 32'h0200_0000, "SATURATION[2] raised one cycle before its clear");
    write_okay(16'h0018, 32'h0200_0000);
    expect_read(16'h0018, 32'd0, "SATURATION[2] cleared after the collision");

    // Each bit reaches irq through IRQ_ENABLE bit 26 + n only
    write_okay(16'h0020, 32'h1000_0000);
    pulse_errors(27'h080_0000);
    expect_irq(1'b0, "SATURATION[0] without its enable");
    pulse_errors(27'h200_0000);
    expect_irq(1'b1, "SATURATION[2] with its enable");
    write_okay(16'h0018, 32'h0200_0000);
    expect_irq(1'b0, "SATURATION[2] cleared");
    write_okay(16'h0020, 32'h0080_0000);
    expect_read(16'h0020, 32'd0, "IRQ_ENABLE bit 23 is reserved");
    expect_irq(1'b0, "reserved IRQ_ENABLE bit 23");
    write_okay(16'h0020, 32'h0400_0000);
    expect_irq(1'b1, "SATURATION[0] enabled after it was set");
    write_okay(16'h0020, 32'h3800_0000);
    expect_irq(1'b0, "SATURATION[0] enable cleared");
    write_okay(16'h0018, 32'hFFFF_FFFF);
    write_okay(16'h0020, 32'h0000_0000);
    expect_read(16'h0018, 32'd0, "ERROR after the saturation checks");
  endtask

  task automatic test_unmapped();
    logic [15:0] addresses [40] = '{
      16'h0038, 16'h003C, 16'h0040, 16'h004C, 16'h0080, 16'h0100, 16'h0200, 16'h0400, 16'h0800,
      16'h080C, 16'h0FFC, 16'h1800, 16'h1C00, 16'h1FFC, 16'h2800, 16'h2C0C, 16'h2FFC, 16'h3400,
      16'h3800, 16'h3C00, 16'h3FFC, 16'h400C, 16'h500C, 16'h600C, 16'h700C, 16'h800C, 16'h9000,
      16'hA00C, 16'hC000, 16'hF000, 16'hFFFC, 16'h4014, 16'h8014, 16'h0814, 16'h5000, 16'h9400,
      16'h6000, 16'hA400, 16'h7000, 16'hB00C};
    logic [15:0] regions [5] = '{16'h000C, 16'h1008, 16'h2008, 16'h3008, 16'h1408};
    int rises;
    write_okay(16'h000C, 32'h0000_1234);
    rises = request_rises;
    foreach (addresses[i]) begin
      push(1'b1, addresses[i], 32'hFFFF_FFFF);
      push(1'b0, addresses[i]);
    end
    push(1'b1, 16'h1400, 32'hFFFF_FFFF);
    push(1'b1, 16'h17FC, 32'hFFFF_FFFF);
    go();
    foreach (sequence_list[i]) begin
      check(sequence_list[i].resp && (sequence_list[i].waits == 1),
            $sformatf("address %h was not refused with ERROR", sequence_list[i].addr));
    end
    check_sequence();
    check(request_rises == rises, "a refused address reached the bridge");

    // Sizes other than a word, and unaligned words, in every region
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      foreach (regions[i]) begin
        push(1'b1, regions[i], 32'hFFFF_FFFF, 3'(size));
        push(1'b0, regions[i], 32'd0, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      push(1'b1, 16'h000C + 16'(offset), 32'hFFFF_FFFF);
      push(1'b0, 16'h000C + 16'(offset));
      push(1'b1, 16'h1008 + 16'(offset), 32'hFFFF_FFFF);
      push(1'b1, 16'h2008 + 16'(offset), 32'hFFFF_FFFF, 3'(offset - 1));
      push(1'b1, 16'h3008 + 16'(offset), 32'hFFFF_FFFF);
    end
    go();
    foreach (sequence_list[i]) begin
      check(sequence_list[i].resp, $sformatf("bad size %0d at %h was not refused", sequence_list[i].size,
                                             sequence_list[i].addr));
    end
    check_sequence();
    check(request_rises == rises, "a bad size reached the bridge");
    expect_read(16'h000C, 32'h0000_1234, "LATENCY after refused writes");
  endtask

  task automatic test_idle_busy();
    int rises;
    rises = request_rises;
    push(1'b1, 16'h000C, 32'h0000_5555, 3'd2, IDLE);
    push(1'b1, 16'h000C, 32'h0000_6666, 3'd2, BUSY);
    push(1'b1, 16'h1000, 32'h0000_7777, 3'd2, IDLE);
    push(1'b1, 16'h2000, 32'h0000_7777, 3'd2, BUSY);
    push(1'b1, 16'h000C, 32'h0000_8888, 3'd2, NONSEQ, 1'b0);
    push(1'b1, 16'h1000, 32'h0000_8888, 3'd2, NONSEQ, 1'b0);
    push(1'b0, 16'hFFFF, 32'd0, 3'd7, IDLE);
    push(1'b0, 16'hFFFF, 32'd0, 3'd7, NONSEQ, 1'b0);
    go();
    check_sequence();
    check(request_rises == rises, "IDLE, BUSY or unselected transfers reached the bridge");
    expect_read(16'h000C, {16'd0, latency_ref}, "LATENCY after IDLE and BUSY");

    // A sequential beat is taken as a single transfer
    push(1'b1, 16'h000C, 32'h0000_0042, 3'd2, NONSEQ);
    push(1'b1, 16'h0010, 32'h0000_0003, 3'd2, SEQ);
    push(1'b0, 16'h000C, 32'd0, 3'd2, NONSEQ);
    push(1'b0, 16'h0010, 32'd0, 3'd2, SEQ);
    go();
    check_sequence();
  endtask

  task automatic fill_shadow(input int tag);
    for (int word = 0; word < 128; word++) begin
      push(1'b1, 16'h1000 + 16'(word * 8), pattern(tag * 1000 + word, 0));
      push(1'b1, 16'h1004 + 16'(word * 8), pattern(tag * 1000 + word, 1));
      if ((word % 16) == 15) begin
        go();
        check_sequence();
      end
    end
  endtask

  task automatic read_profiles();
    for (int word = 0; word < 128; word++) begin
      push(1'b0, 16'h1000 + 16'(word * 8));
      push(1'b0, 16'h1404 + 16'(word * 8));
      push(1'b0, 16'h1400 + 16'(word * 8));
      push(1'b0, 16'h1004 + 16'(word * 8));
      if ((word % 16) == 15) begin
        target_delay = random_below(5);
        go();
        check_sequence();
      end
    end
    target_delay = 0;
    for (int word = 0; word < 128; word++) begin
      check(u_targets.g_profile[0].u_bank.u_macro.memory[word] == profile_ref[0][word], "bank 0 word differs");
      check(u_targets.g_profile[1].u_bank.u_macro.memory[word] == profile_ref[1][word], "bank 1 word differs");
    end
  endtask

  task automatic commit_and_swap();
    bit was_bank;
    was_bank = active_bank;
    write_okay(16'h0014, 32'd1);
    check(commit_pending, "commit not pending after COMMIT.GO");
    core_cycles(40);
    strobe();
    core_cycles(4);
    check(!commit_pending && (active_bank != was_bank), "swap did not happen");
    status_ref = status_ref | 2'b01;
    hclk_cycles(4);
  endtask

  task automatic test_profiles();
    fill_shadow(1);
    commit_and_swap();
    fill_shadow(2);
    read_profiles();
    write_okay(16'h001C, 32'd3);
  endtask

  task automatic test_coefficients();
    for (int word = 0; word < 64; word++) begin
      for (int high = 0; high < 2; high++) begin
        push(1'b1, 16'h2000 + 16'(random_below(4) * 512 + word * 8 + high * 4), pattern(word, high + 7));
      end
      if ((word % 16) == 15) begin
        go();
        check_sequence();
      end
    end
    for (int word = 0; word < 64; word++) begin
      for (int macro = 0; macro < 4; macro++) begin
        push(1'b0, 16'h2000 + 16'(macro * 512 + word * 8));
        push(1'b0, 16'h2004 + 16'(macro * 512 + word * 8));
      end
      if ((word % 8) == 7) begin
        target_delay = random_below(5);
        go();
        check_sequence();
      end
    end
    target_delay = 0;
    for (int macro = 0; macro < 4; macro++) begin
      for (int word = 0; word < 64; word++) begin
        check(coef_word(macro, word) == coef_ref[macro][word],
              $sformatf("coefficient macro %0d word %0d differs", macro, word));
      end
    end
  endtask

  task automatic test_ramp();
    for (int step = 0; step < 256; step++) begin
      push(1'b1, 16'h3000 + 16'(step * 4), pattern(step, 11));
      if ((step % 32) == 31) begin
        target_delay = random_below(5);
        go();
        check_sequence();
      end
    end
    for (int step = 0; step < 256; step++) begin
      push(1'b0, 16'h3000 + 16'(((step * 37) % 256) * 4));
      if ((step % 32) == 31) begin
        target_delay = random_below(5);
        go();
        check_sequence();
      end
    end
    target_delay = 0;
  endtask

  task automatic test_commit();
    int delays [3] = '{0, 6, 25};
    int commit_before;
    bit resp;
    logic [31:0] rdata;
    int waits;

    // A late count step holds the COMMIT.GO write, and a shadow write right
    // behind it is refused
    foreach (delays[i]) begin
      commit_delay  = delays[i];
      commit_before = commit_pulses;
      push(1'b1, 16'h0014, 32'd1);
      push(1'b1, 16'h1010, 32'hDEAD_0001);
      push(1'b1, 16'h2010, 32'hBEEF_0001);
      push(1'b1, 16'h1410, 32'hDEAD_0002);
      go();
      check(commit_pending, "no commit pending after COMMIT.GO");
      check(commit_pulses == commit_before + 1, "COMMIT.GO sent no single pulse");
      check(sequence_list[0].waits >= 4 + delays[i] / 5, "COMMIT.GO completed before the count step");
      check(sequence_list[1].resp, "shadow write right after COMMIT.GO was accepted");
      check_sequence();

      // A second commit is absorbed, shadow writes stay refused
      push(1'b1, 16'h0014, 32'd1);
      push(1'b0, 16'h0008);
      push(1'b1, 16'h1018, 32'hDEAD_0003);
      push(1'b1, 16'h101C, 32'hDEAD_0004);
      go();
      check_sequence();
      check(commit_pending, "second commit lost the pending commit");

      // The swap frees the shadow bank, now the other macro
      core_cycles(36);
      strobe();
      core_cycles(4);
      status_ref = status_ref | 2'b01;
      hclk_cycles(4);
      push(1'b0, 16'h0008);
      push(1'b0, 16'h001C);
      push(1'b1, 16'h001C, 32'd1);
      push(1'b1, 16'h1010, pattern(i, 40));
      push(1'b0, 16'h1010);
      push(1'b0, 16'h1410);
      go();
      check_sequence();
    end
    commit_delay = 0;

    // The earliest swap still lets hclk see the count odd
    for (int i = 0; i < 6; i++) begin
      fork
        write_okay(16'h0014, 32'd1);
        begin
          core_cycles(40 + i);
          for (int k = 0; k < 60; k++) begin
            strobe();
          end
        end
      join
      check(!commit_pending, "early swap did not happen");
      write_okay(16'h001C, 32'd1);
      status_ref = '0;
    end

    // A count that never steps ends COMMIT.GO by timeout
    commit_hold = 1'b1;
    access(1'b1, 16'h0014, 32'd1, resp, rdata, waits);
    check(resp && (waits == BRIDGE_TIMEOUT + 1), $sformatf("unanswered commit: resp %0d waits %0d", resp, waits));
    access(1'b0, 16'h0000, 32'd0, resp, rdata, waits);
    check(!resp && (rdata == BLOCK_ID), "bridge did not recover after the commit timeout");
    commit_hold = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Second commit against the swap
  // --------------------------------------------------------------------------

  localparam int FIRST_OFFSET = -4;
  localparam int OFFSETS      = 7;
  localparam int PHASES       = 3;

  // A swap less than three hclk periods and the 720 ps crossing bound before
  // an hclk edge may not have reached the slave's synchronizer output yet
  localparam int SYNC_WINDOW = 3 * HCLK_PERIOD + 720;

  int offset_reached [2][OFFSETS];
  int window_cases = 0;

  // Core cycle of commit_request for a transfer whose address phase is driven
  // in this hclk cycle. The delays are those measured on an earlier commit:
  // hclk cycles to the request rise, and core cycles from the first core edge
  // that samples the request to commit_request.
  function automatic int unsigned predict_request(input int unsigned rise_cycles, input int unsigned edge_delay);
    time rise;
    rise = ($time - 1) + rise_cycles * HCLK_PERIOD;
    return core_cycle + int'((rise - core_edge_time) / time'(CORE_PERIOD)) + 1 + edge_delay;
  endfunction

  // Third of the core period in which that request rises, counted back from
  // the core edge that samples it. The acknowledge returns to hclk with a
  // phase that spans one core period only, so each third is tried.
  function automatic int unsigned request_phase(input int unsigned rise_cycles);
    time rise;
    rise = ($time - 1) + rise_cycles * HCLK_PERIOD;
    return (CORE_PERIOD - int'((rise - core_edge_time) % time'(CORE_PERIOD))) * PHASES / CORE_PERIOD;
  endfunction

  task automatic strobe_at(input int unsigned cycle);
    if (cycle <= core_cycle) begin
      check(1'b0, $sformatf("strobe planned for core cycle %0d in cycle %0d", cycle, core_cycle));
      return;
    end
    while (core_cycle < cycle) begin
      @(posedge core_clk);
      #1;
    end
    swap_strobe = 1'b1;
    @(posedge core_clk);
    #1;
    swap_strobe = 1'b0;
  endtask

  task automatic second_commit(input int mode, input int planned, input int unsigned phase);
    int unsigned swaps_before;
    int unsigned steps_before;
    int          pulses_before;
    bit          bank_before;
    time         entry;
    int unsigned rise_cycles;
    int unsigned edge_delay;
    int unsigned predicted;
    int unsigned target;
    int          guard;
    int          reached;
    int          word;
    bit          absorbed;
    transfer_t   second;
    transfer_t   shadow;
    transfer_t   status;
    string       where;

    where = $sformatf("offset %0d, phase %0d, block %s", planned, phase, (mode == 1) ? "running" : "stopped");
    wait_core_ready();
    check(!commit_pending, $sformatf("%s: commit pending before the trial", where));
    swaps_before  = swap_count;
    steps_before  = step_count;
    pulses_before = commit_pulses;
    bank_before   = active_bank;

    // First commit, which also times the path from the bus to commit_request
    hclk_cycles(1);
    entry = $time - 1;
    push(1'b1, 16'h0014, 32'd1);
    run();
    check(!sequence_list[0].resp, $sformatf("%s: first COMMIT.GO ended with ERROR", where));
    sequence_list.delete();
    rise_cycles = int'((request_rise_time - entry) / time'(HCLK_PERIOD));
    edge_delay  = request_cycle - request_edge;
    push(1'b0, 16'h0008);
    go();
    check(!sequence_list[0].resp && sequence_list[0].rdata[2] && (sequence_list[0].rdata[3] == bank_before),
          $sformatf("%s: STATUS %h after the first commit", where, sequence_list[0].rdata));
    sequence_list.delete();

    // Second commit about 90 core cycles later, in an hclk cycle that gives
    // the planned phase. While running, the cycle must also put the swap on
    // lane 0's control-word read.
    while (core_cycle < request_cycle + 86 + random_below(8)) hclk_cycles(1);
    guard = 0;
    forever begin
      predicted = predict_request(rise_cycles, edge_delay);
      if ((request_phase(rise_cycles) == phase)
          && ((mode == 0) || (((frame_cycle + int'(predicted) + planned - int'(core_cycle)) % FRAME_CYCLES) == 0))) break;
      if (guard == 1000) break;
      hclk_cycles(1);
      guard++;
    end
    check(guard < 1000, $sformatf("%s: no hclk cycle fits the plan", where));
    target = predicted + planned;
    if (mode == 1) target -= 1 + random_below(3);

    word = int'(random_below(128));
    push(1'b1, 16'h0014, 32'd1);
    push(1'b1, 16'h1000 + 16'(word * 8), pattern(word, planned + 20));
    push(1'b0, 16'h0008);
    fork
      run();
      strobe_at(target);
    join
    second = sequence_list[0];
    shadow = sequence_list[1];
    status = sequence_list[2];
    sequence_list.delete();
    core_cycles(4);

    // Offset of the swap from the cycle of the second commit_request
    check(request_cycle == predicted, $sformatf("%s: commit_request in cycle %0d, predicted %0d", where,
                                                request_cycle, predicted));
    check(swap_count == swaps_before + 1, $sformatf("%s: %0d swaps, expected one", where, swap_count - swaps_before));
    reached  = int'(swap_cycle) - int'(request_cycle);
    absorbed = (reached >= 0);
    check(reached == planned, $sformatf("%s: swap reached offset %0d", where, reached));
    if ((reached >= FIRST_OFFSET) && (reached < FIRST_OFFSET + OFFSETS)) begin
      offset_reached[mode][reached - FIRST_OFFSET]++;
    end

    // The second COMMIT.GO, and what the core made of it
    check(!second.resp && (second.waits >= 4) && (second.waits <= BRIDGE_TIMEOUT),
          $sformatf("%s: second COMMIT.GO resp %0d after %0d wait states", where, second.resp, second.waits));
    check(commit_pulses == pulses_before + 2, $sformatf("%s: %0d commit pulses for two COMMIT.GO writes", where,
                                                        commit_pulses - pulses_before));
    check(step_count == steps_before + (absorbed ? 1 : 2),
          $sformatf("%s: %0d commit steps, expected %0d", where, step_count - steps_before, absorbed ? 1 : 2));
    check(commit_pending == !absorbed, $sformatf("%s: commit pending %0d after the second commit", where,
                                                 commit_pending));

    // The shadow write is sampled with the end of the second COMMIT.GO. An
    // absorbed GO belongs to the commit that has just swapped, so within the
    // synchronizer window either answer is allowed.
    if (!absorbed || (second.end_time < swap_time)) begin
      check(shadow.resp, $sformatf("%s: shadow write accepted while its commit was pending", where));
    end else if (second.end_time >= swap_time + time'(SYNC_WINDOW)) begin
      check(!shadow.resp, $sformatf("%s: shadow write refused %0d ps after the swap", where,
                                    second.end_time - swap_time));
    end else begin
      window_cases++;
    end
    if (!shadow.resp) model_write(shadow.addr, shadow.wdata);

    check(!status.resp && (status.rdata[2] == !absorbed) && (status.rdata[3] != bank_before)
          && (status.rdata == model_read(16'h0008)),
          $sformatf("%s: STATUS %h after the second commit", where, status.rdata));
    status_ref = status_ref | 2'b01;

    // A commit started after the swap takes the next strobe
    if (!absorbed) begin
      core_cycles(36);
      strobe();
      core_cycles((mode == 1) ? FRAME_CYCLES + 2 : 2);
      check((swap_count == swaps_before + 2) && !commit_pending && (active_bank == bank_before),
            $sformatf("%s: the second commit did not swap at a later strobe", where));
    end
    write_okay(16'h001C, 32'd1);
  endtask

  task automatic test_commit_swap_offsets();
    string counts [2];

    for (int mode = 0; mode < 2; mode++) begin
      @(posedge core_clk);
      #1;
      running = (mode == 1);
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int i = 0; i < OFFSETS; i++) second_commit(mode, FIRST_OFFSET + i, phase);
      end
      @(posedge core_clk);
      #1;
      running = 1'b0;
    end

    for (int mode = 0; mode < 2; mode++) begin
      counts[mode] = "";
      for (int i = 0; i < OFFSETS; i++) begin
        check(offset_reached[mode][i] > 0, $sformatf("offset %0d never reached with the block %s", FIRST_OFFSET + i,
                                                     (mode == 1) ? "running" : "stopped"));
        counts[mode] = {counts[mode], $sformatf(" %0d", offset_reached[mode][i])};
      end
    end
    $display("second commit at swap offsets %0d to %0d: stopped%s, running%s, %0d shadow writes in the window",
             FIRST_OFFSET, FIRST_OFFSET + OFFSETS - 1, counts[0], counts[1], window_cases);
  endtask

  task automatic test_core_reset_during();
    int cut_trials = 0;
    bit cut_resp;
    bit resp;
    logic [31:0] rdata;
    int waits;

    // Bridged access while the core is in reset, direct writes still work
    core_rst_n = 1'b0;
    hclk_cycles(6);
    push(1'b0, 16'h0000);
    push(1'b1, 16'h000C, 32'h0000_0999);
    push(1'b0, 16'h3010);
    push(1'b1, 16'h3010, 32'h0000_0999);
    push(1'b1, 16'h2018, 32'h0000_3333);
    push(1'b1, 16'h101C, 32'h0000_4444);
    go();
    for (int i = 0; i < 4; i++) begin
      check(sequence_list[i].resp && (sequence_list[i].waits == 1), "bridged access in core reset not refused");
    end
    check(!sequence_list[4].resp && !sequence_list[5].resp, "direct write refused during core reset");
    model_write(16'h2018, 32'h0000_3333);
    model_write(16'h101C, 32'h0000_4444);
    sequence_list.delete();
    core_rst_n = 1'b1;
    reset_register_model();
    wait_core_ready();
    expect_read(16'h000C, 32'd0, "LATENCY after core reset");

    // Core reset at many points of a bridged read and a bridged write
    for (int k = 0; k < 24; k++) begin
      int step;
      step = 16 + k;
      target_delay = 12;
      for (int write = 0; write < 2; write++) begin
        logic [31:0] old_value;
        old_value = ramp_ref[step];
        sequence_list.delete();
        push(write[0], 16'h3000 + 16'(step * 4), pattern(k, 99));
        fork
          go();
          begin
            int guard = 0;
            while (!bridge_req && guard < 100) begin
              #100;
              guard++;
            end
            #(k * 1300 + 100);
            core_rst_n = 1'b0;
            #(24_000 + random_below(4000));
            core_rst_n = 1'b1;
          end
        join
        cut_resp = sequence_list[0].resp;
        if (cut_resp) cut_trials++;
        rdata    = sequence_list[0].rdata;
        if (write == 0) begin
          check(cut_resp ? (rdata == 0) : (rdata == old_value), $sformatf("read cut by core reset gave %h", rdata));
        end
        sequence_list.delete();
        reset_register_model();
        wait_core_ready();
        target_delay = 0;
        access(1'b0, 16'h3000 + 16'(step * 4), 32'd0, resp, rdata, waits);
        check(!resp, "read after core reset refused");
        if (write == 1) begin
          if (cut_resp) begin
            check((rdata == old_value) || (rdata == pattern(k, 99)), "write cut by core reset reached another value");
          end else begin
            check(rdata == pattern(k, 99), "OKAY write before a core reset was not performed");
          end
          ramp_ref[step] = rdata;
        end
        target_delay = 12;
      end
    end
    target_delay = 0;
    $display("core reset during an access: %0d of 48 ended with ERROR", cut_trials);
  endtask

  task automatic test_core_reset_release();
    // Accesses in the first cycles after the core leaves reset: each is
    // refused or performed, never anything else
    for (int trial = 0; trial < 16; trial++) begin
      int okay;
      core_rst_n = 1'b0;
      hclk_cycles(6);
      #(random_below(4000));
      core_rst_n = 1'b1;
      reset_register_model();
      if (trial % 2 == 1) begin
        while (!u_ahb.core_up) begin
          @(posedge hclk);
          #1;
        end
      end else begin
        @(posedge hclk);
        #1;
      end
      for (int i = 0; i < 6; i++) begin
        push(1'b0, 16'h0000);
        push(1'b1, 16'h000C, 32'(trial * 16 + i));
        push(1'b0, 16'h000C);
      end
      run();
      okay = 0;
      foreach (sequence_list[i]) begin
        transfer_t t;
        t = sequence_list[i];
        if (t.resp) begin
          check(t.waits == 1, "access after core reset refused late");
          continue;
        end
        okay++;
        if (t.write) latency_ref = t.wdata[15:0];
        else if (t.addr == 16'h0000) check(t.rdata == BLOCK_ID, "ID read wrong after core reset");
        else check(t.rdata == {16'd0, latency_ref}, "LATENCY read wrong after core reset");
      end
      check(okay >= 9, $sformatf("only %0d accesses succeeded after core reset", okay));
      check(sequence_list[17].resp == 1'b0, "last access after core reset refused");
      sequence_list.delete();
    end
    expect_read(16'h000C, {16'd0, latency_ref}, "LATENCY after reset trials");
  endtask

  task automatic test_timeout();
    int held_trials = 0;
    bit resp;
    logic [31:0] rdata;
    int waits;
    int begins;

    // Stopped core clock: timeout, refusal while recovering, recovery
    write_okay(16'h000C, 32'h0000_0321);
    core_stop = 1'b1;
    hclk_cycles(2);
    begins = core_begins;
    access(1'b0, 16'h000C, 32'd0, resp, rdata, waits);
    check(resp && (rdata == 0) && (waits == BRIDGE_TIMEOUT + 1),
          $sformatf("stopped core: resp %0d data %h waits %0d", resp, rdata, waits));
    access(1'b0, 16'h0000, 32'd0, resp, rdata, waits);
    check(resp && (waits == 1), "access while recovering was not refused at once");
    access(1'b1, 16'h000C, 32'h0000_0777, resp, rdata, waits);
    check(resp && (waits == 1), "write while recovering was not refused at once");
    push(1'b1, 16'h1020, 32'h0000_ABCD);
    push(1'b1, 16'h2020, 32'h0000_DCBA);
    go();
    check_sequence();
    hclk_cycles(100);
    check(bridge_req, "held request dropped before the core answered");
    core_stop = 1'b0;
    wait_core_ready();
    check(core_begins == begins + 1, "held request not taken exactly once after the clock restarted");
    expect_read(16'h000C, 32'h0000_0321, "LATENCY after recovery");

    // The clock stops at every point of an access; the late answer never
    // completes a later access
    for (int k = 0; k < 40; k++) begin
      int step;
      int guard;
      logic [31:0] value;
      step = 60 + k;
      value = pattern(k, 123);
      target_delay = 3;
      push(1'b1, 16'h3000 + 16'(step * 4), value);
      fork
        go();
        begin
          guard = 0;
          while (!bridge_req && guard < 100) begin
            #100;
            guard++;
          end
          #(k * 450 + 50);
          core_stop = 1'b1;
        end
      join
      if (sequence_list[0].resp) held_trials++;
      else ramp_ref[step] = value;
      sequence_list.delete();

      // While stopped
      push(1'b0, 16'h3000 + 16'(step * 4 + 4));
      push(1'b1, 16'h000C, 32'(k));
      go();
      foreach (sequence_list[i]) check(sequence_list[i].resp, "access completed while the core clock was stopped");
      sequence_list.delete();
      hclk_cycles(1 + random_below(20));
      core_stop = 1'b0;

      // Straight after the restart: refused or performed
      for (int i = 0; i < 4; i++) begin
        push(1'b0, 16'h3000 + 16'(step * 4));
        push(1'b1, 16'h000C, 32'h0000_0F00 + 32'(k));
        push(1'b0, 16'h000C);
      end
      run();
      foreach (sequence_list[i]) begin
        transfer_t t;
        t = sequence_list[i];
        if (t.resp) continue;
        if (t.write) latency_ref = t.wdata[15:0];
        else if (t.addr == 16'h000C) check(t.rdata == {16'd0, latency_ref}, "LATENCY wrong after restart");
        else check(t.rdata == value, $sformatf("held ramp write not performed (%h, %h)", t.rdata, value));
      end
      sequence_list.delete();
      ramp_ref[step] = value;
      wait_core_ready();
      expect_read(16'h3000 + 16'(step * 4), value, "ramp step after restart");
      expect_read(16'h000C, {16'd0, latency_ref}, "LATENCY after restart");
    end
    target_delay = 0;
    $display("clock stopped during an access: %0d of 40 timed out", held_trials);

    // A core reset while the request is held drops it for good
    core_stop = 1'b1;
    hclk_cycles(2);
    begins = core_begins;
    access(1'b1, 16'h000C, 32'h0000_0BAD, resp, rdata, waits);
    check(resp, "write to a stopped core completed");
    core_rst_n = 1'b0;
    hclk_cycles(8);
    check(!bridge_req, "request still high after the core reset was seen");
    core_stop = 1'b0;
    core_cycles(30);
    core_rst_n = 1'b1;
    reset_register_model();
    wait_core_ready();
    check(core_begins == begins, "request from before the core reset was performed");
    expect_read(16'h000C, 32'd0, "LATENCY after reset of a held request");
  endtask

  task automatic test_short_core_reset();
    bit resp;
    logic [31:0] rdata;
    int waits;

    // A core reset too short for hclk to be sure of: the core must never take
    // the request that was high before it. A reset of full length then
    // clears whatever the hclk half still holds.
    for (int k = 0; k < 8; k++) begin
      int begins;
      int guard;
      begins = core_begins;
      push(1'b0, 16'h0000);
      fork
        go();
        begin
          guard = 0;
          while ((core_begins == begins) && (guard < 200)) begin
            #100;
            guard++;
          end
          #(k * 113 + 20);
          core_rst_n = 1'b0;
          #(1000 + k * 300);
          core_rst_n = 1'b1;
        end
      join
      sequence_list.delete();
      hclk_cycles(100);
      check(core_begins == begins + 1, "request from before a short core reset was taken again");
      core_rst_n = 1'b0;
      hclk_cycles(8);
      core_rst_n = 1'b1;
      reset_register_model();
      wait_core_ready();
      access(1'b0, 16'h0000, 32'd0, resp, rdata, waits);
      check(!resp && (rdata == BLOCK_ID), "no recovery after a short core reset");
    end
  endtask

  task automatic test_hresetn();
    bit resp;
    logic [31:0] rdata;
    int waits;

    // hresetn in the middle of a bridged read, then a read in the first
    // cycle after it
    for (int k = 0; k < 20; k++) begin
      int guard;
      int other;
      target_delay = 10 + random_below(40);
      other = (k * 7 + 3) % 256;
      hclk_cycles(1);
      hsel   = 1'b1;
      htrans = NONSEQ;
      hwrite = 1'b0;
      haddr  = 16'h3000 + 16'(k * 4);
      hsize  = 3'd2;
      hclk_cycles(1);
      htrans = IDLE;
      hsel   = 1'b0;
      guard = 0;
      while (!bridge_req && guard < 20) begin
        hclk_cycles(1);
        guard++;
      end
      #(k * 397);
      @(posedge hclk);
      #1;
      hresetn = 1'b0;
      for (int i = 0; i < 4; i++) begin
        hsel   = 1'b1;
        htrans = NONSEQ;
        hwrite = 1'b1;
        haddr  = 16'h1000 + 16'(i * 8);
        hwdata = random_word();
        hclk_cycles(1);
        check(hreadyout && !hresp, "slave not ready with OKAY during hresetn");
        check(!bridge_req && (prof_write_en == 2'b00) && !coef_write_en, "slave acted during hresetn");
      end
      hresetn = 1'b1;
      push(1'b0, 16'h3000 + 16'(other * 4));
      push(1'b0, 16'h000C);
      run();
      check_sequence();
      wait_core_ready();
      check(u_registers.u_bridge.idle, "core half not idle after hresetn");
    end
    target_delay = 0;

    // Core clock stopped with the acknowledge high across hresetn: the
    // first access after it must not take that acknowledge
    begin
      int begins;
      int guard;
      begins = core_begins;
      push(1'b0, 16'h0000);
      fork
        go();
        begin
          guard = 0;
          while (!bridge_ack && guard < 400) begin
            #50;
            guard++;
          end
          core_stop = 1'b1;
        end
      join
      check(!sequence_list[0].resp && (sequence_list[0].rdata == BLOCK_ID), "read before the stop failed");
      sequence_list.delete();
      hclk_cycles(4);
      check(bridge_ack && !bridge_req, "acknowledge not held by the stopped core");
      hresetn = 1'b0;
      hclk_cycles(4);
      hresetn = 1'b1;
      push(1'b0, 16'h000C);
      run();
      check(sequence_list[0].resp && (sequence_list[0].waits == BRIDGE_TIMEOUT + 1),
            "access after hresetn took a stale acknowledge");
      sequence_list.delete();
      access(1'b0, 16'h000C, 32'd0, resp, rdata, waits);
      check(resp && (waits == 1), "access while the stale acknowledge is high was not refused");
      core_stop = 1'b0;
      wait_core_ready();
      check(core_begins == begins + 1, "core took a request while stopped");
      expect_read(16'h000C, {16'd0, latency_ref}, "LATENCY after the stale acknowledge");
    end

    // hresetn around a direct write: its own word or none
    for (int k = 0; k < 4; k++) begin
      logic [63:0] original [128];
      macro_write_t w;
      int word;
      word = 40 + k;
      for (int i = 0; i < 128; i++) original[i] = shadow_word(i);
      w.coef = 1'b0;
      w.bank = !active_bank;
      w.word = 7'(word);
      w.high = 1'b1;
      w.data = pattern(k, 55);
      stray_write   = w;
      stray_allowed = 1'b1;
      stray_seen    = 0;
      hclk_cycles(1);
      hsel   = 1'b1;
      htrans = NONSEQ;
      hwrite = 1'b1;
      haddr  = 16'h1004 + 16'(word * 8);
      hclk_cycles(1);
      hsel   = 1'b0;
      htrans = IDLE;
      hwdata = w.data;
      repeat (k) hclk_cycles(1);
      hresetn = 1'b0;
      hclk_cycles(4);
      hresetn = 1'b1;
      hclk_cycles(2);
      stray_allowed = 1'b0;
      check(stray_seen == ((k == 0) ? 0 : 1), $sformatf("write cut by hresetn after %0d cycles", k));
      for (int i = 0; i < 128; i++) begin
        logic [63:0] now;
        now = shadow_word(i);
        if (i == word) begin
          check((now == original[i]) || (now == merge_half(original[i], 1'b1, w.data)), "cut write reached a wrong value");
          profile_ref[!active_bank][i] = now;
        end else begin
          check(now == original[i], "write cut by hresetn reached another word");
        end
      end
    end

    // First cycle after hresetn: a direct write, a refused shadow write while
    // a commit is pending, and a bridged read
    for (int pending = 0; pending < 2; pending++) begin
      if (pending == 1) begin
        write_okay(16'h0014, 32'd1);
      end
      @(posedge hclk);
      #1;
      hresetn = 1'b0;
      hclk_cycles(4);
      hresetn = 1'b1;
      push(1'b1, 16'h1030, pattern(pending, 66));
      push(1'b0, 16'h1030);
      push(1'b1, 16'h2030, pattern(pending, 67));
      push(1'b0, 16'h2230);
      run();
      check_sequence();
      hclk_cycles(1);
      hresetn = 1'b0;
      hclk_cycles(4);
      hresetn = 1'b1;
      push(1'b0, 16'h0008);
      push(1'b0, 16'h3000);
      run();
      check_sequence();
    end
    core_cycles(40);
    strobe();
    core_cycles(4);
    status_ref = status_ref | 2'b01;
    write_okay(16'h001C, 32'd3);
  endtask

  task automatic test_random();
    for (int round = 0; round < 40; round++) begin
      target_delay = random_below(5);
      for (int i = 0; i < 10; i++) begin
        int kind;
        logic [2:0] size;
        logic [15:0] addr;
        kind = random_below(12);
        case (kind)
          0: push(1'b1, 16'h000C, random_word());
          1: push(1'b1, 16'h0010, random_word());
          2: push(1'b1, 16'h0020, random_word() & 32'hFBFF_FFFF);
          3: push(1'b0, 16'(random_below(14) * 4));
          4: push(1'b1, 16'h3000 + 16'(random_below(256) * 4), random_word());
          5: push(1'b0, 16'h3000 + 16'(random_below(256) * 4));
          6: push(1'b1, 16'h1000 + 16'(random_below(256) * 4), random_word());
          7: push(1'b0, 16'h1000 + 16'(random_below(512) * 4));
          8: push(1'b1, 16'h2000 + 16'(random_below(512) * 4), random_word());
          9: push(1'b0, 16'h2000 + 16'(random_below(512) * 4));
          10: begin
            size = 3'(random_below(3));
            addr = 16'(random_word());
            if ((size == 3'd2) && (addr[1:0] == 2'b00) && (region_of(addr) == REGISTER)) addr[15] = 1'b1;
            push(random_word() % 2 == 1, addr, random_word(), size);
          end
          default: push(random_word() % 2 == 1, 16'(random_word()), random_word(), 3'd2,
                        2'(random_below(2)), random_word() % 2 == 1);
        endcase
      end
      go();
      check_sequence();
    end
    target_delay = 0;
    check(cfg_latency == latency_ref, "LATENCY output differs after random traffic");
    write_okay(16'h0020, 32'd0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int b = 0; b < 2; b++) for (int w = 0; w < 128; w++) profile_ref[b][w] = '0;
    for (int m = 0; m < 4; m++) for (int w = 0; w < 64; w++) coef_ref[m][w] = '0;
    for (int s = 0; s < 256; s++) ramp_ref[s] = '0;
    reset_register_model();

    @(posedge hclk);
    #1;
    test_reset();
    test_reset_values();
    test_registers();
    test_error_register();
    test_interrupt();
    test_saturation();
    test_unmapped();
    test_idle_busy();
    test_profiles();
    test_coefficients();
    test_ramp();
    test_commit();
    test_commit_swap_offsets();
    test_core_reset_during();
    test_core_reset_release();
    test_timeout();
    test_short_core_reset();
    test_hresetn();
    test_random();

    hclk_cycles(10);
    check(expected_writes.size() == 0, "expected macro writes never came");
    check(protocol_errors == 0, $sformatf("%0d request protocol errors at the targets", protocol_errors));
    $display("control: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "control testbench failed");
    end
    $finish;
  end

endmodule
