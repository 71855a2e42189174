diff -ruN a/rtl/axi_control.v b/rtl/axi_control.v
--- a/rtl/axi_control.v
+++ b/rtl/axi_control.v
@@ -69,6 +69,8 @@
     input  wire        lane1_drop_pulse,
     input  wire        lane0_nostart_pulse,
     input  wire        lane1_nostart_pulse,
+    input  wire        lane0_null_pulse,
+    input  wire        lane1_null_pulse,
     input  wire        prs_estimate_pulse,
     input  wire        prs_drop_pulse,
     input  wire        prs_skip_pulse,
@@ -166,6 +168,8 @@
         .lane1_drop_pulse      (lane1_drop_pulse),
         .lane0_nostart_pulse   (lane0_nostart_pulse),
         .lane1_nostart_pulse   (lane1_nostart_pulse),
+        .lane0_null_pulse      (lane0_null_pulse),
+        .lane1_null_pulse      (lane1_null_pulse),
         .prs_estimate_pulse    (prs_estimate_pulse),
         .prs_drop_pulse        (prs_drop_pulse),
         .prs_skip_pulse        (prs_skip_pulse),
diff -ruN a/rtl/control_regs.v b/rtl/control_regs.v
--- a/rtl/control_regs.v
+++ b/rtl/control_regs.v
@@ -57,6 +57,8 @@
     input  wire        lane1_drop_pulse,
     input  wire        lane0_nostart_pulse,
     input  wire        lane1_nostart_pulse,
+    input  wire        lane0_null_pulse,
+    input  wire        lane1_null_pulse,
     input  wire        prs_estimate_pulse,
     input  wire        prs_drop_pulse,
     input  wire        prs_skip_pulse,
@@ -69,6 +71,9 @@
 
     localparam ENSEMBLES = 19 * LANES;
 
+    // IRQ bit 4 is lane 1's null found, built only with lane 1.
+    localparam [4:0] IRQ_BUILT = (LANES > 1) ? 5'b11111 : 5'b01111;
+
     localparam STATE_IDLE   = 3'd0;
     localparam STATE_DECODE = 3'd1;
     localparam STATE_RESULT = 3'd2;
@@ -124,8 +129,8 @@
 
     // REGISTERS
     reg  [3:0]  ctrl;
-    reg  [2:0]  irq_status;
-    reg  [2:0]  irq_enable;
+    reg  [4:0]  irq_status;
+    reg  [4:0]  irq_enable;
     reg  [27:0] null_fields;
     reg  [19:0] cir_fields;
     reg  [15:0] kp;
@@ -149,10 +154,10 @@
     always @* begin
         low_mapped = 1'b1;
         case (word_index)
-            6'd0:    low_value = 32'h4F530001;
+            6'd0:    low_value = 32'h4F530002;
             6'd1:    low_value = {28'd0, ctrl};
-            6'd2:    low_value = {29'd0, irq_status};
-            6'd3:    low_value = {29'd0, irq_enable};
+            6'd2:    low_value = {27'd0, irq_status};
+            6'd3:    low_value = {27'd0, irq_enable};
             6'd4:    low_value = {4'd0, null_fields};
             6'd5:    low_value = {12'd0, cir_fields};
             6'd6:    low_value = {16'd0, kp};
