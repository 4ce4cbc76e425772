diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,7 +29,9 @@
 lies wholly inside memory BIST. ``CLIPS``, ``MACS``, ``CYCLES`` and ``HOLDS``
 are read after the programs and compared with ``info.hex``, ``FRAMES`` with the
 number of input frames sent since ``CTRL.RUN`` was set, and ``STATUS.CLIP``
-with ``info.hex`` where the case clips.
+with ``info.hex`` where the case clips, with ``STATUS.DONE`` beside it.
+``done.hex`` gives the cycle in which each program ends and sets DONE, and the
+DONE checks of ``slot15`` are timed from it.
 
 Files
 -----
@@ -67,8 +69,11 @@
 =============  ==================================================================  ==========================================
 ``workload``   case ``workload`` over four frames, every output word; MACS,        Frame timing, Control store and
                CYCLES, HOLDS, FRAMES; FIGURE ``macs_per_frame`` and                sequencer; the plan, Power; review:
-               ``program_cycles``; then MBIST entered under traffic and run to     heavier IR load
-               done, with FIGURE lines for both power windows
+               ``program_cycles``; then MBIST entered under traffic and run to     heavier IR load; Requests that meet
+               done, with FIGURE lines for both power windows; DONE set as
+               MBIST is loaded and kept through March C-, ``irq_n`` following
+               it, a DONE cleared under MBIST still clear a frame later with
+               CTRL.RUN set, and set again three frames after MBIST is left
 ``hostwrite``  case ``hostwrite`` with its mid-frame writes landing while the      Host interface, Requests that meet
                programs run, among them one to a coefficient that the running
                program reads and one to the control store; the fifth write of a
@@ -77,27 +82,39 @@
                queued generator writes and a third landing near the program
                end, stepped in half core periods, so that a write meets a
                commit in the same cycle
-``overrun``    case ``overrun`` (transmitter turns while the program runs):        Frame timing, Registers,
-               OVERRUN, ``irq_n`` with and without IRQ_OVERRUN_EN; MACS,           Requests that meet
-               CYCLES and HOLDS read 0.5 us into a program still show the
+``overrun``    case ``overrun`` (transmitter turns while the program runs):        Frame timing, Registers, Requests
+               OVERRUN and DONE, ``irq_n`` with and without IRQ_OVERRUN_EN;        that meet
+               MACS, CYCLES and HOLDS read 0.5 us into a program still show the
                last completed one; one frame 4% fast, so that its input-ready
                event meets the running program: FRAMES skips it and output
-               frame ``m + 2`` repeats frame ``m``; a write of 0 keeps
-               OVERRUN, a write of 1 clears it, it stays clear once CTRL.RUN
-               is cleared
+               frame ``m + 2`` repeats frame ``m``; a write of 0 keeps OVERRUN,
+               a write of 1 clears it, it stays clear once CTRL.RUN is cleared
 ``slot15``     case ``slot15`` while the bit clock drifts: the first half of       review: input buffer read before it
-               each frame runs 0.4% slow or fast, and the second half is           is written; Resets
-               stretched so that the next frame edge lands mid-way in the next
-               Nth of the core period for a case of N frames (at most eight),
+               each frame runs 0.4% slow or fast, and the second half is           is written; Resets; Control store
+               stretched so that the next frame edge lands mid-way in the next     and sequencer, Registers, Requests
+               Nth of the core period for a case of N frames (at most eight),      that meet
                so the edges that end the case's input frames fall in every Nth
                of the period (checked). A second ``rst_n`` is released mid-way
                through a bit clock period, the registers are sent again and the
-               first frame sync comes at the third edge. Then five ``rst_n``
-               releases stepped through a bit clock period in core clock
-               steps, each followed by CTRL.RUN at 100 ns and a frame sync at
-               the third edge, with HALF 0 and 1 and FRAMES 1 and 2 for the
-               first two programs
-``jtag``       IDCODE (0x25A70001) after ``trst_n`` and by instruction, register   JTAG, Requests that meet; review:
+               first frame sync comes at the third edge. In programs 0 and 2 of
+               the case, with IRQ_CLIP_EN and IRQ_DONE_EN set, ``irq_n`` falls
+               at the first clip, rises at a clear of CLIP and DONE and falls
+               at the program end as many core cycles later as ``clips.hex``
+               and ``done.hex`` give, and MACS and CYCLES, then CLIPS, read at
+               once are those of that program (CLIPS 4 and 3). After the case,
+               a write of 1 to DONE timed one core cycle per step from three
+               cycles before a program end to three after, fourteen steps, at
+               least once in the end's own cycle (DONE stays set); a STATUS
+               read moved across a program end until reads one core cycle apart
+               show DONE clear and set, no read showing RUNNING and DONE
+               together or neither, and a read without DONE followed by one
+               with it; ``irq_n`` with IRQ_DONE_EN set and clear, a write of 0
+               keeps DONE and a write of 1 clears it. Then five ``rst_n``
+               releases stepped through a bit clock period in core clock steps,
+               each followed by CTRL.RUN at 100 ns and a frame sync at the
+               third edge, with HALF 0 and 1 and FRAMES 1 and 2 for the first
+               two programs
+``jtag``       IDCODE (0x35A70001) after ``trst_n`` and by instruction, register   JTAG, Requests that meet; review:
                lengths 32 and 29, IR capture 0001, BYPASS delay, every unused      host lines in EXTEST
                code as BYPASS, five-TMS reset from Shift-DR and Pause-IR, SAMPLE
                leaves the pins to the core, EXTEST walking one and zero on every
