// ----------------------------------------------------------------------------
// duc_tb_ahb_master.sv  -  AHB-Lite master and response checker
// ----------------------------------------------------------------------------

module duc_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BURST      = 64;
  localparam int RESPONSE_LIMIT = 256;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // --------------------------------------------------------------------------
  // Burst requests and results
  // --------------------------------------------------------------------------

  logic [15:0] burst_addr  [MAX_BURST];
  logic        burst_write [MAX_BURST];
  logic [31:0] burst_wdata [MAX_BURST];
  logic [2:0]  burst_size  [MAX_BURST];
  logic [1:0]  burst_trans [MAX_BURST];
  logic [31:0] burst_rdata [MAX_BURST];
  logic        burst_error [MAX_BURST];
  int          burst_waits [MAX_BURST];

  // Bus values as the tasks set them
  logic        hsel_drive;
  logic [15:0] haddr_drive;
  logic [1:0]  htrans_drive;
  logic        hwrite_drive;
  logic [2:0]  hsize_drive;
  logic [31:0] hwdata_drive;

  // The tasks run from the test class, and the simulator did not always
  // carry their writes into the design's logic (a gate-level run saw a
  // stale hwrite). A process of this module copies them to the ports 100 ps
  // after each falling edge, long before the rising edge that samples them.
  always @(negedge hclk) begin
    #100ps;
    hsel   = hsel_drive;
    haddr  = haddr_drive;
    htrans = htrans_drive;
    hwrite = hwrite_drive;
    hsize  = hsize_drive;
    hwdata = hwdata_drive;
  end

  event        address_taken;
  int          failures      = 0;
  bit          checks_on     = 1'b0;
  bit          busy          = 1'b0;

  initial begin
    hsel_drive   = 1'b0;
    haddr_drive  = '0;
    htrans_drive = TRANS_IDLE;
    hwrite_drive = 1'b0;
    hsize_drive  = 3'd2;
    hwdata_drive = '0;
    hsel         = 1'b0;
    haddr        = '0;
    htrans       = TRANS_IDLE;
    hwrite       = 1'b0;
    hsize        = 3'd2;
    hwdata       = '0;
  end

  function automatic void fail(input string text);
    failures++;
    if (failures <= 40) $display("FAIL: %0.1f ns AHB %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Pipelined burst
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge and are sampled at the next rising edge,
  // where the outputs seen at the falling edge also hold. With start_now set,
  // the caller is already at a falling edge and the first address phase goes
  // out at once.
  task automatic run_burst(input int count, input bit start_now);
    int  issued;
    int  completed;
    int  in_data;
    int  waits;
    bit  ready;
    bit  response;
    logic [31:0] read_data;

    issued    = 0;
    completed = 0;
    in_data   = -1;
    waits     = 0;
    busy      = 1'b1;
    if (!start_now) @(negedge hclk);
    forever begin
      if (issued < count) begin
        hsel_drive   = 1'b1;
        haddr_drive  = burst_addr[issued];
        htrans_drive = burst_trans[issued];
        hwrite_drive = burst_write[issued];
        hsize_drive  = burst_size[issued];
      end else begin
        hsel_drive   = 1'b0;
        htrans_drive = TRANS_IDLE;
        hwrite_drive = 1'b0;
      end
      if (in_data >= 0) hwdata_drive = burst_wdata[in_data];
      ready     = hreadyout;
      response  = hresp;
      read_data = hrdata;
      @(posedge hclk);
      if (ready) begin
        if (in_data >= 0) begin
          burst_rdata[in_data] = read_data;
          burst_error[in_data] = response;
          burst_waits[in_data] = waits;
          completed++;
        end
        waits = 0;
        if (issued < count) begin
          in_data = issued;
          issued++;
          -> address_taken;
        end else begin
          in_data = -1;
        end
      end else begin
        waits++;
        if (waits > RESPONSE_LIMIT) begin
          fail($sformatf("no response to address %04h after %0d cycles", haddr, waits));
          break;
        end
      end
      if (completed == count) break;
      @(negedge hclk);
    end
    busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Transfers without data
  // --------------------------------------------------------------------------

  // An IDLE or BUSY transfer, or a NONSEQ one without hsel, must get a
  // zero-wait OKAY.
  task automatic null_transfer(input logic [1:0] trans, input bit select);
    @(negedge hclk);
    hsel_drive   = select;
    haddr_drive  = 16'h0000;
    htrans_drive = trans;
    hwrite_drive = 1'b0;
    hsize_drive  = 3'd2;
    @(negedge hclk);
    hsel_drive   = 1'b0;
    htrans_drive = TRANS_IDLE;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("transfer type %0d select %0d: hreadyout %b hresp %b", trans, select,
                     hreadyout, hresp));
    @(posedge hclk);
  endtask

  // --------------------------------------------------------------------------
  // Response checker
  // --------------------------------------------------------------------------

  bit reset_at_edge = 1'b0;
  bit reset_seen    = 1'b0;
  bit last_ready    = 1'b1;
  bit last_response = 1'b0;

  always @(posedge hclk) begin
    reset_at_edge = !hresetn;
    if (!hresetn) reset_seen = 1'b1;
  end

  always @(negedge hclk) begin
    if (checks_on && reset_seen) begin
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
      if (reset_at_edge) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("in hresetn: hreadyout %b hresp %b", hreadyout, hresp));
        last_ready    = 1'b1;
        last_response = 1'b0;
      end else begin
        if (hresp && hreadyout && !(last_response && !last_ready))
          fail("ERROR response without its first cycle");
        if (last_response && !last_ready && !(hresp && hreadyout))
          fail("first ERROR cycle not followed by the second");
        last_ready    = hreadyout;
        last_response = hresp;
      end
    end
  end

endmodule
