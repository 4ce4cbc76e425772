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
