diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -26,9 +26,10 @@
 a run, and a second load in the same run skips the words that the memories
 still hold. Memory BIST and any write outside a load make it forget them.
 Output frames 0 and 1 after a reset must be 0, and so must every frame that
-lies wholly inside memory BIST. ``MACS``, ``CYCLES`` and ``HOLDS`` are read
-after the programs and compared with ``info.hex``, and ``FRAMES`` with the
-number of input frames sent since ``CTRL.RUN`` was set.
+lies wholly inside memory BIST. ``CLIPS``, ``MACS``, ``CYCLES`` and ``HOLDS``
+are read after the programs and compared with ``info.hex``, ``FRAMES`` with the
+number of input frames sent since ``CTRL.RUN`` was set, and ``STATUS.CLIP``
+with ``info.hex`` where the case clips.
 
 Files
 -----
@@ -52,9 +53,11 @@
 kit pads and of the four kit cells that the wrappers instantiate. The kit's own
 pad model declares the pad of an input pad as ``inout``, which Verilator
 rejects when a top-level input drives it, so a model with an input pad is
-needed. The bench reads its files from the project's root. ``+cases=DIR``
-reads the cases from another folder and ``+seed=N`` changes the random start
-of the reset run.
+needed. The bench runs from the project's root and reads the cases from
+``tests/cases`` beside its own ``tb`` folder, as Verilator names the file, so a
+patched copy of the sources under ``build/`` runs on the copy's cases.
+``+cases=DIR`` reads the cases from another folder and ``+seed=N`` changes
+the random start of the reset run.
 
 Runs
 ----
@@ -94,19 +97,18 @@
                steps, each followed by CTRL.RUN at 100 ns and a frame sync at
                the third edge, with HALF 0 and 1 and FRAMES 1 and 2 for the
                first two programs
-``jtag``       IDCODE after ``trst_n`` and by instruction, register lengths 32     JTAG, Requests that meet; review:
-               and 29, IR capture 0001, BYPASS delay, every unused code as         host lines in EXTEST
-               BYPASS, five-TMS reset from Shift-DR and Pause-IR, SAMPLE leaves
-               the pins to the core, EXTEST walking one and zero on every output
-               cell and every input pin, both host lines driven low and high by
-               the chip and by the other chips and captured, the boundary
-               order; under EXTEST an SPI write is lost and SPI reads return
-               what the boundary register drives, while the pins keep
-               following it; CTRL keeps its value and SPI works again after
-               EXTEST; a write cut by EXTEST is ended and the rest of its word
-               is ignored; update registers cleared by Test-Logic-Reset and by
-               ``trst_n``; ``tdo`` released in every state but the two shift
-               states
+``jtag``       IDCODE (0x25A70001) after ``trst_n`` and by instruction, register   JTAG, Requests that meet; review:
+               lengths 32 and 29, IR capture 0001, BYPASS delay, every unused      host lines in EXTEST
+               code as BYPASS, five-TMS reset from Shift-DR and Pause-IR, SAMPLE
+               leaves the pins to the core, EXTEST walking one and zero on every
+               output cell and every input pin, both host lines driven low and
+               high by the chip and by the other chips and captured, the boundary
+               order; under EXTEST an SPI write is lost and SPI reads return what
+               the boundary register drives, while the pins keep following it;
+               CTRL keeps its value and SPI works again after EXTEST; a write cut
+               by EXTEST is ended and the rest of its word is ignored; update
+               registers cleared by Test-Logic-Reset and by ``trst_n``; ``tdo``
+               released in every state but the two shift states
 ``mbist``      MBIST loaded under TDM traffic: STATUS.BIST, SPI access, no         Requests that meet, JTAG (MBIST),
                program starts with CTRL.RUN set, queued writes wait and the        Resets; review: BIST read of
                fifth is dropped, TDM outputs 0; March C- with start, done and      ``u_aout``, MBIST against a
@@ -117,11 +119,11 @@
                then MBIST loaded at about instruction 500 of the first
                ``wbstall`` program, with two coefficient writes queued and a
                third sent during March C-: STATUS and ``done`` show the writes
