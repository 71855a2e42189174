diff --git a/model/outhaul_model_pkg.sv b/model/outhaul_model_pkg.sv
index 3a573dc..a5d893d 100644
--- a/model/outhaul_model_pkg.sv
+++ b/model/outhaul_model_pkg.sv
@@ -18,6 +18,7 @@ package outhaul_model_pkg;
   localparam bit [31:0] STEP_NOMINAL = 32'h80000000;
   localparam bit [31:0] STEP_MIN = 32'h7F000000;
   localparam bit [31:0] STEP_MAX = 32'h81000000;
+  localparam bit [31:0] BLOCK_ID = 32'h4F530002;   // revision 2
 
   typedef struct { int i; int q; int tag; bit symbol; bit frame; bit null_flag; } lane_out_t;
 
@@ -101,6 +102,8 @@ package outhaul_model_pkg;
     bit [31:0] null_config;
     int filter_phase;                      // m of the last output, for tests
     bit [31:0] residual;                   // r of the last output, for tests
+    bit null_found;                        // the last output closed a block that ended a null
+    int nulls_found;
 
     function new();
       reset();
@@ -129,6 +132,8 @@ package outhaul_model_pkg;
       null_config = NULL_CFG_DEFAULT;
       filter_phase = -1;
       residual = 0;
+      null_found = 0;
+      nulls_found = 0;
     endfunction
 
     function lane_model clone();
@@ -137,6 +142,8 @@ package outhaul_model_pkg;
       copy.null_config = null_config;
       copy.filter_phase = filter_phase;
       copy.residual = residual;
+      copy.null_found = null_found;
+      copy.nulls_found = nulls_found;
       return copy;
     endfunction
 
@@ -204,6 +211,7 @@ package outhaul_model_pkg;
       int m;
 
       out = '{i: 0, q: 0, tag: tag, symbol: 0, frame: 0, null_flag: 0};
+      null_found = 0;
       if (tag < 0 || tag >= TAGS)
         return 0;
 
@@ -281,6 +289,8 @@ package outhaul_model_pkg;
         if (state[tag].dip_run >= min_dips) begin
           state[tag].fpos = 18'(NULL_LENGTH + int'(align));
           state[tag].spos = align;
+          null_found = 1;
+          nulls_found++;
         end
         difference = int'(level) - int'(state[tag].average);
         state[tag].average = 24'(int'(state[tag].average) + (difference >>> average_shift));
@@ -291,6 +301,60 @@ package outhaul_model_pkg;
     endfunction
   endclass
 
+  // INTERRUPTS
+  // IRQ_STATUS and IRQ_ENABLE. Bits 3 and 4 are the null found of lanes 0 and 1, and
+  // bit 4 is absent with one lane.
+  localparam int IRQ_PRS_DONE = 0;
+  localparam int IRQ_PRS_DROP = 1;
+  localparam int IRQ_CIR_DROP = 2;
+  localparam int IRQ_LANE0_NULL = 3;
+  localparam int IRQ_LANE1_NULL = 4;
+
+  class irq_model;
+    bit [4:0] built;
+    bit [4:0] status;
+    bit [4:0] enable;
+
+    function new(int lanes);
+      built = (lanes > 1) ? 5'b11111 : 5'b01111;
+      reset();
+    endfunction
+
+    function void reset();
+      status = 0;
+      enable = 0;
+    endfunction
+
+    // Events and a clearing write on the same edge leave the bits set.
+    function void update(bit [4:0] events, bit [31:0] clear = 0);
+      status = ((status & ~clear[4:0]) | events) & built;
+    endfunction
+
+    function void null_found(int lane);
+      update(5'(1 << (IRQ_LANE0_NULL + lane)));
+    endfunction
+
+    function void write_status(bit [31:0] value);
+      update(5'd0, value);
+    endfunction
+
+    function void write_enable(bit [31:0] value);
+      enable = value[4:0] & built;
+    endfunction
+
+    function bit [31:0] read_status();
+      return {27'd0, status};
+    endfunction
+
+    function bit [31:0] read_enable();
+      return {27'd0, enable};
+    endfunction
+
+    function bit irq();
+      return (status & enable) != 0;
+    endfunction
+  endclass
+
   // PHASE REFERENCE
   class phase_ref_model;
     int difference_table [BINS];           // Pd(k) at bin k mod 2048, or -1
