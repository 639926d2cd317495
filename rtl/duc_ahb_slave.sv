// ----------------------------------------------------------------------------
// duc_ahb_slave.sv  -  AHB-Lite slave, bridge hclk half, write staging
// ----------------------------------------------------------------------------

module duc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        core_reset_n,
  input  logic [1:0]  commit_state,
  input  logic        irq_level,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  output logic [1:0]  prof_write_en,
  output logic [6:0]  prof_write_addr,
  output logic [63:0] prof_write_data,
  output logic [63:0] prof_write_mask,
  output logic        coef_write_en,
  output logic [5:0]  coef_write_addr,
  output logic [63:0] coef_write_data,
  output logic [63:0] coef_write_mask,
  output logic        hclk_reset_n
);

  import duc_pkg::*;

  localparam int COUNT_WIDTH = $clog2(BRIDGE_TIMEOUT);

  // --------------------------------------------------------------------------
  // Crossings from the core
  // --------------------------------------------------------------------------

  // The acknowledge, core reset and commit synchronizers keep sampling through
  // hresetn, so that their outputs are true in the first cycle after it.
  logic       ack_seen;
  logic       core_up;
  logic [1:0] commit_seen;

  duc_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (bridge_ack),
    .sync_out (ack_seen)
  );

  duc_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_reset_n),
    .sync_out (core_up)
  );

  duc_sync #(.WIDTH(2)) u_commit_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (commit_state),
    .sync_out (commit_seen)
  );

  duc_sync #(.WIDTH(1)) u_irq_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (irq_level),
    .sync_out (irq)
  );

  // Gray count: odd while a commit is pending, upper bit the active bank
  logic pending;
  logic active_bank;

  assign pending     = commit_seen[1] ^ commit_seen[0];
  assign active_bank = commit_seen[1];

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic taken;
  logic aligned;
  logic in_registers;
  logic in_shadow;
  logic in_active;
  logic in_coef;
  logic in_ramp;
  logic bridged;
  logic accept_profile;
  logic accept_coef;
  logic accept_bridge;
  logic refuse;
  logic recovering;

  assign taken   = hsel && hready && htrans[1];
  assign aligned = (hsize == 3'd2) && (haddr[1:0] == 2'b00);

  // Offsets 0x38 and 0x3C are outside the register file
  assign in_registers = (haddr[15:6] == 10'h000) && (haddr[5:3] != 3'b111);
  assign in_shadow    = (haddr[15:10] == 6'b000100);
  assign in_active    = (haddr[15:10] == 6'b000101);
  assign in_coef      = (haddr[15:11] == 5'b00100);
  assign in_ramp      = (haddr[15:10] == 6'b001100);

  assign bridged = in_registers || in_ramp || (!hwrite && (in_shadow || in_active || in_coef));

  assign accept_profile = taken && aligned && hwrite && in_shadow && !pending;
  assign accept_coef    = taken && aligned && hwrite && in_coef;
  logic recovered;

  // Recovery ends in the cycle in which its condition holds, so an access in
  // the first cycle after the synchronizers is taken.
  assign recovered      = !recovering || (!bridge_req && !ack_seen);
  assign accept_bridge  = taken && aligned && bridged && core_up && recovered;
  assign refuse         = taken && !(accept_profile || accept_coef || accept_bridge);

  // --------------------------------------------------------------------------
  // Write staging
  // --------------------------------------------------------------------------

  // Address, data and half load in every cycle and have no reset. Only the
  // enables are reset, so a write cut by hresetn reaches its own word or none.
  logic [1:0]  profile_phase;
  logic        coef_phase;
  logic [9:2]  phase_addr;
  logic [6:0]  staging_word;
  logic        staging_high;
  logic [31:0] staging_data;

  always_ff @(posedge hclk) begin
    phase_addr   <= haddr[9:2];
    staging_word <= phase_addr[9:3];
    staging_high <= phase_addr[2];
    staging_data <= hwdata;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      profile_phase <= 2'b00;
      coef_phase    <= 1'b0;
      prof_write_en <= 2'b00;
      coef_write_en <= 1'b0;
    end else begin
      profile_phase <= {accept_profile && !active_bank, accept_profile && active_bank};
      coef_phase    <= accept_coef;
      prof_write_en <= profile_phase;
      coef_write_en <= coef_phase;
    end
  end

  assign prof_write_addr = staging_word;
  assign prof_write_data = {staging_data, staging_data};
  assign prof_write_mask = {{32{staging_high}}, {32{!staging_high}}};

  assign coef_write_addr = staging_word[5:0];
  assign coef_write_data = {staging_data, staging_data};
  assign coef_write_mask = {{32{staging_high}}, {32{!staging_high}}};

  // --------------------------------------------------------------------------
  // Bridge, hclk half
  // --------------------------------------------------------------------------

  logic                   waiting;
  logic                   commit_wait;
  logic                   read_done;
  logic                   error_first;
  logic                   error_second;
  logic [COUNT_WIDTH-1:0] count;
  logic [1:0]             request_region;
  logic [10:2]            request_offset;
  logic                   start;
  logic                   ack_taken;
  logic                   commit_go;
  logic                   stepped;
  logic                   finish;
  logic                   fail;

  // The bus changes only while the request is low. Bits 15, 14, 11, 1 and 0
  // are zero in every bridged address.
  assign bridge_addr = {2'b00, request_region, 1'b0, request_offset, 2'b00};

  assign start     = waiting && !bridge_req && !commit_wait && !ack_seen && core_up;
  assign ack_taken = waiting && bridge_req && ack_seen && core_up;
  assign commit_go = bridge_write && (bridge_addr == 16'h0014) && bridge_wdata[0];

  // The acknowledge of a COMMIT.GO write brings the core's answer in bit 0 of
  // the read data: 1 if the write stepped the commit count, 0 if it was
  // absorbed by a commit already pending. The answer is taken with the
  // acknowledge, and the write completes in a later cycle: at once if it was
  // absorbed, else once the count is seen odd, so that a shadow write after
  // it is always refused until its swap. No decision combines the
  // acknowledge with the count, which crosses on another synchronizer.
  assign stepped = bridge_wdata[0];
  assign finish  = core_up && (ack_taken ? !commit_go : commit_wait && (pending || !stepped));
  assign fail    = waiting && (!core_up || (!finish && (count == COUNT_WIDTH'(BRIDGE_TIMEOUT - 1))));

  always_ff @(posedge hclk) begin
    if (hresetn && hready && !bridge_req) begin
      request_region <= haddr[13:12];
      request_offset <= haddr[10:2];
      bridge_write   <= hwrite;
    end
  end

  // Write data and read data share one register. The core has taken the write
  // data before it acknowledges, and a read with ERROR shows zero. A
  // COMMIT.GO write takes the core's answer into bit 0.
  always_ff @(posedge hclk) begin
    if (start) begin
      bridge_wdata <= hwdata;
    end else if (ack_taken && !bridge_write) begin
      bridge_wdata <= bridge_rdata;
    end else if (ack_taken && commit_go) begin
      bridge_wdata[0] <= bridge_rdata[0];
    end
  end

  assign hrdata = bridge_wdata & {32{read_done}};

  always_ff @(posedge hclk) begin
    if (accept_bridge) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  // After a timeout the request stays high until the late acknowledge or a
  // core reset, and is discarded then. Dropping it earlier could leave the core
  // holding the old request, and its acknowledge would complete a later access.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bridge_req   <= 1'b0;
      waiting      <= 1'b0;
      commit_wait  <= 1'b0;
      recovering   <= 1'b0;
      read_done    <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      if (start) begin
        bridge_req <= 1'b1;
      end else if (ack_seen || !core_up) begin
        bridge_req <= 1'b0;
      end

      if (accept_bridge) begin
        waiting <= 1'b1;
      end else if (finish || fail) begin
        waiting <= 1'b0;
      end

      if (ack_taken && commit_go) begin
        commit_wait <= 1'b1;
      end else if (finish || fail) begin
        commit_wait <= 1'b0;
      end

      if (fail) begin
        recovering <= 1'b1;
      end else if (!bridge_req && !ack_seen && core_up) begin
        recovering <= 1'b0;
      end

      read_done    <= finish && !bridge_write;
      error_first  <= refuse || fail;
      error_second <= error_first;
    end
  end

  // The AHB reset leaves for the core from a register, so that its crossing
  // is bounded from an hclk flop and not from the port's 2 ns input budget.
  always_ff @(posedge hclk) begin
    hclk_reset_n <= hresetn;
  end

  assign hreadyout = !(waiting || error_first);
  assign hresp     = error_first || error_second;

endmodule
