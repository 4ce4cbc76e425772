diff -ruN a/rtl/satipo_core.v b/rtl/satipo_core.v
--- a/rtl/satipo_core.v
+++ b/rtl/satipo_core.v
@@ -224,6 +224,7 @@
         .status_half     (half),
         .overrun_set     (overrun_set),
         .clip_set        (clip),
+        .done_set        (advance),
         .bist_active     (bist_active),
         .macs            (macs),
         .cycles          (cycles),
diff -ruN a/rtl/satipo_host_regs.v b/rtl/satipo_host_regs.v
--- a/rtl/satipo_host_regs.v
+++ b/rtl/satipo_host_regs.v
@@ -15,6 +15,7 @@
     input  wire        status_half,
     input  wire        overrun_set,
     input  wire        clip_set,
+    input  wire        done_set,
     input  wire        bist_active,
     input  wire [31:0] macs,
     input  wire [31:0] cycles,
@@ -35,10 +36,11 @@
     reg         status_address;
     wire        ctrl_write;
     wire        status_write;
-    reg  [3:0]  ctrl;
+    reg  [4:0]  ctrl;
     reg         overrun;
     reg         qovf;
     reg         clip_flag;
+    reg         done_flag;
     reg  [47:0] entry [0:3];
     reg  [3:0]  valid;
     wire [3:0]  valid_below;
@@ -77,19 +79,21 @@
     // A flag set in the cycle of its W1C write stays set, so no event is lost.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            ctrl <= 4'd0;
+            ctrl <= 5'd0;
             overrun <= 1'b0;
             qovf <= 1'b0;
             clip_flag <= 1'b0;
+            done_flag <= 1'b0;
             irq <= 1'b0;
         end else begin
             if (ctrl_write) begin
-                ctrl <= host_write_data[3:0];
+                ctrl <= host_write_data[4:0];
             end
             overrun <= overrun_set | (overrun & ~(status_write & host_write_data[0]));
             qovf <= (push & full) | (qovf & ~(status_write & host_write_data[1]));
             clip_flag <= clip_set | (clip_flag & ~(status_write & host_write_data[8]));
-            irq <= (overrun & ctrl[1]) | (qovf & ctrl[2]) | (clip_flag & ctrl[3]);
+            done_flag <= done_set | (done_flag & ~(status_write & host_write_data[9]));
+            irq <= (overrun & ctrl[1]) | (qovf & ctrl[2]) | (clip_flag & ctrl[3]) | (done_flag & ctrl[4]);
         end
     end
 
@@ -137,8 +141,8 @@
         if (register_space) begin
             case (index)
                 5'h00: read_value = 32'h53445031;
-                5'h01: read_value = {28'd0, ctrl};
-                5'h02: read_value = {23'd0, clip_flag, bist_active, entries, status_half, status_running, qovf, overrun};
+                5'h01: read_value = {27'd0, ctrl};
+                5'h02: read_value = {22'd0, done_flag, clip_flag, bist_active, entries, status_half, status_running, qovf, overrun};
                 5'h03: read_value = macs;
                 5'h04: read_value = cycles;
                 5'h05: read_value = frames;
diff -ruN a/rtl/satipo_tap.v b/rtl/satipo_tap.v
--- a/rtl/satipo_tap.v
+++ b/rtl/satipo_tap.v
@@ -44,7 +44,7 @@
     localparam [3:0] CODE_SAMPLE = 4'b0010;
     localparam [3:0] CODE_MBIST  = 4'b1000;
 
-    localparam [31:0] IDCODE_VALUE = 32'h25A70001;
+    localparam [31:0] IDCODE_VALUE = 32'h35A70001;
 
     reg  [3:0]  state;
     reg  [3:0]  next_state;
