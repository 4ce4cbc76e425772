diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -12,6 +12,13 @@
 come out as the status registers show them, and results stay bit-exact under any
 port traffic.
 
+Revision B adds the clip indication. A result for the output buffer whose
+``sat32`` step saturated is counted as a clip in the cycle in which it reaches
+write-back, even if its write then waits in the buffer. The model therefore
+notes the clip at rounding, where it still sees the accumulator, because an
+exact 0x7FFFFFFF and a saturated result are the same word. ``CLIPS`` is the
+count of the last program and ``CLIP`` is set by any program.
+
 At frame level the model loads input frame ``k`` into half ``k mod 2``, runs
 the program on that half and returns the output half, which the chip sends in
 output frame ``k + 2``. Host writes made while a program runs wait in the
@@ -90,21 +97,35 @@
 ----------
 
 Each case folder holds ``host.hex``, ``frames_in.hex``, ``frames_out.hex``,
-``info.hex``, ``host_mid.hex`` where the case writes during a run, and
-``program.s``, the assembler source that the control store in ``host.hex`` was
-built from. Memory words that a program reads before it writes them get
-seeded values in ``host.hex``.
-
-==========  ======  =====  ======  =====  =======  ==============================================
-case        frames  MACS   CYCLES  HOLDS  OVERRUN  what it covers
-==========  ======  =====  ======  =====  =======  ==============================================
-workload    4       2048   2059    0      0        mixing console, every slot a useful instruction
-iir9        3       2048   2059    0      0        results read exactly nine cycles later, forwarded
-wbstall     3       2048   2089    30     0        writes under continuous reads of their memory
-hostwrite   4       2048   2059    0      0        host writes during programs, queue overflow
-overrun     3       2048   2363    304    1        program still running at the transmitter's turn
-slot15      4       2048   2059    0      0        slot-15 channels first, decoder corners
-==========  ======  =====  ======  =====  =======  ==============================================
+``info.hex``, ``clips.hex``, ``host_mid.hex`` where the case writes during a
+run, and ``program.s``, the assembler source that the control store in
+``host.hex`` was built from. Memory words that a program reads before it writes
+them get seeded values in ``host.hex``.
+
+``info.hex`` holds the frame count, then ``MACS``, ``CYCLES``, ``HOLDS``,
+``OVERRUN`` and ``QOVF`` of the case, then ``CLIPS`` of the last program and
+``CLIP`` after the last program. ``clips.hex`` holds one 48-bit word per
+program: bits 47:32 and 31:16 the cycles in which its first and last clip
+reach write-back, counted from its first control-store read as cycle 0, and
+bits 15:0 its ``CLIPS``. A program without a clip gives 0.
+
+==========  ======  =====  ======  =====  =======  ===========  ==============================================
+case        frames  MACS   CYCLES  HOLDS  OVERRUN  CLIPS        what it covers
+==========  ======  =====  ======  =====  =======  ===========  ==============================================
+workload    4       2048   2059    0      0        0            mixing console, every slot a useful instruction
+iir9        3       2048   2059    0      0        0            results read exactly nine cycles later, forwarded
+wbstall     3       2048   2089    30     0        0            writes under continuous reads of their memory
+hostwrite   4       2048   2059    0      0        2            host writes during programs, queue overflow
+overrun     3       2048   2363    304    1        0            program still running at the transmitter's turn
+slot15      4       2048   2059    0      0        4, 4, 3, 3   slot-15 channels first, decoder corners
+clip        22      2048   2060    1      0        9, 0 or 1    saturated results on their way to the outputs
+==========  ======  =====  ======  =====  =======  ===========  ==============================================
+
+The ``CLIPS`` column gives the count per program. hostwrite clips where it
+writes the accumulator saturated at its negative end, and again after 514 MAC
+steps back, where the sum is far beyond the positive end. slot15 clips in the
+same two places and in its scaled results at shift 3, one of which stays in
+range in the last two frames.
 
 The workload runs each of the 128 channels through a peaking equalizer (a
 transposed direct form II biquad, its two state values in the halves of one
@@ -155,6 +176,22 @@
 Eight channels carry magnitudes of 2^-m for m from 0 to 31 over the four
 frames, so every leading-bit position of ``i2f`` reaches an output.
 
+clip drives its clips from input channels 0 to 7. Its first frame is loud and
+clips nine times on eight output channels: the accumulator one LSB above the
+largest sum that rounds to 0x7FFFFFFF (channel 9, beside channel 8 with the
+exact 0x7FFFFFFF, both sent as 0x3F7FFFFF), the same at the negative end
+(channels 10 and 11, both sent as -1.0), a result saturated at shift 3, an
+accumulator written as it stands, a clip that reaches write-back in a held
+cycle and then waits behind two ``tap1`` writes, one channel written twice with
+two saturated results, instruction 1200 and the last instruction, whose
+write-back is the program's last cycle. Saturated results also go to ``tap0``,
+the state memory and no destination, and count nothing. Three quiet frames
+follow without a clip, then sixteen sweep frames in which only instruction
+1200 clips (write-back in cycle 1212), and two loud frames. No instruction
+writes a working register, and every word the program reads is written by the
+host or earlier in the same program, so a program cut short by ``rst_n``
+changes nothing that a later program reads.
+
 Unit tests
 ----------
 
@@ -169,3 +206,11 @@
 Random programs are run against a plain sequential executor in which every write
 lands at its write-back cycle, so that the buffer and forwarding are checked for
 data. Every case folder is re-run from its files.
+
+The clip tests take the largest accumulator that rounds to 0x7FFFFFFF and the
+smallest that rounds to 0x80000000 at every shift, and one LSB beyond each,
+which saturates. Only the saturated ones are clips. A program writes saturated
+results to a working register, a tap line, the state memory and the output
+buffer, and only the output buffer counts. A clip that reaches write-back in a
+held cycle is counted in that cycle although its write waits twelve cycles in
+the buffer. ``CLIP`` stays set over a program without clips.
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -191,8 +191,10 @@
     write_hex(os.path.join(directory, "host.hex"), host_words, 12)
     write_hex(os.path.join(directory, "frames_in.hex"), [w for f in case.frames for w in f], 8)
     write_hex(os.path.join(directory, "frames_out.hex"), [w for f in outputs for w in f], 8)
-    info = [len(case.frames), first.macs, first.cycles, first.holds, int(first.overrun()), int(chip.qovf), 0, 0]
+    info = [len(case.frames), first.macs, first.cycles, first.holds, int(first.overrun()), int(chip.qovf),
+            chip.programs[-1].clips, int(chip.clip)]
     write_hex(os.path.join(directory, "info.hex"), info, 8)
+    write_hex(os.path.join(directory, "clips.hex"), [model.clip_word(result) for result in chip.programs], 12)
     mid_path = os.path.join(directory, "host_mid.hex")
     if case.mid:
         mid_words = [frame << 48 | address << 32 | data for frame, address, data in case.mid]
@@ -206,6 +208,7 @@
         "case": case.name, "frames": len(case.frames), "macs": first.macs, "cycles": first.cycles,
         "holds": first.holds, "overrun": int(first.overrun()), "padding": program.padding,
         "host_words": len(writes), "dropped": len(dropped), "qovf": int(chip.qovf),
+        "clips": sum(result.clips for result in chip.programs),
     }
 
 
