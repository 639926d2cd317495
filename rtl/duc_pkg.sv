// ----------------------------------------------------------------------------
// duc_pkg.sv  -  shared constants of the Delavan-DUC
// ----------------------------------------------------------------------------

package duc_pkg;

  // Identification
  localparam logic [31:0] BLOCK_ID = 32'h4455_4301;

  // Strobe-to-mark latency at a release delay of zero, in core cycles
  localparam int FIXED_DELAY = 100;

  // Basic frame
  localparam int FRAME_CYCLES = 36;
  localparam int LANE_CYCLES  = 12;

  // Engine release, counted from the read cycle of an entry
  localparam int ENGINE_RELEASE = 40;

  // Gain stage output, counted from the read cycle of an entry
  localparam int GAIN_OUTPUT = 7;

  // Control-word codes
  localparam logic [7:0] CODE_MARKER  = 8'hBC;
  localparam logic [7:0] CODE_CONTROL = 8'h3C;

  // Least spacing of accepted boundaries of one lane, in basic frames
  localparam int BOUNDARY_SPACING = 8;

  // Bridge timeout in hclk cycles
  localparam int BRIDGE_TIMEOUT = 64;

  // Read cycle of each carrier's sample within the basic frame
  function automatic int read_cycle(input int carrier);
    return (carrier % 2 == 0) ? 12 + 3 * (carrier / 2) : 24 + 3 * (carrier / 2);
  endfunction

endpackage