-               waiting, MACS, CYCLES, HOLDS and FRAMES show the program run to
-               its end, and the queue drains; with the SRAM port checker also
-               the output half bit-exact in the buffer, BIST_EN rising on all
-               13 SRAM ports after the last fetch and program write, and the
-               three writes committed in order after MBIST
+               waiting, MACS, CYCLES, HOLDS, CLIPS and FRAMES show the program
+               run to its end, and the queue drains; with the SRAM port checker
+               also the output half bit-exact in the buffer, BIST_EN rising on
+               all 13 SRAM ports after the last fetch and program write, and
+               the three writes committed in order after MBIST
 ``resets``     random start of every input (test mode too) and random clock        Resets; Frame timing
                phases; both resets at their minimum length together, then a TAP
                access at the first ``tck`` edge after ``trst_n`` and an SPI read
@@ -130,11 +132,24 @@
                traffic; ``tdm_out`` 0 and both host lines released while
                ``rst_n`` is low, ``tdo`` released while ``trst_n`` is low
 ``registers``  no output unknown after reset, ID, reset values, unmapped           Host interface (SPI), Registers
-               addresses, read-only registers, bursts, generator registers
-               written in two orders and all read back, a word cut short, other
-               commands ignored with their bits never taken as a word,
-               ``spi_miso`` 0 outside read data and released with ``spi_cs_n``
-               high
+               addresses, read-only registers (CLIPS among them), CTRL with
+               IRQ_CLIP_EN, bursts, generator registers written in two orders
+               and all read back, a word cut short, other commands ignored with
+               their bits never taken as a word, ``spi_miso`` 0 outside read
+               data and released with ``spi_cs_n`` high
+``clip``       case ``clip``: CLIPS of a loud program (nine clips on eight         Arithmetic, Control store and
+               outputs, an exact 0x7FFFFFFF beside a saturated result and the      sequencer, Registers, Requests that
+               same at 0x80000000, a clip in a held cycle, one in the last         meet; review: B3, B4, MBIST against
+               instruction) and of a quiet one (0), read while the next one        a clipping program
+               runs; CLIP and ``irq_n`` with IRQ_CLIP_EN clear and set, a write
+               of 0 keeps CLIP, a write of 1 clears it; a write of 1 timed one
+               core cycle per step from three cycles before a clip to three
+               after, fourteen steps, at least once in the clip's own cycle
+               (CLIP stays set); ``rst_n`` alone 980 instructions into a loud
+               program clears CLIP, CLIPS and the count; the loud program again
+               from frame 0 with MBIST loaded 550 instructions in: CLIPS 9 and
+               CLIP kept through MBIST with CTRL.RUN set; no program of the case
+               writes a working register
 =============  ==================================================================  ==========================================
 
 ``+test=iir9`` and ``+test=wbstall`` also exist and run one case alone. They
@@ -242,6 +257,25 @@
 
 ``mbist`` simulated 19.1 ms before its last step was added.
 
+Revision B adds the ``clip`` run, 14.2 ms simulated, of which the load of the
+case is 13.6 ms. The CPU times below are from three sign-off runs of the
+patched copy on the same shared machine, the second one inside a mutants run.
+
+=================  ========  ========  ========
+run                first     second    third
+=================  ========  ========  ========
+``workload``       8.0 s     6.6 s     7.2 s
+``hostwrite``      5.5 s     4.6 s     7.0 s
+``overrun``        5.8 s     4.5 s     5.5 s
+``slot15``         5.7 s     4.7 s     6.7 s
+``jtag``           0.1 s     0.1 s     0.1 s
+``mbist``          8.5 s     7.2 s     9.2 s
+``resets``         0.1 s     0.1 s     0.1 s
+``registers``      0.2 s     0.1 s     0.2 s
+``clip``           6.5 s     4.9 s     5.2 s
+sum                40.4 s    32.8 s    41.2 s
+=================  ========  ========  ========
+
 Choices and known misses
 ------------------------
 
@@ -283,11 +317,24 @@
   instruction reached at Update-IR is measured from the first fetch and must
   lie within 100 of 500.
 * Register bits that the specification does not name are masked (CTRL above
-  bit 2, the generator registers above bit 8).
+  bit 3, STATUS above bit 8, the generator registers above bit 8).
 * The March C- length ("about 5,200 core cycles") is printed, not judged.
   The start bit is written one frame after MBIST is loaded, so that the
   printed power window holds the test alone. Written at once, the test took
   about 6,000 core cycles.