@@ -689,7 +692,120 @@
     return case
 
 
-CASES = (workload, iir9, wbstall, hostwrite, overrun, slot15)
+# clip: saturated results on their way to the outputs (revision B)
+
+CLIP_SWEEP_FRAMES = 16
+CLIP_SWEEP_INSTRUCTION = 1200
+
+
+def clip():
+    kinds = ["loud"] + ["quiet"] * 3 + ["sweep"] * CLIP_SWEEP_FRAMES + ["loud"] * 2
+    case = Case("clip", 7, len(kinds))
+    rng = case.rng
+
+    # Channels 0 to 7 steer the clips. A loud frame clips on several outputs,
+    # a quiet one on none, and a sweep frame only at one late instruction.
+    loud = [1.0, -1.0, 0.3, 1.0, 0.4, 1.0, 0.75, 1.0]
+    for frame, kind in zip(case.frames, kinds):
+        quiet = [0.05 + 0.2 * rng.random() for _ in range(8)]
+        quiet[1] = -quiet[1]
+        values = loud if kind == "loud" else quiet
+        if kind == "sweep":
+            values = quiet[:6] + [loud[6]] + quiet[7:]
+        for channel, value in enumerate(values):
+            frame[channel] = float_bits(value)
+
+    # state words that the program only reads
+    for address, value in ((0, 0x3FFFFFFF), (1, 0x00000001), (2, 0xC0000000), (3, 0xFFFFFFFF)):
+        case.presets[0x1400 + 2 * address] = value
+    for tap in range(18):
+        case.presets[0x1A00 + 40 + tap] = float_bits((tap + 1) / 64.0)
+    case.coefficient(0, 0, 0x40000000)
+    case.coefficient(0, 1, 0x00000001)
+
+    case.label("largest sum that rounds to 0x7FFFFFFF, then one LSB more")
+    case.emit("mpy x=ain[c0] y=coef0[0]")
+    case.emit("mac x=ain[c0] y=coef0[0]")
+    case.emit(f"mac x=state.lo[0] y=coef0[1] dst={case.output(8)}")
+    case.emit(f"mac x=state.lo[1] y=coef0[1] dst={case.output(9)}")
+
+    case.label("smallest sum that rounds to 0x80000000, then one LSB less")
+    case.emit("mpy x=ain[c1] y=coef0[0]")
+    case.emit("mac x=ain[c1] y=coef0[0]")
+    case.emit(f"mac x=state.lo[2] y=coef0[1] dst={case.output(10)}")
+    case.emit(f"mac x=state.lo[3] y=coef0[1] dst={case.output(11)}")
+
+    case.label("scaled results, saturated at shift 3 and exact at shift 1")
+    case.emit(f"mpy x=ain[c2] y=half dst={case.output(12)} shift=3")
+    case.emit(f"mpy x=ain[c0] y=half dst={case.output(13)} shift=1")
+
+    case.label("saturated results to a tap line, the state and no destination are no clips")
+    case.emit("mpy x=ain[c3] y=half")
+    case.emit("mac x=ain[c3] y=half")
+    case.emit("mac x=ain[c3] y=half dst=tap0[10]")
+    case.emit("nop dst=state.lo[20]")
+    case.emit(f".word 0x{model.Instruction(xsrc=6, ysrc=model.YSRC_HALF, dst=7, daddr=3).encode():016x}")
+    case.emit(f"nop dst={case.output(14)}")
+    case.emit(f"mpy x=tap0[10] y=half dst={case.output(15)} shift=1")
+    case.emit(f"mpy x=state.lo[20] y=half dst={case.output(16)} shift=1")
+
+    case.label("a clip reaches write-back in a held cycle and waits behind two tap1 writes")
+    case.emit(".schedule off")
+    held = case.mark() + 2
+    case.emit("mpy x=ain[c4] y=half dst=tap1[30] shift=1")
+    case.emit("mpy x=ain[c4] y=half dst=tap1[31] shift=1")
+    case.emit(f"mpy x=ain[c5] y=half dst={case.output(17)} shift=2")
+    for tap in range(18):
+        case.emit(f"{'mpy' if tap == 0 else 'mac'} x=tap1[{40 + tap}] y=half")
+    case.emit(".schedule on")
+
+    case.label("one channel written twice, both results saturated")
+    case.emit("mpy x=ain[c5] y=half dst=aout[c21] shift=2")
+    case.emit(f"mpy x=ain[c7] y=half dst={case.output(21)} shift=3")
+    sweep_output = case.output(18)
+    last_output = case.output(19)
+    case.pass_through()
+
+    case.label(f"the only clip of a sweep frame, at instruction {CLIP_SWEEP_INSTRUCTION}")
+    placed = asm.assemble(case.source()).lines
+    length = max(index for index, line in enumerate(placed) if line is not None) + 1
+    require(length <= CLIP_SWEEP_INSTRUCTION, f"clip: instruction {CLIP_SWEEP_INSTRUCTION} already taken")
+    for _ in range(CLIP_SWEEP_INSTRUCTION - length):
+        case.emit("nop")
+    sweep = case.mark()
+    case.emit(f"mpy x=ain[c6] y=half dst={sweep_output} shift=2")
+
+    case.label("a clip in the last instruction")
+    for _ in range(model.PROGRAM_LENGTH - 1 - CLIP_SWEEP_INSTRUCTION - 1):
+        case.emit("nop")
+    last = case.mark()
+    case.emit(f"mpy x=ain[c7] y=half dst={last_output} shift=2")
+
+    def check(program, chip, outputs, dropped):
+        require(program.lines.index(sweep) == CLIP_SWEEP_INSTRUCTION, "clip: sweep instruction misplaced")
+        require(program.lines.index(last) == model.PROGRAM_LENGTH - 1, "clip: last instruction misplaced")
+        require(all(model.Instruction.decode(word).dst != model.DST_REG for word in program.words),
+                "clip: no working-register write in a clipping program")
+        clips = [result.clips for result in chip.programs]
+        for frame, kind in enumerate(kinds):
+            expected = {"loud": 9, "quiet": 0, "sweep": 1}[kind]
+            require(clips[frame] == expected, f"clip: frame {frame} ({kind}) has {clips[frame]} clips")
+        result = chip.programs[0]
+        require(result.clip_cycles[-1] == result.cycles - 1, "clip: the last clip comes in the last cycle")
+        index = program.lines.index(held)
+        write_back = result.issue_cycles[index] + model.WRITE_BACK
+        require(write_back in result.held_cycles, "clip: the clip must reach write-back in a held cycle")
+        require(result.commit_cycles[index] > write_back + 8, "clip: the clip must wait in the buffer")
+        sweep_cycle = result.issue_cycles[CLIP_SWEEP_INSTRUCTION] + model.WRITE_BACK + model.FETCH_CYCLES
+        require(chip.programs[kinds.index("sweep")].clip_cycles == [sweep_cycle], "clip: a sweep frame clips once, at its instruction")
+        for frame in (0, len(kinds) - 1):
+            require(outputs[frame][8] == outputs[frame][9] == 0x3F7FFFFF, "clip: exact and saturated alike")
+            require(outputs[frame][10] == outputs[frame][11] == 0xBF800000, "clip: exact and saturated alike")
+    case.checks.append(check)
+    return case
+
+
+CASES = (workload, iir9, wbstall, hostwrite, overrun, slot15, clip)
 
 
 def main():
