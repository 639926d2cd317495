diff -ru a/rtl/delavan_duc.sv b/rtl/delavan_duc.sv
--- a/rtl/delavan_duc.sv	2026-12-25 08:36:18.693243222 +0000
+++ b/rtl/delavan_duc.sv	2026-12-25 08:36:19.003742709 +0000
@@ -531,6 +531,8 @@
     .scan_en            (scan_en)
   );
 
+  logic [3:0] ant_saturated;
+
   duc_combiner u_combiner (
     .clk             (core_clk),
     .rst_n           (core_reset_n),
@@ -543,7 +545,8 @@
     .in_restart      (nco_restart),
     .ant_data        (ant_data),
     .ant_valid       (ant_valid),
-    .ant_mark        (ant_mark)
+    .ant_mark        (ant_mark),
+    .ant_saturated   (ant_saturated)
   );
 
   // --------------------------------------------------------------------------
@@ -628,6 +631,7 @@
     .err_strobe           (err_strobe),
     .err_latency          (err_latency),
     .err_drop             (err_drop),
+    .err_saturation       (ant_saturated),
     .irq_level            (irq_level),
     .prof_read_req        (prof_read_req),
     .prof_read_bank       (prof_read_bank),
diff -ru a/rtl/duc_combiner.sv b/rtl/duc_combiner.sv
--- a/rtl/duc_combiner.sv	2026-12-25 08:36:18.693739313 +0000
+++ b/rtl/duc_combiner.sv	2026-12-25 09:11:04.588287460 +0000
@@ -16,7 +16,8 @@
 
   output logic [127:0]     ant_data,
   output logic             ant_valid,
-  output logic             ant_mark
+  output logic             ant_mark,
+  output logic [3:0]       ant_saturated
 );
 
   localparam int LAST_ANTENNA = 3;
@@ -42,6 +43,12 @@
     return rounded[15:0];
   endfunction
 
+  // True where sat16 clips: a value fits in 16 bits exactly when bits 18 to
+  // 15 all copy the sign
+  function automatic logic clips16(input logic signed [18:0] rounded);
+    return (rounded[18:15] != 4'b0000) && (rounded[18:15] != 4'b1111);
+  endfunction
+
   // --------------------------------------------------------------------------
   // Stage 1: carrier sum, gain and rounding
   // --------------------------------------------------------------------------
@@ -86,9 +93,16 @@
   logic [5:0][31:0] recent;
   logic [5:0]       recent_mark;
 
+  // Whether the I or the Q part of each sample was clipped, beside it
+  logic             sample_clipped;
+  logic [5:0]       recent_clipped;
+
+  assign sample_clipped = clips16(scaled_x) | clips16(scaled_y);
+
   always_ff @(posedge clk) begin
-    recent      <= {recent[4:0], sample};
-    recent_mark <= {recent_mark[4:0], scaled_valid & scaled_mark};
+    recent         <= {recent[4:0], sample};
+    recent_mark    <= {recent_mark[4:0], scaled_valid & scaled_mark};
+    recent_clipped <= {recent_clipped[4:0], sample_clipped};
   end
 
   // Outputs start with the window of carrier 0's restart element and stop
@@ -111,13 +125,16 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ant_valid <= 1'b0;
-      ant_mark  <= 1'b0;
-      ant_data  <= '0;
+      ant_valid     <= 1'b0;
+      ant_mark      <= 1'b0;
+      ant_data      <= '0;
+      ant_saturated <= '0;
     end else begin
-      ant_valid <= fire;
-      ant_mark  <= fire & recent_mark[5];
-      ant_data  <= fire ? {sample, recent[1], recent[3], recent[5]} : '0;
+      ant_valid     <= fire;
+      ant_mark      <= fire & recent_mark[5];
+      ant_data      <= fire ? {sample, recent[1], recent[3], recent[5]} : '0;
+      // Antenna n's flag goes with its sample in bits 32n+31 to 32n
+      ant_saturated <= fire ? {sample_clipped, recent_clipped[1], recent_clipped[3], recent_clipped[5]} : '0;
     end
   end
 
