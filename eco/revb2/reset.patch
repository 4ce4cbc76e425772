diff -ruN a/rtl/satipo_chip.v b/rtl/satipo_chip.v
--- a/rtl/satipo_chip.v
+++ b/rtl/satipo_chip.v
@@ -43,6 +43,8 @@
     wire       bclk;
     wire       rst_clk_n;
     wire       rst_bclk_n;
+    wire       rst_clk_pins_n;
+    wire       rst_bclk_pins_n;
 
     wire [7:0] core_tdm_out;
     wire [7:0] core_scan_out;
@@ -88,14 +90,16 @@
         .clk        (pin_clk),
         .rst_n      (pin_rst_n),
         .test_mode  (pin_test_mode),
-        .rst_sync_n (rst_clk_n)
+        .rst_sync_n (rst_clk_n),
+        .rst_pins_n (rst_clk_pins_n)
     );
 
     satipo_reset_sync u_reset_bclk (
         .clk        (bclk),
         .rst_n      (pin_rst_n),
         .test_mode  (pin_test_mode),
-        .rst_sync_n (rst_bclk_n)
+        .rst_sync_n (rst_bclk_n),
+        .rst_pins_n (rst_bclk_pins_n)
     );
 
     // Core inputs are held idle under EXTEST. The tester drives these pins
@@ -116,6 +120,8 @@
         .bclk         (bclk),
         .rst_clk_n    (rst_clk_n),
         .rst_bclk_n   (rst_bclk_n),
+        .rst_pins_clk_n  (rst_clk_pins_n),
+        .rst_pins_bclk_n (rst_bclk_pins_n),
         .test_mode    (pin_test_mode),
         .scan_en      (pin_scan_en),
         .tdm_fsync    (core_tdm_fsync),
diff -ruN a/rtl/satipo_core.v b/rtl/satipo_core.v
--- a/rtl/satipo_core.v
+++ b/rtl/satipo_core.v
@@ -6,6 +6,8 @@
     input         bclk,
     input         rst_clk_n,
     input         rst_bclk_n,
+    input         rst_pins_clk_n,
+    input         rst_pins_bclk_n,
     input         test_mode,
     input         scan_en,
     input         tdm_fsync,
