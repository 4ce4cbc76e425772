--- a/rtl/satipo_core.v
+++ b/rtl/satipo_core.v
@@ -47,6 +47,8 @@
     wire [31:0] cycles;
     wire [31:0] frames;
     wire [31:0] holds;
+    wire [31:0] clips;
+    wire        clip;
     wire        advance;
 
     // Generators
@@ -135,6 +137,7 @@
     wire [2:0]  op_dst;
     wire [8:0]  op_address;
     wire [31:0] result;
+    wire        result_saturate;
     wire        result_valid;
 
     // Write-back buffer
@@ -220,11 +223,13 @@
         .status_running  (running),
         .status_half     (half),
         .overrun_set     (overrun_set),
+        .clip_set        (clip),
         .bist_active     (bist_active),
         .macs            (macs),
         .cycles          (cycles),
         .frames          (frames),
         .holds           (holds),
+        .clips           (clips),
         .ag_base         (generator_base),
         .ag_len          (generator_length),
         .ag_ptr          (generator_pointer),
@@ -244,6 +249,7 @@
         .hold              (hold),
         .drained           (drained),
         .retire            (result_valid),
+        .clip              (clip),
         .running           (running),
         .half              (half),
         .overrun_set       (overrun_set),
@@ -251,6 +257,7 @@
         .cycles            (cycles),
         .frames            (frames),
         .holds             (holds),
+        .clips             (clips),
         .advance           (advance),
         .instruction       (instruction),
         .issue             (issue),
@@ -369,24 +376,25 @@
     );
 
     satipo_mac u_mac (
-        .clk          (clk),
-        .rst_n        (rst_clk_n),
-        .valid        (mac_valid),
-        .op           (mac_op),
-        .xsrc         (mac_xsrc),
-        .ysrc         (mac_ysrc),
-        .shift        (mac_shift),
-        .dst_float    (mac_dst_float),
-        .ain_q        (ain_q),
-        .state_q      (state_q),
-        .tap0_q       (tap0_q),
-        .tap1_q       (tap1_q),
-        .reg_x        (reg_x),
-        .coef0_q      (coef0_q),
-        .coef1_q      (coef1_q),
-        .reg_y        (reg_y),
-        .result       (result),
-        .result_valid (result_valid)
+        .clk             (clk),
+        .rst_n           (rst_clk_n),
+        .valid           (mac_valid),
+        .op              (mac_op),
+        .xsrc            (mac_xsrc),
+        .ysrc            (mac_ysrc),
+        .shift           (mac_shift),
+        .dst_float       (mac_dst_float),
+        .ain_q           (ain_q),
+        .state_q         (state_q),
+        .tap0_q          (tap0_q),
+        .tap1_q          (tap1_q),
+        .reg_x           (reg_x),
+        .coef0_q         (coef0_q),
+        .coef1_q         (coef1_q),
+        .reg_y           (reg_y),
+        .result          (result),
+        .result_saturate (result_saturate),
+        .result_valid    (result_valid)
     );
 
     satipo_writeback u_writeback (
@@ -395,12 +403,14 @@
         .op_dst              (op_dst),
         .op_address          (op_address),
         .result              (result),
+        .result_saturate     (result_saturate),
         .result_valid        (result_valid),
         .read_state          (read_state),
         .read_tap0           (read_tap0),
         .read_tap1           (read_tap1),
         .hold                (hold),
         .drained             (drained),
+        .clip                (clip),
         .entry0_written      (entry0_written),
         .entry0_valid        (entry0_valid),
         .entry0_dst          (entry0_dst),
--- a/rtl/satipo_host_regs.v
+++ b/rtl/satipo_host_regs.v
@@ -14,11 +14,13 @@
     input  wire        status_running,
     input  wire        status_half,
     input  wire        overrun_set,
+    input  wire        clip_set,
     input  wire        bist_active,
     input  wire [31:0] macs,
     input  wire [31:0] cycles,
     input  wire [31:0] frames,
     input  wire [31:0] holds,
+    input  wire [31:0] clips,
     input  wire [26:0] ag_base,
     input  wire [26:0] ag_len,
     input  wire [26:0] ag_ptr,
@@ -33,9 +35,10 @@
     reg         status_address;
     wire        ctrl_write;
     wire        status_write;
-    reg  [2:0]  ctrl;
+    reg  [3:0]  ctrl;
     reg         overrun;
     reg         qovf;
+    reg         clip_flag;
     reg  [47:0] entry [0:3];
     reg  [3:0]  valid;
     wire [3:0]  valid_below;
@@ -74,17 +77,19 @@
     // A flag set in the cycle of its W1C write stays set, so no event is lost.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            ctrl <= 3'd0;
+            ctrl <= 4'd0;
             overrun <= 1'b0;
             qovf <= 1'b0;
+            clip_flag <= 1'b0;
             irq <= 1'b0;
         end else begin
             if (ctrl_write) begin
-                ctrl <= host_write_data[2:0];
+                ctrl <= host_write_data[3:0];
             end
             overrun <= overrun_set | (overrun & ~(status_write & host_write_data[0]));
             qovf <= (push & full) | (qovf & ~(status_write & host_write_data[1]));
-            irq <= (overrun & ctrl[1]) | (qovf & ctrl[2]);
+            clip_flag <= clip_set | (clip_flag & ~(status_write & host_write_data[8]));
+            irq <= (overrun & ctrl[1]) | (qovf & ctrl[2]) | (clip_flag & ctrl[3]);
         end
     end
 
@@ -132,12 +137,13 @@
         if (register_space) begin
             case (index)
                 5'h00: read_value = 32'h53445031;
-                5'h01: read_value = {29'd0, ctrl};
-                5'h02: read_value = {24'd0, bist_active, entries, status_half, status_running, qovf, overrun};
+                5'h01: read_value = {28'd0, ctrl};
+                5'h02: read_value = {23'd0, clip_flag, bist_active, entries, status_half, status_running, qovf, overrun};
                 5'h03: read_value = macs;
                 5'h04: read_value = cycles;
                 5'h05: read_value = frames;
                 5'h06: read_value = holds;
