// ----------------------------------------------------------------------------
// duc_lane_reader.sv  -  core-domain read side of an input buffer
// ----------------------------------------------------------------------------

module duc_lane_reader #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Release and frame timing
  input  logic        release_pulse,
  input  logic        running,
  input  logic        joined,
  input  logic [5:0]  frame_cycle,
  input  logic [18:0] frame_index,

  // Crossings from the writer
  input  logic [6:0]  write_pointer_gray,
  input  logic        writer_ready,
  input  logic        marker_place_toggle,
  input  logic        overflow_toggle,

  // Crossings to the writer
  output logic [6:0]  read_pointer_gray,
  output logic        lane_active,

  // Buffer read port
  output logic        read_en,
  output logic [5:0]  read_addr,
  input  logic [32:0] read_data,

  // Lane output
  output logic        ready,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_ctrl,
  output logic [6:0]  fill,
  output logic        err_marker_missing,
  output logic        err_marker_place,
  output logic        err_overflow
);

  import duc_pkg::*;

  localparam logic [5:0] CONTROL_CYCLE = 6'(3 * LANE);
  localparam logic [5:0] FIRST_CYCLE   = 6'(3 * LANE + LANE_CYCLES);
  localparam logic [5:0] SECOND_CYCLE  = 6'(3 * LANE + 2 * LANE_CYCLES);

  localparam logic [31:0] IDLE_WORD = {CODE_CONTROL, 24'h00_0000};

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
  // Crossings from the writer
  // --------------------------------------------------------------------------

  logic [6:0] write_pointer_sync;
  logic [1:0] error_toggle_sync;

  duc_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_pointer_gray),
    .sync_out (write_pointer_sync)
  );

  duc_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (writer_ready),
    .sync_out (ready)
  );

  duc_sync #(.WIDTH(2)) u_error_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({overflow_toggle, marker_place_toggle}),
    .sync_out (error_toggle_sync)
  );

  // --------------------------------------------------------------------------
  // Settling after a reset or a release
  // --------------------------------------------------------------------------

  // The read pointer jumps at a release, so lane_active falls at once, its
  // Gray copy is held for 64 cycles while the writer sees lane_active low,
  // and lane_active rises only 63 cycles after the jump. Writer events are ignored until the counter
  // first saturates after a core reset, because the core's synchronizers and
  // the writer's toggles can disagree then.
  logic [6:0] settle_count;
  logic       settled;
  logic       reset_settled;

  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count  <= '0;
      reset_settled <= 1'b0;
    end else begin
      if (release_pulse) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 7'd1;
      end

      if (settled) begin
        reset_settled <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read slots and pointer
  // --------------------------------------------------------------------------

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] current_pointer;
  logic [6:0] available;
  logic       read_slot;
  logic       control_slot;
  logic       usable;
  logic [5:0] fill_level;

  assign write_pointer = gray_to_binary(write_pointer_sync);

  assign control_slot = (frame_cycle == CONTROL_CYCLE);
  assign read_slot    = running && (control_slot || (frame_cycle == FIRST_CYCLE) || (frame_cycle == SECOND_CYCLE));
  assign usable       = joined && ready;

  // Each reader starts at address 0 with the writer's wrap bit
  assign current_pointer = release_pulse ? {write_pointer[6], 6'd0} : read_pointer;
  assign available       = write_pointer - current_pointer - 7'd1;

  assign read_en   = read_slot && usable;
  assign read_addr = current_pointer[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      lane_active       <= 1'b0;
      fill_level        <= '0;
    end else begin
      if (read_en) begin
        read_pointer <= current_pointer + 7'd1;
      end else begin
        read_pointer <= current_pointer;
      end

      if (settle_count[6]) begin
        read_pointer_gray <= binary_to_gray(read_pointer);
      end

      lane_active <= running && joined && settled && !release_pulse;

      if (release_pulse) begin
        fill_level <= write_pointer[5:0];
      end
    end
  end

  // The fill count starts at the marker's own address 0, so it is below 64
  assign fill = {1'b0, fill_level};

  // --------------------------------------------------------------------------
  // Read checks
  // --------------------------------------------------------------------------

  logic       slot_read;
  logic       slot_usable;
  logic       slot_control;
  logic       slot_marker_check;
  logic       slot_underflow;
  logic       marker_seen;

  assign marker_seen = read_data[32] && (read_data[31:24] == CODE_MARKER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_read         <= 1'b0;
      slot_usable       <= 1'b0;
      slot_control      <= 1'b0;
      slot_marker_check <= 1'b0;
      slot_underflow    <= 1'b0;
    end else begin
      slot_read         <= read_slot;
      slot_usable       <= read_en;
      slot_control      <= control_slot;
      slot_marker_check <= read_en && control_slot && (frame_index == 19'd0);
      slot_underflow    <= read_en && available[6];
    end
  end

  // --------------------------------------------------------------------------
  // Writer events
  // --------------------------------------------------------------------------

  // The toggles are compared one cycle late, so a lane reset, which clears
  // them and the ready flag together, is always masked by ready.
  logic [1:0] error_toggle_delayed;
  logic [1:0] error_toggle_last;
  logic [1:0] writer_event;

  assign writer_event = (error_toggle_delayed ^ error_toggle_last) & {2{ready && reset_settled}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_toggle_delayed <= '0;
      error_toggle_last    <= '0;
    end else begin
      error_toggle_delayed <= error_toggle_sync;
      error_toggle_last    <= error_toggle_delayed;
    end
  end

  // --------------------------------------------------------------------------
  // Lane output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid         <= 1'b0;
      word_data          <= '0;
      word_ctrl          <= 1'b0;
      err_marker_missing <= 1'b0;
      err_marker_place   <= 1'b0;
      err_overflow       <= 1'b0;
    end else begin
      word_valid <= slot_read && running;

      if (slot_usable) begin
        word_data <= read_data[31:0];
        word_ctrl <= read_data[32];
      end else if (slot_control) begin
        word_data <= IDLE_WORD;
        word_ctrl <= 1'b1;
      end else begin
        word_data <= '0;
        word_ctrl <= 1'b0;
      end

      err_marker_missing <= slot_marker_check && !marker_seen;
      err_marker_place   <= writer_event[0];
      err_overflow       <= writer_event[1] || (slot_underflow && ready);
    end
  end

endmodule
