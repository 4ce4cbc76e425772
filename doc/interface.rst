Satipo-DSP interface
====================

Satipo-DSP mixes 128 audio channels with a straight-line program of 2,048
instructions that runs once per 48 kHz frame, one multiply-accumulate per
cycle of the 115.2 MHz core clock. This document gives everything that can be
seen at the pins and in the host-visible registers. The testbench and the
reference model are written from it.

Revisions
---------

Release 1.0.1 is the released chip. Revision B is the same chip with a clip
indication added, so that a console can show a clip light for each chip.
It tells the host when a result saturated on its way to the output buffer, with
a sticky flag, a count per program and an interrupt enable. Everything else is
unchanged in revision B, including the instruction set, every result and every
timing in this document. Items that only revision B has are marked
"revision B" below.

Revision B ships in two steppings. B0 is revision B as described above, with
spare cells added to its layout and no other change. B1 adds an end-of-program
flag and interrupt, so that a host can wait for a program to end before it
reads the counters of that program. B1 is made in the metal layers of B0
alone. Items that only B1 has are marked "B1" below, and everything else on B1
is as on revision B.

B2 is B1 with three faults mended, again in the metal layers of B0's spares
alone. On B2 the memories take ``rst_n`` at a clock edge, so a memory write
in flight is never spoiled, a frame sync that is already high as the TDM
side leaves reset does not count as a frame start, and a 0 to 1 change of
the MBIST ``start`` bit during a run is kept and runs whole after it. Rules
that hold only on B2 are marked "B2" below, next to what the earlier parts
do instead. Everything else on B2, the host registers included, is as on
B1.

==========  ==========  ==========================================================
revision    IDCODE      added host registers and bits
==========  ==========  ==========================================================
1.0.1       0x15A70001  none: ``CTRL`` bit 3 and ``STATUS`` bit 8 read 0, and word
                        0x2007 is unmapped and reads 0
B (B0)      0x25A70001  ``STATUS.CLIP``, ``CLIPS`` at 0x2007, ``CTRL.IRQ_CLIP_EN``
B1          0x35A70001  as B, and ``STATUS.DONE``, ``CTRL.IRQ_DONE_EN``
B2          0x45A70001  as B1
==========  ==========  ==========================================================

The host tells them apart by the version field of IDCODE (bits 31:28),
read through the TAP. The ``ID`` register reads 0x53445031 on all of them. On
1.0.1 and B0, ``CTRL`` bit 4 and ``STATUS`` bit 9 read 0 and ignore writes.

Pins
----

================  =====  ===========  =============================================
pin               dir    side         function
================  =====  ===========  =============================================
``clk``           in     west (SW)    core clock, 115.2 MHz
``tdm_bclk``      in     west         TDM bit clock, 24.576 MHz
``tdm_fsync``     in     west         TDM frame sync
``tdm_in[7:0]``   in     west         TDM data in, lanes 0 to 7; scan inputs in test mode
``tdm_out[7:0]``  out    east         TDM data out, lanes 0 to 7; scan outputs in test mode
``spi_sclk``      in     north        SPI clock, mode 0, up to 10 MHz
``spi_cs_n``      in     north        SPI chip select, active low
``spi_mosi``      in     north        SPI data in
``spi_miso``      inout  north        SPI data out, three-state, released while ``spi_cs_n`` is high
``irq_n``         inout  north        interrupt, open drain, active low
``test_mode``     in     north        scan test mode, low in operation
``scan_en``       in     north        scan shift enable, low in operation
``tck``           in     south        JTAG clock, up to 10 MHz
``tms``           in     south        JTAG mode select
``tdi``           in     south        JTAG data in
``tdo``           out    south        JTAG data out, three-state
``trst_n``        in     south        JTAG reset, active low
``rst_n``         in     south        chip reset, active low
================  =====  ===========  =============================================

``spi_miso`` and ``irq_n`` are bidirectional pads so that boundary scan can
observe the shared host lines. ``irq_n`` is only ever driven low or released,
and the board supplies the pull-up.

Data formats
------------

Working registers, coefficients and the IIR state hold signed fixed-point
values in Q1.31 (range -1 to 1 - 2^-31). Audio samples and the tap lines hold
IEEE-754 binary32 values.

Float to fixed (``f2i``), applied to an X operand read from the input buffer
or a tap line:

* exponent field 0 (zero or subnormal): 0;
* exponent field 255 with a non-zero fraction (NaN): 0;
* otherwise, with magnitude ``m = |value|``: if ``m >= 1`` the result saturates
  to 0x7FFFFFFF for a positive and 0x80000000 for a negative value (infinities
  included); else the result is ``floor(m * 2^31)``, negated for a negative
  value (truncation toward zero).

Fixed to float (``i2f``), applied to a result written to the output buffer or a
tap line: the value ``r / 2^31`` converted to binary32 by truncating the
magnitude to 24 significant bits (round toward zero). Zero gives +0.0 and
0x80000000 gives -1.0 exactly.

Instruction set
---------------

Every instruction is 64 bits. One issues per core cycle. Each instruction can
multiply an X operand by a Y operand into the 72-bit accumulator and can write
the rounded accumulator to one destination. The two are independent: an
instruction with op NOP and a destination stores the accumulator as it stands.

=======  =========  ========================================================
bits     field      meaning
=======  =========  ========================================================
63:61    ``op``     0 NOP, 1 MAC ``acc += X*Y``, 2 MSU ``acc -= X*Y``,
                    3 MPY ``acc = X*Y``, 4 MPN ``acc = -X*Y``, 5 to 7 as NOP
60:58    ``xsrc``   0 working register, 1 input buffer, 2 state low half,
                    3 state high half, 4 tap line 0, 5 tap line 1, 6 and 7 read 0
57:56    ``xmode``  0 absolute address, 1 to 3 circular generator 0 to 2
55:47    ``xaddr``  address, generator offset, channel or register number
46:45    ``ysrc``   0 coefficient memory 0, 1 coefficient memory 1,
                    2 working register, 3 the constant 0.5 (0x40000000)
44:36    ``yaddr``  coefficient address or register number (always absolute)
35:33    ``dst``    0 none, 1 working register, 2 state low half,
                    3 state high half, 4 tap line 0, 5 tap line 1,
                    6 output buffer, 7 none
32:31    ``dmode``  0 absolute address, 1 to 3 circular generator 0 to 2
30:22    ``daddr``  address, generator offset, channel or register number
21:20    ``shift``  result scale, 2^shift
19:0     reserved   written as 0, ignored
=======  =========  ========================================================

Addresses:

* A working register is named by bits 4:0 of the address field. Reading a
  number at or above ``WORK_REGS`` gives 0 and writing one does nothing.
* The input and output buffers hold 128 channels, channel ``c = 16*lane + slot``.
  The channel is bits 6:0 of the (possibly circular) address. The half is
  chosen by the hardware (see Frame timing).
* For a memory operand with mode ``g`` (1 to 3), generator ``n = g - 1`` gives
  ``base + s`` modulo 512, where ``s = ptr + offset``, less ``length`` once if
  ``s >= length``. ``offset`` is the 9-bit address field. The assembler keeps
  ``offset < length``.

Arithmetic, for each instruction in order of issue:

* ``P = X * Y``, a signed 64-bit product (Q2.62). X comes through ``f2i`` when
  ``xsrc`` is the input buffer or a tap line.
* MAC and MSU add or subtract ``P`` and saturate the sum to 72 bits
  (-2^71 to 2^71 - 1). MPY and MPN load ``P`` or ``-P``.
* The result is ``r = sat32((acc + 2^(30 - shift)) >> (31 - shift))``, with an
  arithmetic shift of the exact sum and saturation to -2^31 .. 2^31 - 1.
* ``r`` goes through ``i2f`` when ``dst`` is a tap line or the output buffer.
* The state memory holds one 64-bit word per address. ``xsrc`` and ``dst``
  codes 2 and 3 read and write its low (bits 31:0) and high (bits 63:32) half.
  A write changes only its half.

The accumulator and the working registers are cleared by ``rst_n``. The
accumulator is not cleared at the start of a program.

A result clips when ``dst`` is 6 (output buffer) and ``sat32`` changed its
value, that is when the shifted sum lies outside -2^31 .. 2^31 - 1 (revision B).
A result that rounds to exactly 0x7FFFFFFF or 0x80000000 is not a clip,
although it is written as the same word. For example, at shift 0 an accumulator
of 0x7FFFFFFF x 2^31 + 2^30 - 1 gives 0x7FFFFFFF exactly and is no clip, and
one more LSB gives 2^31, which saturates to 0x7FFFFFFF and is a clip. Both are
sent as 0x3F7FFFFF. Saturation of the accumulator or of ``f2i`` alone is no
clip, and neither is a saturated result for any other destination. An
instruction with op 0 or 5 to 7 and ``dst`` 6 clips when the accumulator that
it stores saturates in ``sat32``.