+                5'h07: read_value = clips;
                 5'h10: read_value = {23'd0, ag_base[8:0]};
                 5'h11: read_value = {23'd0, ag_len[8:0]};
                 5'h12: read_value = {23'd0, ag_ptr[8:0]};
--- a/rtl/satipo_mac.v
+++ b/rtl/satipo_mac.v
@@ -24,6 +24,7 @@
   input      [31:0] reg_y,
 
   output reg [31:0] result,
+  output reg        result_saturate,
   output            result_valid
 );
 
@@ -128,16 +129,21 @@
 
   // RS
   wire [31:0] rounded;
+  wire        saturate;
 
   satipo_round u_round (
     .accumulator(accumulator),
     .shift(shift_rs),
-    .result(rounded)
+    .result(rounded),
+    .saturate(saturate)
   );
 
+  // The saturate flag travels beside the result, because dst is known only at WB
   reg [31:0] fixed_result;
+  reg        fixed_saturate;
   always @(posedge clk) begin
     fixed_result <= rounded;
+    fixed_saturate <= saturate;
   end
 
   // CV
@@ -150,6 +156,7 @@
 
   always @(posedge clk) begin
     result <= float_pipe[4] ? float_result : fixed_result;
+    result_saturate <= fixed_saturate;
   end
 
   assign result_valid = valid_pipe[5];
--- a/rtl/satipo_round.v
+++ b/rtl/satipo_round.v
@@ -2,7 +2,8 @@
 module satipo_round (
   input  [71:0] accumulator,
   input  [1:0]  shift,
-  output [31:0] result
+  output [31:0] result,
+  output        saturate
 );
 
   // Adding half an LSB and then shifting is the same as shifting and then
@@ -48,5 +49,6 @@
   wire [31:0] limit = rounded[44] ? 32'h80000000 : 32'h7FFFFFFF;
 
   assign result = fits ? rounded[31:0] : limit;
+  assign saturate = ~fits;
 
 endmodule
--- a/rtl/satipo_sequencer.v
+++ b/rtl/satipo_sequencer.v
@@ -15,6 +15,7 @@
     input             hold,
     input             drained,
     input             retire,
