--- a/rtl/enc_core_regs.v
+++ b/rtl/enc_core_regs.v
@@ -24,6 +24,7 @@
   output reg  [12:0]  cfg_steps,
   input  wire         err_framing,
   input  wire         err_start,
+  input  wire         clip,
   input  wire         busy
 );
 
@@ -48,6 +49,7 @@
   reg [127:0] command_data;
   reg         framing_error;
   reg         start_error;
+  reg         saturated;
 
   // Synchronize the request
   enc_sync u_req_sync (
@@ -122,7 +124,7 @@
   assign register_value = (word == 2'd0) ? {30'd0, cfg_dilation, cfg_enable} :
                           (word == 2'd1) ? {24'd0, cfg_beams} :
                           (word == 2'd2) ? {19'd0, cfg_steps} :
-                                           {23'd0, busy, 6'd0, start_error, framing_error};
+                                           {23'd0, busy, 5'd0, saturated, start_error, framing_error};
 
   always @(posedge clk) begin
     if (state == STATE_START && !parameter_access)
@@ -170,4 +172,14 @@
       start_error <= 1'b0;
   end
 
+  // Saturation flag: set by a clip at R5, cleared by a written 1, a set wins
+  always @(posedge clk) begin
+    if (!rst_n)
+      saturated <= 1'b0;
+    else if (clip)
+      saturated <= 1'b1;
+    else if (register_write && word == 2'd3 && write_word[2])
+      saturated <= 1'b0;
+  end
+
 endmodule
--- a/rtl/enc_requant.v
+++ b/rtl/enc_requant.v
@@ -15,7 +15,8 @@
   output reg                  r5_valid,
   output reg  [LANES*8-1:0]   r5_y,
   output reg  [30:0]          r5_beat,
-  output wire                 rq_busy
+  output wire                 rq_busy,
+  output wire                 r5_clip
 );
 
   `include "enc_defs.vh"
@@ -34,6 +35,7 @@
   wire load3;
   wire load4;
   wire load5;
+  wire [LANES-1:0] clip;
 
   // Move every beat, load data for tap 8 only
   assign load1 = !stall & p1_valid & p1_beat[BEAT_LAST];
@@ -136,9 +138,15 @@
         if (load5)
           r5_y[lane*8 +: 8] <= shifted[41] ? 8'd0 : (saturate ? 8'd127 : {1'b0, shifted[6:0]});
       end
+
+      // A value above 127 is clipped as it loads R5
+      assign clip[lane] = load5 & !shifted[41] & saturate;
     end
   endgenerate
 
   assign rq_busy = r1_valid | r2_valid | r3_valid | r4_valid | r5_valid;
 
+  // Some lane clips a value at 127 as it loads R5
+  assign r5_clip = |clip;
+
 endmodule
--- a/rtl/terceira_enc.v
+++ b/rtl/terceira_enc.v
@@ -131,6 +131,7 @@
   wire [LANES*8-1:0]  r5_y;
   wire [30:0]         r5_beat;
   wire                rq_busy;
+  wire                r5_clip;
   wire                out_busy;
 
   // Reset synchronizers
@@ -344,7 +345,8 @@
     .r5_valid (r5_valid),
     .r5_y     (r5_y),
     .r5_beat  (r5_beat),
-    .rq_busy  (rq_busy)
+    .rq_busy  (rq_busy),
+    .r5_clip  (r5_clip)
   );
 
   // Channel attention
@@ -435,6 +437,7 @@
     .cfg_steps     (cfg_steps),
     .err_framing   (err_framing),
     .err_start     (err_start),
+    .clip          (r5_clip),
     .busy          (busy)
   );
 