Pipeline rules
--------------

An instruction issued in cycle ``t`` reads its operands in cycle ``t`` and its
result is written in cycle ``t + 8``. The rules that follow make every result
bit-exact against the reference model.

* A read sees the writes of every instruction issued at least nine cycles
  earlier, and none of the writes of an instruction issued eight or fewer
  cycles earlier. This holds for memories and working registers alike, under
  any port traffic.
* Each single-port memory performs one access a cycle. For this rule the
  state memory (both halves), each tap line and the output buffer count as one
  memory each. The issuing instruction's X read of the state memory or a tap
  line takes that memory's port, whatever its op (a NOP with ``xsrc`` 2 to 5
  still takes it). Coefficient and input-buffer reads never meet a program
  write.
* Results with ``dst`` 2 to 6 write memory, a working-register result never
  does. In every cycle the two waiting writes and the result in write-back are
  taken oldest first. Each goes to its memory at the end of the cycle unless
  that memory is read or already written in this cycle, and then it and every
  younger write wait. Several writes to different memories can therefore go
  in one cycle, never out of order. Waiting writes stay in a two-entry
  write-back buffer.
* A read whose address matches a waiting write takes that data, for the state
  memory half by half from the newest matching write.
* If the buffer holds two writes at the start of a cycle and the result in
  write-back writes memory, no instruction issues in that cycle (a held cycle)
  and the oldest waiting write goes to memory. Instructions already issued
  move on. ``HOLDS`` counts the held cycles before the last instruction
  issues.
* The count of held cycles therefore depends only on the program. The
  assembler and the reference model compute it exactly.
* A working register is named by bits 4:0 of its field whatever the mode
  field says.

Frame timing
------------

A frame is 512 ``tdm_bclk`` cycles: 16 slots of 32 bits, most significant bit
first. ``tdm_fsync`` is sampled on the rising edge of ``tdm_bclk`` and may be
high for 1 to 511 ``tdm_bclk`` cycles. Only the edge at which it is first seen
high after being low counts. That edge is frame position 0, and it also
samples bit 31 of slot 0 on every input lane. Each such edge restarts the
position count. Position ``p = 32*slot + 31 - bit``.

Inputs are sampled on rising edges. An output bit for position ``p`` is
launched by the rising edge of position ``p - 1`` (position 511 of the previous
frame for ``p = 0``), so a chip downstream on the same ``tdm_bclk`` and
``tdm_fsync`` samples it at position ``p``. Chips can therefore be cascaded
with no delay in the frame.

Frame ``k`` counts from 0 at the first frame sync counted after ``rst_n`` is
released (see Resets).

* Input frame ``k`` is written to input buffer half ``h = k mod 2``. At the
  ``tdm_bclk`` edge of position 7 of the next frame, eight edges after its last
  bit, the input-ready event carries ``h`` to the core, and the program's first
  control-store read follows within five core cycles of that edge. The program
  starts on that event (if ``CTRL.RUN`` is set and no program is running),
  reads input half ``h`` and writes output half ``h``.
* Output frame ``k`` sends output half ``k mod 2``. Outputs send 0 before
  the first frame sync, in frames 0 and 1, and in every frame while the chip is in reset or in memory BIST.
  Leaving memory BIST starts the count again, so the next frame sync begins
  frame 0.
  So input frame ``k`` appears at the outputs in frame ``k + 2``.
* The transmitter turns to the next half at position 500, twelve
  ``tdm_bclk`` edges before a frame ends, so that it can read the eight slot-0
  words before it launches them. A program must have written its last output
  word by then: about 2,310 core cycles after it started (see the plan for the
  derivation). The assembler rejects a program longer than 2,300 cycles.
* If an input-ready event or the transmitter's turn arrives while a program is
  running, its last cycle included, ``STATUS.OVERRUN`` is set. The event is dropped, so that input frame
  is not processed.
* An output channel that no program has written sends whatever its buffer
  holds, which is undefined after power-up.

Control store and sequencer
---------------------------

Instruction ``i`` (0 to 2047) is in control-store bank ``i[10:9]``, row
``i[8:0]``. Every program runs all 2,048 instructions. The sequencer reads
each instruction three cycles ahead of issue.