+* After a case, CLIP is judged only where the case sets it. The counters are
+  read while the program of the first input frame after the case runs on the
+  bench's own input pattern, which may clip.
+* CLIPS is read alone at frame position 40, before MACS to HOLDS, so that the
+  word is taken about 4.9 us after the frame edge. At the end of a burst from
+  MACS it would be taken about 17.7 us after the edge, 0.5 us before the
+  next program ends, and would then show that program's count.
+* The clip run takes the effect of a write of 1 to CLIP at ``irq_n`` as a fixed
+  number of ``clk`` edges after the write's last SPI bit, which its first sweep
+  step measures (5 edges on the RTL) and every later step in which the write
+  lands after the clip checks again. The last bit is placed 0.4 core periods
+  after a ``clk`` edge in every step, so that the count of edges does not
+  depend on the phase.
 
 No check of the runs above fails on the RTL as it stands. These points are
 not checked at all:
diff -ruN a/tb/satipo_tb.v b/tb/satipo_tb.v
--- a/tb/satipo_tb.v
+++ b/tb/satipo_tb.v
@@ -11,14 +11,18 @@
   localparam [15:0] REG_CYCLES   = 16'h2004;
   localparam [15:0] REG_FRAMES   = 16'h2005;
   localparam [15:0] REG_HOLDS    = 16'h2006;
+  localparam [15:0] REG_CLIPS    = 16'h2007;
   localparam [15:0] REG_AG0_BASE = 16'h2010;
 
   localparam [31:0] CTRL_RUN     = 32'h1;
   localparam [31:0] CTRL_IRQ_OVR = 32'h2;
   localparam [31:0] CTRL_IRQ_QOV = 32'h4;
+  localparam [31:0] CTRL_IRQ_CLIP = 32'h8;
+
+  localparam [31:0] STATUS_CLIP  = 32'h100;
 
   localparam [31:0] ID_VALUE     = 32'h53445031;
-  localparam [31:0] IDCODE_VALUE = 32'h15A70001;
+  localparam [31:0] IDCODE_VALUE = 32'h25A70001;
 
   // clocks
   real clk_period;
@@ -144,6 +148,17 @@
   integer seed;
   integer plusarg_found;
 
+  // The cases sit beside the bench's own folder, so that a patched copy of
+  // the sources runs on its own cases from the project's root.
+  function automatic string cases_beside_bench(input string bench_file);
+    integer length;
+    length = bench_file.len() - 14;
+    if (length >= 0 && bench_file.substr(length, bench_file.len() - 1) == "tb/satipo_tb.v")
+      cases_beside_bench = {bench_file.substr(0, length - 1), "tests/cases"};
+    else
+      cases_beside_bench = "tests/cases";
+  endfunction
+
   `include "satipo_tb_util.vh"
   `include "satipo_tb_spi.vh"
   `include "satipo_tb_tdm.vh"
@@ -162,7 +177,7 @@
     errors = 0;
     checks = 0;
     first_error = "";
-    case_dir = "tests/cases";
+    case_dir = cases_beside_bench(`__FILE__);
 
     tdm_fsync = 1'b0;
     tdm_in = 8'h00;
@@ -229,6 +244,8 @@
       test_resets();
     else if (test_name == "registers")
       test_registers();
+    else if (test_name == "clip")
+      test_clip();
     else
       fail($sformatf("unknown test %s", test_name));
     finish_bench();
diff -ruN a/tb/satipo_tb_case.vh b/tb/satipo_tb_case.vh
--- a/tb/satipo_tb_case.vh
+++ b/tb/satipo_tb_case.vh
@@ -10,6 +10,7 @@
   reg [47:0] host_words [0:HOST_WORDS-1];
   reg [63:0] mid_words [0:MID_WORDS-1];
   reg [31:0] info [0:7];
+  reg [47:0] clip_words [0:63];      // per program: first and last clip cycle, CLIPS
   integer    host_count;
   integer    mid_count;
   // Control-store and coefficient words as the bench last wrote them. A
@@ -22,6 +23,7 @@
   integer    macs_read;
   integer    cycles_read;
   integer    holds_read;
+  integer    clips_read;
 
   initial begin
     loading = 1'b0;
@@ -79,6 +81,11 @@
       fail({"case file missing: ", path, "frames_out.hex"});
       finish_bench();
     end
+    require_file({path, "clips.hex"}, found);
+    if (!found) begin
+      fail({"case file missing: ", path, "clips.hex"});
+      finish_bench();
+    end
 
     for (i = 0; i < 8; i = i + 1)
       info[i] = 32'hFFFFFFFF;
@@ -86,10 +93,13 @@
       host_words[i] = HOST_END;
     for (i = 0; i < MID_WORDS; i = i + 1)
       mid_words[i] = MID_END;
