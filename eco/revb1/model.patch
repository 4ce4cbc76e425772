diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -19,6 +19,22 @@
 exact 0x7FFFFFFF and a saturated result are the same word. ``CLIPS`` is the
 count of the last program and ``CLIP`` is set by any program.
 
+B1 adds ``STATUS.DONE``. Every program sets it in its last running cycle, the
+one in which ``MACS``, ``CYCLES`` and ``CLIPS`` load, which is cycle
+``CYCLES - 1`` counted from the first control-store read. ``STATUS`` writes that
+fall inside a program (``status_writes`` of ``run_frame``) are applied to
+``CLIP`` and ``DONE`` cycle by cycle, so a flag whose event comes in the cycle
+of its clear stays set. Writes of ``OVERRUN`` and ``QOVF`` during a program are
+refused, because the model does not time their events.
+
+A few calls cover what happens around a program. ``Chip.reset`` is ``rst_n``:
+the flags, ``CTRL``, the counters, the working registers, the accumulator, the
+generators and the queue clear, and the memories keep their contents.
+``run_frame`` with ``reset_cycle`` abandons the program in that cycle, after the
+writes of the cycles before it have landed. ``Chip.run_mbist`` loses every
+memory and keeps the flags, and no program runs under it. ``Chip.irq`` gives
+the level behind ``irq_n`` from the flags and ``Chip.ctrl``.
+
 At frame level the model loads input frame ``k`` into half ``k mod 2``, runs
 the program on that half and returns the output half, which the chip sends in
 output frame ``k + 2``. Host writes made while a program runs wait in the
@@ -97,17 +113,19 @@
 ----------
 
 Each case folder holds ``host.hex``, ``frames_in.hex``, ``frames_out.hex``,
-``info.hex``, ``clips.hex``, ``host_mid.hex`` where the case writes during a
-run, and ``program.s``, the assembler source that the control store in
-``host.hex`` was built from. Memory words that a program reads before it writes
-them get seeded values in ``host.hex``.
+``info.hex``, ``clips.hex``, ``done.hex``, ``host_mid.hex`` where the case
+writes during a run, and ``program.s``, the assembler source that the control
+store in ``host.hex`` was built from. Memory words that a program reads before
+it writes them get seeded values in ``host.hex``.
 
 ``info.hex`` holds the frame count, then ``MACS``, ``CYCLES``, ``HOLDS``,
 ``OVERRUN`` and ``QOVF`` of the case, then ``CLIPS`` of the last program and
 ``CLIP`` after the last program. ``clips.hex`` holds one 48-bit word per
 program: bits 47:32 and 31:16 the cycles in which its first and last clip
 reach write-back, counted from its first control-store read as cycle 0, and
-bits 15:0 its ``CLIPS``. A program without a clip gives 0.
+bits 15:0 its ``CLIPS``. A program without a clip gives 0. ``done.hex`` holds
+one word per program, the cycle in which it ends and sets ``DONE``, counted in
+the same way.
 
 ==========  ======  =====  ======  =====  =======  ===========  ==============================================
 case        frames  MACS   CYCLES  HOLDS  OVERRUN  CLIPS        what it covers
@@ -214,3 +232,13 @@
 buffer, and only the output buffer counts. A clip that reaches write-back in a
 held cycle is counted in that cycle although its write waits twelve cycles in
 the buffer. ``CLIP`` stays set over a program without clips.
+
+The ``DONE`` tests run a 128-instruction program filled with ``nop``. ``DONE``
+is set with the counters in cycle ``CYCLES - 1``. A clear one cycle before the
+end is undone by the end, and one cycle after it holds. A clear of ``DONE`` and
+``CLIP`` in the end cycle leaves ``DONE`` set and clears ``CLIP``, whose events
+came earlier. ``rst_n`` at cycle 1,000 clears ``DONE``, ``CLIP``, ``CTRL`` and
+the counters, keeps the outputs already written, and ``DONE`` comes back only
+with the next complete program. Memory BIST entered with ``DONE`` set keeps it
+and the interrupt, and one entered with it clear leaves it clear until a
+program runs on the reloaded memories.
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -195,6 +195,7 @@
             chip.programs[-1].clips, int(chip.clip)]
     write_hex(os.path.join(directory, "info.hex"), info, 8)
     write_hex(os.path.join(directory, "clips.hex"), [model.clip_word(result) for result in chip.programs], 12)
+    write_hex(os.path.join(directory, "done.hex"), [result.end_cycle for result in chip.programs], 8)
     mid_path = os.path.join(directory, "host_mid.hex")
     if case.mid:
         mid_words = [frame << 48 | address << 32 | data for frame, address, data in case.mid]
