// ----------------------------------------------------------------------------
// duc_deframer.sv  -  control-word rules of one lane
// ----------------------------------------------------------------------------

module duc_deframer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        release_pulse,
  input  logic        control_slot,
  input  logic        sample_slot,
  input  logic        frame_even,
  input  logic [31:0] word_data,
  input  logic        word_ctrl,
  output logic        profile_request,
  output logic [3:0]  profile_even,
  output logic [3:0]  profile_odd,
  output logic        frame_boundary,
  output logic        frame_symbol,
  output logic        frame_even_flag,
  output logic        err_control
);

  import duc_pkg::*;

  localparam logic [3:0] SPACING = 4'(BOUNDARY_SPACING);

  // --------------------------------------------------------------------------
  // Control-word decode
  // --------------------------------------------------------------------------

  logic [7:0] code;
  logic       marker;
  logic       valid_code;
  logic       boundary_bit;
  logic       symbol_bit;
  logic       spaced;
  logic       accept;
  logic       control_error;
  logic [3:0] spacing_count;

  assign code         = word_data[31:24];
  assign marker       = word_ctrl && (code == CODE_MARKER);
  assign valid_code   = marker || (word_ctrl && (code == CODE_CONTROL));
  assign boundary_bit = valid_code && word_data[15];
  assign symbol_bit   = valid_code && word_data[16];
  assign spaced       = (spacing_count == SPACING);
  assign accept       = frame_even && boundary_bit && spaced;

  // Rule 1 for a bad code, rule 2 for an odd frame, rule 3 for a boundary
  // too close to the last one
  assign control_error = !valid_code
                      || (!frame_even && (boundary_bit || symbol_bit))
                      || (frame_even && boundary_bit && !spaced);

  // --------------------------------------------------------------------------
  // Frame flags and boundary spacing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_request <= 1'b0;
      profile_even    <= '0;
      profile_odd     <= '0;
      frame_boundary  <= 1'b0;
      frame_symbol    <= 1'b0;
      frame_even_flag <= 1'b0;
      spacing_count   <= SPACING;
      err_control     <= 1'b0;
    end else begin
      profile_request <= control_slot && accept;

      if (control_slot) begin
        profile_even    <= word_data[3:0];
        profile_odd     <= word_data[7:4];
        frame_boundary  <= accept;
        frame_symbol    <= frame_even && (symbol_bit || marker);
        frame_even_flag <= frame_even;
      end

      if (release_pulse) begin
        spacing_count <= SPACING;
      end else if (control_slot && accept) begin
        spacing_count <= 4'd1;
      end else if (control_slot && !spaced) begin
        spacing_count <= spacing_count + 4'd1;
      end

      err_control <= (control_slot && control_error) || (sample_slot && word_ctrl);
    end
  end

endmodule
