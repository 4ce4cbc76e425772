diff -ruN a/rtl/satipo_clock_mux.v b/rtl/satipo_clock_mux.v
--- a/rtl/satipo_clock_mux.v
+++ b/rtl/satipo_clock_mux.v
@@ -36,16 +36,21 @@
 
     always @(posedge clk1 or negedge rst1_n) begin
         if (!rst1_n) begin
-            enable1  <= 1'b0;
-            active1  <= 1'b0;
-            request0 <= 1'b0;
+            enable1 <= 1'b0;
+            active1 <= 1'b0;
         end else begin
-            enable1  <= select & ~active0_sync;
-            active1  <= enable1;
-            request0 <= ~select & ~active1;
+            enable1 <= select & ~active0_sync;
+            active1 <= enable1;
         end
     end
 
+    // request0 has no reset, so a reset that reaches this side only when
+    // clk1 starts again cannot drop the request that clk0's side runs on.
+    // In reset, select and active1 are low, and it rises at the next edge.
+    always @(posedge clk1) begin
+        request0 <= ~select & ~active1;
+    end
+
     satipo_clock_gate u_gate1 (
         .CLK     (clk1),
         .GATE    (enable1),
diff -ruN a/rtl/satipo_mbist.v b/rtl/satipo_mbist.v
--- a/rtl/satipo_mbist.v
+++ b/rtl/satipo_mbist.v
@@ -127,7 +127,7 @@
                 run_request <= 1'b0;
             end else if (start_sync & ~start_previous) begin
                 run_request <= 1'b1;
-            end else if (state == RUN) begin
+            end else if (state == READY) begin
                 run_request <= 1'b0;
             end
         end
@@ -252,8 +252,10 @@
                 DRAIN: begin
                     if (wait_count != 3'd0) begin
                         wait_count <= wait_count - 3'd1;
+                    // A start that came during the run or its drain waits
+                    // for READY to run it whole, so done stays low.
                     end else if (select_sync) begin
-                        done <= start_sync;
+                        done <= start_sync & start_previous & ~run_request;
                         state <= READY;
                     end else begin
                         enable <= 1'b0;
diff -ruN a/rtl/satipo_tap.v b/rtl/satipo_tap.v
--- a/rtl/satipo_tap.v
+++ b/rtl/satipo_tap.v
@@ -44,7 +44,7 @@
     localparam [3:0] CODE_SAMPLE = 4'b0010;
     localparam [3:0] CODE_MBIST  = 4'b1000;
 
-    localparam [31:0] IDCODE_VALUE = 32'h35A70001;
+    localparam [31:0] IDCODE_VALUE = 32'h45A70001;
 
     reg  [3:0]  state;
     reg  [3:0]  next_state;
diff -ruN a/rtl/satipo_tdm_rx.v b/rtl/satipo_tdm_rx.v
--- a/rtl/satipo_tdm_rx.v
+++ b/rtl/satipo_tdm_rx.v
@@ -75,14 +75,18 @@
     assign start = tdm_fsync & ~fsync_last;
     assign frame_run = framed & ~stop;
 
+    // fsync_last has no reset, so a sync that is already high when reset
+    // ends is not taken for a rising edge.
+    always @(posedge bclk) begin
+        fsync_last <= tdm_fsync;
+    end
+
     always @(posedge bclk or negedge rst_bclk_n) begin
         if (!rst_bclk_n) begin
-            fsync_last <= 1'b0;
             framed <= 1'b0;
             frame_position <= 9'd0;
             frame_half <= 1'b0;
         end else begin
-            fsync_last <= tdm_fsync;
             framed <= ~stop & (framed | start);
             if (start) begin
                 frame_position <= 9'd0;