diff -ruN a/model/satipo_model.py b/model/satipo_model.py
--- a/model/satipo_model.py
+++ b/model/satipo_model.py
@@ -38,6 +38,13 @@
 HALF_CONSTANT = 0x40000000
 MASK32 = 0xFFFFFFFF
 
+# STATUS flags, write 1 to clear, and the CTRL bit that lets each drive irq_n
+STATUS_OVERRUN = 1 << 0
+STATUS_QOVF = 1 << 1
+STATUS_CLIP = 1 << 8
+STATUS_DONE = 1 << 9
+IRQ_ENABLES = ((STATUS_OVERRUN, 1 << 1), (STATUS_QOVF, 1 << 2), (STATUS_CLIP, 1 << 3), (STATUS_DONE, 1 << 4))
+
 
 class ModelError(Exception):
     pass
@@ -91,6 +98,11 @@
     return saturate((accumulator + (1 << (30 - shift))) >> (31 - shift), 32)
 
 
+def sticky(flag, event, clear):
+    """Next value of a write-1-to-clear flag. An event wins over a clear in its cycle."""
+    return bool(event) or (flag and not clear)
+
+
 def round_saturates(accumulator, shift):
     """Whether sat32 changes the rounded value, so that an exact 0x7FFFFFFF is no clip."""
     rounded = (accumulator + (1 << (30 - shift))) >> (31 - shift)
@@ -195,6 +207,7 @@
         self.commit_cycles = {}
         self.clips = 0
         self.clip_cycles = []
+        self.end_cycle = 0
 
     def overrun(self):
         if self.cycles <= TURN_EARLIEST:
@@ -356,8 +369,13 @@
 
     # one program, cycle by cycle
 
-    def run_program(self, half, words=None):
-        """Runs the control store once. Cycle 0 is the issue of instruction 0."""
+    def run_program(self, half, words=None, stop=None):
+        """Runs the control store once. Cycle 0 is the issue of instruction 0.
+
+        stop is the cycle, counted from the first control-store read, in which
+        rst_n cuts the program short. Writes of the cycles before it have landed,
+        the generators keep their pointers and None is returned.
+        """
         words = self.program_words() if words is None else words
         program = [Instruction.decode(word) for word in words]
         count = len(program)
@@ -368,6 +386,8 @@
         cycle = 0
 
         while True:
+            if stop is not None and cycle + FETCH_CYCLES >= stop:
+                return None
             arriving = in_flight.pop(cycle, None)
             writes_memory = arriving is not None and arriving.port is not None
             held = len(buffer) == BUFFER_ENTRIES and writes_memory
@@ -418,6 +438,10 @@
             cycle += 1
 
         result.cycles = cycle + FETCH_CYCLES + 1
+
+        # the counters load and DONE is set in the last running cycle
+        result.end_cycle = result.cycles - 1
+
         for generator in self.generators:
             generator.advance()
         return result
@@ -432,8 +456,58 @@
         self.overrun = False
         self.qovf = False
         self.clip = False
+        self.done = False
+        self.ctrl = 0
+        self.last = None
         self.programs = []
 
+    def reset(self):
+        """rst_n: registers, flags, counters and the queue clear, the memories keep their contents."""
+        self.queue = []
+        self.overrun = False
+        self.qovf = False
+        self.clip = False
+        self.done = False
+        self.ctrl = 0
+        self.last = None
+        self.core.regs = [0] * self.core.work_regs
+        self.core.accumulator = 0
+        self.core.generators = [Generator() for _ in range(3)]
+
+    def run_mbist(self):
+        """Memory BIST: no program runs and the flags keep their values, but every memory is lost."""
+        core = self.core
+        core.cstore = [[None, None] for _ in range(PROGRAM_LENGTH)]
+        core.coef = [[None] * MEMORY_WORDS for _ in range(2)]
+        core.state = [[None, None] for _ in range(MEMORY_WORDS)]
+        core.tap = [[None] * MEMORY_WORDS for _ in range(2)]
+        core.ain = [[None] * CHANNELS for _ in range(2)]
+        core.aout = [[None] * CHANNELS for _ in range(2)]
+
+    # registers
+
+    def status_flags(self):
+        flags = ((STATUS_OVERRUN, self.overrun), (STATUS_QOVF, self.qovf), (STATUS_CLIP, self.clip),
+                 (STATUS_DONE, self.done))
+        return sum(bit for bit, value in flags if value)
+
+    def write_status(self, data):
+        """A STATUS write between programs."""
+        self.overrun = sticky(self.overrun, False, data & STATUS_OVERRUN)
+        self.qovf = sticky(self.qovf, False, data & STATUS_QOVF)
+        self.clip = sticky(self.clip, False, data & STATUS_CLIP)
+        self.done = sticky(self.done, False, data & STATUS_DONE)
+
+    def irq(self):
+        flags = self.status_flags()
+        return any(flags & flag and self.ctrl & enable for flag, enable in IRQ_ENABLES)
+
+    def counters(self):
+        """MACS, CYCLES, HOLDS and CLIPS of the last program completed since reset."""
+        if self.last is None:
+            return 0, 0, 0, 0
+        return self.last.macs, self.last.cycles, self.last.holds, self.last.clips
+
     def load(self, writes):
         for address, data in writes:
             self.core.host_commit(address, data)
