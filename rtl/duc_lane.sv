// ----------------------------------------------------------------------------
// duc_lane.sv  -  one lane: writer, elastic buffer and reader
// ----------------------------------------------------------------------------

module duc_lane #(
  parameter int LANE = 0
) (
  // Lane domain
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [31:0] lane_data,
  input  logic        lane_ctrl,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        release_pulse,
  input  logic        running,
  input  logic        joined,
  input  logic [5:0]  frame_cycle,
  input  logic [18:0] frame_index,
  output logic        ready,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_ctrl,
  output logic [6:0]  fill,
  output logic        err_marker_missing,
  output logic        err_marker_place,
  output logic        err_overflow,

  // Test
  input  logic        scan_en
);

  // --------------------------------------------------------------------------
  // Lane reset
  // --------------------------------------------------------------------------

  logic lane_reset_n;

  duc_reset_sync u_lane_reset (
    .clk         (lane_clk),
    .async_rst_n (lane_rst_n),
    .sync_rst_n  (lane_reset_n)
  );

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------

  logic       write_en;
  logic [5:0] write_addr;
  logic [6:0] write_pointer_gray;
  logic       writer_ready;
  logic       marker_place_toggle;
  logic       overflow_toggle;
  logic [6:0] read_pointer_gray;
  logic       lane_active;

  duc_lane_writer u_writer (
    .lane_clk            (lane_clk),
    .lane_rst_n          (lane_reset_n),
    .lane_code           (lane_data[31:24]),
    .lane_ctrl           (lane_ctrl),
    .read_pointer_gray   (read_pointer_gray),
    .lane_active         (lane_active),
    .write_en            (write_en),
    .write_addr          (write_addr),
    .write_pointer_gray  (write_pointer_gray),
    .ready               (writer_ready),
    .marker_place_toggle (marker_place_toggle),
    .overflow_toggle     (overflow_toggle)
  );

  // --------------------------------------------------------------------------
  // Elastic buffer
  // --------------------------------------------------------------------------

  logic        read_en;
  logic [5:0]  read_addr;
  logic [63:0] read_data;

  duc_regfile_64x64 u_buffer (
    .read_clk   (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_clk  (lane_clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data ({31'd0, lane_ctrl, lane_data}),
    .write_mask ({64{1'b1}}),
    .scan_en    (scan_en)
  );

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------

  duc_lane_reader #(.LANE(LANE)) u_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .release_pulse       (release_pulse),
    .running             (running),
    .joined              (joined),
    .frame_cycle         (frame_cycle),
    .frame_index         (frame_index),
    .write_pointer_gray  (write_pointer_gray),
    .writer_ready        (writer_ready),
    .marker_place_toggle (marker_place_toggle),
    .overflow_toggle     (overflow_toggle),
    .read_pointer_gray   (read_pointer_gray),
    .lane_active         (lane_active),
    .read_en             (read_en),
    .read_addr           (read_addr),
    .read_data           (read_data[32:0]),
    .ready               (ready),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_ctrl           (word_ctrl),
    .fill                (fill),
    .err_marker_missing  (err_marker_missing),
    .err_marker_place    (err_marker_place),
    .err_overflow        (err_overflow)
  );

endmodule