A program is running from its first control-store read until the last write of
its last instruction has reached memory. ``STATUS.RUNNING`` shows this.
``CYCLES`` counts those cycles: 3 of fetch, 2,048 of issue, the held cycles,
8 of pipeline, and the cycles in which the write-back buffer drains after the
last write-back. ``MACS`` counts the instructions retired. The generator
pointers advance when a program ends: ``ptr`` becomes ``ptr - 1``, or
``length - 1`` from 0.

In revision B each program also counts its clips from 0. A clip is counted in
the cycle in which its result reaches write-back (``t + 8`` for an instruction
issued in cycle ``t``), whether its write then goes to memory or waits in the
write-back buffer. Each clip sets ``STATUS.CLIP``. A channel written twice
with clipped results counts twice. When the program ends, its count is taken
into ``CLIPS`` in the same way as ``MACS`` and ``CYCLES``, so ``CLIPS`` holds 0
to 2,048. The last write-back of a program comes at or before its last cycle,
so every clip of a program is in its ``CLIPS``.

On B1, ``STATUS.DONE`` is set in the cycle in which a program ends, which is
the cycle in which ``MACS``, ``CYCLES`` and ``CLIPS`` take that program's
figures. It means that at least one program has ended since the host last
cleared it, and the three counters then hold the figures of the latest
program. A host that wants one program's figures as a set clears ``DONE``,
waits for ``irq_n`` (with ``CTRL.IRQ_DONE_EN`` set) or polls ``STATUS``, and
then reads ``MACS``, ``CYCLES`` and ``CLIPS`` before the next program ends.
Programs end 20.83 us apart (one frame). Reading ``MACS`` and ``CYCLES`` in
one transaction takes 96 SPI clocks with command, address and dummy bits, and
``CLIPS`` takes 64 more, so the reads take about 16 us at 10 MHz and fit when
started at once. The reads and a clear (56 clocks) take about 22 us, which is
more than a frame, and four to sixteen chips share the bus, so a host
cannot serve every program end of every chip. It serves ``DONE`` of one chip
now and then. The reads give one program's figures only if they end before
the next program does, so a host must start them within about 4 us of
``irq_n`` falling. ``DONE`` cannot show afterwards whether they did, since it
stays set from the end that the host waited for.

Host interface (SPI)
--------------------

SPI mode 0: ``spi_sclk`` idles low, ``spi_mosi`` is sampled on the rising edge,
``spi_miso`` changes after the falling edge. Bits are sent most significant
first. The pins are sampled by the core clock through synchronizers, and that
sets the timing below.

=====================================================  ======  ======
parameter                                              min     max
=====================================================  ======  ======
``spi_sclk`` high, and ``spi_sclk`` low                45 ns
``spi_cs_n`` falling to the first rising ``spi_sclk``  50 ns
``spi_mosi`` stable before rising ``spi_sclk``         10 ns
``spi_mosi`` stable after rising ``spi_sclk``          20 ns
last falling ``spi_sclk`` to ``spi_cs_n`` rising       0 ns
``spi_cs_n`` high between transactions                 100 ns
``spi_cs_n`` falling to ``spi_miso`` driven                    50 ns
falling ``spi_sclk`` to ``spi_miso`` valid                     40 ns
``spi_cs_n`` rising to ``spi_miso`` released                   50 ns
=====================================================  ======  ======

``spi_mosi`` passes through a synchronizer like that of ``spi_sclk`` and is
taken in the core cycle that first sees ``spi_sclk`` high. It needs little
setup and about one core period of hold, each widened by the skew of the two
pin paths, and the pin timing bounds each path to one core period (8.68 ns).
A mode 0 host that changes ``spi_mosi`` after the falling edge meets this
with room to spare. No delay is needed between the last falling edge and
``spi_cs_n`` rising, because the core has taken the last rising edge before
``spi_sclk`` falls.

A transaction starts when ``spi_cs_n`` falls: an 8-bit command, a 16-bit word
address, then 32-bit data words. The address increments after each word. A
word cut short by ``spi_cs_n`` rising is discarded.

=======  ==========  ======================================================
command  name        data phase
=======  ==========  ======================================================
0x02     write       32-bit words from the host
0x0B     read        8 dummy bits, then 32-bit words to the host
other    ignored     none until ``spi_cs_n`` rises
=======  ==========  ======================================================

``spi_miso`` is driven while ``spi_cs_n`` is low, and it is 0 outside the read
data.

Host memory map (32-bit words):

=================  ===============================================  ======
word address       contents                                         access
=================  ===============================================  ======
0x0000 - 0x0FFF    control store, instruction ``i`` at ``2i``       W, queued
                   (bits 31:0) and ``2i+1`` (bits 63:32)
