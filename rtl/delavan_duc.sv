// ----------------------------------------------------------------------------
// delavan_duc.sv  -  eight-carrier TDD digital upconverter, top level
// ----------------------------------------------------------------------------

module delavan_duc #(
  parameter int MAC_COUNT = 10
) (
  // Lanes
  input  logic         lane_clk0,
  input  logic         lane_clk1,
  input  logic         lane_clk2,
  input  logic         lane_clk3,
  input  logic         lane_rst_n0,
  input  logic         lane_rst_n1,
  input  logic         lane_rst_n2,
  input  logic         lane_rst_n3,
  input  logic [31:0]  lane_data0,
  input  logic [31:0]  lane_data1,
  input  logic [31:0]  lane_data2,
  input  logic [31:0]  lane_data3,
  input  logic         lane_ctrl0,
  input  logic         lane_ctrl1,
  input  logic         lane_ctrl2,
  input  logic         lane_ctrl3,

  // Core clock and frame strobe
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         frame_strobe,

  // Antenna output
  output logic [127:0] ant_data,
  output logic         ant_valid,
  output logic         ant_mark,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_reset_n;

  duc_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_n)
  );

  // --------------------------------------------------------------------------
  // Shared core signals
  // --------------------------------------------------------------------------

  logic [15:0] cfg_latency;
  logic [12:0] cfg_multiframe_units;
  logic        arm_request;
  logic        stop_request;
  logic        commit_request;
  logic        reprime_clear;

  logic        running;
  logic        armed;
  logic        strobe_pulse;
  logic        release_pulse;
  logic [5:0]  frame_cycle;
  logic [18:0] frame_index;
  logic [3:0]  lane_ready;
  logic [3:0]  lane_joined;
  logic        err_strobe;
  logic        err_latency;
  logic [3:0]  err_lane_lost;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [3:0]        lane_clk;
  logic [3:0]        lane_rst_n;
  logic [3:0][31:0]  lane_data;
  logic [3:0]        lane_ctrl;

  assign lane_clk   = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data  = {lane_data3, lane_data2, lane_data1, lane_data0};
  assign lane_ctrl  = {lane_ctrl3, lane_ctrl2, lane_ctrl1, lane_ctrl0};

  logic [3:0]        word_valid;
  logic [3:0][31:0]  word_data;
  logic [3:0]        word_ctrl;
  logic [3:0][6:0]   lane_fill;
  logic [3:0]        err_marker_missing;
  logic [3:0]        err_marker_place;
  logic [3:0]        err_overflow;

  duc_lane #(.LANE(0)) u_lane0 (
    .lane_clk           (lane_clk[0]),
    .lane_rst_n         (lane_rst_n[0]),
    .lane_data          (lane_data[0]),
    .lane_ctrl          (lane_ctrl[0]),
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .release_pulse      (release_pulse),
    .running            (running),
    .joined             (lane_joined[0]),
    .frame_cycle        (frame_cycle),
    .frame_index        (frame_index),
    .ready              (lane_ready[0]),
    .word_valid         (word_valid[0]),
    .word_data          (word_data[0]),
    .word_ctrl          (word_ctrl[0]),
    .fill               (lane_fill[0]),
    .err_marker_missing (err_marker_missing[0]),
    .err_marker_place   (err_marker_place[0]),
    .err_overflow       (err_overflow[0]),
    .scan_en            (scan_en)
  );

  duc_lane #(.LANE(1)) u_lane1 (
    .lane_clk           (lane_clk[1]),
    .lane_rst_n         (lane_rst_n[1]),
    .lane_data          (lane_data[1]),
    .lane_ctrl          (lane_ctrl[1]),
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .release_pulse      (release_pulse),
    .running            (running),
    .joined             (lane_joined[1]),
    .frame_cycle        (frame_cycle),
    .frame_index        (frame_index),
    .ready              (lane_ready[1]),
    .word_valid         (word_valid[1]),
    .word_data          (word_data[1]),
    .word_ctrl          (word_ctrl[1]),
    .fill               (lane_fill[1]),
    .err_marker_missing (err_marker_missing[1]),
    .err_marker_place   (err_marker_place[1]),
    .err_overflow       (err_overflow[1]),
    .scan_en            (scan_en)
  );

  duc_lane #(.LANE(2)) u_lane2 (
    .lane_clk           (lane_clk[2]),
    .lane_rst_n         (lane_rst_n[2]),
    .lane_data          (lane_data[2]),
    .lane_ctrl          (lane_ctrl[2]),
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .release_pulse      (release_pulse),
    .running            (running),
    .joined             (lane_joined[2]),
    .frame_cycle        (frame_cycle),
    .frame_index        (frame_index),
    .ready              (lane_ready[2]),
    .word_valid         (word_valid[2]),
    .word_data          (word_data[2]),
    .word_ctrl          (word_ctrl[2]),
    .fill               (lane_fill[2]),
    .err_marker_missing (err_marker_missing[2]),
    .err_marker_place   (err_marker_place[2]),
    .err_overflow       (err_overflow[2]),
    .scan_en            (scan_en)
  );

  duc_lane #(.LANE(3)) u_lane3 (
    .lane_clk           (lane_clk[3]),
    .lane_rst_n         (lane_rst_n[3]),
    .lane_data          (lane_data[3]),
    .lane_ctrl          (lane_ctrl[3]),
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .release_pulse      (release_pulse),
    .running            (running),
    .joined             (lane_joined[3]),
    .frame_cycle        (frame_cycle),
    .frame_index        (frame_index),
    .ready              (lane_ready[3]),
    .word_valid         (word_valid[3]),
    .word_data          (word_data[3]),
    .word_ctrl          (word_ctrl[3]),
    .fill               (lane_fill[3]),
    .err_marker_missing (err_marker_missing[3]),
    .err_marker_place   (err_marker_place[3]),
    .err_overflow       (err_overflow[3]),
    .scan_en            (scan_en)
  );

  // --------------------------------------------------------------------------
  // Release and frame timing
  // --------------------------------------------------------------------------

  duc_release u_release (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .frame_strobe         (frame_strobe),
    .cfg_latency          (cfg_latency),
    .cfg_multiframe_units (cfg_multiframe_units),
    .arm_request          (arm_request),
    .stop_request         (stop_request),
    .lane_ready           (lane_ready),
    .running              (running),
    .armed                (armed),
    .strobe_pulse         (strobe_pulse),
    .release_pulse        (release_pulse),
    .frame_cycle          (frame_cycle),
    .frame_index          (frame_index),
    .lane_joined          (lane_joined),
    .err_strobe           (err_strobe),
    .err_latency          (err_latency),
    .err_lane_lost        (err_lane_lost)
  );

  // --------------------------------------------------------------------------
  // Deframer and context manager
  // --------------------------------------------------------------------------

  logic [3:0]  err_control;

  logic        entry_valid;
  logic [2:0]  entry_carrier;
  logic        entry_new;
  logic [15:0] entry_i;
  logic [15:0] entry_q;
  logic        entry_ratio;
  logic [2:0]  entry_coef_block;
  logic        entry_context;
  logic        entry_prime;
  logic        entry_new_profile;
  logic        entry_symbol_start;
  logic        entry_restart;
  logic [15:0] entry_gain;
  logic [1:0]  entry_ramp_mode;

  logic        nco_load_valid;
  logic [2:0]  nco_load_carrier;
  logic [31:0] nco_load_frequency;

  logic [1:0]  commit_state;
  logic        commit_pending;
  logic        active_bank;
  logic        evt_swap;

  logic [1:0]  prof_write_en;
  logic [6:0]  prof_write_addr;
  logic [63:0] prof_write_data;
  logic [63:0] prof_write_mask;

  logic        prof_read_req;
  logic        prof_read_bank;
  logic [6:0]  prof_read_addr;
  logic        prof_read_ack;
  logic [63:0] prof_read_data;

  duc_context u_context (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .running            (running),
    .release_pulse      (release_pulse),
    .frame_cycle        (frame_cycle),
    .frame_index        (frame_index),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_ctrl          (word_ctrl),
    .err_control        (err_control),
    .entry_valid        (entry_valid),
    .entry_carrier      (entry_carrier),
    .entry_new          (entry_new),
    .entry_i            (entry_i),
    .entry_q            (entry_q),
    .entry_ratio        (entry_ratio),
    .entry_coef_block   (entry_coef_block),
    .entry_context      (entry_context),
    .entry_prime        (entry_prime),
    .entry_new_profile  (entry_new_profile),
    .entry_symbol_start (entry_symbol_start),
    .entry_restart      (entry_restart),
    .entry_gain         (entry_gain),
    .entry_ramp_mode    (entry_ramp_mode),
    .nco_load_valid     (nco_load_valid),
    .nco_load_carrier   (nco_load_carrier),
    .nco_load_frequency (nco_load_frequency),
    .strobe_pulse       (strobe_pulse),
    .commit_request     (commit_request),
    .commit_state       (commit_state),
    .commit_pending     (commit_pending),
    .active_bank        (active_bank),
    .evt_swap           (evt_swap),
    .hclk               (hclk),
    .prof_write_en      (prof_write_en),
    .prof_write_addr    (prof_write_addr),
    .prof_write_data    (prof_write_data),
    .prof_write_mask    (prof_write_mask),
    .prof_read_req      (prof_read_req),
    .prof_read_bank     (prof_read_bank),
    .prof_read_addr     (prof_read_addr),
    .prof_read_ack      (prof_read_ack),
    .prof_read_data     (prof_read_data),
    .scan_en            (scan_en)
  );

  // --------------------------------------------------------------------------
  // Gain and ramp
  // --------------------------------------------------------------------------

  logic        gain_valid;
  logic [2:0]  gain_carrier;
  logic        gain_new;
  logic [15:0] gain_i;
  logic [15:0] gain_q;
  logic        gain_ratio;
  logic [2:0]  gain_coef_block;
  logic        gain_context;
  logic        gain_prime;
  logic        gain_new_profile;
  logic        gain_symbol_start;
  logic        gain_restart;

  logic        ramp_req;
  logic        ramp_write;
  logic [7:0]  ramp_addr;
  logic [31:0] ramp_wdata;
  logic        ramp_ack;
  logic [31:0] ramp_rdata;

  duc_gain_ramp u_gain (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .entry_valid        (entry_valid),
    .entry_carrier      (entry_carrier),
    .entry_new          (entry_new),
    .entry_i            (entry_i),
    .entry_q            (entry_q),
    .entry_ratio        (entry_ratio),
    .entry_coef_block   (entry_coef_block),
    .entry_context      (entry_context),
    .entry_prime        (entry_prime),
    .entry_new_profile  (entry_new_profile),
    .entry_symbol_start (entry_symbol_start),
    .entry_restart      (entry_restart),
    .entry_gain         (entry_gain),
    .entry_ramp_mode    (entry_ramp_mode),
    .gain_valid         (gain_valid),
    .gain_carrier       (gain_carrier),
    .gain_new           (gain_new),
    .gain_i             (gain_i),
    .gain_q             (gain_q),
    .gain_ratio         (gain_ratio),
    .gain_coef_block    (gain_coef_block),
    .gain_context       (gain_context),
    .gain_prime         (gain_prime),
    .gain_new_profile   (gain_new_profile),
    .gain_symbol_start  (gain_symbol_start),
    .gain_restart       (gain_restart),
    .ramp_req           (ramp_req),
    .ramp_write         (ramp_write),
    .ramp_addr          (ramp_addr),
    .ramp_wdata         (ramp_wdata),
    .ramp_ack           (ramp_ack),
    .ramp_rdata         (ramp_rdata),
    .scan_en            (scan_en)
  );

  // --------------------------------------------------------------------------
  // Channel-filter engine
  // --------------------------------------------------------------------------

  logic        cf_valid;
  logic [2:0]  cf_carrier;
  logic [15:0] cf_i;
  logic [15:0] cf_q;
  logic        cf_new_profile;
  logic        cf_symbol_start;
  logic        cf_restart;

  logic        coef_write_en;
  logic [5:0]  coef_write_addr;
  logic [63:0] coef_write_data;
  logic [63:0] coef_write_mask;

  logic        coef_read_req;
  logic [1:0]  coef_read_macro;
  logic [5:0]  coef_read_addr;
  logic        coef_read_ack;
  logic [63:0] coef_read_data;

  logic        err_drop;
  logic [7:0]  reprime_max;

  duc_engine #(.MAC_COUNT(MAC_COUNT)) u_engine (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .release_pulse     (release_pulse),
    .gain_valid        (gain_valid),
    .gain_carrier      (gain_carrier),
    .gain_new          (gain_new),
    .gain_i            (gain_i),
    .gain_q            (gain_q),
    .gain_ratio        (gain_ratio),
    .gain_coef_block   (gain_coef_block),
    .gain_context      (gain_context),
    .gain_prime        (gain_prime),
    .gain_new_profile  (gain_new_profile),
    .gain_symbol_start (gain_symbol_start),
    .gain_restart      (gain_restart),
    .cf_valid          (cf_valid),
    .cf_carrier        (cf_carrier),
    .cf_i              (cf_i),
    .cf_q              (cf_q),
    .cf_new_profile    (cf_new_profile),
    .cf_symbol_start   (cf_symbol_start),
    .cf_restart        (cf_restart),
    .hclk              (hclk),
    .coef_write_en     (coef_write_en),
    .coef_write_addr   (coef_write_addr),
    .coef_write_data   (coef_write_data),
    .coef_write_mask   (coef_write_mask),
    .coef_read_req     (coef_read_req),
    .coef_read_macro   (coef_read_macro),
    .coef_read_addr    (coef_read_addr),
    .coef_read_ack     (coef_read_ack),
    .coef_read_data    (coef_read_data),
    .err_drop          (err_drop),
    .reprime_clear     (reprime_clear),
    .reprime_max       (reprime_max),
    .scan_en           (scan_en)
  );

  // --------------------------------------------------------------------------
  // Halfbands, NCO mixer and combiner
  // --------------------------------------------------------------------------

  logic        hb1_valid;
  logic [2:0]  hb1_carrier;
  logic [15:0] hb1_i;
  logic [15:0] hb1_q;
  logic        hb1_new_profile;
  logic        hb1_symbol_start;
  logic        hb1_restart;

  duc_halfband1 u_halfband1 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .in_valid         (cf_valid),
    .in_carrier       (cf_carrier),
    .in_i             (cf_i),
    .in_q             (cf_q),
    .in_new_profile   (cf_new_profile),
    .in_symbol_start  (cf_symbol_start),
    .in_restart       (cf_restart),
    .out_valid        (hb1_valid),
    .out_carrier      (hb1_carrier),
    .out_i            (hb1_i),
    .out_q            (hb1_q),
    .out_new_profile  (hb1_new_profile),
    .out_symbol_start (hb1_symbol_start),
    .out_restart      (hb1_restart)
  );

  logic             hb2_valid;
  logic [1:0]       hb2_antenna;
  logic [1:0][15:0] hb2_i;
  logic [1:0][15:0] hb2_q;
  logic [1:0]       hb2_new_profile;
  logic             hb2_symbol_start;
  logic [1:0]       hb2_restart;

  duc_halfband2 u_halfband2 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .in_valid         (hb1_valid),
    .in_carrier       (hb1_carrier),
    .in_i             (hb1_i),
    .in_q             (hb1_q),
    .in_new_profile   (hb1_new_profile),
    .in_symbol_start  (hb1_symbol_start),
    .in_restart       (hb1_restart),
    .out_valid        (hb2_valid),
    .out_antenna      (hb2_antenna),
    .out_i            (hb2_i),
    .out_q            (hb2_q),
    .out_new_profile  (hb2_new_profile),
    .out_symbol_start (hb2_symbol_start),
    .out_restart      (hb2_restart)
  );

  logic             nco_valid;
  logic [1:0]       nco_antenna;
  logic [1:0][19:0] nco_x;
  logic [1:0][19:0] nco_y;
  logic             nco_symbol_start;
  logic             nco_restart;

  duc_nco_mixer u_nco (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .in_valid           (hb2_valid),
    .in_antenna         (hb2_antenna),
    .in_i               (hb2_i),
    .in_q               (hb2_q),
    .in_new_profile     (hb2_new_profile),
    .in_symbol_start    (hb2_symbol_start),
    .in_restart         (hb2_restart),
    .nco_load_valid     (nco_load_valid),
    .nco_load_carrier   (nco_load_carrier),
    .nco_load_frequency (nco_load_frequency),
    .out_valid          (nco_valid),
    .out_antenna        (nco_antenna),
    .out_x              (nco_x),
    .out_y              (nco_y),
    .out_symbol_start   (nco_symbol_start),
    .out_restart        (nco_restart),
    .scan_en            (scan_en)
  );

  logic [3:0] ant_saturated;

  duc_combiner u_combiner (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .running         (running),
    .in_valid        (nco_valid),
    .in_antenna      (nco_antenna),
    .in_x            (nco_x),
    .in_y            (nco_y),
    .in_symbol_start (nco_symbol_start),
    .in_restart      (nco_restart),
    .ant_data        (ant_data),
    .ant_valid       (ant_valid),
    .ant_mark        (ant_mark),
    .ant_saturated   (ant_saturated)
  );

  // --------------------------------------------------------------------------
  // AHB-Lite slave, register bridge and registers
  // --------------------------------------------------------------------------

  logic        bridge_req;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        irq_level;
  logic        hclk_reset_n;

  duc_ahb_slave u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .core_reset_n    (core_reset_n),
    .commit_state    (commit_state),
    .irq_level       (irq_level),
    .bridge_req      (bridge_req),
    .bridge_write    (bridge_write),
    .bridge_addr     (bridge_addr),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack      (bridge_ack),
    .bridge_rdata    (bridge_rdata),
    .prof_write_en   (prof_write_en),
    .prof_write_addr (prof_write_addr),
    .prof_write_data (prof_write_data),
    .prof_write_mask (prof_write_mask),
    .coef_write_en   (coef_write_en),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .coef_write_mask (coef_write_mask),
    .hclk_reset_n    (hclk_reset_n)
  );

  duc_registers u_registers (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .hresetn              (hclk_reset_n),
    .bridge_req           (bridge_req),
    .bridge_write         (bridge_write),
    .bridge_addr          (bridge_addr),
    .bridge_wdata         (bridge_wdata),
    .bridge_ack           (bridge_ack),
    .bridge_rdata         (bridge_rdata),
    .cfg_latency          (cfg_latency),
    .cfg_multiframe_units (cfg_multiframe_units),
    .arm_request          (arm_request),
    .stop_request         (stop_request),
    .commit_request       (commit_request),
    .reprime_clear        (reprime_clear),
    .running              (running),
    .armed                (armed),
    .commit_pending       (commit_pending),
    .active_bank          (active_bank),
    .lane_ready           (lane_ready),
    .lane_joined          (lane_joined),
    .lane_fill            (lane_fill),
    .frame_index          (frame_index),
    .reprime_max          (reprime_max),
    .release_pulse        (release_pulse),
    .evt_swap             (evt_swap),
    .err_lane_lost        (err_lane_lost),
    .err_marker_missing   (err_marker_missing),
    .err_marker_place     (err_marker_place),
    .err_overflow         (err_overflow),
    .err_control          (err_control),
    .err_strobe           (err_strobe),
    .err_latency          (err_latency),
    .err_drop             (err_drop),
    .err_saturation       (ant_saturated),
    .irq_level            (irq_level),
    .prof_read_req        (prof_read_req),
    .prof_read_bank       (prof_read_bank),
    .prof_read_addr       (prof_read_addr),
    .prof_read_ack        (prof_read_ack),
    .prof_read_data       (prof_read_data),
    .coef_read_req        (coef_read_req),
    .coef_read_macro      (coef_read_macro),
    .coef_read_addr       (coef_read_addr),
    .coef_read_ack        (coef_read_ack),
    .coef_read_data       (coef_read_data),
    .ramp_req             (ramp_req),
    .ramp_write           (ramp_write),
    .ramp_addr            (ramp_addr),
    .ramp_wdata           (ramp_wdata),
    .ramp_ack             (ramp_ack),
    .ramp_rdata           (ramp_rdata)
  );

  // --------------------------------------------------------------------------
  // Scan outputs, driven by the chains after stitching
  // --------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