@@ -197,6 +199,7 @@
     satipo_spi_slave u_spi (
         .clk             (clk),
         .rst_n           (rst_clk_n),
+        .rst_pins_n      (rst_pins_clk_n),
         .spi_sclk        (spi_sclk),
         .spi_cs_n        (spi_cs_n),
         .spi_mosi        (spi_mosi),
@@ -211,6 +214,7 @@
     satipo_host_regs u_host (
         .clk             (clk),
         .rst_n           (rst_clk_n),
+        .rst_pins_n      (rst_pins_clk_n),
         .host_address    (spi_address),
         .host_write      (spi_write),
         .host_write_data (spi_write_data),
@@ -617,6 +621,7 @@
     satipo_tdm_rx u_rx (
         .bclk             (bclk),
         .rst_bclk_n       (rst_bclk_n),
+        .rst_pins_n       (rst_pins_bclk_n),
         .clk              (clk),
         .rst_clk_n        (rst_clk_n),
         .tdm_fsync        (tdm_fsync),
@@ -636,6 +641,7 @@
     satipo_tdm_tx u_tx (
         .bclk           (bclk),
         .rst_bclk_n     (rst_bclk_n),
+        .rst_pins_n     (rst_pins_bclk_n),
         .clk            (clk),
         .rst_clk_n      (rst_clk_n),
         .frame_position (frame_position),
@@ -715,6 +721,7 @@
     satipo_mbist u_mbist (
         .clk               (clk),
         .rst_n             (rst_clk_n),
+        .rst_pins_n        (rst_pins_clk_n),
         .mbist_select      (mbist_select),
         .mbist_start       (mbist_start),
         .mbist_done        (mbist_done),
diff -ruN a/rtl/satipo_host_regs.v b/rtl/satipo_host_regs.v
--- a/rtl/satipo_host_regs.v
+++ b/rtl/satipo_host_regs.v
@@ -2,6 +2,7 @@
 module satipo_host_regs (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        rst_pins_n,
     input  wire [15:0] host_address,
     input  wire        host_write,
     input  wire [31:0] host_write_data,
@@ -84,7 +85,6 @@
             qovf <= 1'b0;
             clip_flag <= 1'b0;
             done_flag <= 1'b0;
-            irq <= 1'b0;
         end else begin
             if (ctrl_write) begin
                 ctrl <= host_write_data[4:0];
@@ -93,6 +93,14 @@
             qovf <= (push & full) | (qovf & ~(status_write & host_write_data[1]));
             clip_flag <= clip_set | (clip_flag & ~(status_write & host_write_data[8]));
             done_flag <= done_set | (done_flag & ~(status_write & host_write_data[9]));
+        end
+    end
+
+    // Interrupt, on the pins' reset
+    always @(posedge clk or negedge rst_pins_n) begin
+        if (!rst_pins_n) begin
+            irq <= 1'b0;
+        end else begin
             irq <= (overrun & ctrl[1]) | (qovf & ctrl[2]) | (clip_flag & ctrl[3]) | (done_flag & ctrl[4]);
         end
     end
diff -ruN a/rtl/satipo_mbist.v b/rtl/satipo_mbist.v
--- a/rtl/satipo_mbist.v
+++ b/rtl/satipo_mbist.v
@@ -9,6 +9,7 @@
 module satipo_mbist (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        rst_pins_n,
     input  wire        mbist_select,
     input  wire        mbist_start,
     output wire        mbist_done,
@@ -132,13 +133,46 @@
         end
     end
 
+    // Halt request
+    // It crosses into tdm_bclk, so it takes rst_n at once. A TDM side whose
+    // clock is stopped across the reset then finds no request from before it.
+    // The case keeps the form of the state machine's own, so that synthesis
+    // gives the same next state as before for every code of the state.
+    always @(posedge clk or negedge rst_pins_n) begin
+        if (!rst_pins_n) begin
+            halt_request <= 1'b0;
+        end else begin
+            case (state)
+                OFF: begin
+                    if (select_sync) begin
+                        halt_request <= 1'b1;
+                    end
+                end
+
+                HALT: begin
+                    if (!select_sync) begin
+                        halt_request <= 1'b0;
+                    end
+                end
+
+                UNSWITCH: begin
+                    if (&port_a_on_bclk) begin
+                        halt_request <= 1'b0;
+                    end
+                end
+
+                default: begin
+                end
+            endcase
+        end
+    end
+
     // entry, run and exit
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             state <= OFF;
             wait_count <= 3'd0;
             active <= 1'b0;
-            halt_request <= 1'b0;
             clock_select <= 1'b0;
             enable <= 1'b0;
             done <= 1'b0;
@@ -156,14 +190,12 @@
                 OFF: begin
                     if (select_sync) begin
                         active <= 1'b1;
-                        halt_request <= 1'b1;
                         state <= HALT;
                     end
                 end
 
                 HALT: begin
                     if (!select_sync) begin
-                        halt_request <= 1'b0;
                         state <= RELEASE;
                     end else if (tdm_halt_ack & ~core_busy) begin
                         clock_select <= 1'b1;
@@ -241,7 +273,6 @@
 
                 UNSWITCH: begin
                     if (&port_a_on_bclk) begin
-                        halt_request <= 1'b0;
                         state <= RELEASE;
                     end
                 end
diff -ruN a/rtl/satipo_reset_sync.v b/rtl/satipo_reset_sync.v
--- a/rtl/satipo_reset_sync.v
+++ b/rtl/satipo_reset_sync.v
@@ -1,14 +1,22 @@
-// Reset synchronizer, asserted at once and released on the second clock edge
+// Reset synchronizer. The registers that drive the pins, and those whose
+// value crosses into the other clock domain, are reset at once when rst_n
+// falls. Every other register of the domain enters reset on the first clock
+// edge after the fall, so that the SRAM pins that they drive change only on
+// a clock edge. Both leave reset on the second edge after rst_n rises.
 module satipo_reset_sync (
     input  wire clk,
     input  wire rst_n,
     input  wire test_mode,
-    output wire rst_sync_n
+    output wire rst_sync_n,
+    output wire rst_pins_n
 );
 
     reg stage1;
     reg stage2;
+    reg clocked_stage1;
+    reg clocked_stage2;
 
+    // pin and crossing registers
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             stage1 <= 1'b0;
@@ -19,8 +27,25 @@
         end
     end
 
+    // every other register
+    // clocked_stage1 keeps a reset that comes while the clock is stopped.
+    // clocked_stage2 has no clear of its own, so the reset reaches the
+    // domain on a clock edge.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clocked_stage1 <= 1'b0;
+        end else begin
+            clocked_stage1 <= 1'b1;
+        end
+    end
+
+    always @(posedge clk) begin
+        clocked_stage2 <= clocked_stage1;
+    end
+
     // In test mode the pin resets the scanned registers directly, so the
     // tester controls reset without clocking it through.
-    assign rst_sync_n = test_mode ? rst_n : stage2;
+    assign rst_sync_n = test_mode ? rst_n : clocked_stage2;
+    assign rst_pins_n = test_mode ? rst_n : stage2;
 
 endmodule
diff -ruN a/rtl/satipo_spi_slave.v b/rtl/satipo_spi_slave.v
--- a/rtl/satipo_spi_slave.v
+++ b/rtl/satipo_spi_slave.v
@@ -6,6 +6,7 @@
 module satipo_spi_slave (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        rst_pins_n,
     input  wire        spi_sclk,
     input  wire        spi_cs_n,
     input  wire        spi_mosi,
@@ -78,10 +79,20 @@
         end
     end
 
+    // Drive enable, on the pins' reset
+    always @(posedge clk or negedge rst_pins_n) begin
+        if (!rst_pins_n) begin
+            spi_miso_oe <= 1'b0;
+        end else if (cs_n_synced) begin
+            spi_miso_oe <= 1'b0;
+        end else if (select) begin
+            spi_miso_oe <= 1'b1;
+        end
+    end
+
     // Framing
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            spi_miso_oe <= 1'b0;
             phase <= COMMAND;
             count <= 5'd0;
             reading <= 1'b0;
@@ -91,12 +102,9 @@
         end else begin
             word_done <= 1'b0;
             if (cs_n_synced) begin
-                spi_miso_oe <= 1'b0;
                 phase <= COMMAND;
                 count <= 5'd0;
-            end else if (select) begin
-                spi_miso_oe <= 1'b1;
-            end else if (spi_miso_oe & rise) begin
+            end else if (~select & spi_miso_oe & rise) begin
                 host_write_data <= received;
                 count <= count + 5'd1;
                 case (phase)
diff -ruN a/rtl/satipo_sram_256x32_2p.v b/rtl/satipo_sram_256x32_2p.v
--- a/rtl/satipo_sram_256x32_2p.v
+++ b/rtl/satipo_sram_256x32_2p.v
@@ -76,6 +76,9 @@
         end
     endgenerate
 
+    // Port B's enable is held off from the edge at which the core enters
+    // reset, since the cleared registers settle its other pins only after
+    // the next edge. Port A's settle within a tdm_bclk cycle.
     RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
         .A_CLK       (port_a_clock),
         .A_MEN       (a_read | a_write),
@@ -95,7 +98,7 @@
         .A_BIST_DIN  ({32{bist_data}}),
         .A_BIST_BM   ({32{1'b1}}),
         .B_CLK       (clk),
-        .B_MEN       (b_read | b_write),
+        .B_MEN       ((b_read | b_write) & rst_clk_n),
         .B_WEN       (b_write),
         .B_REN       (b_read),
         .B_ADDR      (b_addr),
diff -ruN a/rtl/satipo_sram_512x32.v b/rtl/satipo_sram_512x32.v
--- a/rtl/satipo_sram_512x32.v
+++ b/rtl/satipo_sram_512x32.v
@@ -21,9 +21,12 @@
     wire [31:0] capture_next;
     reg  [31:0] capture;
 
+    // The enable is held off from the edge at which the domain enters
+    // reset, since the cleared registers settle the other pins only after
+    // the next edge.
     RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
         .A_CLK       (clk),
-        .A_MEN       (read | write),
+        .A_MEN       ((read | write) & rst_n),
         .A_WEN       (write),
         .A_REN       (read),
         .A_ADDR      (addr),
diff -ruN a/rtl/satipo_sram_512x64.v b/rtl/satipo_sram_512x64.v
--- a/rtl/satipo_sram_512x64.v
+++ b/rtl/satipo_sram_512x64.v
@@ -27,9 +27,12 @@
     assign write = |write_half;
     assign write_mask = {{32{write_half[1]}}, {32{write_half[0]}}};
 
+    // The enable is held off from the edge at which the domain enters
+    // reset, since the cleared registers settle the other pins only after
+    // the next edge.
     RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
         .A_CLK       (clk),
-        .A_MEN       (read | write),
+        .A_MEN       ((read | write) & rst_n),
         .A_WEN       (write),
         .A_REN       (read),
         .A_ADDR      (addr),
diff -ruN a/rtl/satipo_tdm_rx.v b/rtl/satipo_tdm_rx.v
--- a/rtl/satipo_tdm_rx.v
+++ b/rtl/satipo_tdm_rx.v
@@ -7,6 +7,7 @@
 module satipo_tdm_rx (
     input  wire        bclk,
     input  wire        rst_bclk_n,
+    input  wire        rst_pins_n,
     input  wire        clk,
     input  wire        rst_clk_n,
     input  wire        tdm_fsync,
@@ -54,9 +55,18 @@
     always @(posedge bclk or negedge rst_bclk_n) begin
         if (!rst_bclk_n) begin
             halt_wait <= 1'b0;
-            halted <= 1'b0;
         end else begin
             halt_wait <= stop;
+        end
+    end
+
+    // halted, ready_toggle and ready_half cross into clk. They take rst_n at
+    // once, as the core does, so that a tdm_bclk stopped across the reset
+    // leaves no old value for the core to take as an event.
+    always @(posedge bclk or negedge rst_pins_n) begin
+        if (!rst_pins_n) begin
+            halted <= 1'b0;
+        end else begin
             halted <= halt_wait;
         end
     end
@@ -131,8 +141,8 @@
     assign ain_data = lane_words[32*lane+:32];
 
     // Input-ready event
-    always @(posedge bclk or negedge rst_bclk_n) begin
-        if (!rst_bclk_n) begin
+    always @(posedge bclk or negedge rst_pins_n) begin
+        if (!rst_pins_n) begin
             ready_toggle <= 1'b0;
             ready_half <= 1'b0;
         end else if (busy & ~stop & (lane == 3'd7) & (slot == 4'd15)) begin
diff -ruN a/rtl/satipo_tdm_tx.v b/rtl/satipo_tdm_tx.v
--- a/rtl/satipo_tdm_tx.v
+++ b/rtl/satipo_tdm_tx.v
@@ -7,6 +7,7 @@
 module satipo_tdm_tx (
     input  wire        bclk,
     input  wire        rst_bclk_n,
+    input  wire        rst_pins_n,
     input  wire        clk,
     input  wire        rst_clk_n,
     input  wire [8:0]  frame_position,
@@ -42,7 +43,6 @@
             primed <= 1'b0;
             sending <= 1'b0;
             half <= 1'b0;
-            turn_toggle <= 1'b0;
         end else begin
             if (!frame_run) begin
                 primed <= 1'b0;
@@ -53,11 +53,20 @@
             end
             if (turn) begin
                 half <= ~frame_half;
-                turn_toggle <= ~turn_toggle;
             end
         end
     end
 
+    // turn_toggle crosses into clk, so it takes rst_n at once like the
+    // receiver's toggle
+    always @(posedge bclk or negedge rst_pins_n) begin
+        if (!rst_pins_n) begin
+            turn_toggle <= 1'b0;
+        end else if (turn) begin
+            turn_toggle <= ~turn_toggle;
+        end
+    end
+
     // Output buffer reads
     // The address for lane n is loaded at position 21+n of the slot before,
     // the macro reads at 22+n and the capture register loads at 23+n.
@@ -89,38 +98,67 @@
     generate
         for (n = 0; n < 8; n = n + 1) begin : g_lane
             localparam EARLY = 7 - n;
-            reg  [31+EARLY:0] shift;
+            reg  [30+EARLY:0] shift;
+            reg               lead;
             wire              load;
 
             assign load = frame_position[4:0] == (5'd23 + n);
 
+            // The bit on the pin, lead, is the top of the register. It has
+            // the pins' reset, so that tdm_out sends 0 as soon as rst_n falls.
             if (EARLY == 0) begin : g_last
                 always @(posedge bclk or negedge rst_bclk_n) begin
                     if (!rst_bclk_n) begin
-                        shift <= 32'd0;
+                        shift <= 31'd0;
+                    end else if (!frame_run) begin
+                        shift <= 31'd0;
+                    end else if (load) begin
+                        shift <= word[30:0];
+                    end else begin
+                        shift <= {shift[29:0], 1'b0};
+                    end
+                end
+
+                always @(posedge bclk or negedge rst_pins_n) begin
+                    if (!rst_pins_n) begin
+                        lead <= 1'b0;
                     end else if (!frame_run) begin
-                        shift <= 32'd0;
+                        lead <= 1'b0;
                     end else if (load) begin
-                        shift <= word;
+                        lead <= word[31];
                     end else begin
-                        shift <= {shift[30:0], 1'b0};
+                        lead <= shift[30];
                     end
                 end
             end else begin : g_early
+                wire [31+EARLY:0] loaded;
+
+                assign loaded = {shift[30+EARLY:31], word};
+
                 always @(posedge bclk or negedge rst_bclk_n) begin
                     if (!rst_bclk_n) begin
-                        shift <= {(32+EARLY){1'b0}};
+                        shift <= {(31+EARLY){1'b0}};
                     end else if (!frame_run) begin
-                        shift <= {(32+EARLY){1'b0}};
+                        shift <= {(31+EARLY){1'b0}};
                     end else if (load) begin
-                        shift <= {shift[30+EARLY:31], word};
+                        shift <= loaded[30+EARLY:0];
+                    end else begin
+                        shift <= {shift[29+EARLY:0], 1'b0};
+                    end
+                end
+
+                always @(posedge bclk or negedge rst_pins_n) begin
+                    if (!rst_pins_n) begin
+                        lead <= 1'b0;
+                    end else if (!frame_run) begin
+                        lead <= 1'b0;
                     end else begin
-                        shift <= {shift[30+EARLY:0], 1'b0};
+                        lead <= shift[30+EARLY];
                     end
                 end
             end
 
-            assign tdm_out[n] = shift[31+EARLY];
+            assign tdm_out[n] = lead;
         end
     endgenerate
 