0x1000 - 0x11FF    coefficient memory 0                             W, queued
0x1200 - 0x13FF    coefficient memory 1                             W, queued
0x1400 - 0x17FF    state, address ``j`` at ``0x1400+2j`` (low       W, queued
                   half) and ``0x1401+2j`` (high half)
0x1800 - 0x19FF    tap line 0                                       W, queued
0x1A00 - 0x1BFF    tap line 1                                       W, queued
0x2000 - 0x201B    registers                                        see below
=================  ===============================================  ======

The memories cannot be read by the host, and a read of a memory address
gives 0. Any other address reads 0.

Registers:

=======  ==============  ======  =====================================================
address  name            access  bits
=======  ==============  ======  =====================================================
0x2000   ``ID``          R       0x53445031
0x2001   ``CTRL``        RW      0 ``RUN``, 1 ``IRQ_OVERRUN_EN``, 2 ``IRQ_QOVF_EN``,
                                 3 ``IRQ_CLIP_EN`` (revision B), 4 ``IRQ_DONE_EN``
                                 (B1)
0x2002   ``STATUS``      R, W1C  0 ``OVERRUN``, 1 ``QOVF`` (both sticky, write 1 to
                                 clear), 2 ``RUNNING``, 3 ``HALF`` (of the last program
                                 started), 6:4 queue entries (0 to 4), 7 ``BIST``,
                                 8 ``CLIP`` (revision B, sticky, write 1 to clear),
                                 9 ``DONE`` (B1, sticky, write 1 to clear)
0x2003   ``MACS``        R       instructions retired by the last completed program
0x2004   ``CYCLES``      R       cycles of the last completed program
0x2005   ``FRAMES``      R       programs started since reset
0x2006   ``HOLDS``       R       held cycles of the last completed program
0x2007   ``CLIPS``       R       clips of the last completed program (revision B)
0x2010   ``AG0_BASE``    RW      8:0, queued write
0x2011   ``AG0_LEN``     RW      8:0, 0 means 512, queued write
0x2012   ``AG0_PTR``     RW      8:0, queued write
0x2014   ``AG1_*``               as generator 0, at 0x2014 to 0x2016
0x2018   ``AG2_*``               as generator 0, at 0x2018 to 0x201A
=======  ==============  ======  =====================================================

All registers reset to 0 except ``ID``. ``CTRL`` and ``STATUS`` writes take
effect at once. Writes to the memories and to the generator registers go
through a four-entry queue and reach their memory or register in cycles in
which no program is running and memory BIST is not active, one per cycle, in
the order written. Writes to the read-only and unused words of 0x2000 to
0x201B, and to any address outside the map, are ignored and take no queue
entry. A write that commits in the cycle of the input-ready event that starts
a program is seen by that program. A write that finds the queue full is
dropped and sets ``STATUS.QOVF``. ``irq_n`` is driven low while
``OVERRUN & IRQ_OVERRUN_EN``, ``QOVF & IRQ_QOVF_EN``, in revision B
``CLIP & IRQ_CLIP_EN``, or on B1 ``DONE & IRQ_DONE_EN`` holds. ``irq_n``
follows a flag one cycle after the flag's register, as for the other flags.

Each queued word commits on its own. A program that starts between the
commits of the two words of a control-store instruction therefore runs that
instruction with one word new and one old, and the same holds for the two
halves of a state word and for the three registers of a generator. To change
an instruction while programs run, a host sends both words in one
transaction early in a program, while ``STATUS.RUNNING`` reads 1, so that they
wait in the queue and commit together after that program. A program runs for
at least 2,059 core cycles (17.9 us) and the two-word write takes 88 SPI
clocks (8.8 us at 10 MHz), so a write started in the first 9 us of a program
lands wholly inside it. A host that cannot time its writes clears
``CTRL.RUN``, waits for ``STATUS.RUNNING`` to read 0, writes both words and
sets ``RUN`` again, and loses the frames that pass meanwhile.

Requests that meet
------------------

==================================================  ==================================================
case                                                outcome
==================================================  ==================================================
host write and program read of one coefficient      the write reaches memory only between programs: a
in one frame                                        program sees it if it was committed before the
                                                    program's first fetch, else from the next frame on
host write to the control store while a program     queued, committed after the program ends; the
runs                                                running program is never changed
write-back against reads of the same memory         reads take the port, writes wait and are forwarded
                                                    (Pipeline rules); a third write holds issue