@@ -133,7 +150,8 @@
                ``rst_n`` is low, ``tdo`` released while ``trst_n`` is low
 ``registers``  no output unknown after reset, ID, reset values, unmapped           Host interface (SPI), Registers
                addresses, read-only registers (CLIPS among them), CTRL with
-               IRQ_CLIP_EN, bursts, generator registers written in two orders
+               IRQ_CLIP_EN and IRQ_DONE_EN, STATUS with CLIP and DONE after
+               writing ones, bursts, generator registers written in two orders
                and all read back, a word cut short, other commands ignored with
                their bits never taken as a word, ``spi_miso`` 0 outside read
                data and released with ``spi_cs_n`` high
@@ -146,10 +164,14 @@
                core cycle per step from three cycles before a clip to three
                after, fourteen steps, at least once in the clip's own cycle
                (CLIP stays set); ``rst_n`` alone 980 instructions into a loud
-               program clears CLIP, CLIPS and the count; the loud program again
+               program clears CLIP, CLIPS, the count and DONE, which stays
+               clear through the first program after it; the loud program again
                from frame 0 with MBIST loaded 550 instructions in: CLIPS 9 and
-               CLIP kept through MBIST with CTRL.RUN set; no program of the case
-               writes a working register
+               CLIP kept through MBIST with CTRL.RUN set, DONE set by that
+               program and kept; ``irq_n`` for each of IRQ_CLIP_EN and
+               IRQ_DONE_EN, both and neither with CLIP and DONE set, then with
+               CLIP alone and with neither; no program of the case writes a
+               working register
 =============  ==================================================================  ==========================================
 
 ``+test=iir9`` and ``+test=wbstall`` also exist and run one case alone. They
@@ -276,6 +298,28 @@
 sum                40.4 s    32.8 s    41.2 s
 =================  ========  ========  ========
 
+B1 adds no run. Its checks take 25 frames after the case in ``slot15`` and a
+few SPI transactions in ``workload``, ``clip`` and ``overrun``, 0.66 ms
+simulated in all (``slot15`` 14.5 ms, ``workload`` 19.6 ms, ``clip`` 14.3 ms).
+The CPU times below are from four sign-off runs, revision B and B1 in turn, on
+a machine that was busier than for the tables above. The difference between
+the two is within the spread of one copy.
+
+=================  ========  ========  ========  ========
+run                B         B1        B         B1
+=================  ========  ========  ========  ========
+``workload``       9.8 s     9.9 s     10.6 s    10.3 s
+``hostwrite``      7.1 s     7.1 s     7.5 s     7.5 s
+``overrun``        7.0 s     7.9 s     8.7 s     7.1 s
+``slot15``         7.1 s     7.3 s     7.2 s     7.1 s
+``jtag``           0.1 s     0.2 s     0.1 s     0.1 s
+``mbist``          11.5 s    11.7 s    13.4 s    9.6 s
+``resets``         0.1 s     0.1 s     0.1 s     0.1 s
+``registers``      0.2 s     0.2 s     0.3 s     0.3 s
+``clip``           6.6 s     7.0 s     7.8 s     7.1 s
+sum                49.7 s    51.4 s    55.6 s    49.1 s
+=================  ========  ========  ========  ========
+
 Choices and known misses
 ------------------------
 
@@ -317,7 +361,22 @@
   instruction reached at Update-IR is measured from the first fetch and must
   lie within 100 of 500.
 * Register bits that the specification does not name are masked (CTRL above
-  bit 3, STATUS above bit 8, the generator registers above bit 8).
+  bit 4, STATUS above bit 9, the generator registers above bit 8).
+* A program end is placed at a core clock edge by its delay from the frame
+  edge, which every end seen narrows. The frame edge reaches the core through
+  a synchronizer, so the count of edges from the frame edge moves by one as
+  the phase between the clocks drifts. On the RTL the delay is known to 1 ns
+  after the first sweep step. That step also checks the end against what the
+  specification allows (eight bit clock edges and at most four core cycles to
+  the first fetch, the end cycle of ``done.hex``, the flag and ``irq_n``),
+  with one cycle either way for the edge rounding.
+* The cycle in which a STATUS read takes its word is not given. The bench
+  finds it (DONE shows once the last dummy bit comes 8 core cycles before
+  ``irq_n`` falls, or later) and checks that DONE appears once, and that no
+  word shows RUNNING and DONE together or neither. A word that took DONE of
+  the end cycle beside RUNNING of the cycle before would show both.
+* The host sets are read at once after ``irq_n`` falls and within the next
+  program, so the second read of DONE that would show a torn set is not made.
 * The March C- length ("about 5,200 core cycles") is printed, not judged.
   The start bit is written one frame after MBIST is loaded, so that the
   printed power window holds the test alone. Written at once, the test took
@@ -348,6 +407,40 @@
   through EXTEST and expected outputs for silent input frames;
 * the outputs of the netlists, which the bench has not been run on yet.
 
