// ----------------------------------------------------------------------------
// duc_bridge_core.sv  -  core half of the register bridge
// ----------------------------------------------------------------------------

module duc_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [15:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        reg_access,
  output logic        reg_write,
  output logic [3:0]  reg_offset,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        active_bank,
  output logic        prof_read_req,
  output logic        prof_read_bank,
  output logic [6:0]  prof_read_addr,
  input  logic        prof_read_ack,
  input  logic [63:0] prof_read_data,
  output logic        coef_read_req,
  output logic [1:0]  coef_read_macro,
  output logic [5:0]  coef_read_addr,
  input  logic        coef_read_ack,
  input  logic [63:0] coef_read_data,
  output logic        ramp_req,
  output logic        ramp_write,
  output logic [7:0]  ramp_addr,
  output logic [31:0] ramp_wdata,
  input  logic        ramp_ack,
  input  logic [31:0] ramp_rdata
);

  localparam logic [1:0] REGION_REGISTERS = 2'b00;
  localparam logic [1:0] REGION_PROFILES  = 2'b01;
  localparam logic [1:0] REGION_COEF      = 2'b10;
  localparam logic [1:0] REGION_RAMP      = 2'b11;

  // --------------------------------------------------------------------------
  // Crossings from hclk
  // --------------------------------------------------------------------------

  // The request synchronizer keeps sampling through the core reset, so the
  // first value after it is a true sample of the request.
  logic request_seen;
  logic ahb_up;

  duc_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (bridge_req),
    .sync_out (request_seen)
  );

  duc_sync #(.WIDTH(1)) u_hresetn_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (hresetn),
    .sync_out (ahb_up)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic        seen_low;
  logic        request_held;
  logic        executing;
  logic        in_memory;
  logic        idle;
  logic        begin_access;
  logic        memory_done;
  logic        complete;
  logic [1:0]  region;
  logic [10:2] offset;
  logic [31:0] data;
  logic [31:0] memory_data;

  assign idle         = !executing && !in_memory && !bridge_ack;
  assign begin_access = idle && request_seen && seen_low && ahb_up;
  assign complete     = (executing && (region == REGION_REGISTERS)) || memory_done;

  // A request still high after a reset of either side is older than the
  // reset, so it is performed only after it has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low     <= 1'b0;
      request_held <= 1'b0;
      executing    <= 1'b0;
      in_memory    <= 1'b0;
      bridge_ack   <= 1'b0;
    end else begin
      seen_low  <= ahb_up && (seen_low || !request_seen);
      executing <= begin_access;

      if (begin_access) begin
        request_held <= 1'b1;
      end else if (!request_seen || !ahb_up) begin
        request_held <= 1'b0;
      end

      if (executing && (region != REGION_REGISTERS)) begin
        in_memory <= 1'b1;
      end else if (memory_done) begin
        in_memory <= 1'b0;
      end

      // An access whose request fell on the way (hresetn) completes without
      // an acknowledge, even if a new request has risen since
      if (complete && request_held && request_seen) begin
        bridge_ack <= 1'b1;
      end else if (!request_seen) begin
        bridge_ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Captured access
  // --------------------------------------------------------------------------

  // The bus is taken once, when the request is seen, and the write data
  // register later holds the read data for the acknowledge.
  always_ff @(posedge clk) begin
    if (begin_access) begin
      region    <= bridge_addr[13:12];
      offset    <= bridge_addr[10:2];
      reg_write <= bridge_write;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_access) begin
      data <= bridge_wdata;
    end else if (reg_access) begin
      data <= reg_rdata;
    end else if (memory_done) begin
      data <= memory_data;
    end
  end

  assign reg_access   = executing && (region == REGION_REGISTERS);
  assign reg_offset   = offset[5:2];
  assign reg_wdata    = data;
  assign bridge_rdata = data;

  // --------------------------------------------------------------------------
  // Memory windows
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prof_read_req <= 1'b0;
      coef_read_req <= 1'b0;
      ramp_req      <= 1'b0;
    end else begin
      prof_read_req <= executing && (region == REGION_PROFILES);
      coef_read_req <= executing && (region == REGION_COEF);
      ramp_req      <= executing && (region == REGION_RAMP);
    end
  end

  // Offset bit 10 selects the active window, else the shadow bank
  always_ff @(posedge clk) begin
    if (executing) begin
      prof_read_bank <= offset[10] ~^ active_bank;
    end
  end

  assign prof_read_addr  = offset[9:3];
  assign coef_read_macro = offset[10:9];
  assign coef_read_addr  = offset[8:3];
  assign ramp_addr       = offset[9:2];
  assign ramp_write      = reg_write;
  assign ramp_wdata      = data;

  always_comb begin
    case (region)
      REGION_PROFILES: begin
        memory_done = in_memory && prof_read_ack;
        memory_data = offset[2] ? prof_read_data[63:32] : prof_read_data[31:0];
      end
      REGION_COEF: begin
        memory_done = in_memory && coef_read_ack;
        memory_data = offset[2] ? coef_read_data[63:32] : coef_read_data[31:0];
      end
      default: begin
        memory_done = in_memory && ramp_ack;
        memory_data = ramp_rdata;
      end
    endcase
  end

endmodule