@@ -700,7 +816,7 @@
 
     builders = [builder for builder in CASES if not arguments.cases or builder.__name__ in arguments.cases]
     print(f"{'case':10s} {'frames':>6s} {'MACS':>5s} {'CYCLES':>6s} {'HOLDS':>5s} {'OVERRUN':>7s} "
-          f"{'host words':>10s} {'dropped':>7s}")
+          f"{'host words':>10s} {'dropped':>7s} {'clips':>5s}")
     for builder in builders:
         case = builder()
         try:
@@ -710,7 +826,7 @@
             return 1
         print(f"{figures['case']:10s} {figures['frames']:6d} {figures['macs']:5d} {figures['cycles']:6d} "
               f"{figures['holds']:5d} {figures['overrun']:7d} {figures['host_words']:10d} "
-              f"{figures['dropped']:7d}")
+              f"{figures['dropped']:7d} {figures['clips']:5d}")
     return 0
 
 
diff -ruN a/model/satipo_model.py b/model/satipo_model.py
--- a/model/satipo_model.py
+++ b/model/satipo_model.py
@@ -91,6 +91,12 @@
     return saturate((accumulator + (1 << (30 - shift))) >> (31 - shift), 32)
 
 
+def round_saturates(accumulator, shift):
+    """Whether sat32 changes the rounded value, so that an exact 0x7FFFFFFF is no clip."""
+    rounded = (accumulator + (1 << (30 - shift))) >> (31 - shift)
+    return saturate(rounded, 32) != rounded
+
+
 # Instruction word
 
 FIELDS = (
@@ -155,14 +161,15 @@
 
 
 class Write:
-    __slots__ = ("port", "dst", "address", "data", "index")
+    __slots__ = ("port", "dst", "address", "data", "index", "clip")
 
-    def __init__(self, port, dst, address, data, index):
+    def __init__(self, port, dst, address, data, index, clip=False):
         self.port = port
         self.dst = dst
         self.address = address
         self.data = data
         self.index = index
+        self.clip = clip
 
 
 class ReadEvent:
@@ -186,6 +193,8 @@
         self.last_output_cycle = 0
         self.reads = []
         self.commit_cycles = {}
+        self.clips = 0
+        self.clip_cycles = []
 
     def overrun(self):
         if self.cycles <= TURN_EARLIEST:
@@ -342,7 +351,8 @@
             address = half << 7 | (address & 0x7F)
         if ins.dst in (DST_TAP0, DST_TAP1, DST_AOUT):
             value = i2f(value)
-        return Write(DST_PORT[ins.dst], ins.dst, address, value, index)
+        clip = ins.dst == DST_AOUT and round_saturates(self.accumulator, ins.shift)
+        return Write(DST_PORT[ins.dst], ins.dst, address, value, index, clip)
 
     # one program, cycle by cycle
 
@@ -398,6 +408,11 @@
 
             if arriving is not None:
                 result.macs += 1
+
+            # a clip counts at write-back, even if its write then waits in the buffer
+            if arriving is not None and arriving.clip:
+                result.clips += 1
+                result.clip_cycles.append(cycle + FETCH_CYCLES)
             if issued == count and cycle >= result.issue_cycles[-1] + WRITE_BACK and not buffer:
                 break
             cycle += 1
@@ -416,6 +431,7 @@
         self.queue = []
         self.overrun = False
         self.qovf = False
+        self.clip = False
         self.programs = []
 
     def load(self, writes):
@@ -440,6 +456,8 @@
             raise ModelError(f"program of {result.cycles} cycles would drop the next input frame")
         if result.overrun():
             self.overrun = True
+        if result.clips:
+            self.clip = True
         if result.last_output_cycle > ASSEMBLER_LIMIT:
             raise ModelError(f"output written in cycle {result.last_output_cycle}, "
                              "after the transmitter may have turned")
@@ -508,6 +526,13 @@
     return host, frames, mid, expected, info
 
 
+def clip_word(result):
+    """First and last write-back cycle of a clip, from the first fetch, and CLIPS of one program."""
+    if not result.clips:
+        return 0
+    return result.clip_cycles[0] << 32 | result.clip_cycles[-1] << 16 | result.clips
+
+
 def check_case(directory, work_regs=WORK_REGS):
     host, frames, mid, expected, info = load_case(directory)
     if info[0] != len(frames):
@@ -523,6 +548,14 @@
     figures = [first.macs, first.cycles, first.holds, int(first.overrun())]
     if figures != info[1:5]:
         problems.append(f"MACS, CYCLES, HOLDS, OVERRUN are {figures}, info.hex gives {info[1:5]}")
+    clip_figures = [chip.programs[-1].clips, int(chip.clip)]
+    if clip_figures != info[6:8]:
+        problems.append(f"CLIPS of the last program and CLIP are {clip_figures}, info.hex gives {info[6:8]}")
+    clips_path = os.path.join(directory, "clips.hex")
+    if not os.path.exists(clips_path):
+        problems.append("clips.hex is missing")
+    elif read_hex(clips_path) != [clip_word(result) for result in chip.programs]:
+        problems.append("clips.hex differs from the clips of the programs")
     return problems
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -139,6 +139,73 @@
                          [-(1 << 28), -(1 << 29), -(1 << 30), -(1 << 29), -(1 << 30)])
 
 