+B1 checks on broken RTL
+-----------------------
+
+The B1 checks were seen to fail on revision B's RTL, which has no DONE, with
+the B1 cases and bench, and on six changes to the DONE flag in a copy of
+``satipo_host_regs.v`` of B1, each run in ``slot15``, ``clip``, ``workload``
+and ``registers``. Each change failed at least one run, and the other runs
+passed.
+
+==================================================  ==================================================
+broken input                                        result
+==================================================  ==================================================
+revision B's RTL                                    FAIL in every run: IDCODE 0x25A70001 in ``jtag``,
+                                                    ``mbist`` and ``resets``, CTRL 0xE for 0x1E in
+                                                    ``registers``, DONE clear after the cases and at
+                                                    MBIST in ``workload``, ``hostwrite``, ``overrun``
+                                                    and ``clip``, and in ``slot15`` no ``irq_n`` fall
+                                                    at a program end, so neither sweep runs
+a clear of DONE wins over the end in its cycle      FAIL in ``slot15``, the sweep step whose clear
+                                                    lands in the end's cycle sees no fall and DONE
+                                                    clear
+DONE set one cycle after the end                    FAIL in ``slot15``, 2,019 cycles from the first
+                                                    clip to the end of program 0 against 2,018, and a
+                                                    STATUS read showing neither RUNNING nor DONE
+DONE drives ``irq_n`` without IRQ_DONE_EN           FAIL in ``clip`` (``irq_n`` low with CLIP set and
+                                                    IRQ_CLIP_EN clear) and ``slot15``
+DONE not cleared by ``rst_n``                       FAIL in ``clip``, DONE set after ``rst_n`` in the
+                                                    middle of a program
+DONE cleared while MBIST is loaded                  FAIL in ``workload`` (DONE clear as MBIST is
+                                                    loaded) and ``clip`` (DONE clear after March C-)
+the STATUS word takes DONE from the end cycle's     FAIL in ``slot15``, a read 9 cycles before
+event instead of the flag                           ``irq_n`` falls shows RUNNING and DONE (0x30C)
+==================================================  ==================================================
+
 Mutants that no pin shows
 -------------------------
 
diff -ruN a/tb/satipo_tb.v b/tb/satipo_tb.v
--- a/tb/satipo_tb.v
+++ b/tb/satipo_tb.v
@@ -18,11 +18,13 @@
   localparam [31:0] CTRL_IRQ_OVR = 32'h2;
   localparam [31:0] CTRL_IRQ_QOV = 32'h4;
   localparam [31:0] CTRL_IRQ_CLIP = 32'h8;
+  localparam [31:0] CTRL_IRQ_DONE = 32'h10;
 
   localparam [31:0] STATUS_CLIP  = 32'h100;
+  localparam [31:0] STATUS_DONE  = 32'h200;
 
   localparam [31:0] ID_VALUE     = 32'h53445031;
-  localparam [31:0] IDCODE_VALUE = 32'h25A70001;
+  localparam [31:0] IDCODE_VALUE = 32'h35A70001;
 
   // clocks
   real clk_period;
diff -ruN a/tb/satipo_tb_case.vh b/tb/satipo_tb_case.vh
--- a/tb/satipo_tb_case.vh
+++ b/tb/satipo_tb_case.vh
@@ -11,6 +11,7 @@
   reg [63:0] mid_words [0:MID_WORDS-1];
   reg [31:0] info [0:7];
   reg [47:0] clip_words [0:63];      // per program: first and last clip cycle, CLIPS
+  reg [31:0] done_words [0:63];      // per program: the cycle that sets DONE
   integer    host_count;
   integer    mid_count;
   // Control-store and coefficient words as the bench last wrote them. A
@@ -86,6 +87,11 @@
       fail({"case file missing: ", path, "clips.hex"});
       finish_bench();
     end
+    require_file({path, "done.hex"}, found);
+    if (!found) begin
+      fail({"case file missing: ", path, "done.hex"});
+      finish_bench();
+    end
 
     for (i = 0; i < 8; i = i + 1)
       info[i] = 32'hFFFFFFFF;
@@ -93,13 +99,16 @@
       host_words[i] = HOST_END;
     for (i = 0; i < MID_WORDS; i = i + 1)
       mid_words[i] = MID_END;
-    for (i = 0; i < 64; i = i + 1)
+    for (i = 0; i < 64; i = i + 1) begin
       clip_words[i] = 48'hFFFFFFFFFFFF;
+      done_words[i] = 32'hFFFFFFFF;
+    end
     $readmemh({path, "info.hex"}, info);
     $readmemh({path, "host.hex"}, host_words);
     $readmemh({path, "frames_in.hex"}, frames_in);
     $readmemh({path, "frames_out.hex"}, frames_out);
     $readmemh({path, "clips.hex"}, clip_words);
+    $readmemh({path, "done.hex"}, done_words);
     require_file({path, "host_mid.hex"}, found);
     if (found)
       $readmemh({path, "host_mid.hex"}, mid_words);
@@ -124,6 +133,10 @@
       fail({"case ", name, ": clips.hex does not hold one word per frame ending with CLIPS of info.hex"});
       finish_bench();
     end
+    if (done_words[case_frames - 1] === 32'hFFFFFFFF || (case_frames < 64 && done_words[case_frames] !== 32'hFFFFFFFF)) begin
+      fail({"case ", name, ": done.hex does not hold one word per frame"});
+      finish_bench();
+    end
     $display("satipo_tb: case %s, %0d frames, %0d host words, %0d mid-frame writes, MACS %0d CYCLES %0d HOLDS %0d OVERRUN %0d CLIPS %0d CLIP %0d",
              name, case_frames, host_count, mid_count, info[1], info[2], info[3], info[4], info[6], info[7]);
   endtask
