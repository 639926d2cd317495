// ----------------------------------------------------------------------------
// control_targets.sv  -  memory targets of the control unit testbench
// ----------------------------------------------------------------------------

module control_targets (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  int unsigned delay,
  input  logic [1:0]  prof_write_en,
  input  logic [6:0]  prof_write_addr,
  input  logic [63:0] prof_write_data,
  input  logic [63:0] prof_write_mask,
  input  logic        coef_write_en,
  input  logic [5:0]  coef_write_addr,
  input  logic [63:0] coef_write_data,
  input  logic [63:0] coef_write_mask,
  input  logic        prof_read_req,
  input  logic        prof_read_bank,
  input  logic [6:0]  prof_read_addr,
  output logic        prof_read_ack,
  output logic [63:0] prof_read_data,
  input  logic        coef_read_req,
  input  logic [1:0]  coef_read_macro,
  input  logic [5:0]  coef_read_addr,
  output logic        coef_read_ack,
  output logic [63:0] coef_read_data,
  input  logic        ramp_req,
  input  logic        ramp_write,
  input  logic [7:0]  ramp_addr,
  input  logic [31:0] ramp_wdata,
  output logic        ramp_ack,
  output logic [31:0] ramp_rdata,
  output int          protocol_errors
);

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [1:0]       profile_read_en;
  logic [63:0]      profile_read_data [2];
  logic [3:0]       coef_read_en;
  logic [63:0]      coef_macro_data [4];
  logic             ramp_enable;
  logic [31:0]      ramp_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_profile
    duc_regfile_128x64 #(.WRITE_GATE(1'b0)) u_bank (
      .read_clk   (core_clk),
      .read_en    (profile_read_en[bank]),
      .read_addr  (prof_read_addr),
      .read_data  (profile_read_data[bank]),
      .write_clk  (hclk),
      .write_en   (prof_write_en[bank]),
      .write_addr (prof_write_addr),
      .write_data (prof_write_data),
      .write_mask (prof_write_mask),
      .scan_en    (1'b0)
    );
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_coef
    duc_regfile_64x64 u_coef (
      .read_clk   (core_clk),
      .read_en    (coef_read_en[macro]),
      .read_addr  (coef_read_addr),
      .read_data  (coef_macro_data[macro]),
      .write_clk  (hclk),
      .write_en   (coef_write_en),
      .write_addr (coef_write_addr),
      .write_data (coef_write_data),
      .write_mask (coef_write_mask),
      .scan_en    (1'b0)
    );
  end

  duc_ram_256x32 u_ramp (
    .clk        (core_clk),
    .enable     (ramp_enable),
    .write_en   (ramp_write),
    .addr       (ramp_addr),
    .write_data (ramp_wdata),
    .read_data  (ramp_read_data),
    .scan_en    (1'b0)
  );

  // --------------------------------------------------------------------------
  // Request servers
  // --------------------------------------------------------------------------

  // Each server waits the programmed delay, reads its macro and acknowledges
  // one cycle later. The address must stay put until then.
  typedef enum logic [1:0] {IDLE, COUNT, READ, ANSWER} phase_t;

  phase_t      profile_phase;
  phase_t      coef_phase;
  phase_t      ramp_phase;
  int unsigned profile_count;
  int unsigned coef_count;
  int unsigned ramp_count;
  logic [7:0]  profile_held;
  logic [7:0]  coef_held;
  logic [40:0] ramp_held;

  int profile_errors = 0;
  int coef_errors    = 0;
  int ramp_errors    = 0;

  assign protocol_errors = profile_errors + coef_errors + ramp_errors;

  always_ff @(posedge core_clk) begin
    prof_read_ack   <= 1'b0;
    profile_read_en <= 2'b00;
    if (!rst_n) begin
      profile_phase <= IDLE;
    end else begin
      if (prof_read_req) begin
        if (profile_phase != IDLE) profile_errors <= profile_errors + 1;
        profile_phase <= COUNT;
        profile_count <= delay;
        profile_held  <= {prof_read_bank, prof_read_addr};
      end else begin
        if (profile_phase != IDLE && profile_held != {prof_read_bank, prof_read_addr}) begin
          profile_errors <= profile_errors + 1;
        end
        case (profile_phase)
          COUNT: begin
            if (profile_count == 0) begin
              profile_read_en[prof_read_bank] <= 1'b1;
              profile_phase <= READ;
            end
            profile_count <= profile_count - 1;
          end
          READ: profile_phase <= ANSWER;
          ANSWER: begin
            prof_read_ack  <= 1'b1;
            prof_read_data <= profile_read_data[prof_read_bank];
            profile_phase  <= IDLE;
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    coef_read_ack <= 1'b0;
    coef_read_en  <= 4'b0000;
    if (!rst_n) begin
      coef_phase <= IDLE;
    end else begin
      if (coef_read_req) begin
        if (coef_phase != IDLE) coef_errors <= coef_errors + 1;
        coef_phase <= COUNT;
        coef_count <= delay;
        coef_held  <= {coef_read_macro, coef_read_addr};
      end else begin
        if (coef_phase != IDLE && coef_held != {coef_read_macro, coef_read_addr}) begin
          coef_errors <= coef_errors + 1;
        end
        case (coef_phase)
          COUNT: begin
            if (coef_count == 0) begin
              coef_read_en[coef_read_macro] <= 1'b1;
              coef_phase <= READ;
            end
            coef_count <= coef_count - 1;
          end
          READ: coef_phase <= ANSWER;
          ANSWER: begin
            coef_read_ack  <= 1'b1;
            coef_read_data <= coef_macro_data[coef_read_macro];
            coef_phase     <= IDLE;
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    ramp_ack    <= 1'b0;
    ramp_enable <= 1'b0;
    if (!rst_n) begin
      ramp_phase <= IDLE;
    end else begin
      if (ramp_req) begin
        if (ramp_phase != IDLE) ramp_errors <= ramp_errors + 1;
        ramp_phase <= COUNT;
        ramp_count <= delay;
        ramp_held  <= {ramp_write, ramp_addr, ramp_wdata};
      end else begin
        if (ramp_phase != IDLE && ramp_held != {ramp_write, ramp_addr, ramp_wdata}) begin
          ramp_errors <= ramp_errors + 1;
        end
        case (ramp_phase)
          COUNT: begin
            if (ramp_count == 0) begin
              ramp_enable <= 1'b1;
              ramp_phase  <= READ;
            end
            ramp_count <= ramp_count - 1;
          end
          READ: ramp_phase <= ANSWER;
          ANSWER: begin
            ramp_ack   <= 1'b1;
            ramp_rdata <= ramp_read_data;
            ramp_phase <= IDLE;
          end
          default: ;
        endcase
      end
    end
  end

endmodule