diff -ru a/rtl/duc_registers.sv b/rtl/duc_registers.sv
--- a/rtl/duc_registers.sv	2026-12-25 08:36:18.695056583 +0000
+++ b/rtl/duc_registers.sv	2026-12-25 08:36:19.003236540 +0000
@@ -37,6 +37,7 @@
   input  logic            err_strobe,
   input  logic            err_latency,
   input  logic            err_drop,
+  input  logic [3:0]      err_saturation,
   output logic            irq_level,
   output logic            prof_read_req,
   output logic            prof_read_bank,
@@ -152,6 +153,12 @@
   logic [22:0] error_events;
   logic [1:0]  status_events;
 
+  // SATURATION[n] in ERROR bit 23+n, enabled by IRQ_ENABLE bit 26+n. The
+  // combiner's flags take one stage on their way from the east band.
+  logic [3:0]  saturation_events;
+  logic [3:0]  saturation_bits;
+  logic [3:0]  saturation_enable;
+
   assign error_events = {err_drop, err_latency, err_strobe, err_control, err_overflow,
                          err_marker_place, err_marker_missing, err_lane_lost};
 
@@ -167,6 +174,9 @@
       error_enable   <= '0;
       status_enable  <= '0;
       irq_level      <= 1'b0;
+      saturation_events <= '0;
+      saturation_bits   <= '0;
+      saturation_enable <= '0;
       arm_request    <= 1'b0;
       stop_request   <= 1'b0;
       commit_request <= 1'b0;
@@ -183,12 +193,17 @@
       if (write_irq_enable) begin
         error_enable  <= reg_wdata[22:0];
         status_enable <= reg_wdata[25:24];
+        saturation_enable <= reg_wdata[29:26];
       end
 
       error_bits <= (error_bits & ~({23{write_error}} & reg_wdata[22:0])) | error_events;
       irq_status <= (irq_status & ~({2{write_irq_status}} & reg_wdata[1:0])) | status_events;
 
-      irq_level <= |{error_bits & error_enable, irq_status & status_enable};
+      saturation_events <= err_saturation;
+      saturation_bits   <= (saturation_bits & ~({4{write_error}} & reg_wdata[26:23])) | saturation_events;
+
+      irq_level <= |{error_bits & error_enable, saturation_bits & saturation_enable,
+                     irq_status & status_enable};
 
       // STOP wins over ARM in one write
       arm_request    <= write_control && reg_wdata[0] && !reg_wdata[1];
@@ -212,9 +227,9 @@
       OFFSET_STATUS:      reg_rdata = {24'd0, lane_ready, active_bank, commit_pending, armed, running};
       OFFSET_LATENCY:     reg_rdata = {16'd0, cfg_latency};
       OFFSET_MULTIFRAME:  reg_rdata = {19'd0, multiframe};
-      OFFSET_ERROR:       reg_rdata = {9'd0, error_bits};
+      OFFSET_ERROR:       reg_rdata = {5'd0, saturation_bits, error_bits};
       OFFSET_IRQ_STATUS:  reg_rdata = {30'd0, irq_status};
-      OFFSET_IRQ_ENABLE:  reg_rdata = {6'd0, status_enable, 1'b0, error_enable};
+      OFFSET_IRQ_ENABLE:  reg_rdata = {2'd0, saturation_enable, status_enable, 1'b0, error_enable};
       OFFSET_FILL:        reg_rdata = {1'b0, lane_fill[3], 1'b0, lane_fill[2], 1'b0, lane_fill[1], 1'b0, lane_fill[0]};
       OFFSET_REPRIME:     reg_rdata = {24'd0, reprime_max};
       OFFSET_FIXED_DELAY: reg_rdata = {16'd0, 16'(FIXED_DELAY)};