@@ -214,7 +227,7 @@
   // CYCLES, FRAMES and HOLDS in one burst, early in a frame, so that FRAMES
   // counts every input frame before this one. The program after the case
   // runs on other input and may clip, so CLIP is judged only where the case
-  // sets it.
+  // sets it, and DONE beside it.
   task automatic read_program_counters(input check_frames);
     integer expected_frames;
     reg [31:0] value;
@@ -235,6 +248,7 @@
     if (info[7][0]) begin
       spi_read(REG_STATUS, value);
       check_word({"STATUS.CLIP after case ", case_name}, value[8], 1'b1);
+      check_word({"STATUS.DONE after case ", case_name}, value[9], 1'b1);
     end
   endtask
 
diff -ruN a/tb/satipo_tb_tests.vh b/tb/satipo_tb_tests.vh
--- a/tb/satipo_tb_tests.vh
+++ b/tb/satipo_tb_tests.vh
@@ -77,6 +77,7 @@
 
   // Sustained workload with its power windows
   task automatic test_workload;
+    reg [31:0] status;
     power_up();
     run_case("workload", 32'h0);
     finish_case(1'b1);
@@ -86,9 +87,37 @@
     $display("FIGURE macs_per_frame %0d", macs_read);
     $display("FIGURE program_cycles %0d", cycles_read);
 
-    mbist_session(bist_start_ns, bist_end_ns);
+    // MBIST is loaded about 10 us into a program, with DONE set by the
+    // programs before it. The read takes its word before that program ends
+    // and is over before March C- starts, so the power window is quiet.
+    fork
+      mbist_session(bist_start_ns, bist_end_ns);
+      begin
+        wait (bist_enter_ns >= 0.0);
+        read_status(status);
+        check_word("STATUS BIST and DONE as MBIST is loaded with DONE set", status & 32'h280, 32'h280);
+      end
+    join
+
+    // DONE under MBIST with CTRL.RUN set
+    read_status(status);
+    check_word("STATUS BIST and DONE after March C-", status & 32'h280, 32'h280);
+    spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_DONE);
+    check_irq_asserted("DONE set under MBIST, IRQ_DONE_EN set");
+    spi_write(REG_STATUS, STATUS_DONE);
+    check_irq_released("DONE cleared under MBIST");
     wait_silent_frames(1);
+    read_status(status);
+    check_word("STATUS BIST and DONE a frame after DONE was cleared under MBIST", status & 32'h280, 32'h080);
+    check_irq_released("DONE clear a frame later under MBIST");
     leave_mbist();
+
+    // programs run again once MBIST is left
+    wait_frames_done(frames_done + 3);
+    read_status(status);
+    check_word("STATUS BIST and DONE three frames after MBIST is left", status & 32'h280, STATUS_DONE);
+    check_irq_asserted("DONE set again after MBIST");
+    spi_write(REG_CTRL, 32'h0);
     $display("FIGURE program_start_ns %0d", $rtoi(program_start_ns));
     $display("FIGURE program_end_ns %0d", $rtoi(program_end_ns));
     $display("FIGURE bist_start_ns %0d", $rtoi(bist_start_ns));
@@ -183,6 +212,7 @@
 
     read_status(status);
     check_word("STATUS.OVERRUN of the overrun case", status[0], info[4][0]);
+    check_word("STATUS.DONE after the overrun case", status[9], 1'b1);
     check_irq($sformatf("OVERRUN %0d, IRQ_OVERRUN_EN set", info[4][0]), info[4][0]);
     spi_write(REG_CTRL, CTRL_RUN);
     check_irq_released("IRQ_OVERRUN_EN cleared");
@@ -290,6 +320,7 @@
       end
     join
     start_program_mid_stream(32'h0);
+    done_host_sets();
     finish_case(1'b1);
     $display("satipo_tb: frame edge phases%s", edge_phases);
     check_word($sformatf("frame edge phases hit (%s), in %0d bin_count of the core period", edge_phases, bin_count),
@@ -297,6 +328,7 @@
 
     drift_on = 1'b0;
     bclk_half = bclk_period / 2.0;
+    done_sweeps();
     release_steps();
   endtask
 
@@ -979,11 +1011,11 @@
     check_register(16'h2013, 32'hFFFFFFFF, 32'h0, "unmapped after a write");
 
     // read-write and read-only registers
-    spi_write(REG_CTRL, CTRL_IRQ_OVR | CTRL_IRQ_QOV | CTRL_IRQ_CLIP);
-    check_register(REG_CTRL, 32'hF, CTRL_IRQ_OVR | CTRL_IRQ_QOV | CTRL_IRQ_CLIP, "CTRL");
+    spi_write(REG_CTRL, CTRL_IRQ_OVR | CTRL_IRQ_QOV | CTRL_IRQ_CLIP | CTRL_IRQ_DONE);
+    check_register(REG_CTRL, 32'h1F, CTRL_IRQ_OVR | CTRL_IRQ_QOV | CTRL_IRQ_CLIP | CTRL_IRQ_DONE, "CTRL");
     check_irq_released("enables set, no flag");
     spi_write(REG_CTRL, 32'h0);
-    check_register(REG_CTRL, 32'hF, 32'h0, "CTRL cleared");
+    check_register(REG_CTRL, 32'h1F, 32'h0, "CTRL cleared");
     spi_write(REG_ID, 32'h0);
     check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
     spi_write(REG_MACS, 32'h1234);
@@ -991,7 +1023,7 @@
     spi_write(REG_CLIPS, 32'h123);
     check_register(REG_CLIPS, 32'hFFFFFFFF, 32'h0, "CLIPS after a write");
     spi_write(REG_STATUS, 32'hFFFFFFFF);
-    check_register(REG_STATUS, 32'h1FF, 32'h0, "STATUS after writing ones");
+    check_register(REG_STATUS, 32'h3FF, 32'h0, "STATUS after writing ones");
 
     // bursts step the address
     burst_buffer[0] = 32'h1FF;
@@ -1028,7 +1060,7 @@
 
     spi_read_burst(REG_ID, 2);
     check_word("ID by burst", burst_buffer[0], ID_VALUE);
-    check_word("CTRL by burst", burst_buffer[1] & 32'hF, 32'h0);
+    check_word("CTRL by burst", burst_buffer[1] & 32'h1F, 32'h0);
 
     // a word cut short is discarded
     spi_select();
@@ -1268,6 +1300,8 @@
     wait_frame_position(frame + 1, 40);
     spi_read(REG_CLIPS, value);
     check_word("CLIPS of the last sweep program", value, 32'd1);
+    read_status(status);
+    check_word("STATUS.DONE set by the programs since frame 2, IRQ_DONE_EN clear", status[9], 1'b1);
     wait_frame_position(frame + 2, 40);
     spi_read(REG_CLIPS, value);
     check_word("CLIPS of a loud program after the sweep", value, clip_words[frame][15:0]);
@@ -1286,6 +1320,7 @@
     check_irq_released("after rst_n, IRQ_CLIP_EN set");
     read_status(status);
     check_word("STATUS CLIP and RUNNING after rst_n", status & 32'h104, 32'h0);
+    check_word("STATUS.DONE after rst_n in the middle of a program", status[9], 1'b0);
     spi_read(REG_CLIPS, value);
     check_word("CLIPS after rst_n", value, 32'h0);
 
@@ -1309,12 +1344,14 @@
                    step > 100 && step < 1150);
         read_status(status);
         check_word("STATUS BIST and CLIP with MBIST loaded during a loud program", status & 32'h180, 32'h180);
+        check_word("STATUS.DONE in the first program after rst_n", status[9], 1'b0);
         check_irq_asserted("CLIP set under MBIST");
       end
     join
     wait_silent_frames(1);
     read_status(status);
     check_word("STATUS BIST, CLIP and RUNNING after March C-", status & 32'h184, 32'h180);
+    check_word("STATUS.DONE after March C-, set by the program that MBIST met", status[9], 1'b1);
     spi_read(REG_CLIPS, value);
     check_word("CLIPS of the program that MBIST met, CTRL.RUN set under MBIST", value, clip_words[0][15:0]);
     spi_write(REG_CTRL, CTRL_IRQ_CLIP);
@@ -1322,7 +1359,366 @@
     read_status(status);
     check_word("STATUS BIST and CLIP after MBIST", status & 32'h180, STATUS_CLIP);
     check_irq_asserted("CLIP kept through MBIST");
+
+    // irq_n for each enable with CLIP and DONE set, then with CLIP alone
+    check_word("STATUS.DONE kept through MBIST", status[9], 1'b1);
+    spi_write(REG_CTRL, CTRL_IRQ_DONE);
+    check_irq_asserted("CLIP and DONE set, IRQ_DONE_EN alone");
+    spi_write(REG_CTRL, 32'h0);
+    check_irq_released("CLIP and DONE set, no enable");
+    spi_write(REG_CTRL, CTRL_IRQ_CLIP | CTRL_IRQ_DONE);
+    check_irq_asserted("CLIP and DONE set, both enables");
+    spi_write(REG_STATUS, STATUS_DONE);
+    check_irq_asserted("CLIP set and DONE cleared, both enables");
+    spi_write(REG_CTRL, CTRL_IRQ_DONE);
+    check_irq_released("CLIP set and DONE clear, IRQ_DONE_EN alone");
+    spi_write(REG_CTRL, CTRL_IRQ_CLIP);
+
     spi_write(REG_STATUS, STATUS_CLIP);
     check_irq_released("CLIP cleared after MBIST");
     check_register(REG_STATUS, STATUS_CLIP, 32'h0, "STATUS.CLIP cleared after MBIST");
+    spi_write(REG_CTRL, CTRL_IRQ_CLIP | CTRL_IRQ_DONE);
+    check_irq_released("CLIP and DONE clear, both enables");
+    check_register(REG_STATUS, STATUS_CLIP | STATUS_DONE, 32'h0, "STATUS CLIP and DONE cleared after MBIST");
+  endtask
+
+  // End-of-program flag (B1). The host sets come from the slot15 case, whose
+  // programs 0 to 3 run in stream frames case_base + 1 to 4 and clip 4, 4, 3
+  // and 3 times. The sweeps run on the programs after the case.
+  localparam real SPI_DUMMY_LAST_BIT_NS = SPI_LEAD_NS + 63.0 * SPI_HALF_NS;
+
+  // irq_n low, or the given frame position passed, whichever comes first
+  task automatic wait_irq_low(input integer frame, input integer position, output real fell_ns);
+    watchdog_extend((frame - tdm_frame + 2) * 512.0 * bclk_period * 1.05);
+    while (irq_n !== 1'b0 && (tdm_frame < frame || (tdm_frame == frame && tdm_pos < position)))
+      @(irq_n or negedge tdm_bclk);
+    fell_ns = (irq_n === 1'b0) ? $realtime : -1.0;
+  endtask
+
+  task automatic done_host_sets;
+    spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CLIP | CTRL_IRQ_DONE);
+    check_irq_released("IRQ_CLIP_EN and IRQ_DONE_EN set before the first program");
+    done_host_set(0);
+
+    // Both flags are cleared after program 1 ends and before program 2
+    // clips, about 1.7 us from either.
+    wait_frame_position(case_base + 2, 350);
+    spi_write(REG_STATUS, STATUS_CLIP | STATUS_DONE);
+    check_irq_released("CLIP and DONE cleared between programs 1 and 2");
+    done_host_set(2);
+  endtask
+
+  // The program's first clip pulls irq_n low. A clear of CLIP and DONE after
+  // its last clip releases it, and the program end pulls it low again. The
+  // host then reads MACS and CYCLES in one transaction and CLIPS in another,
+  // before the next program ends. Both falls go through the same flag and
+  // interrupt stages, so they lie as far apart as the cycles of the clip and
+  // the end in clips.hex and done.hex.
+  task automatic done_host_set(input integer index);
+    integer frame;
+    integer gap;
+    reg [31:0] clips;
+    real clip_ns;
+    real done_ns;
+    frame = case_base + 1 + index;
+
+    check_word($sformatf("irq_n before program %0d", index), irq_n, 1'b1);
+    wait_irq_low(frame, 150, clip_ns);
+    check_true($sformatf("irq_n falls at the first clip of program %0d", index), clip_ns >= 0.0 && tdm_frame == frame);
+    wait_frame_position(frame, 200);
+    spi_write(REG_STATUS, STATUS_CLIP | STATUS_DONE);
+    check_word($sformatf("irq_n after CLIP and DONE are cleared in program %0d", index), irq_n, 1'b1);
+    wait_irq_low(frame, 500, done_ns);
+    check_true($sformatf("irq_n falls at the end of program %0d", index), done_ns >= 0.0);
+
+    spi_read_burst(REG_MACS, 2);
+    spi_read(REG_CLIPS, clips);
+    check_word($sformatf("MACS read after DONE of program %0d", index), burst_buffer[0], info[1]);
+    check_word($sformatf("CYCLES read after DONE of program %0d", index), burst_buffer[1], info[2]);
+    check_word($sformatf("CLIPS read after DONE of program %0d", index), clips, clip_words[index][15:0]);
+    check_true($sformatf("counters of program %0d read before the next program ends", index),
+               done_ns >= 0.0 && $realtime < done_ns + 512.0 * bclk_period - 1000.0);
+    if (clip_ns >= 0.0 && done_ns >= 0.0) begin
+      gap = clk_edge_near(done_ns) - clk_edge_near(clip_ns);
+      $display("satipo_tb: program %0d, irq_n falls at its first clip and %0d core cycles later at its end", index, gap);
+      check_word($sformatf("core cycles from the first clip to the end of program %0d at irq_n", index),
+                 gap, done_words[index] - clip_words[index][47:32]);
+    end
+  endtask
+
+  task automatic done_sweeps;
+    spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_DONE);
+    done_clear_sweep();
+    done_read_sweep();
+    done_enable_steps();
+    spi_write(REG_CTRL, CTRL_RUN);
+  endtask
+
+  // Where irq_n falls at a program end. The frame edge reaches the core
+  // through a synchronizer, so the end comes at the first clk edge at least
+  // a fixed delay after the frame edge, and the edge count from the frame
+  // edge moves by one as the phase between the clocks drifts. Every end
+  // seen narrows the delay, so that the sweeps below can place a step on a
+  // given cycle of the end.
+  real done_delay_low;
+  real done_delay_high;
+
+  function automatic integer clk_edge_from(input real time_ns);
+    clk_edge_from = $rtoi($ceil((time_ns - clk_start_ns - clk_period / 2.0) / clk_period));
+  endfunction
+
+  function automatic integer done_end_edge(input integer frame);
+    done_end_edge = clk_edge_from(frame_start_ns[frame % 1024] + (done_delay_low + done_delay_high) / 2.0);
+  endfunction
+
+  task automatic done_end_seen(input integer frame, input integer edge_end);
+    real low;
+    real high;
+    low = clk_edge_ns(edge_end - 1) - frame_start_ns[frame % 1024];
+    high = clk_edge_ns(edge_end) - frame_start_ns[frame % 1024];
+    if (low > done_delay_low)
+      done_delay_low = low;
+    if (high < done_delay_high)
+      done_delay_high = high;
+    if (done_delay_low > done_delay_high) begin
+      $display("satipo_tb: program end in frame %0d outside the delay seen so far, estimate restarted", frame);
+      done_delay_low = low;
+      done_delay_high = high;
+    end
+  endtask
+
+  // A write of 1 to DONE is timed, one core cycle per step, from three
+  // cycles before a program end to three after, at a fixed phase of clk, as
+  // the clip sweep does it. DONE is cleared before each step, so irq_n shows
+  // the end and the clear. The first step clears well after the end and
+  // gives the edges from the last SPI bit to the clear.
+  localparam integer DONE_SWEEP_STEPS = 15;
+
+  task automatic done_clear_sweep;
+    reg [31:0] status;
+    integer frame;
+    integer step;
+    integer offset;
+    integer lead_edges;
+    integer edge_frame;
+    integer edge_done;
+    integer edge_write;
+    integer edge_bit;
+    integer before_hits;
+    integer same_hits;
+    integer after_hits;
+    integer window_low;
+    integer window_high;
+    integer done_cycle;
+    reg calibrated;
+    reg done_kept;
+    real bit_ns;
+    real start_ns;
+
+    done_cycle = done_words[case_frames - 1];
+    calibrated = 1'b0;
+    lead_edges = 0;
+    before_hits = 0;
+    same_hits = 0;
+    after_hits = 0;
+    done_delay_low = 0.0;
+    done_delay_high = 1.0e6;
+    frame = tdm_frame + 1;
+    for (step = 0; step < DONE_SWEEP_STEPS; step = step + 1) begin
+      wait_frame_position(frame, 1);
+      if (step == 0)
+        spi_write(REG_STATUS, STATUS_DONE);
+      edge_frame = clk_edge_before(frame_start_ns[frame % 1024]);
+      offset = (step - 1) % 7 - 3;
+      if (step == 0)
+        edge_bit = edge_frame + 75 + done_cycle;
+      else
+        edge_bit = done_end_edge(frame) + offset - lead_edges;
+      edge_write = edge_bit + lead_edges;
+      bit_ns = clk_edge_ns(edge_bit) + 0.4 * clk_period;
+      start_ns = bit_ns - SPI_WRITE_LAST_BIT_NS;
+      if (step > 0 && !calibrated)
+        fail($sformatf("DONE sweep step %0d not run, the first step found no end and clear", step));
+      else if (start_ns < $realtime)
+        fail($sformatf("DONE sweep step %0d starts %0.0f ns late", step, $realtime - start_ns));
+      else begin
+        #(start_ns - $realtime);
+        check_word($sformatf("irq_n before DONE sweep step %0d", step), irq_n, 1'b1);
+        irq_fall_ns = -1.0;
+        irq_rise_ns = -1.0;
+        irq_watch = 1'b1;
+        spi_write(REG_STATUS, STATUS_DONE);
+        if (clk_edge_ns(edge_frame + 105 + done_cycle) > $realtime)
+          #(clk_edge_ns(edge_frame + 105 + done_cycle) - $realtime);
+        irq_watch = 1'b0;
+
+        check_true($sformatf("irq_n falls at the program end of DONE sweep step %0d", step), irq_fall_ns >= 0.0);
+        edge_done = clk_edge_near(irq_fall_ns);
+        done_kept = 1'b1;
+        if (irq_fall_ns >= 0.0)
+          done_end_seen(frame, edge_done);
+        if (step == 0) begin
+          check_true("irq_n rises at a clear of DONE after the end", irq_fall_ns >= 0.0 && irq_rise_ns > irq_fall_ns);
+          if (irq_fall_ns >= 0.0 && irq_rise_ns > irq_fall_ns) begin
+            lead_edges = clk_edge_near(irq_rise_ns) - edge_bit;
+            calibrated = 1'b1;
+            done_kept = 1'b0;
+            $display("satipo_tb: DONE sweep, clear at irq_n %0d clk edges after the last SPI bit, end %0d edges after the frame edge",
+                     lead_edges, edge_done - edge_frame);
+
+            // The first fetch comes 8 bit clock edges after the last bit
+            // and within four core cycles, then the end cycle of done.hex,
+            // the flag and irq_n. One cycle either way is left for the edge
+            // rounding.
+            window_low = $rtoi($ceil(7.0 * bclk_period / clk_period)) + done_cycle + 1;
+            window_high = $rtoi($floor(7.0 * bclk_period / clk_period)) + 5 + done_cycle + 3;
+            check_true($sformatf("irq_n falls %0d core cycles after the frame edge, within %0d to %0d",
+                                 edge_done - edge_frame, window_low, window_high),
+                       edge_done - edge_frame >= window_low && edge_done - edge_frame <= window_high);
+          end
+        end else if (irq_fall_ns >= 0.0) begin
+          if (edge_write > edge_done) begin
+            after_hits = after_hits + 1;
+            done_kept = 1'b0;
+            check_true($sformatf("DONE sweep step %0d: a clear %0d cycles after the end shows at irq_n in its own cycle",
+                                 step, edge_write - edge_done),
+                       irq_rise_ns >= 0.0 && clk_edge_near(irq_rise_ns) == edge_write);
+          end else begin
+            if (edge_write == edge_done)
+              same_hits = same_hits + 1;
+            else
+              before_hits = before_hits + 1;
+            check_true($sformatf("DONE sweep step %0d: a clear %0d cycles before the end leaves DONE set",
+                                 step, edge_done - edge_write), irq_rise_ns < 0.0);
+          end
+        end
+        read_status(status);
+        check_word($sformatf("STATUS.DONE after DONE sweep step %0d", step), status[9], done_kept);
+        if (status[9] !== 1'b0)
+          spi_write(REG_STATUS, STATUS_DONE);
+      end
+      frame = frame + 1;
+    end
+    $display("satipo_tb: DONE sweep, clear before the end %0d times, in its cycle %0d, after it %0d, end %0.2f to %0.2f ns after the frame edge",
+             before_hits, same_hits, after_hits, done_delay_low, done_delay_high);
+    check_true("DONE sweep: a clear lands in the cycle of the program end", same_hits > 0);
+    check_true("DONE sweep: clears land before and after the program end", before_hits > 0 && after_hits > 0);
+  endtask
+
+  // A STATUS read is moved across a program end by halving, one step a
+  // frame, until two reads whose last dummy bits lie one core cycle apart
+  // show DONE clear and set. DONE is cleared before each step. Every read
+  // must show RUNNING or DONE but not both, and a read that shows DONE clear
+  // must be followed by one that shows it set. The cycle in which the word is
+  // taken is not given, so the cycle found is printed.
+  task automatic done_read_sweep;
+    reg [31:0] status;
+    reg [31:0] again;
+    integer frame;
+    integer step;
+    integer target;
+    integer clear_last;
+    integer set_first;
+    integer edge_frame;
+    integer edge_done;
+    integer edge_bit;
+    integer distance;
+    integer done_cycle;
+    reg clear_seen;
+    reg set_seen;
+    reg ordered;
+    real bit_ns;
+    real start_ns;
+
+    done_cycle = done_words[case_frames - 1];
+    clear_last = -60;
+    set_first = 40;
+    clear_seen = 1'b0;
+    set_seen = 1'b0;
+    ordered = 1'b1;
+    frame = tdm_frame;
+    if (done_delay_high > 1.0e5) begin
+      fail("STATUS reads around a program end not run, the DONE sweep found no end");
+      return;
+    end
+    for (step = 0; step < 14 && !(clear_seen && set_seen && set_first - clear_last == 1); step = step + 1) begin
+      if (set_first - clear_last > 1)
+        target = clear_last + (set_first - clear_last) / 2;
+      else
+        target = clear_seen ? set_first : clear_last;
+      wait_frame_position(frame, 1);
+      edge_frame = clk_edge_before(frame_start_ns[frame % 1024]);
+      edge_bit = done_end_edge(frame) + target;
+      bit_ns = clk_edge_ns(edge_bit) + 0.4 * clk_period;
+      start_ns = bit_ns - SPI_DUMMY_LAST_BIT_NS;
+      if (start_ns < $realtime) begin
+        fail($sformatf("STATUS read step %0d starts %0.0f ns late", step, $realtime - start_ns));
+      end else begin
+        #(start_ns - $realtime);
+        check_word($sformatf("irq_n before STATUS read step %0d", step), irq_n, 1'b1);
+        irq_fall_ns = -1.0;
+        irq_rise_ns = -1.0;
+        irq_watch = 1'b1;
+        spi_read(REG_STATUS, status);
+        if (clk_edge_ns(edge_frame + 105 + done_cycle) > $realtime)
+          #(clk_edge_ns(edge_frame + 105 + done_cycle) - $realtime);
+        irq_watch = 1'b0;
+        check_true($sformatf("irq_n falls at the program end of STATUS read step %0d", step), irq_fall_ns >= 0.0);
+        if (irq_fall_ns >= 0.0) begin
+          edge_done = clk_edge_near(irq_fall_ns);
+          done_end_seen(frame, edge_done);
+          distance = edge_bit - edge_done;
+          check_true($sformatf("STATUS read %0d cycles from irq_n falling shows exactly one of RUNNING and DONE (0x%0h)",
+                               distance, status), (status[2] ^ status[9]) === 1'b1);
+          if (status[9] === 1'b0) begin
+            if (set_seen && distance >= set_first)
+              ordered = 1'b0;
+            if (!clear_seen || distance > clear_last)
+              clear_last = distance;
+            clear_seen = 1'b1;
+            spi_read(REG_STATUS, again);
+            check_word($sformatf("STATUS.DONE in the read after one %0d cycles from irq_n falling", distance),
+                       again[9], 1'b1);
+          end else if (status[9] === 1'b1) begin
+            if (clear_seen && distance <= clear_last)
+              ordered = 1'b0;
+            if (!set_seen || distance < set_first)
+              set_first = distance;
+            set_seen = 1'b1;
+          end
+        end
+        spi_write(REG_STATUS, STATUS_DONE);
+      end
+      frame = frame + 1;
+    end
+    $display("satipo_tb: STATUS reads show DONE from a last dummy bit %0d core cycles from irq_n falling, in %0d steps",
+             set_first, step);
+    check_true("STATUS reads show DONE clear before the end and set after it, never the other way", ordered);
+    check_true("STATUS reads one core cycle apart show DONE clear and set",
+               clear_seen && set_seen && set_first - clear_last == 1);
+  endtask
+
+  // irq_n follows DONE with IRQ_DONE_EN set and clear, a write of 0 keeps
+  // DONE and a write of 1 clears it
+  task automatic done_enable_steps;
+    reg [31:0] status;
+    integer frame;
+    frame = tdm_frame;
+    wait_frame_position(frame, 470);
+    check_irq_asserted("DONE set, IRQ_DONE_EN set");
+    spi_write(REG_CTRL, CTRL_RUN);
+    check_irq_released("DONE set, IRQ_DONE_EN clear");
+    spi_write(REG_STATUS, ~STATUS_DONE);
+    read_status(status);
+    check_word("STATUS.DONE after a write of 0 to it", status[9], 1'b1);
+    spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_DONE);
+    check_irq_asserted("DONE set, IRQ_DONE_EN set again");
+
+    wait_frame_position(frame + 2, 100);
+    spi_write(REG_STATUS, STATUS_DONE);
+    check_irq_released("DONE cleared by a write of 1");
+    read_status(status);
+    check_word("STATUS.DONE after a write of 1, before the program ends", status[9], 1'b0);
+    wait_frame_position(frame + 2, 470);
+    check_irq_asserted("DONE set by the next program end");
   endtask
