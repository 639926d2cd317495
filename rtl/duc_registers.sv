// ----------------------------------------------------------------------------
// duc_registers.sv  -  control and status registers, core domain
// ----------------------------------------------------------------------------

module duc_registers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hresetn,
  input  logic            bridge_req,
  input  logic            bridge_write,
  input  logic [15:0]     bridge_addr,
  input  logic [31:0]     bridge_wdata,
  output logic            bridge_ack,
  output logic [31:0]     bridge_rdata,
  output logic [15:0]     cfg_latency,
  output logic [12:0]     cfg_multiframe_units,
  output logic            arm_request,
  output logic            stop_request,
  output logic            commit_request,
  output logic            reprime_clear,
  input  logic            running,
  input  logic            armed,
  input  logic            commit_pending,
  input  logic            active_bank,
  input  logic [3:0]      lane_ready,
  input  logic [3:0]      lane_joined,
  input  logic [3:0][6:0] lane_fill,
  input  logic [18:0]     frame_index,
  input  logic [7:0]      reprime_max,
  input  logic            release_pulse,
  input  logic            evt_swap,
  input  logic [3:0]      err_lane_lost,
  input  logic [3:0]      err_marker_missing,
  input  logic [3:0]      err_marker_place,
  input  logic [3:0]      err_overflow,
  input  logic [3:0]      err_control,
  input  logic            err_strobe,
  input  logic            err_latency,
  input  logic            err_drop,
  input  logic [3:0]      err_saturation,
  output logic            irq_level,
  output logic            prof_read_req,
  output logic            prof_read_bank,
  output logic [6:0]      prof_read_addr,
  input  logic            prof_read_ack,
  input  logic [63:0]     prof_read_data,
  output logic            coef_read_req,
  output logic [1:0]      coef_read_macro,
  output logic [5:0]      coef_read_addr,
  input  logic            coef_read_ack,
  input  logic [63:0]     coef_read_data,
  output logic            ramp_req,
  output logic            ramp_write,
  output logic [7:0]      ramp_addr,
  output logic [31:0]     ramp_wdata,
  input  logic            ramp_ack,
  input  logic [31:0]     ramp_rdata
);

  import duc_pkg::*;

  // Register offsets, in words
  localparam logic [3:0] OFFSET_ID          = 4'd0;
  localparam logic [3:0] OFFSET_CONTROL     = 4'd1;
  localparam logic [3:0] OFFSET_STATUS      = 4'd2;
  localparam logic [3:0] OFFSET_LATENCY     = 4'd3;
  localparam logic [3:0] OFFSET_MULTIFRAME  = 4'd4;
  localparam logic [3:0] OFFSET_COMMIT      = 4'd5;
  localparam logic [3:0] OFFSET_ERROR       = 4'd6;
  localparam logic [3:0] OFFSET_IRQ_STATUS  = 4'd7;
  localparam logic [3:0] OFFSET_IRQ_ENABLE  = 4'd8;
  localparam logic [3:0] OFFSET_FILL        = 4'd9;
  localparam logic [3:0] OFFSET_REPRIME     = 4'd10;
  localparam logic [3:0] OFFSET_FIXED_DELAY = 4'd11;
  localparam logic [3:0] OFFSET_LANE_JOINED = 4'd12;
  localparam logic [3:0] OFFSET_FRAME       = 4'd13;

  // --------------------------------------------------------------------------
  // Bridge, core half
  // --------------------------------------------------------------------------

  logic        reg_access;
  logic        reg_write;
  logic [3:0]  reg_offset;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  duc_bridge_core u_bridge (
    .clk             (clk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .bridge_req      (bridge_req),
    .bridge_write    (bridge_write),
    .bridge_addr     (bridge_addr),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack      (bridge_ack),
    .bridge_rdata    (bridge_rdata),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_offset      (reg_offset),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .active_bank     (active_bank),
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
    .ramp_rdata      (ramp_rdata)
  );

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic write_control;
  logic write_latency;
  logic write_multiframe;
  logic write_commit;
  logic write_error;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_reprime;

  assign write_control    = reg_access && reg_write && (reg_offset == OFFSET_CONTROL);
  assign write_latency    = reg_access && reg_write && (reg_offset == OFFSET_LATENCY);
  assign write_multiframe = reg_access && reg_write && (reg_offset == OFFSET_MULTIFRAME);
  assign write_commit     = reg_access && reg_write && (reg_offset == OFFSET_COMMIT);
  assign write_error      = reg_access && reg_write && (reg_offset == OFFSET_ERROR);
  assign write_irq_status = reg_access && reg_write && (reg_offset == OFFSET_IRQ_STATUS);
  assign write_irq_enable = reg_access && reg_write && (reg_offset == OFFSET_IRQ_ENABLE);
  assign write_reprime    = reg_access && reg_write && (reg_offset == OFFSET_REPRIME);

  // COMMIT.GO acts in the cycle of the write, and the bridge returns with its
  // acknowledge whether the write stepped the commit count: it does unless a
  // commit is pending, in which case the write is absorbed.
  logic commit_stepped;

  assign commit_request = write_commit && reg_wdata[0];
  assign commit_stepped = commit_request && !commit_pending;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [12:0] multiframe;
  logic [22:0] error_bits;
  logic [1:0]  irq_status;
  logic [22:0] error_enable;
  logic [1:0]  status_enable;
  logic [22:0] error_events;
  logic [1:0]  status_events;

  // SATURATION[n] in ERROR bit 23+n, enabled by IRQ_ENABLE bit 26+n. The
  // combiner's flags take one stage on their way from the east band.
  logic [3:0]  saturation_events;
  logic [3:0]  saturation_bits;
  logic [3:0]  saturation_enable;

  assign error_events = {err_drop, err_latency, err_strobe, err_control, err_overflow,
                         err_marker_place, err_marker_missing, err_lane_lost};

  assign status_events = {release_pulse, evt_swap};

  // A new event in the cycle of a clearing write is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_latency    <= '0;
      multiframe     <= 13'd1;
      error_bits     <= '0;
      irq_status     <= '0;
      error_enable   <= '0;
      status_enable  <= '0;
      irq_level      <= 1'b0;
      saturation_events <= '0;
      saturation_bits   <= '0;
      saturation_enable <= '0;
      arm_request    <= 1'b0;
      stop_request   <= 1'b0;
      reprime_clear  <= 1'b0;
    end else begin
      if (write_latency) begin
        cfg_latency <= reg_wdata[15:0];
      end

      if (write_multiframe) begin
        multiframe <= reg_wdata[12:0];
      end

      if (write_irq_enable) begin
        error_enable  <= reg_wdata[22:0];
        status_enable <= reg_wdata[25:24];
        saturation_enable <= reg_wdata[29:26];
      end

      error_bits <= (error_bits & ~({23{write_error}} & reg_wdata[22:0])) | error_events;
      irq_status <= (irq_status & ~({2{write_irq_status}} & reg_wdata[1:0])) | status_events;

      saturation_events <= err_saturation;
      saturation_bits   <= (saturation_bits & ~({4{write_error}} & reg_wdata[26:23])) | saturation_events;

      irq_level <= |{error_bits & error_enable, saturation_bits & saturation_enable,
                     irq_status & status_enable};

      // STOP wins over ARM in one write
      arm_request    <= write_control && reg_wdata[0] && !reg_wdata[1];
      stop_request   <= write_control && reg_wdata[1];
      reprime_clear  <= write_reprime;
    end
  end

  // A length of 0 reads back as written and acts as 1
  assign cfg_multiframe_units = {multiframe[12:1], multiframe[0] || (multiframe[12:1] == 12'd0)};

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  always_comb begin
    case (reg_offset)
      OFFSET_ID:          reg_rdata = BLOCK_ID;
      OFFSET_CONTROL:     reg_rdata = {31'd0, armed};
      OFFSET_STATUS:      reg_rdata = {24'd0, lane_ready, active_bank, commit_pending, armed, running};
      OFFSET_LATENCY:     reg_rdata = {16'd0, cfg_latency};
      OFFSET_MULTIFRAME:  reg_rdata = {19'd0, multiframe};
      OFFSET_ERROR:       reg_rdata = {5'd0, saturation_bits, error_bits};
      OFFSET_IRQ_STATUS:  reg_rdata = {30'd0, irq_status};
      OFFSET_IRQ_ENABLE:  reg_rdata = {2'd0, saturation_enable, status_enable, 1'b0, error_enable};
      OFFSET_FILL:        reg_rdata = {1'b0, lane_fill[3], 1'b0, lane_fill[2], 1'b0, lane_fill[1], 1'b0, lane_fill[0]};
      OFFSET_REPRIME:     reg_rdata = {24'd0, reprime_max};
      OFFSET_FIXED_DELAY: reg_rdata = {16'd0, 16'(FIXED_DELAY)};
      OFFSET_LANE_JOINED: reg_rdata = {28'd0, lane_joined};
      OFFSET_FRAME:       reg_rdata = {16'd0, frame_index[15:0]};
      OFFSET_COMMIT:      reg_rdata = {31'd0, commit_stepped};
      default:            reg_rdata = '0;
    endcase
  end

endmodule
