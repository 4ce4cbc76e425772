Design review
=============

The plan was read against the requirements by readers who had no part in it.
Each row is a fault that they could show with a concrete case, the fix that
the plan and the interface document now carry, and the test or run that covers
it. Runs of the testbench are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - The program started on the synchronized frame sync and could read a
       slot-15 word of the input buffer before the receiver wrote it, 285 ns
       after the frame edge.
     - high
     - The ``bclk`` side owns the buffer halves. The receiver raises an
       input-ready event with its half bit after its eighth slot-15 write, and
       the program starts on it. The transmitter turns halves eight ``bclk``
       edges before the frame ends.
     - ``test=slot15``: the first instructions read slot-15 channels while
       ``clk`` and ``tdm_bclk`` drift through every phase, and the two domains
       leave reset at different times.
   * - The BIST read of ``u_aout`` port A was not timed on ``clk``, because the
       Liberty gives ``A_DOUT`` an arc from ``A_CLK`` only.
     - high
     - Each port's BIST clock pin is tied to its functional clock pin. Port A
       of both buffers is clocked through a glitch-free mux that selects
       ``clk`` under MBIST. MBIST halts the TDM side by a synchronized request
       before it switches the mux and raises ``*_BIST_EN``.
     - ``test=mbist`` enters and leaves MBIST while TDM traffic runs. The
       ``bist`` timing report at placement shows ``A_CLK`` to ``A_DOUT`` of
       ``u_aout`` on ``clk``.
   * - Three writes to ``u_tap0`` under continuous reads of it filled the
       two-entry write-back buffer and lost the third.
     - high
     - When a third write reaches write-back with both entries full, issue
       holds one cycle and the oldest waiting write takes the port. The model
       counts held cycles as the RTL does.
     - The wbstall case in ``test=mbist``, bit-exact against the model, with ``HOLDS`` and
       ``CYCLES`` equal to the model's.
   * - Pin channels of 40 um faced macro backs, so a capture register could
       land 1 mm from its ``DOUT`` pin, and the clock trunk had no way out of
       the south-west corner.
     - medium
     - Facing rows share one pin channel of at least 120 um, halos are at most
       10 um on pin sides, and a corridor free of macros leads from the clock
       root to the core centre.
     - The floorplan check in CI, and no capacitance violation on a ``DOUT``
       net at placement.
   * - BIST, not the program, is the heavier IR load (about 68 mW of macro
       power against 30 mW), so a limit at the program's power was too kind.
     - medium
     - The workload run ends with an MBIST run, and the power window covers the
       heavier part.
     - ``test=workload`` prints the windows of both parts, and
       ``scripts/check_ir.tcl`` computes both loads at 1.25 times. It has run
       only as an estimate with default activity so far.
   * - ``capture`` and ``extest`` had no port budgets, so the scan and boundary
       pads were unconstrained in those modes.
     - medium
     - In ``extest`` every boundary data pad has the TAP's budgets on ``tck``.
       In ``capture`` and ``bist`` the TDM pads are bounded by a maximum delay
       of one core period.
     - ``signoff run --early`` on the placed database in every mode.
   * - ``spi_miso`` and ``irq_n`` had output cells on three-state pads, so an
       open at one chip's pin on a shared line passed the interconnect test.
     - low
     - Both use bidirectional pads with bidirectional boundary cells and a
       control cell each.
     - ``test=jtag`` drives and captures both lines with the bench as the other
       chips, and the walking-ones EXTEST pattern generated from the BSDL
       (``make extest``) passes on the RTL and the synthesized netlist. Its run
       on the final netlist is still to come.
   * - A 1.95 mm core does not fit a 2.5 mm die once the pad ring, bond pads and
       seal-ring offset are counted.
     - low
     - The die is about 2.6 mm, derived from the placed area.
     - The derivation in the plan, Floorplan, and the utilization check
       against 52%.
   * - A program of 2,318 to 2,400 cycles that writes a slot-0 output last ends
       after the transmitter has read that word, so stale audio goes out with
       no overrun flag and ``CYCLES`` under its limit.
     - high
     - ``OVERRUN`` is also set when the transmitter turns halves while a
       program runs. The assembler rejects a program longer than 2,300
       cycles.
     - ``test=overrun`` runs a program past the turn and checks ``OVERRUN`` and
       ``irq_n``, and a frame with a fast bit clock checks that an input-ready
       event during a program is dropped.
   * - A 32-bit result forwarded to a read of the other half of a 64-bit state
       word returned the wrong half, and only under port contention.
     - high
     - Each waiting write keeps its half mask, and each half is forwarded from
       the newest matching write, else read from the SRAM.
     - The iir9 case in ``test=mbist`` and the model's own unit test of the case (word 7 holds
       {A, B}, a low-half write waits behind a read, the next read of the high
       half must see A).
   * - The TDM output budget written as a 16 ns external delay lets data arrive
       24.7 ns after ``bclk``, while the next chip of a cascade signs off data
       at 18 ns, so two passing chips need 47.4 ns of a 40.69 ns period.
     - medium
     - ``tdm_out*`` must also be valid within 16 ns of ``bclk`` at the pins in
       ``func``, held by our own check beside the locked budget.
     - ``scripts/check_tdm_out.tcl`` (``make tdm-out-valid``), which
       ``make signoff`` runs on the final layout with signoff's parasitics at
       every corner. The README gives its figure from the sign-off build.
   * - MBIST halts only the TDM side. Loaded while a program runs, it could
       raise ``*_BIST_EN`` while the program still fetches or its write-back
       buffer still holds writes, and a queued host write could commit in the
       cycle in which ``*_BIST_EN`` falls, so a macro would see an access
       beside its mode change.
     - high
     - MBIST raises ``bist_en`` only once the TDM side has acknowledged the
       halt and no program is running, which ends after the write-back buffer
       has drained. Queued host writes do not commit while MBIST is active.
       The controller waits at least two cycles after raising ``bist_en``
       before the first March C- operation, and five after the last one
       before lowering it.
     - The last step of ``test=mbist``: MBIST loaded at instruction 507 of a
       ``wbstall`` program with two coefficient writes queued and a third sent
       during March C-. At the pins, MACS, CYCLES and HOLDS show the program
       run to its end and the queue waits and drains. ``make sram-check`` runs
       the same bench with a checker bound to all 13 SRAM ports: the output
       half is bit-exact in the buffer, ``*_BIST_EN`` rises 2,106 cycles after
       the first fetch (CYCLES 2,089), the writes commit in order, and no port
       sees an access at the edge before, of or after a ``*_BIST_EN`` change.