@@ -445,19 +519,45 @@
         self.queue.append((address, data))
         return True
 
-    def run_frame(self, frame_number, samples):
+    def run_frame(self, frame_number, samples, status_writes=(), reset_cycle=None):
+        """Runs the program of one input frame.
+
+        status_writes holds (cycle, data), STATUS writes of CLIP and DONE in
+        cycles counted from the program's first control-store read. reset_cycle
+        is the cycle in which rst_n falls, and the program is then abandoned.
+        """
         half = frame_number % 2
         if len(samples) != CHANNELS:
             raise ModelError("an input frame holds 128 samples")
         self.core.ain[half] = [sample & MASK32 for sample in samples]
         self.core.aout[half] = [None] * CHANNELS
-        result = self.core.run_program(half)
+        result = self.core.run_program(half, stop=reset_cycle)
+        if result is None:
+            self.reset()
+            return None, None
+        if reset_cycle is not None:
+            raise ModelError(f"rst_n in cycle {reset_cycle} comes after the program's end "
+                             f"in cycle {result.end_cycle}")
         if result.cycles >= NEXT_START_EARLIEST:
             raise ModelError(f"program of {result.cycles} cycles would drop the next input frame")
         if result.overrun():
             self.overrun = True
-        if result.clips:
-            self.clip = True
+
+        # CLIP and DONE cycle by cycle, so that an event meets a clear in its own cycle
+        clears = {}
+        for cycle, data in status_writes:
+            if data & (STATUS_OVERRUN | STATUS_QOVF):
+                raise ModelError("the model times only CLIP and DONE against a STATUS write in a program")
+            if cycle < 0:
+                raise ModelError(f"STATUS write in cycle {cycle}, before the program")
+            clears[cycle] = clears.get(cycle, 0) | data
+        clip_cycles = set(result.clip_cycles)
+        for cycle in sorted(clip_cycles | set(clears) | {result.end_cycle}):
+            clear = clears.get(cycle, 0)
+            self.clip = sticky(self.clip, cycle in clip_cycles, clear & STATUS_CLIP)
+            self.done = sticky(self.done, cycle == result.end_cycle, clear & STATUS_DONE)
+        self.last = result
+
         if result.last_output_cycle > ASSEMBLER_LIMIT:
             raise ModelError(f"output written in cycle {result.last_output_cycle}, "
                              "after the transmitter may have turned")
@@ -556,6 +656,11 @@
         problems.append("clips.hex is missing")
     elif read_hex(clips_path) != [clip_word(result) for result in chip.programs]:
         problems.append("clips.hex differs from the clips of the programs")
+    done_path = os.path.join(directory, "done.hex")
+    if not os.path.exists(done_path):
+        problems.append("done.hex is missing")
+    elif read_hex(done_path) != [result.end_cycle for result in chip.programs]:
+        problems.append("done.hex differs from the end cycles of the programs")
     return problems
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -206,6 +206,114 @@
         self.assertEqual(model.clip_word(chip.programs[1]), 0)
 
 