two waiting writes to one address                   written in order; a read gets the newest, per half
                                                    in the state memory
host write with the queue full                      dropped, ``STATUS.QOVF`` set
frame start or transmitter turn while a program     ``STATUS.OVERRUN`` set, the frame is not processed
runs
generator pointer advance and a host write to       the advance happens as the program ends, the host
that pointer                                        write commits after it
memory BIST against operation                       no program starts, no queued write commits, TDM
                                                    outputs send 0 and inputs are ignored; SPI register
                                                    access continues; every memory's contents are lost
EXTEST against the core's outputs                   the pins follow the boundary register, and the
                                                    core runs on unseen with its SPI inputs idle
                                                    (``spi_cs_n`` high). Its ``tdm_fsync`` and
                                                    ``tdm_in`` read 0 while ``tdm_bclk`` runs on, so
                                                    the receiver keeps its frame timing, programs go
                                                    on with zero input, and a frame that straddles the
                                                    entry or the exit carries zeros in the slots
                                                    received under EXTEST. A sync that is already high
                                                    as EXTEST ends counts as a frame start
a flag's event and a host write of 1 to that flag   the flag stays set: the event wins, for
in one cycle                                        ``OVERRUN``, ``QOVF`` and (revision B) ``CLIP``
a clip in the last instruction of a program and     the clip is in that program's ``CLIPS``
the capture of ``CLIPS`` (revision B)
``rst_n`` alone while a program clips (revision B)  ``CLIP``, ``CLIPS`` and the running count are
                                                    cleared and the program is abandoned, so
                                                    ``CLIPS`` reads 0 until a program completes
                                                    after the reset
MBIST loaded with ``CLIP`` set (revision B)         ``CLIP`` keeps its value and ``irq_n`` follows
                                                    it; a running program ends first and its
                                                    clips count; no program runs under MBIST, so
                                                    ``CLIPS`` keeps its count
a program end and a host write of 1 to              ``DONE`` stays set: the end wins, as for the other
``STATUS.DONE`` in one cycle (B1)                   flags
a ``STATUS`` read in the cycle in which a program   the read word is formed from the registers as they
ends (B1)                                           were before that cycle, so it shows ``DONE`` as it
                                                    was; the next read shows it set
``rst_n`` alone in the middle of a program (B1)     ``DONE`` is cleared and the program is abandoned,
                                                    so ``DONE`` stays clear until a program completes
                                                    after the reset
MBIST entered with ``DONE`` set (B1)                ``DONE`` keeps its value and ``irq_n`` follows it;
                                                    a running program ends first and sets ``DONE``; no
                                                    program runs under MBIST, so ``DONE`` is not set
                                                    again until operation resumes
``start`` changed during an MBIST run               a 0 to 1 change lets the run end and starts a
                                                    whole new one after it, and ``done`` reads 0
                                                    until that one has ended (B2). Earlier parts lose a 0 to 1 change
                                                    during a run, and one in the drain at its end
                                                    starts a new run while ``done`` reads 1 (see
                                                    JTAG). On every part a change to 0 lets the run go
                                                    on to its end with ``done`` at 0
``rst_n`` falling during a program's memory writes  the write in flight happens whole or not at all,
                                                    and every other word keeps its contents (B2). On
                                                    earlier parts it can leave a wrong word, at
                                                    address 0 or at an address made of the bits of two
                                                    (see Resets)
==================================================  ==================================================

JTAG
----

The TAP follows IEEE 1149.1 with one exception. The standard asks that an
undriven TMS, TDI or TRST* act as a logic 1, but ``tms``, ``tdi`` and
``trst_n`` sit on plain ``sg13g2_IOPadIn`` pads, because the kit has no input
pad with a pull. Floating ``tms`` and ``tdi`` can take the TAP out of
Test-Logic-Reset and load EXTEST, which hands ``tdm_out``, ``spi_miso`` and
``irq_n`` to the boundary register, so the board must supply the pulls
(Satipo-DSP integration notes, I/O levels). TDI and TMS are sampled on the
rising edge of ``tck``, and ``tdo`` changes on the falling edge and is
released outside Shift-IR and Shift-DR. The instruction register is 4 bits
and captures 0001.

============  ======  ==============================  =========
instruction   code    data register                   length
============  ======  ==============================  =========
EXTEST        0000    boundary                        29
IDCODE        0001    device identification           32
SAMPLE        0010    boundary                        29
MBIST         1000    memory BIST                     13
BYPASS        1111    bypass (and every other code)   1
============  ======  ==============================  =========