Revision B
----------

The revision B section of the plan was read in the same way against the
requirements, this interface, the released RTL, flow scripts and run records,
and the sign-off command's rules for ECOs. The first five rows are that
reading's findings. The last four were found while the model, cases and
testbench of revision B were written. ``test=clip`` and ``test=jtag`` have run
on the revision B RTL (the patched copy, see the testbench notes) and pass.
The runs on the revision B netlist and layout named below ran in the
clean-clone release run of both levels (run record Release 1.1 run) and
pass; they had run before on one working-tree build of the ECO (run record
Revision B layout ECO).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - B1. The chains are horizontal slices of 439 or 440 flops and may
       differ by 8 flops (2% of the longest). About 14 new flops beside the
       round stage fall into one slice and give 454 against 439 (3.3%).
     - high
     - The new flops are spread over at least four chains, at most four on
       each, and a flop at a slice end moves to its neighbour where needed.
     - The own scan check on the revision B database (chain lengths and
       spread), and the shift simulation through every chain of the revision
       B netlist.
   * - B2. A goal on a figure that the run does not measure fails the goals
       check on every run. ``signoff`` measures ``cells_added`` and
       ``cells_moved``, but no chain figure and no count of the change alone.
     - high
     - Goals only on ``cells_moved`` (at most 0) and ``cells_added`` (at most
       1.5 times the change's synthesized count, with its derivation). The
       chain spread is an own check under ``make signoff``.
     - The goals items of the ``satipo_revb`` run, and the own scan check seen
       to fail on a chain moved past 2%.
   * - B3. Beside the round stage the nearest clock leaves are the working
       registers' gated branch (768 sinks). A clip counter clocked there counts
       only in cycles that write a working register, so a frame that clips
       without such a write loses its clips. Fourteen more sinks on a leaf
       built for eight delay its own sinks against a skew margin of 0.12 ns.
     - high
     - New flops take ungated leaves of their slice's quadrant, at most about
       eight sinks a leaf, with a new leaf buffer where needed. A chain step
       that changes branch gets a lockup, and the tree is balanced again on
       extracted parasitics.
     - The own clock-tree check on the revision B layout. ``test=clip``, whose
       programs write no working register and clip nine times in a loud frame,
       once in a sweep frame. On the RTL it passes; a gated counter shows only
       when it runs on the ECO netlist.
   * - B4. ``satipo_round`` saturates inside and outputs the 32-bit word only.
       At shift 0 an accumulator of 0x7FFFFFFF x 2^31 + 2^30 - 1 and one LSB
       more give the same word and the same float (0x3F7FFFFF), so a flag taken
       from the word marks the exact one as a clip. ``dst`` is known only at
       write-back, two cycles after the round stage.
     - medium
     - ``satipo_round`` gets a saturate output, carried in two registers to
       write-back. The ECO uses the synthesized saturate net and copies the
       detection only if the netlist has none.
     - ``test=clip``: output channels 8 and 9, and 10 and 11 at 0x80000000,
       send the same word and only 9 and 11 count, CLIPS 9. A copy of the
       revision B RTL with the flag taken from the word fails it with CLIPS
       13. The model's unit test of the largest exact and smallest saturated
       sums at every shift.
   * - B5. With ``make signoff`` unchanged no clean run judges revision B. The
       BSDL generator and the BSDL carry IDCODE 0x15A70001, so the BSDL check
       fails on the revision B netlist and the views hand off version 1. The
       open rows keyed ``satipo:`` do not cover ``satipo_revb``.
     - medium
     - ``make signoff`` judges 1.0.1, then applies the ECO and judges
       ``satipo_revb``. The BSDL generator is part of the revision B patches,
       and ``satipo_revb`` has its own open rows.
     - The clean-clone run of ``make signoff`` with both verdicts, the BSDL and
       walking-ones checks on the revision B netlist, and ``test=jtag`` on the
       revision B RTL, which reads IDCODE 0x25A70001.
   * - The plan's "MBIST stops programs, so no clip is counted in it" can be
       built as a count that stops when MBIST is loaded. Loaded about 550
       instructions into a program that still clips at instructions 1200 and
       2047, MBIST waits for the program's end as in 1.0.1, and those two
       clips would be lost.
     - medium
     - The interface says that a running program ends first and its clips
       count. No clip is counted under MBIST because no program starts.
     - ``test=clip`` loads MBIST 544 instructions into a loud program with
       ``CTRL.RUN`` left set: CLIPS 9 after March C-, CLIP kept.
   * - A clip in the last instruction reaches write-back in the program's last
       cycle, the cycle in which ``CLIPS`` is taken. A capture of the count
       before that cycle's clip loses it.
     - medium
     - ``CLIPS`` holds every clip of its program, the last cycle's included
       (interface, Control store and sequencer).
     - ``test=clip``: instruction 2047 of the loud frames clips in cycle 2059
       of 2060. A copy of the revision B RTL that captures the count before
       the increment fails it with CLIPS 8.
   * - ``signoff`` runs the bench from the project's root, where the released
       bench reads ``tests/cases``, and the design description of the patched
       copy was written from the released one. The revision B bench would then
       judge the revision B RTL against the release's cases, which carry no
       clip counts, and never run ``test=clip``.
     - medium
     - The bench reads the cases beside its own ``tb`` folder, and the copy's
       design description is written from the copy's own, which names
       ``test=clip``.
     - ``test=clip`` reads ``tests/cases/clip``, which only the copy holds.
   * - A host that reads ``CLIPS`` at the end of a 10 MHz burst from ``MACS``,
       started at frame position 40, takes it about 17.7 us after the frame
       edge, 0.5 us before the next program of 2,104 cycles from the edge
       ends, and then reads that program's count. ``MACS``, ``CYCLES`` and
       ``HOLDS`` hide this, because every program gives the same figures.
     - low
     - The bench reads ``CLIPS`` alone first. ``CLIPS`` holds the last
       completed program, so a host must read it before the next program ends.
     - Every case run reads ``CLIPS`` at frame position 40 and compares it with
       the model's count of the case's last program.

Spare cells and revision B1
---------------------------

The plan's sections on spare cells and revision B1 were read in the same way
against the requirements, the released design and the sign-off command's
documentation. The first four rows are that reading's findings. The others
were found while the spare insertion, the patch mapping and the bench were
built. The runs named here ran on one working-tree build of B0 and B1
(run record Spare cells and revision B1); the clean-clone release 1.2 run
(run record Release 1.2 run) rebuilt that build byte for byte and ended as
it did.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - About 48 clusters add 96 ``sdfrbpq_1`` and 48 ``dllrq_1``. ``signoff``
       builds the clock tree from every instance whose cell has a clock pin,
       whatever drives it, so ``frozen`` ``clock_tree`` of B0 reports them as
       added sinks, ``structure`` fails on latches that no ``[[allow]]``
       names, and our clock-tree check requires every register off ``tck``
       to be a ``clk`` sink in ``shift`` and ``capture``.
     - high
     - Every spare is named ``spare_*``. B0's ``[frozen]`` table keeps the
       clock tree except ``spare_*``, with the reason, both levels allow the
       spare latches, and our clock-tree check leaves out, and counts, every
       register whose clock pin a tie cell drives. It fails on a spare
       register on a clock net that the spare map lists as free.
     - ``frozen`` and ``structure`` of ``satipo_revb0`` and
       ``satipo_revb1``; ``make clock-tree`` on both layouts (192 and 190
       tie-clocked registers); ``make clock-tree-spare-case``, in which one
       spare flop hangs on a leaf of ``clk`` and the check fails naming it.
   * - The north channel (y 1,556 to 1,678 um in the core) and the south one
       (191 to 314 um) hold the fetch and operand-capture registers. With
       grid points dropped in the channels, a fetch register at (400, 1,617)
       is at least 262 um from a cluster and a capture register at
       (1,000, 253) at least 263 um.
     - medium
     - Each pin channel gets clusters along its middle at most 200 um apart
       (nine north, five south).
     - ``make spare-map`` on B0: every register within 150 um of a cluster
       centre; ``make spare-map-case`` takes out the north channel cluster
       that alone reaches most registers, and the check fails on the
       coverage alone (23 registers, up to 214 um).
   * - Clock leaves, ``rst_n``, ``scan_en`` and the control nets were
       buffered to the fanout limit of 8. A ``DONE`` register on a leaf that
       already drives 8 sinks makes 9, and B1 can add no buffer.
     - medium
     - Every tap is taken from a driver with at most seven loads, or through
       a spare buffer that also takes one load of the full net, and each
       cluster gains a ``buf_8``.
     - ``electrical`` of ``satipo_revb1``; the mapping log lists each tap
       with its driver's loads (32 taps; ten full address bits and one
       full decode net through spare buffers).
   * - Reading ``MACS`` and ``CYCLES`` (96 SPI clocks), ``CLIPS`` (64) and
       clearing ``DONE`` (56) take 21.6 us at 10 MHz against 20.83 us
       between program ends. A clear that lands after the next program end
       loses that end.
     - medium
     - ``DONE`` means that at least one program ended since the last clear.
       The host clears it, waits for ``irq_n`` and reads the three counters
       as one set within the next 20.8 us, serving chips now and then.
     - ``test=slot15``: the host sequence against the model's end cycles,
       and a clear stepped one cycle at a time across a program end (the
       end wins).
   * - The plan drops grid points inside macros and halos. The centres of the
       two eastern squares above the audio buffers lie in the halo of
       ``u_aout``, which leaves 39 registers (host queue entries, boundary
       cells of ``irq_n``) 188 to 207 um from every cluster.
     - medium
     - A dropped centre whose square holds a register beyond 150 um moves
       to the nearest unblocked spot of that square (two points, 4 um each).
     - ``eco/spares/spares.tcl`` stops when a register is left beyond
       150 um; ``make spare-map`` on B0 (farthest 148.5 um).
   * - The spare insertion's detailed route took up the clock trunks, whose
       wires revision B's route had moved off the guides that the database
       keeps, and left seven trunk nets open (signoff ``parasitics``: 7 nets
       with partial parasitics), with no routing marker. On that database
       B1's detailed route stopped with DRT-0206 on four of them.
     - high
     - B0 routes the 20 clock nets with a non-default rule again with fresh
       guides.
     - ``parasitics`` of ``satipo_revb0`` and ``satipo_revb1``; B1's
       detailed route on the new B0 finished without the error.
   * - Revision B's patch script numbers its cells ``revb_1`` upwards. On
       B0, which holds revision B's cells under those names, three register
       inputs failed the script's own final proof.
     - medium
     - B1 runs a copy of the script whose cells are named ``revb1_*``
       (``eco/revb1/netlist_patch.patch``), with ``buf_4`` for its fanout
       buffers, the smallest spare buffer.
     - the patch script's proof: 12 inputs proved equal to the synthesis.
   * - The specification first said that a torn set of counters shows as
       ``DONE`` set again on a read after them. A host that cleared
       ``DONE`` before waiting still sees it set from that same end, and
       one that clears after the interrupt always reads after the next end.
     - low
     - The specification says instead that the reads must start within
       about 4 us of ``irq_n`` falling, and that ``DONE`` cannot show
       afterwards whether they did.
     - none: a timing rule for the host.
   * - The release's metal fill, squares of 0.6 um at a 1.0 um pitch,
       passes the kit's main deck, but every square breaks the extra rules
       MxFil.a1 (filler width at least 1.0 um) and MxFil.b (filler space at
       least 0.42 um): 60.5 million markers on the first B1 stream, whose
       17 GB report stopped the run for want of memory.
     - high
     - The Metal1 to Metal5 fill is 1.0 um squares at a 1.44 um pitch
       (``flow/fill_metal.py``) on every level's stream.
     - ``make drc``, ``drc-revb``, ``drc-revb0``, ``drc-revb1`` and
       ``drc-revb2``; ``drc`` of each level with the density rules; ``make
       base-layers-revb1``.
   * - The supply pad straps of the power grid are 55 um wide on TopMetal2
       (43 um for the two ground straps that cross the ring on the east and
       west sides), and the kit's extra rules want a slit in TopMetal2 wider
       than 30 um (Slt.c.TM2): 6 markers on the B1 stream once its fill met
       the filler rules.
     - medium
     - Every level's stream gets two rows of slits (134/24) along each of
       the six straps, 4 um wide, at most 18 um long, 1 um inside the metal
       and clear of TopVia2 (``flow/slits.py``), which stops when a strap
       is still wider than 30 um after them or its plate has less than 8%
       of slits. One row of 3 um slits meets Slt.c.TM2 but breaks the main
       deck's Slt.i (6% of slits in any plate wider than 35 um that has
       slits) at 3.0 to 3.7%.
     - ``make drc``, ``drc-revb``, ``drc-revb0``, ``drc-revb1`` and
       ``drc-revb2``; ``drc`` and ``lvs`` of each level.