+    for (i = 0; i < 64; i = i + 1)
+      clip_words[i] = 48'hFFFFFFFFFFFF;
     $readmemh({path, "info.hex"}, info);
     $readmemh({path, "host.hex"}, host_words);
     $readmemh({path, "frames_in.hex"}, frames_in);
     $readmemh({path, "frames_out.hex"}, frames_out);
+    $readmemh({path, "clips.hex"}, clip_words);
     require_file({path, "host_mid.hex"}, found);
     if (found)
       $readmemh({path, "host_mid.hex"}, mid_words);
@@ -110,8 +120,12 @@
     mid_count = 0;
     while (mid_count < MID_WORDS && mid_words[mid_count] !== MID_END)
       mid_count = mid_count + 1;
-    $display("satipo_tb: case %s, %0d frames, %0d host words, %0d mid-frame writes, MACS %0d CYCLES %0d HOLDS %0d OVERRUN %0d",
-             name, case_frames, host_count, mid_count, info[1], info[2], info[3], info[4]);
+    if (clip_words[case_frames - 1] === 48'hFFFFFFFFFFFF || clip_words[case_frames - 1][15:0] !== info[6][15:0]) begin
+      fail({"case ", name, ": clips.hex does not hold one word per frame ending with CLIPS of info.hex"});
+      finish_bench();
+    end
+    $display("satipo_tb: case %s, %0d frames, %0d host words, %0d mid-frame writes, MACS %0d CYCLES %0d HOLDS %0d OVERRUN %0d CLIPS %0d CLIP %0d",
+             name, case_frames, host_count, mid_count, info[1], info[2], info[3], info[4], info[6], info[7]);
   endtask
 
   // Send host.hex, or its words at or above first_address, merging runs of
@@ -196,12 +210,19 @@
     tdm_start();
   endtask
 
-  // MACS, CYCLES, FRAMES and HOLDS in one burst, early in a frame, so that
-  // FRAMES counts every input frame before this one.
+  // CLIPS first, while the program after the case still runs, then MACS,
+  // CYCLES, FRAMES and HOLDS in one burst, early in a frame, so that FRAMES
+  // counts every input frame before this one. The program after the case
+  // runs on other input and may clip, so CLIP is judged only where the case
+  // sets it.
   task automatic read_program_counters(input check_frames);
     integer expected_frames;
+    reg [31:0] value;
     wait_position(40);
     expected_frames = tdm_frame - case_base;
+    spi_read(REG_CLIPS, value);
+    clips_read = value;
+    check_word({"CLIPS of case ", case_name}, value, info[6]);
     spi_read_burst(REG_MACS, 4);
     macs_read = burst_buffer[0];
     cycles_read = burst_buffer[1];
@@ -211,6 +232,10 @@
     check_word({"HOLDS of case ", case_name}, burst_buffer[3], info[3]);
     if (check_frames)
       check_word({"FRAMES of case ", case_name}, burst_buffer[2], expected_frames);
+    if (info[7][0]) begin
+      spi_read(REG_STATUS, value);
+      check_word({"STATUS.CLIP after case ", case_name}, value[8], 1'b1);
+    end
   endtask
 
   // Mid-frame host writes. Every write of a group must reach the queue while
@@ -300,7 +325,7 @@
   task automatic run_case(input string name, input [31:0] ctrl);
     read_case(name);
     load_host(16'h0000);
-    check_register(REG_STATUS, 32'h70, 32'h0, "queue empty after the load");
+    check_register(REG_STATUS, 32'h170, 32'h0, "queue empty and CLIP clear after the load");
     start_program_with_stream(ctrl);
     if (mid_count > 0)
       send_mid_writes();
diff -ruN a/tb/satipo_tb_tests.vh b/tb/satipo_tb_tests.vh
--- a/tb/satipo_tb_tests.vh
+++ b/tb/satipo_tb_tests.vh
@@ -770,11 +770,12 @@
     #(2000.0);
 
     // counters of the program, and the queue after MBIST
-    spi_read_burst(REG_MACS, 4);
+    spi_read_burst(REG_MACS, 5);
     check_word("MACS of the program that MBIST met", burst_buffer[0], info[1]);
     check_word("CYCLES of the program that MBIST met", burst_buffer[1], info[2]);
     check_word("FRAMES with MBIST met by the first program", burst_buffer[2], 32'd1);
     check_word("HOLDS of the program that MBIST met", burst_buffer[3], info[3]);
+    check_word("CLIPS of the program that MBIST met", burst_buffer[4], clip_words[0][15:0]);
     read_status(status);
     check_word("STATUS BIST, queue entries, QOVF and OVERRUN after MBIST", status & 32'hF3, 32'h0);
     if (sram_ports == 0)
@@ -830,8 +831,8 @@
   task automatic check_reset_registers(input string what);
     integer i;
     check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, {"ID ", what});
-    spi_read_burst(REG_CTRL, 6);
-    for (i = 0; i < 6; i = i + 1)
+    spi_read_burst(REG_CTRL, 7);
+    for (i = 0; i < 7; i = i + 1)
       check_word($sformatf("register 0x%h %s", REG_CTRL + i, what), burst_buffer[i], 32'h0);
     spi_read_burst(REG_AG0_BASE, 11);
     for (i = 0; i < 11; i = i + 1)
@@ -967,7 +968,6 @@
     check_reset_registers("after reset");
 
     // unmapped addresses read 0 and ignore writes
-    check_register(16'h2007, 32'hFFFFFFFF, 32'h0, "unmapped");
     check_register(16'h200F, 32'hFFFFFFFF, 32'h0, "unmapped");
     check_register(16'h2013, 32'hFFFFFFFF, 32'h0, "unmapped");
     check_register(16'h2017, 32'hFFFFFFFF, 32'h0, "unmapped");
@@ -979,17 +979,19 @@
     check_register(16'h2013, 32'hFFFFFFFF, 32'h0, "unmapped after a write");
 
     // read-write and read-only registers
-    spi_write(REG_CTRL, CTRL_IRQ_OVR | CTRL_IRQ_QOV);
-    check_register(REG_CTRL, 32'h7, CTRL_IRQ_OVR | CTRL_IRQ_QOV, "CTRL");
+    spi_write(REG_CTRL, CTRL_IRQ_OVR | CTRL_IRQ_QOV | CTRL_IRQ_CLIP);
+    check_register(REG_CTRL, 32'hF, CTRL_IRQ_OVR | CTRL_IRQ_QOV | CTRL_IRQ_CLIP, "CTRL");
     check_irq_released("enables set, no flag");
     spi_write(REG_CTRL, 32'h0);
-    check_register(REG_CTRL, 32'h7, 32'h0, "CTRL cleared");
+    check_register(REG_CTRL, 32'hF, 32'h0, "CTRL cleared");
     spi_write(REG_ID, 32'h0);
     check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
     spi_write(REG_MACS, 32'h1234);
     check_register(REG_MACS, 32'hFFFFFFFF, 32'h0, "MACS after a write");
+    spi_write(REG_CLIPS, 32'h123);
+    check_register(REG_CLIPS, 32'hFFFFFFFF, 32'h0, "CLIPS after a write");
     spi_write(REG_STATUS, 32'hFFFFFFFF);
-    check_register(REG_STATUS, 32'hFF, 32'h0, "STATUS after writing ones");
+    check_register(REG_STATUS, 32'h1FF, 32'h0, "STATUS after writing ones");
 
     // bursts step the address
     burst_buffer[0] = 32'h1FF;
@@ -1026,7 +1028,7 @@
 
     spi_read_burst(REG_ID, 2);
     check_word("ID by burst", burst_buffer[0], ID_VALUE);
-    check_word("CTRL by burst", burst_buffer[1] & 32'h7, 32'h0);
+    check_word("CTRL by burst", burst_buffer[1] & 32'hF, 32'h0);
 
     // a word cut short is discarded
     spi_select();
@@ -1059,3 +1061,268 @@
     end
     check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after ignored commands");
   endtask
+
+  // Clip indication. The clip case sends one loud frame that clips on several
+  // outputs, three quiet frames, sixteen sweep frames that clip once at one
+  // late instruction, and two loud frames. Program k runs in stream frame
+  // k + 1. No program of the case writes a working register.
+  localparam integer CLIP_SWEEP_FIRST = 4;
+  localparam integer CLIP_SWEEP_COUNT = 16;
+  localparam real    SPI_WRITE_LAST_BIT_NS = SPI_LEAD_NS + 111.0 * SPI_HALF_NS;
+
+  reg  irq_watch;
+  real irq_fall_ns;
+  real irq_rise_ns;
+
+  initial begin
+    irq_watch = 1'b0;
+    irq_fall_ns = -1.0;
+    irq_rise_ns = -1.0;
+  end
+
+  // first fall of irq_n, and the first rise after it, while no other chip pulls the line
+  always @(irq_n) begin
+    if (irq_watch && !other_irq_low) begin
+      if (irq_n === 1'b0 && irq_fall_ns < 0.0)
+        irq_fall_ns = $realtime;
+      else if (irq_n === 1'b1 && irq_fall_ns >= 0.0 && irq_rise_ns < 0.0)
+        irq_rise_ns = $realtime;
+    end
+  end
+
+  // rising edges of clk, numbered from the first
+  function automatic integer clk_edge_near(input real time_ns);
+    clk_edge_near = $rtoi($floor((time_ns - clk_start_ns - clk_period / 2.0) / clk_period + 0.5));
+  endfunction
+
+  function automatic integer clk_edge_before(input real time_ns);
+    clk_edge_before = $rtoi($floor((time_ns - clk_start_ns - clk_period / 2.0) / clk_period));
+  endfunction
+
+  function automatic real clk_edge_ns(input integer edge_index);
+    clk_edge_ns = clk_start_ns + clk_period / 2.0 + edge_index * clk_period;
+  endfunction
+
+  task automatic wait_frame_position(input integer frame, input integer position);
+    watchdog_extend((frame - tdm_frame + 2) * 512.0 * bclk_period * 1.05);
+    while (tdm_frame < frame || (tdm_frame == frame && tdm_pos < position))
+      @(negedge tdm_bclk);
+  endtask
+
+  task automatic check_clip_case;
+    integer frame;
+    reg good;
+    good = case_frames == CLIP_SWEEP_FIRST + CLIP_SWEEP_COUNT + 2 && clip_words[0][15:0] > 1;
+    for (frame = 1; frame < CLIP_SWEEP_FIRST; frame = frame + 1)
+      good = good && clip_words[frame] == 48'h0;
+    for (frame = CLIP_SWEEP_FIRST; frame < CLIP_SWEEP_FIRST + CLIP_SWEEP_COUNT; frame = frame + 1)
+      good = good && clip_words[frame] == clip_words[CLIP_SWEEP_FIRST] && clip_words[frame][15:0] == 16'd1;
+    good = good && clip_words[case_frames - 2] == clip_words[0] && clip_words[case_frames - 1] == clip_words[0];
+    if (!good) begin
+      fail("case clip: clips.hex does not give a loud frame, three quiet ones, sixteen sweep frames and two loud ones");
+      finish_bench();
+    end
+  endtask
+
+  task automatic test_clip;
+    reg [31:0] status;
+    reg [31:0] value;
+    integer frame;
+    integer step;
+    integer offset;
+    integer sweep_cycle;
+    integer lead_edges;
+    integer offset_edges;
+    integer edge_frame;
+    integer edge_clip;
+    integer edge_write;
+    integer edge_bit;
+    integer before_hits;
+    integer same_hits;
+    integer after_hits;
+    reg calibrated;
+    reg clip_kept;
+    real bit_ns;
+    real start_ns;
+
+    watchdog_extend(2.0e6);
+    power_up();
+    read_case("clip");
+    check_clip_case();
+    sweep_cycle = clip_words[CLIP_SWEEP_FIRST][47:32];
+    load_host(16'h0000);
+    check_register(REG_STATUS, 32'h170, 32'h0, "queue empty and CLIP clear after the load");
+    start_program_with_stream(32'h0);
+
+    // the loud program, with IRQ_CLIP_EN clear and then set
+    wait_frame_position(2, 40);
+    spi_read(REG_CLIPS, value);
+    check_word("CLIPS of the loud program, read while the next one runs", value, clip_words[0][15:0]);
+    check_irq_released("CLIP set, IRQ_CLIP_EN clear");
+    spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CLIP);
+    check_irq_asserted("CLIP set, IRQ_CLIP_EN set");
+    spi_write(REG_STATUS, ~STATUS_CLIP);
+    check_irq_asserted("CLIP after a write of 0 to it");
+
+    // a quiet program counts nothing and leaves CLIP alone
+    wait_frame_position(3, 40);
+    spi_read(REG_CLIPS, value);
+    check_word("CLIPS of a quiet program", value, 32'h0);
+    read_status(status);
+    check_word("STATUS.CLIP through a quiet program and a write of 0", status[8], 1'b1);
+    spi_write(REG_STATUS, STATUS_CLIP);
+    check_irq_released("CLIP cleared by a write of 1");
+    read_status(status);
+    check_word("STATUS.CLIP after a write of 1", status[8], 1'b0);
+
+    // Each sweep frame clips once. A write of 1 to CLIP is timed, one core
+    // cycle per step, from three cycles before the clip to three after, at
+    // a fixed phase of clk. irq_n shows the cycle of the clip and of the
+    // clear. The first step lands well after the clip and gives the edges
+    // from the last SPI bit to the clear, and from the frame edge to the clip.
+    calibrated = 1'b0;
+    lead_edges = 0;
+    offset_edges = 0;
+    before_hits = 0;
+    same_hits = 0;
+    after_hits = 0;
+    for (step = 0; step < CLIP_SWEEP_COUNT - 1; step = step + 1) begin
+      frame = CLIP_SWEEP_FIRST + step + 1;
+      wait_frame_position(frame, 1);
+      edge_frame = clk_edge_before(frame_start_ns[frame % 1024]);
+      offset = (step - 1) % 7 - 3;
+      if (step == 0)
+        edge_bit = edge_frame + 45 + sweep_cycle + 40;
+      else
+        edge_bit = edge_frame + offset_edges + offset - lead_edges;
+      edge_write = edge_bit + lead_edges;
+      bit_ns = clk_edge_ns(edge_bit) + 0.4 * clk_period;
+      start_ns = bit_ns - SPI_WRITE_LAST_BIT_NS;
+      if (step > 0 && !calibrated)
+        fail($sformatf("clip sweep step %0d not run, the first step found no clip and clear", step));
+      else if (start_ns < $realtime)
+        fail($sformatf("clip sweep step %0d starts %0.0f ns late", step, $realtime - start_ns));
+      else begin
+        #(start_ns - $realtime);
+        check_word($sformatf("irq_n before clip sweep step %0d", step), irq_n, 1'b1);
+        irq_fall_ns = -1.0;
+        irq_rise_ns = -1.0;
+        irq_watch = 1'b1;
+        spi_write(REG_STATUS, STATUS_CLIP);
+        if (step == 0)
+          #(bit_ns + 1000.0 - $realtime);
+        else if (clk_edge_ns(edge_write + 12) > $realtime)
+          #(clk_edge_ns(edge_write + 12) - $realtime);
+        if (clk_edge_ns(edge_frame + offset_edges + 12) > $realtime)
+          #(clk_edge_ns(edge_frame + offset_edges + 12) - $realtime);
+        irq_watch = 1'b0;
+
+        check_true($sformatf("irq_n falls at the clip of sweep step %0d", step), irq_fall_ns >= 0.0);
+        edge_clip = clk_edge_near(irq_fall_ns);
+        clip_kept = 1'b1;
+        if (step == 0) begin
+          check_true("irq_n rises at a clear of CLIP after the clip", irq_fall_ns >= 0.0 && irq_rise_ns > irq_fall_ns);
+          if (irq_fall_ns >= 0.0 && irq_rise_ns > irq_fall_ns) begin
+            lead_edges = clk_edge_near(irq_rise_ns) - edge_bit;
+            offset_edges = edge_clip - edge_frame;
+            calibrated = 1'b1;
+            clip_kept = 1'b0;
+            $display("satipo_tb: clip sweep, clear at irq_n %0d clk edges after the last SPI bit, clip %0d edges after the frame edge",
+                     lead_edges, offset_edges);
+          end
+        end else if (irq_fall_ns >= 0.0) begin
+          edge_write = edge_bit + lead_edges;
+          if (edge_write > edge_clip) begin
+            after_hits = after_hits + 1;
+            clip_kept = 1'b0;
+            check_true($sformatf("sweep step %0d: a clear %0d cycles after the clip shows at irq_n in its own cycle",
+                                 step, edge_write - edge_clip),
+                       irq_rise_ns >= 0.0 && clk_edge_near(irq_rise_ns) == edge_write);
+          end else begin
+            if (edge_write == edge_clip)
+              same_hits = same_hits + 1;
+            else
+              before_hits = before_hits + 1;
+            check_true($sformatf("sweep step %0d: a clear %0d cycles before the clip leaves CLIP set",
+                                 step, edge_clip - edge_write), irq_rise_ns < 0.0);
+          end
+        end
+        read_status(status);
+        check_word($sformatf("STATUS.CLIP after sweep step %0d", step), status[8], clip_kept);
+        if (status[8] !== 1'b0)
+          spi_write(REG_STATUS, STATUS_CLIP);
+      end
+    end
+    $display("satipo_tb: clip sweep, clear before the clip %0d times, in its cycle %0d, after it %0d",
+             before_hits, same_hits, after_hits);
+    check_true("clip sweep: a clear lands in the cycle of the clip", same_hits > 0);
+    check_true("clip sweep: clears land before and after the clip", before_hits > 0 && after_hits > 0);
+
+    // the last sweep program and the loud ones after it
+    frame = CLIP_SWEEP_FIRST + CLIP_SWEEP_COUNT;
+    wait_frame_position(frame, 60);
+    spi_read(REG_CLIPS, value);
+    check_word("CLIPS of a sweep program", value, 32'd1);
+    wait_frame_position(frame, 400);
+    check_irq_asserted("CLIP set by the last sweep program");
+    wait_frame_position(frame + 1, 40);
+    spi_read(REG_CLIPS, value);
+    check_word("CLIPS of the last sweep program", value, 32'd1);
+    wait_frame_position(frame + 2, 40);
+    spi_read(REG_CLIPS, value);
+    check_word("CLIPS of a loud program after the sweep", value, clip_words[frame][15:0]);
+    check_irq_asserted("loud program");
+    check_word("output frames compared before rst_n", case_checked_frames, frame);
+
+    // rst_n alone, about 980 instructions into a loud program, away from a
+    // bit clock edge so that the sink sees rst_n fall before it checks tdm_out
+    wait_frame_position(frame + 2, 220);
+    #(0.37 * bclk_period);
+    tdm_renumber_after = $realtime + 200.0 + 3.0 * bclk_period;
+    tdm_renumber = 1'b1;
+    reset_pulse_checked(200.0, "in the middle of a clipping program");
+    #(100.0);
+    spi_write(REG_CTRL, CTRL_IRQ_CLIP);
+    check_irq_released("after rst_n, IRQ_CLIP_EN set");
+    read_status(status);
+    check_word("STATUS CLIP and RUNNING after rst_n", status & 32'h104, 32'h0);
+    spi_read(REG_CLIPS, value);
+    check_word("CLIPS after rst_n", value, 32'h0);
+
+    // The loud program again from frame 0. MBIST is loaded about 550
+    // instructions in, after its first clips and before its last two, and
+    // CTRL.RUN stays set under MBIST.
+    while (tdm_renumber)
+      @(negedge tdm_bclk);
+    start_program_mid_stream(CTRL_IRQ_CLIP);
+    frame = case_base + 1;
+    wait_frame_position(frame, 100);
+    check_irq_asserted("loud program after rst_n");
+    case_base = -1;
+    fork
+      mbist_session(bist_start_ns, bist_end_ns);
+      begin
+        wait (bist_enter_ns >= 0.0);
+        step = $rtoi((bist_enter_ns - frame_start_ns[frame % 1024]) / clk_period) - 45 - 3;
+        $display("satipo_tb: MBIST loaded at about instruction %0d of a loud program", step);
+        check_true($sformatf("MBIST loaded at about instruction %0d, between the first clips and instruction 1200", step),
+                   step > 100 && step < 1150);
+        read_status(status);
+        check_word("STATUS BIST and CLIP with MBIST loaded during a loud program", status & 32'h180, 32'h180);
+        check_irq_asserted("CLIP set under MBIST");
+      end
+    join
+    wait_silent_frames(1);
+    read_status(status);
+    check_word("STATUS BIST, CLIP and RUNNING after March C-", status & 32'h184, 32'h180);
+    spi_read(REG_CLIPS, value);
+    check_word("CLIPS of the program that MBIST met, CTRL.RUN set under MBIST", value, clip_words[0][15:0]);
+    spi_write(REG_CTRL, CTRL_IRQ_CLIP);
+    leave_mbist();
+    read_status(status);
+    check_word("STATUS BIST and CLIP after MBIST", status & 32'h180, STATUS_CLIP);
+    check_irq_asserted("CLIP kept through MBIST");
+    spi_write(REG_STATUS, STATUS_CLIP);
+    check_irq_released("CLIP cleared after MBIST");
+    check_register(REG_STATUS, STATUS_CLIP, 32'h0, "STATUS.CLIP cleared after MBIST");
+  endtask
--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
       "+test=jtag",
       "+test=mbist",
       "+test=resets",
-      "+test=registers"
+      "+test=registers",
+      "+test=clip"
     ]
   },
   "spec": "doc/interface.rst",