IDCODE is selected after Test-Logic-Reset. Its value for each part is in the
Revisions table: the version field (1 to 4), part number 0x5A70,
manufacturer field 0, and bit 0 set.

Boundary register, bit 0 nearest ``tdo`` (shifted out first):

=====  ===================  ==========================================
bit    pin                  cell
=====  ===================  ==========================================
0      ``rst_n``            observe only
1-8    ``tdm_out[0..7]``    output
9      ``irq_n``            control, 1 enables the driver
10     ``irq_n``            bidirectional data
11     ``spi_miso``         control, 1 enables the driver
12     ``spi_miso``         bidirectional data
13     ``spi_mosi``         observe only
14     ``spi_cs_n``         observe only
15     ``spi_sclk``         observe only
16     ``test_mode``        observe only
17     ``scan_en``          observe only
18-25  ``tdm_in[0..7]``     observe only
26     ``tdm_fsync``        observe only
27     ``tdm_bclk``         observe only
28     ``clk``              observe only
=====  ===================  ==========================================

In Capture-DR the observe-only and bidirectional cells capture the pin, and the
output and control cells capture the value that drives the pad (the core's
output in operation, their own update register under EXTEST). Output, control
and bidirectional cells have update registers, loaded on the falling edge of ``tck`` in
Update-DR and reset to 0 by Test-Logic-Reset. Under EXTEST the output pins
follow the update registers: ``irq_n`` drives its data bit when its control
bit is 1 (the data bit should be 0 on an open-drain line). SAMPLE/PRELOAD
leaves the pins in operation.

MBIST data register: bit 0 ``start`` (written), bit 1 ``done`` (read),
bits 12:2 the sticky fail flags of ``u_cstore0`` to ``u_cstore3``,
``u_coef0``, ``u_coef1``, ``u_state``, ``u_tap0``, ``u_tap1``, ``u_ain`` and
``u_aout``, in that order from bit 2. Capture-DR loads
``{fail, done, start}``.

Loading MBIST halts operation (see Requests that meet), once a running
program has ended. ``tdm_bclk`` must run for MBIST to be entered and left,
because the TDM side is halted by a handshake on its own clock. A 0 to 1 change of
``start`` at Update-DR runs March C- (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0,
with solid backgrounds) on all eleven macros at once. It takes about 5,200
core cycles. ``done`` then rises and the fail flags are valid. ``done`` reads
0 while ``start`` is 0, so a stale result is never read. Writing ``start`` as
0 during a run lets the run go on to its end with ``done`` at 0, and writing
it as 1 again later starts a new run.

On B2 a 0 to 1 change of ``start`` during a run or its drain is kept: the
run goes on to its end, and a new whole run follows it, so a restart takes
up to two runs (about 10,400 core cycles). ``done`` stays 0 from every 0 to
1 change until a whole run has ended after it, and the flags read with
``done`` are that run's (B2). On earlier parts a 0 to 1 change during a
run is lost, and the run ends with ``done`` at 1 and its own flags. One that
lands in the drain after the run's last operation (about 6 core cycles)
starts a new run while ``done`` reads 1, so ``done`` then reads 1 over that
run's partial flags. A host of those parts therefore changes ``start`` only
between runs, writing it as 0 and then as 1 after ``done`` has read 1.

``start`` is cleared by any other instruction and by Test-Logic-Reset, but
not by ``rst_n``. After ``rst_n`` with MBIST still the instruction, operation
stays halted under MBIST. A ``start`` still set when ``rst_n`` ends starts no
run, so a run then needs ``start`` written as 0 and then as 1. Leaving MBIST
during a run stops it with ``done`` at 0. Leaving MBIST returns to
operation, and the host must load the memories again.

Resets
------

================  =======  ==============================================  ===========
reset             length   clears                                          released
================  =======  ==============================================  ===========
``rst_n`` low     200 ns   every core and TDM register, the host queue,    per domain,
                           the registers, the BIST state                   two edges of
                                                                           its own clock
``trst_n`` low    100 ns   the TAP, its instruction (IDCODE) and the       at once
                           boundary update registers
================  =======  ==============================================  ===========