+class Clips(unittest.TestCase):
+
+    def test_exact_limits_are_no_clip(self):
+        for shift in range(4):
+            unit = 1 << (31 - shift)
+            half = 1 << (30 - shift)
+            largest = 0x7FFFFFFF * unit + half - 1
+            smallest = -0x80000000 * unit - half
+            with self.subTest(shift=shift):
+                self.assertEqual(model.round_result(largest, shift), 0x7FFFFFFF)
+                self.assertFalse(model.round_saturates(largest, shift))
+                self.assertEqual(model.round_result(largest + 1, shift), 0x7FFFFFFF)
+                self.assertTrue(model.round_saturates(largest + 1, shift))
+                self.assertEqual(model.round_result(smallest, shift), -0x80000000)
+                self.assertFalse(model.round_saturates(smallest, shift))
+                self.assertEqual(model.round_result(smallest - 1, shift), -0x80000000)
+                self.assertTrue(model.round_saturates(smallest - 1, shift))
+                self.assertTrue(model.round_saturates((1 << 71) - 1, shift))
+                self.assertFalse(model.round_saturates(0, shift))
+
+    def test_only_output_results_count(self):
+        text = "\n".join([
+            "mpy x=r0 y=r1",
+            "mac x=r0 y=r1 dst=aout[c1]",
+            "mac x=r2 y=r1 dst=aout[c2]",
+            "nop dst=r3",
+            "nop dst=tap0[5]",
+            "nop dst=state.hi[6]",
+            "nop dst=aout[c3]",
+            "mpy x=r0 y=half dst=aout[c4] shift=2",
+        ])
+        core, _ = core_with(text, registers=[(0, 0x7FFFFFFF), (1, 0x40000000), (2, 1 << 30)])
+        result = core.run_program(0)
+        self.assertEqual(core.aout[0][1], 0x3F7FFFFF)
+        self.assertEqual(core.aout[0][2], 0x3F7FFFFF)
+        self.assertEqual(core.regs[3], 0x7FFFFFFF)
+        self.assertEqual(result.clips, 3)
+        self.assertEqual(result.clip_cycles, [result.issue_cycles[index] + model.WRITE_BACK + model.FETCH_CYCLES
+                                              for index in (2, 6, 7)])
+
+    def test_clip_counted_at_write_back_while_it_waits(self):
+        text = "\n".join([
+            "mpy x=r0 y=half dst=tap0[100] shift=1",
+            "mpy x=r0 y=half dst=tap0[101] shift=1",
+            "mpy x=r1 y=half dst=aout[c5] shift=2",
+            *[f"mac x=tap0[{200 + n}] y=half" for n in range(18)],
+        ])
+        core, _ = core_with(text, registers=[(0, 0x10000000), (1, 0x7FFFFFFF)],
+                            taps=[(0, 200 + n, 0) for n in range(18)])
+        result = core.run_program(0)
+        self.assertEqual(result.held_cycles, [10])
+        self.assertEqual(result.clip_cycles, [10 + model.FETCH_CYCLES])
+        self.assertEqual(result.commit_cycles[2], 22)
+        self.assertEqual(result.clips, 1)
+
+    def test_clip_is_sticky_and_clips_per_program(self):
+        program = asm.assemble("mpy x=ain[c0] y=half dst=aout[c0] shift=2\n"
+                               + "\n".join(f"mpy x=ain[c{c}] y=half dst=aout[c{c}] shift=1" for c in range(1, 128)))
+        loud = [bits(0.75)] + [bits(0.25)] * 127
+        quiet = [bits(0.25)] * 128
+        chip, _, _ = model.simulate(program.host_writes(), [loud, quiet])
+        self.assertEqual([result.clips for result in chip.programs], [1, 0])
+        self.assertTrue(chip.clip)
+        self.assertEqual(model.clip_word(chip.programs[0]), 11 << 32 | 11 << 16 | 1)
+        self.assertEqual(model.clip_word(chip.programs[1]), 0)
+
+
 class Generators(unittest.TestCase):
 
     def test_address(self):
@@ -428,7 +495,7 @@
         self.assertEqual([chip.core.aout[half][0] for half in (0, 1)], [bits(0.375), bits(0.25)])
 
     def test_generated_cases(self):
-        names = ("workload", "iir9", "wbstall", "hostwrite", "overrun", "slot15")
+        names = ("workload", "iir9", "wbstall", "hostwrite", "overrun", "slot15", "clip")
         for name in names:
             directory = os.path.join(CASES, name)
             with self.subTest(case=name):