@@ -307,7 +312,7 @@
     always @(posedge clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             ctrl        <= 4'hF;
-            irq_enable  <= 3'd0;
+            irq_enable  <= 5'd0;
             null_fields <= 28'h0402043;
             cir_fields  <= 20'h32040;
             kp          <= 16'h0100;
@@ -315,7 +320,7 @@
         end else if (register_write) begin
             case (word_index)
                 6'd1:    ctrl        <= core_data[3:0];
-                6'd3:    irq_enable  <= core_data[2:0];
+                6'd3:    irq_enable  <= core_data[4:0] & IRQ_BUILT;
                 6'd4:    null_fields <= core_data[27:0];
                 6'd5:    cir_fields  <= core_data[19:0];
                 6'd6:    kp          <= core_data[15:0];
@@ -351,11 +356,27 @@
     wire prs_skip      = prs_skip_pulse & unit_run[2];
     wire cir_drop      = cir_drop_pulse & unit_run[3];
 
-    wire [2:0] irq_clear = (register_write && word_index == 6'd2) ? core_data[2:0] : 3'd0;
+    // A lane's null found enters through a flop of its own, on the free clock, gated
+    // by the lane's run flag like the other events.
+    reg lane0_null_seen;
+    reg lane1_null_seen;
+
+    always @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            lane0_null_seen <= 1'b0;
+            lane1_null_seen <= 1'b0;
+        end else begin
+            lane0_null_seen <= lane0_null_pulse & unit_run[0];
+            lane1_null_seen <= lane1_null_pulse & unit_run[1] & (LANES > 1);
+        end
+    end
+
+    wire [4:0] irq_clear = (register_write && word_index == 6'd2) ? core_data[4:0] : 5'd0;
+    wire [4:0] irq_set   = {lane1_null_seen, lane0_null_seen, cir_drop, prs_drop, prs_estimate};
 
     always @(posedge clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
-            irq_status     <= 3'd0;
+            irq_status     <= 5'd0;
             lane0_drops    <= 32'd0;
             lane1_drops    <= 32'd0;
             lane0_nostarts <= 32'd0;
@@ -364,7 +385,7 @@
             prs_skips      <= 32'd0;
             cir_drops      <= 32'd0;
         end else begin
-            irq_status     <= (irq_status & ~irq_clear) | {cir_drop, prs_drop, prs_estimate};
+            irq_status     <= ((irq_status & ~irq_clear) | irq_set) & IRQ_BUILT;
             lane0_drops    <= lane0_drops + {31'd0, lane0_drop};
             lane1_drops    <= lane1_drops + {31'd0, lane1_drop};
             lane0_nostarts <= lane0_nostarts + {31'd0, lane0_nostart};
diff -ruN a/rtl/lane_null.v b/rtl/lane_null.v
--- a/rtl/lane_null.v
+++ b/rtl/lane_null.v
@@ -23,7 +23,8 @@
     input  wire [31:0] null_config,
 
     output wire        push_valid,
-    output wire [39:0] push_data
+    output wire [39:0] push_data,
+    output wire        null_found
 );
 
     localparam [17:0] NULL_LENGTH = 18'd2656;
@@ -161,6 +162,10 @@
     assign push_valid = marking;
     assign push_data = {round_i, round_q, round_tag, symbol_mark, frame_mark, null_mark};
 
+    // A null found: the block end that sets the frame position, live or in the
+    // shadow, for whichever ensemble the lane is on.
+    assign null_found = reload;
+
     // COUNTERS
     function [17:0] next_fpos;
         input [17:0] position;
diff -ruN a/rtl/outhaul_sync.v b/rtl/outhaul_sync.v
--- a/rtl/outhaul_sync.v
+++ b/rtl/outhaul_sync.v
@@ -167,6 +167,8 @@
     wire        lane1_drop_pulse;
     wire        lane0_nostart_pulse;
     wire        lane1_nostart_pulse;
+    wire        lane0_null_pulse;
+    wire        lane1_null_pulse;
     wire        prs_estimate_pulse;
     wire        prs_drop_pulse;
     wire        prs_skip_pulse;
@@ -230,6 +232,8 @@
         .lane1_drop_pulse      (lane1_drop_pulse),
         .lane0_nostart_pulse   (lane0_nostart_pulse),
         .lane1_nostart_pulse   (lane1_nostart_pulse),
+        .lane0_null_pulse      (lane0_null_pulse),
+        .lane1_null_pulse      (lane1_null_pulse),
         .prs_estimate_pulse    (prs_estimate_pulse),
         .prs_drop_pulse        (prs_drop_pulse),
         .prs_skip_pulse        (prs_skip_pulse),
@@ -304,7 +308,8 @@
         .freq_read_data  (lane0_freq_read_data),
         .null_config     (null_config),
         .drop_pulse      (lane0_drop_pulse),
-        .nostart_pulse   (lane0_nostart_pulse)
+        .nostart_pulse   (lane0_nostart_pulse),
+        .null_found      (lane0_null_pulse)
     );
 
     assign chan0_ready = lane0_in_ready & unit_run[0];
@@ -357,7 +362,8 @@
                 .freq_read_data  (lane1_freq_read_data),
                 .null_config     (null_config),
                 .drop_pulse      (lane1_drop_pulse),
-                .nostart_pulse   (lane1_nostart_pulse)
+                .nostart_pulse   (lane1_nostart_pulse),
+                .null_found      (lane1_null_pulse)
             );
 
             assign chan1_ready = lane1_in_ready & unit_run[1];
@@ -379,6 +385,7 @@
             assign lane1_freq_read_data = 32'd0;
             assign lane1_drop_pulse     = 1'b0;
             assign lane1_nostart_pulse  = 1'b0;
+            assign lane1_null_pulse     = 1'b0;
             assign lane1_offer_waiting  = 1'b0;
 
             wire [40:0] unused_lane1_inputs = {chan1_valid, chan1_i, chan1_q, chan1_tag, chan1_start,
diff -ruN a/rtl/sync_lane.v b/rtl/sync_lane.v
--- a/rtl/sync_lane.v
+++ b/rtl/sync_lane.v
@@ -40,7 +40,8 @@
     input  wire [31:0] null_config,
 
     output wire        drop_pulse,
-    output wire        nostart_pulse
+    output wire        nostart_pulse,
+    output wire        null_found
 );
 
     // HEAD
@@ -276,7 +277,8 @@
         .word7_save     (word7_save),
         .null_config    (null_config),
         .push_valid     (push_valid),
-        .push_data      (push_data)
+        .push_data      (push_data),
+        .null_found     (null_found)
     );
 
     // OUTPUT
