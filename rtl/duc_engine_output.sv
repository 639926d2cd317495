// ----------------------------------------------------------------------------
// duc_engine_output.sv  -  channel-filter output slots and release
// ----------------------------------------------------------------------------

module duc_engine_output #(
  parameter int MAC_COUNT     = 12,
  parameter int RELEASE_DELAY = 33
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Entries
  input  logic                       entry_valid,
  input  logic [2:0]                 entry_carrier,
  input  logic                       entry_new_profile,
  input  logic                       entry_symbol_start,
  input  logic                       entry_restart,

  // Issued jobs
  input  logic                       issue_valid,
  input  logic [2:0]                 issue_carrier,
  input  logic                       issue_parity,
  input  logic [3:0]                 issue_index,

  // Cancel of every job at a release
  input  logic                       cancel_all,

  // MAC results
  input  logic [MAC_COUNT-1:0][31:0] mac_value,

  // Channel-filter stream
  output logic                       cf_valid,
  output logic [2:0]                 cf_carrier,
  output logic [15:0]                cf_i,
  output logic [15:0]                cf_q,
  output logic                       cf_new_profile,
  output logic                       cf_symbol_start,
  output logic                       cf_restart,
  output logic                       err_drop,

  // Test
  input  logic                       scan_en
);

  // --------------------------------------------------------------------------
  // Slots of each carrier
  // --------------------------------------------------------------------------

  // Each carrier has one slot per parity. A slot names the MAC whose result
  // register holds its value, which stays there until that MAC's next result.
  // A cancel voids the slots of the entries that came before it: they still
  // leave, carrying zero, and set no drop error.
  logic [7:0][5:0]      release_count;
  logic [7:0][2:0]      slot_tags;
  logic [7:0][1:0][3:0] slot_index;
  logic [7:0][1:0]      slot_issued;
  logic [7:0]           slot_void;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
      slot_issued   <= '0;
      slot_void     <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (entry_valid && (entry_carrier == 3'(c))) begin
          release_count[c] <= 6'(RELEASE_DELAY);
          slot_issued[c]   <= 2'b00;
          slot_void[c]     <= 1'b0;
        end else begin
          if (release_count[c] != 6'd0) begin
            release_count[c] <= release_count[c] - 6'd1;
          end
          if (cancel_all) begin
            slot_void[c] <= 1'b1;
          end
        end
      end
      if (issue_valid) begin
        slot_issued[issue_carrier][issue_parity] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      slot_tags[entry_carrier] <= {entry_new_profile, entry_symbol_start, entry_restart};
    end
    if (issue_valid) begin
      slot_index[issue_carrier][issue_parity] <= issue_index;
    end
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  // The first element of an entry is loaded two counts before the end and the
  // second one count before, so they leave 33 and 34 cycles after the entry.
  logic       release_any;
  logic       release_odd;
  logic [2:0] release_carrier;

  always_comb begin
    release_any     = 1'b0;
    release_odd     = 1'b0;
    release_carrier = 3'd0;
    for (int c = 0; c < 8; c++) begin
      if ((release_count[c] == 6'd2) || (release_count[c] == 6'd1)) begin
        release_any     = 1'b1;
        release_odd     = release_count[c] == 6'd1;
        release_carrier = 3'(c);
      end
    end
  end

  logic [3:0]  release_index;
  logic        release_issued;
  logic        release_void;
  logic [31:0] release_value;

  assign release_index  = slot_index[release_carrier][release_odd];
  assign release_issued = slot_issued[release_carrier][release_odd];
  assign release_void   = slot_void[release_carrier];

  // The index field reaches 15, so the results are padded with zeros beyond
  // MAC_COUNT. A plain read past the array would give an unknown value.
  logic [15:0][31:0] mac_value_padded;

  always_comb begin
    mac_value_padded = '0;
    for (int m = 0; m < MAC_COUNT; m++) begin
      mac_value_padded[m] = mac_value[m];
    end
  end

  assign release_value = mac_value_padded[release_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_valid <= 1'b0;
      err_drop <= 1'b0;
    end else begin
      cf_valid <= release_any;
      err_drop <= release_any && !release_issued && !release_void;
    end
  end

  logic release_enable;
  logic release_clk;

  assign release_enable = release_any;

  duc_clock_gate u_gate_release (
    .clk       (clk),
    .enable    (release_enable),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk) begin
    cf_carrier   <= release_carrier;
    {cf_i, cf_q} <= (release_issued && !release_void) ? release_value : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (release_any) begin
      {cf_new_profile, cf_symbol_start, cf_restart} <= release_odd ? 3'b000 : slot_tags[release_carrier];
    end else begin
      {cf_new_profile, cf_symbol_start, cf_restart} <= 3'b000;
    end
  end

endmodule
