// ----------------------------------------------------------------------------
// duc_lane_writer.sv  -  lane-domain write side of an input buffer
// ----------------------------------------------------------------------------

module duc_lane_writer (
  input  logic       lane_clk,
  input  logic       lane_rst_n,
  input  logic [7:0] lane_code,
  input  logic       lane_ctrl,
  input  logic [6:0] read_pointer_gray,
  input  logic       lane_active,
  output logic       write_en,
  output logic [5:0] write_addr,
  output logic [6:0] write_pointer_gray,
  output logic       ready,
  output logic       marker_place_toggle,
  output logic       overflow_toggle
);

  import duc_pkg::*;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [6:0] binary_to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Crossings from the core
  // --------------------------------------------------------------------------

  logic [6:0] read_pointer_sync;
  logic       active;

  duc_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk      (lane_clk),
    .rst_n    (lane_rst_n),
    .async_in (read_pointer_gray),
    .sync_out (read_pointer_sync)
  );

  duc_sync #(.WIDTH(1)) u_active_sync (
    .clk      (lane_clk),
    .rst_n    (lane_rst_n),
    .async_in (lane_active),
    .sync_out (active)
  );

  // --------------------------------------------------------------------------
  // Marker alignment and write port
  // --------------------------------------------------------------------------

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] unread;
  logic       marker;
  logic       overflow;

  assign write_pointer = gray_to_binary(write_pointer_gray);
  assign read_pointer  = gray_to_binary(read_pointer_sync);
  assign unread        = write_pointer - read_pointer;

  assign marker     = lane_ctrl && (lane_code == CODE_MARKER);
  assign write_en   = lane_rst_n && (ready || marker);
  assign write_addr = write_pointer[5:0];

  // Sixty-four or more unread words before this write
  assign overflow = ready && active && unread[6];

  // --------------------------------------------------------------------------
  // Pointer, ready flag and error toggles
  // --------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      write_pointer_gray  <= '0;
      ready               <= 1'b0;
      marker_place_toggle <= 1'b0;
      overflow_toggle     <= 1'b0;
    end else begin
      if (write_en) begin
        write_pointer_gray <= binary_to_gray(write_pointer + 7'd1);
      end

      if (marker) begin
        ready <= 1'b1;
      end

      if (ready && marker && (write_addr != 6'd0)) begin
        marker_place_toggle <= ~marker_place_toggle;
      end

      if (overflow) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

endmodule