``rst_n`` reaches each domain, the core (``clk``) and the TDM side
(``tdm_bclk``), through a reset synchronizer of its own, which releases the
domain at the second edge of its clock after ``rst_n`` rises. In reset,
``tdm_out`` sends 0, ``spi_miso`` and ``irq_n`` are released, and TDM and SPI
traffic is ignored. The TAP keeps working. The registers that drive
``tdm_out``, ``spi_miso`` and ``irq_n`` take the fall at once, without a clock
edge, so these pins are quiet within about one core period of the pin, plus
the output pad, whether or not the clocks run. On parts before B2 every
register takes the fall so.

On B2 the registers that carry an event or a handshake from one domain to
the other take the fall at once as well. These are the input-ready and
transmitter-turn toggles and the MBIST halt acknowledge of the TDM side, and
the MBIST halt request of the core. The port A clock mux of each TDM buffer
takes port A from one clock to the other on a request from the core and a
report from the TDM side. On B2 the request has no reset. In reset the
mux's select and its report of ``clk`` are low, so the request is set at the
next ``clk`` edge and stays set until the core has left reset and MBIST
selects ``clk``. Every other register, the reports of the muxes included,
enters reset at the first edge of its own domain's clock after ``rst_n``
falls. The first stage of each synchronizer keeps a reset that came while
its clock was stopped, so a domain whose clock starts late is reset at that
clock's first edge, for one cycle if ``rst_n`` has risen by then (B2).

A TDM side whose ``tdm_bclk`` is stopped across ``rst_n`` therefore keeps
its frame position and the words it was shifting until the first edge after
the clock returns, while ``tdm_out`` sends 0 and the core sees no event from
before the reset. The first frame sync counted then follows the rule below,
and no program starts before the input-ready event of frame 0 (B2).

A core whose ``clk`` is stopped across ``rst_n`` enters reset only when
``clk`` returns. The TDM side leaves reset on its own clock and meanwhile
writes every input frame whole and, from frame 2, sends output half
``k mod 2`` in frame ``k`` as the memories kept it. The late reset of the
core leaves port A on ``tdm_bclk``, so the first program after the restart
reads its input frame whole (B2). The mux can leave ``clk`` only at ``clk`` edges. If ``clk``
stops while memory BIST holds port A, the TDM side's port A accesses after
a reset are lost until ``clk`` runs again. At power-up the request is
unknown until the second ``clk`` edge, so a TDM side that runs before then
may lose its port A accesses.

The memories keep their contents through ``rst_n``. On B2 the memories take
the fall at a clock edge of their port: the access at that edge happens
whole, and no port does an access from the next edge until the reset
ends, so every word holds what the writes before the reset left in it (B2). On earlier parts the fall reaches the SRAM
pins between clock edges, and a write in flight at that moment can leave a
wrong word, at address 0 or at an address made of the bits of two. Program
writes are in flight while a program runs, and host writes while the queue
commits them. To reset one of those parts safely, the host clears
``CTRL.RUN``, which starts no further program and lets a running one go on to
its end, waits until ``STATUS`` shows ``RUNNING`` at 0 and no queue entries,
sends no further write, and then pulls ``rst_n``. After a reset that came
while a program ran, the host loads the state and tap lines again, and after
one that came while host writes were queued it loads the control store,
coefficients, state and tap lines again.

A transaction may start 100 ns after ``rst_n`` rises. The first frame sync
counted is a rise of ``tdm_fsync`` seen at the third ``tdm_bclk`` edge after
``rst_n`` rises or later, and a sync already high at that edge does not count
(B2). On earlier parts a sync that is already high at the third edge counts
as a frame start. Frame 0 is then short and no program runs for it. Every
later frame is counted one higher than from the first true sync, so the
input and output halves are swapped (``STATUS.HALF`` shows it), and if frame
0 lasted 500 ``tdm_bclk`` cycles or more, the frame after the first whole one
sends whatever output half 0 held instead of 0. A board whose sync is high for more than one
cycle avoids this on those parts by releasing ``rst_n`` while ``tdm_fsync`` is
low and at least three ``tdm_bclk`` edges before it rises again. Two edges
pass in reset, and the third covers a rise of ``rst_n`` close to an edge.

While ``trst_n`` is low ``tdo`` is released and the core runs on (MBIST, if
selected, ends). The TAP also reaches Test-Logic-Reset after five ``tck``
cycles with ``tms`` high.

Test modes
----------

With ``test_mode`` high, every core and TDM register is on one of eight scan
chains, chain ``i`` from ``tdm_in[i]`` to ``tdm_out[i]``, shifting on ``clk``
while ``scan_en`` is high. Operation is undefined in test mode. Both pins must
be low in operation and are the boundary-scan compliance pattern.