+    input             clip,
 
     output reg        running,
     output reg        half,
@@ -23,6 +24,7 @@
     output     [31:0] cycles,
     output reg [31:0] frames,
     output     [31:0] holds,
+    output     [31:0] clips,
     output            advance,
 
     output reg [63:20] instruction,
@@ -174,40 +176,48 @@
         end
     end
 
-    // Program counters, loaded into MACS, CYCLES and HOLDS as the program ends.
-    // A program has 2,048 instructions and at most one held cycle per write, so
-    // 12 and 13 bits are enough.
+    // Program counters, loaded into MACS, CYCLES, HOLDS and CLIPS as the program
+    // ends. A program has 2,048 instructions and at most one held cycle per write,
+    // so 12 and 13 bits are enough.
     reg [11:0] retire_count;
     reg [12:0] cycle_count;
     reg [11:0] hold_count;
+    reg [11:0] clip_count;
     reg [11:0] macs_value;
     reg [12:0] cycles_value;
     reg [11:0] holds_value;
+    reg [11:0] clip_total;
 
     wire [11:0] retire_next = retire_count + {11'd0, retire};
     wire [12:0] cycle_next = cycle_count + 13'd1;
     wire [11:0] hold_next = hold_count + {11'd0, hold && instruction_valid};
+    wire [11:0] clip_next = clip_count + {11'd0, clip};
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             retire_count <= 12'd0;
             cycle_count <= 13'd0;
             hold_count <= 12'd0;
+            clip_count <= 12'd0;
             macs_value <= 12'd0;
             cycles_value <= 13'd0;
             holds_value <= 12'd0;
+            clip_total <= 12'd0;
         end else if (start) begin
             retire_count <= 12'd0;
             cycle_count <= 13'd0;
             hold_count <= 12'd0;
+            clip_count <= 12'd0;
         end else if (running) begin
             retire_count <= retire_next;
             cycle_count <= cycle_next;
             hold_count <= hold_next;
+            clip_count <= clip_next;
             if (finish) begin
                 macs_value <= retire_next;
                 cycles_value <= cycle_next;
                 holds_value <= hold_next;
+                clip_total <= clip_next;
             end
         end
     end
@@ -215,6 +225,7 @@
     assign macs = {20'd0, macs_value};
     assign cycles = {19'd0, cycles_value};
     assign holds = {20'd0, holds_value};
+    assign clips = {20'd0, clip_total};
 
     // Host write commit between programs
     wire to_cstore = (queue_address[15:12] == 4'h0);
--- a/rtl/satipo_tap.v
+++ b/rtl/satipo_tap.v
@@ -44,7 +44,7 @@
     localparam [3:0] CODE_SAMPLE = 4'b0010;
     localparam [3:0] CODE_MBIST  = 4'b1000;
 
-    localparam [31:0] IDCODE_VALUE = 32'h15A70001;
+    localparam [31:0] IDCODE_VALUE = 32'h25A70001;
 
     reg  [3:0]  state;
     reg  [3:0]  next_state;
--- a/rtl/satipo_writeback.v
+++ b/rtl/satipo_writeback.v
@@ -9,6 +9,7 @@
     input      [2:0]  op_dst,
     input      [8:0]  op_address,
     input      [31:0] result,
+    input             result_saturate,
     input             result_valid,
     input             read_state,
     input             read_tap0,
@@ -16,6 +17,7 @@
 
     output reg        hold,
     output            drained,
+    output            clip,
     output            entry0_written,
     output reg        entry0_valid,
     output reg [2:0]  entry0_dst,
@@ -88,6 +90,9 @@
     wire [3:0] memory_wb = memory(wb_dst);
     wire       wb_valid = |memory_wb;
 
+    // Saturated results for the output buffer, counted at WB even when they wait
+    assign clip = result_saturate && (wb_dst == 3'd6);
+
     // Port arbitration in age order
     wire [3:0] busy0 = {1'b0, read_tap1, read_tap0, read_state};
     wire       go0 = entry0_valid && !(|(memory0 & busy0));
