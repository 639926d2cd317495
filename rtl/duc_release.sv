// ----------------------------------------------------------------------------
// duc_release.sv  -  frame strobe, release delay and frame counters
// ----------------------------------------------------------------------------

module duc_release (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_strobe,
  input  logic [15:0] cfg_latency,
  input  logic [12:0] cfg_multiframe_units,
  input  logic        arm_request,
  input  logic        stop_request,
  input  logic [3:0]  lane_ready,
  output logic        running,
  output logic        armed,
  output logic        strobe_pulse,
  output logic        release_pulse,
  output logic [5:0]  frame_cycle,
  output logic [18:0] frame_index,
  output logic [3:0]  lane_joined,
  output logic        err_strobe,
  output logic        err_latency,
  output logic [3:0]  err_lane_lost
);

  import duc_pkg::*;

  localparam logic [5:0] LAST_CYCLE = 6'(FRAME_CYCLES - 1);

  // --------------------------------------------------------------------------
  // Strobe edge
  // --------------------------------------------------------------------------

  logic strobe_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_last  <= 1'b0;
      strobe_pulse <= 1'b0;
    end else begin
      strobe_last  <= frame_strobe;
      strobe_pulse <= frame_strobe && !strobe_last;
    end
  end

  // --------------------------------------------------------------------------
  // Multiframe length
  // --------------------------------------------------------------------------

  // MULTIFRAME.UNITS of 0 acts as 1. The last unit is registered to keep
  // the decrement off the frame counters' paths.
  logic [12:0] last_unit;
  logic [18:0] last_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_unit <= '0;
    end else if (cfg_multiframe_units == 13'd0) begin
      last_unit <= '0;
    end else begin
      last_unit <= cfg_multiframe_units - 13'd1;
    end
  end

  assign last_frame = {last_unit, 6'h3F};

  // --------------------------------------------------------------------------
  // Arming and release delay
  // --------------------------------------------------------------------------

  logic        latency_ok;
  logic [15:0] release_delay;
  logic        accept;
  logic        delay_pending;
  logic [15:0] delay_count;
  logic        fire;

  assign latency_ok    = (cfg_latency >= 16'(FIXED_DELAY));
  assign release_delay = cfg_latency - 16'(FIXED_DELAY - 1);
  assign accept        = strobe_pulse && armed && latency_ok && !stop_request;

  // The edge that starts cycle S samples the strobe, so strobe_pulse is high
  // in cycle S. The count starts at D + 1 in cycle S + 1 and the release
  // register is set at the end of cycle S + D + 2, so lane 0's marker is
  // read in cycle S + D + 3.
  assign fire = delay_pending && (delay_count == 16'd0) && !stop_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      delay_pending <= 1'b0;
      delay_count   <= '0;
      err_latency   <= 1'b0;
    end else begin
      if (stop_request) begin
        armed <= 1'b0;
      end else if (arm_request) begin
        armed <= 1'b1;
      end else if (accept) begin
        armed <= 1'b0;
      end

      if (stop_request) begin
        delay_pending <= 1'b0;
      end else if (accept) begin
        delay_pending <= 1'b1;
        delay_count   <= release_delay;
      end else if (fire) begin
        delay_pending <= 1'b0;
      end else if (delay_pending) begin
        delay_count <= delay_count - 16'd1;
      end

      err_latency <= strobe_pulse && armed && !latency_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Frame counters
  // --------------------------------------------------------------------------

  logic frame_end;

  assign frame_end = (frame_cycle == LAST_CYCLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      release_pulse <= 1'b0;
      frame_cycle   <= '0;
      frame_index   <= '0;
    end else begin
      release_pulse <= fire;

      if (stop_request) begin
        running     <= 1'b0;
        frame_cycle <= '0;
        frame_index <= '0;
      end else if (fire) begin
        running     <= 1'b1;
        frame_cycle <= '0;
        frame_index <= '0;
      end else if (running) begin
        if (frame_end) begin
          frame_cycle <= '0;
          if (frame_index >= last_frame) begin
            frame_index <= '0;
          end else begin
            frame_index <= frame_index + 19'd1;
          end
        end else begin
          frame_cycle <= frame_cycle + 6'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Strobe check
  // --------------------------------------------------------------------------

  // A count of the multiframe from the releasing strobe, which reads 0 in
  // the strobe_pulse cycle of every aligned strobe.
  logic        phase_active;
  logic [5:0]  phase_cycle;
  logic [18:0] phase_frame;
  logic        phase_zero;

  assign phase_zero = (phase_cycle == 6'd0) && (phase_frame == 19'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_active <= 1'b0;
      phase_cycle  <= '0;
      phase_frame  <= '0;
      err_strobe   <= 1'b0;
    end else begin
      if (stop_request) begin
        phase_active <= 1'b0;
        phase_cycle  <= '0;
        phase_frame  <= '0;
      end else if (accept) begin
        phase_active <= 1'b1;
        phase_cycle  <= 6'd1;
        phase_frame  <= '0;
      end else if (phase_active) begin
        if (phase_cycle == LAST_CYCLE) begin
          phase_cycle <= '0;
          if (phase_frame >= last_frame) begin
            phase_frame <= '0;
          end else begin
            phase_frame <= phase_frame + 19'd1;
          end
        end else begin
          phase_cycle <= phase_cycle + 6'd1;
        end
      end

      err_strobe <= strobe_pulse && !armed && phase_active && !phase_zero;
    end
  end

  // --------------------------------------------------------------------------
  // Joined lanes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_joined   <= '0;
      err_lane_lost <= '0;
    end else begin
      if (stop_request) begin
        lane_joined   <= '0;
        err_lane_lost <= '0;
      end else if (fire) begin
        lane_joined   <= lane_ready;
        err_lane_lost <= ~lane_ready;
      end else begin
        lane_joined   <= lane_joined & lane_ready;
        err_lane_lost <= lane_joined & ~lane_ready;
      end
    end
  end

endmodule