+class Done(unittest.TestCase):
+
+    def setUp(self):
+        self.program = asm.assemble("\n".join(f"mpy x=ain[c{c}] y=half dst=aout[c{c}] shift=2" for c in range(128)))
+        self.loud = [bits(0.75)] * 128
+        self.quiet = [bits(0.125)] * 128
+
+    def chip(self):
+        chip = model.Chip()
+        chip.load(self.program.host_writes())
+        return chip
+
+    def test_sticky_flag(self):
+        self.assertFalse(model.sticky(False, False, False))
+        self.assertTrue(model.sticky(False, True, False))
+        self.assertTrue(model.sticky(True, False, False))
+        self.assertFalse(model.sticky(True, False, True))
+        self.assertTrue(model.sticky(True, True, True))
+        self.assertTrue(model.sticky(False, True, True))
+
+    def test_done_set_in_the_end_cycle(self):
+        chip = self.chip()
+        self.assertFalse(chip.done)
+        self.assertEqual(chip.counters(), (0, 0, 0, 0))
+        _, result = chip.run_frame(0, self.loud)
+        self.assertEqual(result.end_cycle, result.cycles - 1)
+        self.assertTrue(chip.done)
+        self.assertEqual(chip.counters(), (2048, result.cycles, 0, 128))
+        self.assertEqual(chip.status_flags(), model.STATUS_CLIP | model.STATUS_DONE)
+
+        # a clear one cycle before the end is undone by the end, one after it holds
+        chip.run_frame(1, self.quiet, status_writes=[(result.end_cycle - 1, model.STATUS_DONE)])
+        self.assertTrue(chip.done)
+        chip.run_frame(0, self.quiet, status_writes=[(result.end_cycle + 1, model.STATUS_DONE)])
+        self.assertFalse(chip.done)
+        self.assertTrue(chip.clip)
+
+    def test_irq_follows_done_and_its_enable(self):
+        chip = self.chip()
+        chip.ctrl = 1 << 4
+        self.assertFalse(chip.irq())
+        chip.run_frame(0, self.quiet)
+        self.assertTrue(chip.irq())
+        chip.ctrl = 1 << 3
+        self.assertFalse(chip.irq())
+        chip.ctrl = 1 << 4
+        chip.write_status(model.STATUS_CLIP)
+        self.assertTrue(chip.irq())
+        chip.write_status(model.STATUS_DONE)
+        self.assertFalse(chip.irq())
+
+    def test_end_wins_over_a_clear_in_its_cycle(self):
+        chip = self.chip()
+        _, result = chip.run_frame(0, self.loud)
+        end = result.end_cycle
+        chip.run_frame(1, self.loud, status_writes=[(end, model.STATUS_DONE | model.STATUS_CLIP)])
+        self.assertTrue(chip.done)
+
+        # the program's clips came earlier, so the clear of CLIP holds
+        self.assertFalse(chip.clip)
+        chip.write_status(model.STATUS_DONE)
+        self.assertFalse(chip.done)
+        chip.run_frame(0, self.quiet, status_writes=[(end, model.STATUS_DONE)])
+        self.assertTrue(chip.done)
+        with self.assertRaises(model.ModelError):
+            chip.run_frame(1, self.quiet, status_writes=[(end, model.STATUS_OVERRUN)])
+
+    def test_reset_in_the_middle_of_a_program(self):
+        chip = self.chip()
+        chip.ctrl = 1 << 4 | 1
+        _, result = chip.run_frame(0, self.loud)
+        self.assertTrue(chip.done)
+        self.assertEqual(chip.run_frame(1, self.loud, reset_cycle=1000), (None, None))
+        self.assertEqual(len(chip.programs), 1)
+        self.assertFalse(chip.done)
+        self.assertFalse(chip.clip)
+        self.assertFalse(chip.irq())
+        self.assertEqual(chip.counters(), (0, 0, 0, 0))
+        self.assertEqual(chip.core.aout[1][:2], [bits(1.0) - 1, bits(1.0) - 1])
+
+        # the memories kept the program, so the next frame runs it to the end
+        chip.run_frame(0, self.quiet)
+        self.assertTrue(chip.done)
+        self.assertEqual(chip.counters(), (2048, result.cycles, 0, 0))
+        with self.assertRaises(model.ModelError):
+            chip.run_frame(1, self.quiet, reset_cycle=result.cycles)
+
+    def test_mbist_keeps_done(self):
+        chip = self.chip()
+        chip.ctrl = 1 << 4
+        _, result = chip.run_frame(0, self.loud)
+        chip.run_mbist()
+        self.assertTrue(chip.done)
+        self.assertTrue(chip.irq())
+        self.assertEqual(chip.counters(), (2048, result.cycles, 0, 128))
+
+        # every memory is lost, so a program must be loaded again
+        chip.write_status(model.STATUS_DONE)
+        chip.run_mbist()
+        self.assertFalse(chip.done)
+        with self.assertRaises(model.ModelError):
+            chip.run_frame(1, self.quiet)
+        self.assertFalse(chip.done)
+        chip.load(self.program.host_writes())
+        chip.run_frame(1, self.quiet)
+        self.assertTrue(chip.done)
+
+
 class Generators(unittest.TestCase):
 
     def test_address(self):