Stepping B2
-----------

Three faults of the RTL that release 1.0.1, revision B and B1 share, each
with the case that shows it, and the change of the plan's section Stepping
B2 (metal-only) that mends it. The last rows were found while B2 was built.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - ``tdm_fsync`` high for 8 cycles a frame, ``rst_n`` low for 200 to
       400 ns mid-frame and released while the sync is high, or rising at
       the first or second edge after the release: the receiver takes the
       third edge as frame position 0, frame 1 starts early at the next
       true sync, and output frame 2 sends the last program's output half 0
       on all 128 channels. With a sync 24 to 80 cycles wide the count is
       off by one for good, so every frame sends the other half.
     - high
     - ``fsync_last`` has no reset, so a sync already high when reset ends
       is not a rising edge; the first sync counted is a rise seen at the
       third edge or later.
     - ``test=resets``
   * - MBIST ``start`` written 0 and then 1 50 to 4,800 core cycles into a
       run: ``done`` reads 1 when the first run ends, with its flags, and no
       second run happens. A change that lands in the run's drain starts a
       second run with ``done`` still 1, and every capture during it reads
       the flags gathered so far, so a faulty macro reads as passing.
     - high
     - The request is kept until ``READY`` takes it and starts a whole run
       after the one under way, and the drain sets ``done`` only with
       ``start`` high for two cycles and no request; the crossing entry of
       the fail flags states the invariant.
     - ``test=mbist``
   * - A program writes a memory in most cycles, and ``rst_n`` falls at any
       phase of ``clk``: the synchronizer's second stage clears at once, and
       the registers behind each macro's address, data and enables change
       between clock edges under an enable that is still high, so a macro
       can write a wrong or mixed word with nothing to show it. The same
       holds for port A of ``u_ain`` on ``tdm_bclk``.
     - high
     - Each synchronizer gets a clocked chain whose last stage has no
       clear, so the domain enters reset on a clock edge, and every core
       SRAM port's enable is gated by the reset; the registers behind the
       pins keep the old chain, so the pins are still quiet at once without
       clocks.
     - ``make revb2-sram-check`` (the SRAM checker flags any macro input
       that changes between its clock's edges under an enable);
       ``make revb2-reset-timing`` and its case on B1
   * - The first form of the reset change took the old second stage's clear
       away. The core then kept its power-up state until the first clock
       edge, and the BSDL check, whose SAMPLE holds ``rst_n`` low with the
       clocks stopped, read ``spi_miso``, ``irq_n`` and ``tdm_out`` as
       unknown: a board whose clock starts late would see the shared host
       lines driven.
     - medium
     - The registers behind the pins (``spi_miso_oe``, ``irq``, each TDM
       lane's top bit) keep the old chain through a spare mux.
     - ``make revb2-bsdl``
   * - With the clocked chain alone, the reset tree's leaves are reached
       about 3.5 ns after the edge at the slow corner, and the cleared
       registers feed the same deep logic as in operation: the pins of
       six core ports (``u_state`` worst, its ``A_MEN`` 2.75 ns late)
       settle after the next edge, where a write can still be under way.
     - medium
     - The enable of each of the eleven core ports is gated by the reset
       net through a spare mux beside the port, so no access happens from
       the edge after the reset's; the ``tdm_bclk`` ports settle within
       their cycle.
     - ``make revb2-reset-timing`` (the enables reached through their
       gates within the cycle); its case on B1 fails on the six ports
   * - The first form of the MBIST change ended a run early into its drain
       when a new start came. That gives a new next state to every register
       of the run (address, element, phase, wait count): 58 patch cells,
       mapped onto 72 spare gates up to 567 um from their places, and the
       address counter failed setup by 7.09 ns at the slow corner (estimated
       wiring, trial layout).
     - medium
     - The run under way goes on to its end, and the kept request starts a
       whole run after it, so only ``run_request`` and ``done`` change; a
       restart takes up to two runs.
     - ``test=mbist``; ``slack`` of ``satipo_revb2``
   * - The scan tracer stopped on B2 (``scan: 4 scan flops on no chain, such
       as spare_36_flop_1``): the clocked reset stages are spare scan flops
       with a clock but no chain.
     - low
     - They stay off the chains, as the synchronizers' first stages do, and
       the tracer and the shift simulation leave out a scan flop whose scan
       input and enable are tied, and count it.
     - ``make signoff-revb2`` (scan chains, spread and shift simulation);
       B1's chain table traced again with the new tracer is unchanged
   * - The timer leaves preset and clear arcs out by default, so no sign-off
       timing covers a reset that reaches the SRAM pins through the clear
       pins of their registers, on any release.
     - medium
     - Our reset timing check enables them, fails where an input port
       reaches an SRAM input without a register, and times each
       synchronizer's paths to the SRAM inputs in ``func``.
     - ``make revb2-reset-timing``; ``make revb2-reset-timing-case``
   * - With ``tdm_bclk`` stopped across ``rst_n``, the clocked chain reset
       the TDM side only when the clock came back, long after the core. A
       ``ready_toggle`` left at 1 after an odd number of frames changed
       again with that late reset, and the core took it for an input-ready
       event: ``STATUS`` read 0x104 and ``FRAMES`` 1 with no frame received,
       and ``DONE`` and ``irq_n`` followed. ``turn_toggle`` (a false turn)
       and ``halted`` crossed the same way, as would ``halt_request`` with
       ``clk`` stopped.
     - high
     - The five registers that cross between ``clk`` and ``tdm_bclk``
       (``ready_toggle``, ``ready_half``, ``halted``, ``turn_toggle``,
       ``halt_request``) keep the old chain and take the fall at once.
       ``halt_request`` joins the mux of the core's pin registers, and the
       four TDM registers get a spare mux of their own.
     - ``test=bclk_stopped``
   * - With ``clk`` stopped across ``rst_n``, the clocked chain reset the
       core only when ``clk`` came back, while the TDM side already ran on
       port A. ``request0`` of both port A clock muxes then fell for two
       core cycles, and a ``tdm_bclk`` edge that sampled it (about four
       phases in ten) dropped one port A edge. A transmitter read at that
       edge sent a wrong word, or a receiver write was lost and the first
       program after the restart read a stale input word.
     - medium
     - ``request0`` has no reset. In reset ``select`` and ``active1`` are
       low, so it loads 1 at the next ``clk`` edge and stays high through
       the late reset. The enables and reports of both sides keep the
       clocked reset.
     - ``test=clk_stopped``; ``make revb2-clock-mux``

Antennas
--------

A fault that every level's layout had, found on the streams with a stricter
copy of the kit's antenna deck, and its fix.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - The net of ``A_BIST_ADDR[1]`` and ``B_BIST_ADDR[1]`` of ``u_ain``
       reads 258 on Metal3 against 200 in the stream, with the macro's own
       wire and gates, on all five levels. Its two diodes join it only
       through Metal4, where a long Metal3 run along the macro's edge joins
       both pins, and OpenROAD counts 195, without the 61 that the LEF
       states as the macro's own ratio (ANTENNAMAXAREACAR). The kit's
       deck passes it, since it takes the diodes at any layer.
     - high
     - The flow reads SRAM LEFs whose input gate areas are cut by the
       macro's own ratio and a margin of 10 (``flow/macro_lef.py``), so
       that the router's check and repair hold the outside wire to what
       is left. Every level is laid out again.
     - ``make antenna`` in each level's own checks; ``make antenna-case``
       in CI.

