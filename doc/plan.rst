Satipo-DSP plan
===============

Satipo-DSP is a 128-channel audio mixing DSP on IHP SG13G2. A straight-line
program of 2,048 instructions runs once per 48 kHz frame from a writable
control store, one 32x32 multiply-accumulate per cycle of the 115.2 MHz core
clock. Eight TDM16 inputs and eight TDM16 outputs carry the audio, and a host
loads the program and the coefficients over SPI. Production test is scan on
eight chains, March C- memory BIST on all eleven SRAM macros, and an
IEEE 1149.1 TAP with a boundary register on every signal pad but the TAP's own.
What is seen at the pins and registers is specified in the interface document.
This plan covers how it is built.

Levels and names
----------------

The chip is implemented flat as one level, ``satipo``. A partition would add
boundary budgets, a second clock-tree level behind a corner-fed trunk and a
split IR budget, and 31,000 cells route flat in a few hours. So there is no
flat-timing script across levels: sign-off times the one level.

=================  ===========================================================
name               what
=================  ===========================================================
``satipo``         the sign-off level, configured in ``signoff/satipo.toml``
``satipo_chip``    top module: pads, boundary register, TAP, clock and reset
                   entry
``satipo_core``    everything behind the pads
``WORK_REGS``      parameter of ``satipo_core``: working registers, 8 to 24,
                   16 by default
=================  ===========================================================

Clocks and modes
----------------

=========  ===============  ============================  ==========================
clock      source port      period                        domain
=========  ===============  ============================  ==========================
``clk``    ``clk``          8.680 ns, 40.0 ns in shift    sequencer, MAC, memories'
                                                          core ports, SPI, BIST
``bclk``   ``tdm_bclk``     40.690 ns                     TDM receiver and
                                                          transmitter, port A of the
                                                          audio buffers
``tck``    ``tck``          100 ns                        TAP, boundary register,
                                                          BIST data register
=========  ===============  ============================  ==========================

The clocks are asynchronous to each other. No other clock is created.
Uncertainty is 0.26 ns for setup and 0.05 ns for hold on every clock, with 5%
OCV derates early and late.

===========  =============  ===========  ================================  ======================
mode         ``test_mode``  ``scan_en``  TAP instruction                   clocks
===========  =============  ===========  ================================  ======================
func         0              0            any but EXTEST and MBIST          clk, bclk, tck
shift        1              1            none, TAP in Test-Logic-Reset     clk at 40 ns, tck
capture      1              0            none, TAP in Test-Logic-Reset     clk, tck
bist         0              0            MBIST                             clk, bclk, tck
extest       0              0            EXTEST                            clk, bclk, tck
===========  =============  ===========  ================================  ======================

With ``test_mode`` high a static clock mux feeds the ``bclk`` domain from the
``clk`` pad, so every scanned register shifts on ``clk``. Port A of the two
audio buffers is clocked through a glitch-free mux that selects ``bclk`` in
operation and ``clk`` under MBIST and in test mode. The TAP always runs on
``tck`` and is not scanned.

Core clock budget
-----------------

The core period is 2,400 cycles of a 48 kHz frame, 8.680 ns. A register to
register path at the slow corner gets the period less 0.26 ns of uncertainty
and the 5% late derate on its cells and wires, so about 8.0 ns of logic and
wire delay. The SRAM read path binds. A 512-word macro gives read data 6.42
to 6.59 ns after its clock at the slow corner (6.74 to 6.92 ns with the
derate), the 256-word two-port macro 5.25 to 5.43 ns. That leaves about
1.2 ns for one 2:1 forwarding mux and the capture register's setup, so each
read is captured in a register beside the macro's pins. A ``DOUT`` pin may
drive only 0.064 pF at the slow corner, about 370 um of wire, so the capture
registers sit within 300 um of their pins. Address and data setup on the
macros are negative, so address generation and write-back have most of a
cycle.

Pipeline
--------

Fetch takes three cycles ahead of issue: the bank address, the bank's read data
into the fetch register beside that bank, and the bank select into the
instruction register. With issue as cycle 0:

=====  =====  ===============================================================
cycle  stage  work
=====  =====  ===============================================================
0      IS     decode, circular addresses, register read, port arbitration,
              forwarding compare
1      RD     SRAM read, 2:1 forwarding mux, capture beside the pins
2      OP     float to fixed, operand select, X and Y at the multiplier
3      M1     partial products and first compressor levels
4      M2     last compressor levels and 64-bit carry-propagate add
5      AC     72-bit accumulate and saturation select in one cycle
6      RS     rounding and saturation to 32 bits
7      CV     fixed to float where the destination is audio or a tap line
8      WB     write-back register to SRAM and working registers
=====  =====  ===============================================================

A result written back in cycle 8 is in the macro at the edge that ends cycle 8,
so an instruction issued in cycle 9 reads it. When the instruction issued in
cycle 8 reads the same single-port memory it keeps the port, and the write
waits in a two-entry write-back buffer. A read whose address matches a waiting
write takes the data through the forwarding mux, half by half for the 64-bit
state word. When a third write reaches write-back with both entries full,
issue holds one cycle. The exact rules are in the interface document, Pipeline
rules.

Frame timing budget
-------------------

A frame is 512 ``bclk`` cycles, 20.83 us, or 2,400 core cycles give or take
one as the two crystals drift. The receiver writes the last slot-15 word at
position 7 of the next frame and then raises the input-ready event, which
reaches the core through a two-stage synchronizer and one register, about 3
core cycles. So the program starts about 8 x 40.69 / 8.68 + 3 = 40.5 core
cycles after the frame edge. The transmitter reads the eight slot-0 words of
the next frame at positions 502 to 509, one a ``bclk`` edge, because the first
bit is launched at position 511. It turns halves at position 500, and that
event reaches the core after the same 3 cycles. A program therefore has
(500 - 7) x 40.69 / 8.68 = 2,311 core cycles to land its last output write,
less one cycle for the phase of the two synchronizers. The assembler limits a
program to 2,300 cycles, and the core sets ``OVERRUN`` if the turn comes while
a program is still running. A full program takes 3 + 2,048 + 8 = 2,059 cycles
plus its held cycles and final drain.

I/O budgets
-----------

Every output pad pin sees 10 pF in all, which is where the kit's pad tables
end, and every input is driven by ``sg13g2_buf_4``. The board's share is
counted at the chip's pin. The output-only TDM pads add nothing of their own,
so the board may put 10 pF on each ``tdm_out`` pin. The pads that can release
a line add their own pin capacitance, up to 0.29 pF on the bidirectional
``sg13g2_IOPadInOut16mA`` (``spi_miso``, ``irq_n``) and 0.25 pF on the
three-state ``sg13g2_IOPadTriOut16mA`` (``tdo``) at the slow corner, so the
board gets 9.7 pF on those three pins. The constraints give each output its
own board load in every mode. The 16 mA output pad takes 4.7 to 5.7 ns into
10 pF at the slow corner, and the input pad 0.2 to 1.4 ns.

``spi_miso`` and ``irq_n`` are the exception on the input side. Up to sixteen
chips share them, so the line is driven from outside by another chip's
``sg13g2_IOPadInOut16mA``, not by a ``buf_4``. The constraints give these two
pad ports an input transition equal to that pad's own output transition at
10 pF at its pin in its Liberty (pin ``pad``, arc from ``c2p``), at the corner
being timed.

==========  =============  =============
corner      rise (ns)      fall (ns)
==========  =============  =============
slow        3.760          3.548
typical     2.455          2.266
fast        1.736          1.615
==========  =============  =============

The integration notes turn the 9.7 pF into a rule for the shared lines of a
console board (Board loads and drivers).

==================  ==========  ========================================================
port                budget      path
==================  ==========  ========================================================
``tdm_out*``        16 ns out   launched on the rising ``bclk`` edge: about 3 ns of tree,
                                0.5 ns clock to output, 5.7 ns of pad, so about 9 ns of
                                the 24.7 ns that the budget leaves
``tdm_in*``         18 ns in    22.7 ns for pad, wire and setup
``tdo``             35 ns out   launched on the falling ``tck`` edge: about 7.5 ns of the
                                15 ns window
``tdi``, ``tms``    40 ns in    60 ns for pad and setup
scan in and out     16 ns       at 40 ns in shift: about 10 ns used of 24 ns
==================  ==========  ========================================================

TDM data is launched and sampled on the rising edge of ``bclk`` (full-cycle
paths), because a half-cycle path leaves 4.3 ns for the output, which the pad
alone takes at 10 pF. For a chip-to-chip cascade the output budget as written
(16 ns external delay) lets data arrive 24.7 ns after the edge while the next
chip expects it by 18 ns. Our own check therefore also holds ``tdm_out*`` to
valid within 16 ns of ``bclk`` at the pins in ``func``, beside the locked
budget.

Clock tree
----------

``clk`` enters at the south-west corner, while the MAC and most macros sit up
to 2 mm away. A root buffer beside the pad drives a buffered trunk with double
width and spacing through a corridor kept free of macros to the centre of the
core, then an H-tree to four taps, and clock-tree synthesis builds the local
trees below the taps. The insertion delay from the pad must stay within 3.5 ns
and the skew within 0.6 ns at every corner, measured over every ``clk`` sink
with the macro clock pins included. At about 0.1 ns per 200 um of buffered
Metal5 trunk, the 1.3 mm from the pad to the centre costs about 0.7 ns, the
H-tree about 0.6 ns and the local trees about 1.2 ns, so about 2.5 ns in all,
leaving 1 ns of the cap.

Floorplan
---------

The eleven macros take 1.262 mm2:

===========================================  =====  ==================  =========
macro                                        count  size (um)           mm2
===========================================  =====  ==================  =========
RM_IHPSG13_1P_512x64_c2_bm_bist              5      784.48 x 191.34     0.751
RM_IHPSG13_1P_512x32_c2_bm_bist              4      416.64 x 191.34     0.319
RM_IHPSG13_2P_256x32_c2_bm_bist              2      702.83 x 136.97     0.193
===========================================  =====  ==================  =========

The standard cells take 446,564 um2 after synthesis and the scan swap
(3,519 scan flops). They grow by about a quarter before the end: placement
repair, the clock tree, 3,268 antenna diodes at the macro pins and the ECO's
hold cells took the trial build to 559,398 um2, and its core, sized for 5%
of growth, ended at 54.7% utilization. The outline is now sized for 25%, so
52% utilization asks for (1,261,925 + 1.25 x 446,564) / 0.52 = 3.50 mm2 of
core, a square of 1,871.0 x 1,871.1 um. The south macro row (784.5 + 2 x
416.6 um of macros, two 60 um gaps and the 120 um clock corridor, 1,858.1 um)
fits inside it. The pad ring adds 180 um of pad, a 70 um bond pad, a 70 um
seal-ring offset and a 40 um core-ring margin on each side, so the die is
2,596.8 x 2,596.9 um. On the first sign-off build the placed database held
the macros and cells at 50.2% of the core. In release 1.0 the final layout
holds 1,261,925 um2 of macros and 568,907 um2 of cells (fill left out),
52.30% of the 3,500,903 um2 core.

Macros stand in two rows at the north edge and two at the south edge. No macro
is rotated (R0 and MX only), and no macro faces its pins onto another's back.
Every SRAM pin is on one long edge, so each pair of rows faces its pins into a
shared pin channel of at least 120 um, which holds the capture registers. The
backs of the inner rows face the central band, where the sequencer, the MAC
and the address generators sit. The audio buffers sit at the west and east
edges beside their TDM pads. A corridor free of macros leads from the clock
root at the south-west corner to the centre of the core.

::

  north pads: test mode, SPI
  +------------------------------------------------------------+
  | [ u_cstore0 R0 ]  [ u_cstore1 R0 ]      host, SPI          |
  |   pin channel: fetch registers, bank select                |
  | [ u_cstore2 MX ]  [ u_cstore3 MX ]                         |
  |                  sequencer and decode                      |
  | [u_ain]  TDM rx      MAC, working registers   TDM tx [u_aout] |
  |   |               address generators, BIST                 |
  |   | trunk        [ u_tap0 R0 ]  [ u_tap1 R0 ]              |
  |   |     pin channel: operand capture, forwarding muxes     |
  | clk root, TAP  [ u_state MX ] [ u_coef0 MX ] [ u_coef1 MX ] |
  +------------------------------------------------------------+
  west pads: clk, TDM in   south pads: JTAG, reset   east pads: TDM out

Pads
----

There are 56 pads, 14 a side: 32 signal pads, six core VDD, six core VSS, six
IOVDD and six IOVSS. The signal sides are fixed by the board. Within a side the
order follows the data flow. The table lists the signal pads in the order in
which they are placed, from the south on the west and east sides and from the
west on the north and south sides. The supply pads sit between them, as given
in the integration notes (Pad ring).

=====  =============================================================  ==========================
side   signal pads                                                    supply pads
=====  =============================================================  ==========================
west   ``clk`` (south-west corner), ``tdm_bclk``, ``tdm_fsync``,      VDD, VSS, IOVSS
       ``tdm_in[0]`` to ``tdm_in[7]``
east   ``tdm_out[0]`` to ``tdm_out[7]``                               VDD, VSS, 2 IOVDD, 2 IOVSS
north  ``test_mode``, ``scan_en``, ``spi_sclk``, ``spi_cs_n``,        2 VDD, 2 VSS, 2 IOVDD,
       ``spi_mosi``, ``spi_miso``, ``irq_n``                          IOVSS
south  ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``rst_n``      2 VDD, 2 VSS, 2 IOVDD,
                                                                      2 IOVSS
=====  =============================================================  ==========================

Power
-----

The core grid uses Metal5, TopMetal1 and TopMetal2, and signals stay on
Metal1 to Metal5. A core ring on TopMetal1 and TopMetal2 joins the six VDD and
six VSS pads. Metal5 stripes cross the SRAMs' Metal4 supply pins. TopMetal2
lines wider than 5 um keep 5 um apart where they run side by side for over
50 um (the kit's rule TM2.bR), in rings and straps too.

The supply pad straps are 55 um wide on TopMetal2 (43 um where a ground
strap crosses the ring on the east and west sides), and the kit's extra
rules want a slit in TopMetal2 wider than 30 um (Slt.c.TM2). Each strap
therefore gets two rows of slits on the slit layer, 4 um wide and at most
18 um long, on the 5 nm grid, 1 um inside the metal and clear of TopVia2
(``flow/slits.py``). Two rows leave no part of a strap wider than 30 um and
put 8.3 to 8.8% of slits into each strap, over the 6% that the main deck
asks of any plate wider than 35 um with slits. The Metal1 to Metal5 fill is
drawn as 1.0 um squares at a 1.44 um pitch, the smallest that the extra
filler rules allow (at least 1.0 um wide and 0.42 um apart), wherever the
free area takes one (``flow/fill_metal.py``). Every level's stream gets
both.

Static IR drop must stay within 2% per rail at 1.25 times the heavier of two
loads: the full program, or BIST on all eleven macros. Drop scales with
current, so at the load's own power the limit is 2% / 1.25 = 1.6%, which is
the sign-off limit. From the macros' typical energies, March C- on all eleven
macros moves about 68 mW of macro power against about 30 mW for the program,
so BIST is expected to be the heavier load. The workload run therefore ends
with an MBIST run, and the sign-off power window covers the heavier part as
our own measurement shows it. The level is flat, so the whole budget belongs
to it.

Antennas
--------

Each SRAM input already carries part of its antenna ratio in the macro's
own wiring, which the kit's LEF states as ANTENNAMAXAREACAR: 20 to 82 of the
200 that Ant.b allows. OpenROAD's check leaves that part out, so an input
that it counts at 195 reads 258 in the stream. The flow therefore reads the
SRAM LEFs from copies in which each input's gate area is cut by
(200 - CAR - 10) / 200 (``flow/macro_lef.py``), so that the router's check
and its repair hold the outside wire to what the macro leaves over, less a
margin of 10.

Every SRAM input and every gate that an SRAM output drives gets a diode
beside it before global routing, and the repair adds diodes where the check
asks for them. A diode protects a gate at a layer only once the metal up to
that layer joins them, and the router may join one only through Metal4. The
own antenna check measures the final stream that way, gates and wires
inside the macros included (``make antenna``, in every level's own checks).

Test
----

Every ``clk`` and ``bclk`` register is on one of eight scan chains, chain ``i``
from ``tdm_in[i]`` to ``tdm_out[i]``, with lengths within 2% of each other,
stitched in placement order after global placement. TCK registers and
synchronizer first stages stay off the chains. Lockup latches
(``sg13g2_dllrq_1``) sit at every step between the ``bclk`` branch and the
``clk`` branch and between distant branches of the core tree. Reset
synchronizers are bypassed by ``test_mode``.

Memory BIST runs March C- on all macros at once through the macros' own BIST
pins, so no BIST mux sits in any read path or in the forwarding loop. Read data
is compared in the capture registers that serve operation, with one extra
capture register on port A of ``u_aout``. Each port's BIST clock pin is tied to
its functional clock pin, because the Liberty gives read data an arc from the
functional clock only.

Cell count
----------

The customer's estimate is about 31,000 instances. ``WORK_REGS`` is the one
parameter that moves size much, and the architecture accepts 8 to 24. The
first ORFS synthesis gave 26,824 logic cells (signoff's ``logic_cells``,
buffers and ties aside) with 16 working registers, and each register adds
about 150 cells. So ``satipo_chip`` sets ``WORK_REGS`` to 24, the top of its
range, which gives 28,024 logic cells (30,034 with buffers and ties). That is
still about 3,000 short of the estimate. We neither pad the design nor cut a
function to reach it. The placed count is in the runs table.

Revision B
----------

Revision B adds the clip indication of the interface specification to the
routed database of release 1.0.1, as an ECO. The RTL, bench, model, cases
and BSDL generator change only as patches in ``eco/revb/``, which make
applies to a copy under ``build/revb/src``, so ``make`` still rebuilds 1.0.1
exactly. The sign-off level is ``satipo_revb`` (``signoff/satipo_revb.toml``),
with the same limits and settings as ``satipo`` and a ``[frozen]`` table whose
start is the final database of 1.0.1.

The round stage saturates internally, and an exact 0x7FFFFFFF looks the same
as a saturated result, so ``satipo_round`` gets a ``saturate`` output. Two
registers carry it beside the result, ``fixed_saturate`` at the end of RS and
``result_saturate`` at the end of CV, to write-back, where ``dst`` is known.
The released netlist already has the round stage's ``fits`` net, which
selects the 32 result multiplexers, so the ECO takes its inverse and copies
no detection logic into the accumulator's loop.

=====================  ==============  =======================================
registers              flops           module
=====================  ==============  =======================================
``fixed_saturate``,    2               ``satipo_mac``
``result_saturate``
``clip_count``         12              ``satipo_sequencer``, counts at write-back
``clip_total``         12              ``satipo_sequencer``, ``CLIPS``
``clip_flag``          1               ``satipo_host_regs``, ``STATUS.CLIP``
``ctrl[3]``            1               ``satipo_host_regs``, ``IRQ_CLIP_EN``
=====================  ==============  =======================================

Synthesized with the released settings, the patched RTL has 177 more cells
in the modules whose RTL changed (sequencer 111, write-back 44, host
registers 19, MAC 2, round 1; the TAP and the core are only rewired), and
28 more flops. The whole netlist grows by 200, because synthesis also
renames and remaps 23 cells of unchanged modules, which the ECO leaves
alone. The ECO adds the change's cells, a few clock leaf buffers and
lockups, and repair buffers, so its ``cells_added`` goal is 1.5 x 177 = 265.
No cell of 1.0.1 may move (``cells_moved`` at most 0).

The chains are horizontal slices of 439 or 440 flops, and the spread may be
at most 2% of the longest, 8 flops. The 28 new flops would fall into one or
two slices beside the MAC and the sequencer, so they are spread over at
least four chains with at most four on each, and stitched into each chain in
placement order. Each new flop is clocked from an ungated leaf of its
slice's quadrant with at most about eight sinks, never from the working
registers' gated branch, whose clock runs only when that word is written.
A chain step that changes branch gets a lockup. The tree is balanced again
on extracted parasitics, since the skew margin is 0.12 ns.

Spare cells (B0)
----------------

Releases 1.0.1 and revision B carry no spare cells, so a fix after masks
would need every layer again. Before revision B goes to masks its routed
database gets spare clusters, and this stepping, B0, is the mask set of
revision B. It is an ECO on the final database of ``satipo_revb``, signed
off as ``satipo_revb0`` (``signoff/satipo_revb0.toml``), and
``eco/spares/spares.tcl`` places the clusters (``make eco-spares``).

A cluster holds what a small metal-only change needs: two scan flops with
reset (``sg13g2_sdfrbpq_1``), a lockup latch (``sg13g2_dllrq_1``), two each of
``nand2_1``, ``nor2_1`` and ``inv_1``, one each of ``a21oi_1``, ``o21ai_1``,
``mux2_1``, ``xor2_1``, ``buf_4`` and ``buf_8``, and an ``antennanp`` diode,
since a metal-only change can add no diode. That is 16 cells with 37
inputs. Reset pins are tied high and every other input low, clock pins
included, so the flops and the latch hold 0 and never see a clock. The
Liberty allows eight loads on any pin, tie outputs too, so the 34 low
inputs take five ``tielo`` cells and the three reset pins one ``tiehi``: 22
cells and 333.8 um2 a cluster. Every spare, ties included, is named
``spare_NN_*`` after its cluster and has ``dont_touch``, so that no repair
stage resizes or removes it.

The clusters sit on a grid. The 1,871 um core divides into 9 x 9 squares
of 207.9 um, so no point of a square is more than 147 um from its centre,
which is within the 150 um that a metal-only change should have to reach
from any register to a spare. Of the 81 centres, 33 fall in a macro or its
halo and are dropped, which leaves 48. The two pin channels, where a macro
facing north (MX) has one facing south (R0) above it, hold the fetch and
operand-capture registers more than 260 um from the nearest remaining
centre, so each gets points along its middle at most 200 um apart: nine in
the north channel (1,629 um long) and five in the south one (839 um). The
band above the audio buffers still leaves registers 188 to 207 um from any
point, because the centres of its two eastern squares lie in the halo of
``u_aout``. Where a register is that far, the dropped centre of its square
moves to the nearest unblocked spot of the square (4 um here). That gives
64 clusters (48 grid, 14 channel, 2 moved) and 64 x 22 = 1,408 cells. The
``cells_added`` goal of ``satipo_revb0`` is that count. signoff leaves
antenna diodes out of the figure, so it reads 64 x 21 = 1,344.

The cells of a cluster start in three rows around its point, each tie
ahead of its loads, and the legalizer puts them into free sites with every
start cell locked, so no start cell moves (``cells_moved`` at most 0). The
fillers are taken out first and put back by the final stage, which puts
back the same fillers wherever no spare went. 64 x 333.8 = 21,366 um2 of
spares take the core from 52.41% to 53.02% utilization (revision B's final
database against B0's, fill left out). Only the 384 tie nets are new
wiring; their routing is short, since each tie sits among its loads.

``signoff`` counts a register or latch as a clock-tree sink by its cell,
whatever drives its clock pin, so the ``[frozen]`` table of B0 keeps the
clock tree except for ``spare_*``, and both new levels list the spare
latches under ``[[allow]]``. The spare flops stay off the scan chains, since
their inputs are constant, and the chains are revision B's. The spare map
(``spare_map.csv`` beside the final database: instance, cell, cluster, grid
point kind, centre, orientation, the tie of each input, and use) goes with
the hand-off views, and ``scripts/check_spare_map.py`` holds it to this
section: the map matches the layout, every cluster is complete, every free
spare's inputs are tied as listed with at most eight loads a tie, and a
cluster lies within 150 um of every placed register.

Revision B1 (metal-only)
------------------------

B1 adds the end-of-program flag and interrupt of the interface
specification, and IDCODE version 3, in the metal and via layers of B0
alone. The RTL, bench, model, cases and BSDL generator change as patches in
``eco/revb1/``, applied after revision B's to a copy under
``build/revb1/src``. The sign-off level is ``satipo_revb1``, whose
``[frozen]`` table keeps ``base_layers`` and whose goals allow no added and
no moved cell.

=====================  ==============  =======================================
registers              flops           module
=====================  ==============  =======================================
``done_flag``          1               ``satipo_host_regs``, ``STATUS.DONE``
``ctrl[4]``            1               ``satipo_host_regs``, ``IRQ_DONE_EN``
=====================  ==============  =======================================

``DONE`` is set by the sequencer's ``advance`` pulse, the one that loads
``MACS``, ``CYCLES`` and ``CLIPS``, so no new logic is needed in the
sequencer. The read word of ``STATUS`` and ``CTRL``, ``irq`` and the IDCODE
capture change. ``make eco-revb1`` synthesizes the patched copy with the
released settings and derives the patch as revision B's ECO does, with
revision B's ``netlist_patch.py`` run from a copy that names its cells
``revb1_*`` and buffers with ``buf_4``, since revision B's cells already
use the ``revb_*`` names. ``eco/revb1/map_spares.py`` then maps the patch's
logic onto the spare types alone with Yosys and ABC against a Liberty cut
down to those types (written under ``build/``), proves the mapped logic
equal to the patch by SAT, and gives each gate the nearest free spare of
its type, flops and buffers first. ``eco/revb1/eco.tcl`` disconnects each
chosen spare from its ties and wires it, clocks the two flops from the
nearest ungated leaf with room, stitches each into the cheapest step of a
chain whose two flops hang on its own branch, so that no lockup is needed,
and routes the changed nets again on Metal2 to Metal5. Antenna violations
take the nearest free spare diode. No cell is added, removed, moved or
resized, and the script stops if one is.

Clock leaves, reset, scan enable and most control nets were buffered to
the fanout limit of 8, so every tap is taken from a driver with at most
seven loads, and where a start net is full, a spare buffer takes the tap
and one of the net's loads. The mapping log lists each tap with its
driver's loads before and after.

The layers below Metal1 are left as B0 has them, and ``make
base-layers-revb1`` compares them with B0's stream.

Stepping B2 (metal-only)
------------------------

B2 mends three faults that 1.0.1, revision B and B1 share, in the metal and
via layers of B1, from the spares that B1 left free. IDCODE goes to version
4, so that a tester tells B2 from B1. The RTL, bench and BSDL generator
change as patches in ``eco/revb2/``, applied after revision B's and B1's to
a copy under ``build/revb2/src``. The level is ``satipo_revb2``, with B1's
``[frozen]`` items and goals.

==================================  =============================================  ===========================
fault                               change                                         module
==================================  =============================================  ===========================
a frame sync already high when the  ``fsync_last`` loses its reset, so it always   ``satipo_tdm_rx``
TDM side leaves reset counts as a   holds the sync of the edge before
frame start
a 0 to 1 change of the MBIST        the request is kept until ``READY`` takes it   ``satipo_mbist``
``start`` during a run is lost,     and starts a whole run after the one under
and one in the drain sets ``done``  way, and the drain sets ``done`` only with
over the next run's partial flags   ``start`` high for two cycles and no request
``rst_n`` reaches the SRAM pins     a second, clocked chain in each reset          ``satipo_reset_sync``,
between clock edges                 synchronizer resets the domain; the old chain  ``satipo_chip``,
                                    keeps resetting the registers behind the pins  ``satipo_core``,
                                    and those that cross between the domains at    ``satipo_spi_slave``,
                                    once; the enable of every core SRAM port is    ``satipo_host_regs``,
                                    held off by the domain's reset                 ``satipo_tdm_rx``,
                                                                                   ``satipo_tdm_tx``,
                                                                                   ``satipo_mbist``, the
                                                                                   three SRAM wrappers
==================================  =============================================  ===========================

MBIST. Only the next state of ``run_request`` and ``done`` changes. A run
that a new start interrupted would give a new next state to every register
of the run as well, which in a first trial took 72 spare gates up to 567 um
away and failed setup by 7 ns, so the run under way goes on to its end and
the kept request starts a whole run after it.

Reset. Every register that drives an SRAM pin, directly or through logic,
had its clear from ``rst_n`` through the second stage of its synchronizer,
so a fall of ``rst_n`` changed address, data and enables in the middle of a
cycle, with a write under way. On B2 each synchronizer has a second chain:
``clocked_stage1`` is cleared by ``rst_n`` like ``stage1``, but
``clocked_stage2`` has no clear, so the domain's reset tree falls only after
a clock edge, and the SRAM pins change at the time of an ordinary transfer.
A reset that comes while the clock is stopped is kept by
``clocked_stage1`` and reaches the domain at the clock's first edge. The
registers behind the pins (``spi_miso_oe``, ``irq`` and the top bit of each
TDM output lane) keep the old chain through a spare mux, so that the pins
are quiet at once, with or without clocks, as on the earlier parts.

The registers whose value crosses between ``clk`` and ``tdm_bclk`` keep the
old chain too: ``ready_toggle``, ``ready_half`` and ``halted`` of the
receiver, ``turn_toggle`` of the transmitter and ``halt_request`` of MBIST.
With the clocked chain alone, a domain whose clock is stopped across
``rst_n`` enters reset only when its clock returns, long after the other
side. A toggle left at 1 then reads as an event once as the other side
leaves reset, and again when its own late reset clears it. With
``tdm_bclk`` stopped after an odd number of frames, the core took the
second change of ``ready_toggle`` for an input-ready event and ran a
program on no input frame. Cleared at once, each of these registers holds
0 from the fall on, and the side that is reset late only samples it after
its own reset. None of them reaches an SRAM pin.

The port A clock muxes stay on the clocked chains, but the core's request
for ``tdm_bclk`` (``request0``) has no reset. Cleared by the core's late
reset, it fell for two core cycles after ``clk`` returned, while the TDM
side was already running on port A, and a ``tdm_bclk`` edge that sampled the
gap cost port A one edge, with the write or read at it. In reset ``select``
and ``active1`` are low, so ``request0`` loads 1 at the next ``clk`` edge and
never falls while the core is reset late. The hand-over stays free of
glitches when a reset comes during memory BIST. The reset clears
``enable1`` just after a ``clk`` edge, the gate passes the pulse of that
edge only, ``request0`` rises at the following edge, and the ``tdm_bclk``
gate opens at least two ``tdm_bclk`` edges after that. Each side of a mux
resets its enable and its report together, and the side on ``clk`` can open
its gate only when MBIST selects it, which needs the acknowledge from a TDM
side that has left reset. A mux whose gate on ``clk`` is open when ``clk``
stops can hand port A back only once ``clk`` runs, because that gate may
hold its output high until the next falling edge.

A clocked reset alone is not enough on ``clk``. The reset tree is slow (its
leaves are reached about 3.5 ns after the clock edge at the slow corner),
and the cleared registers then feed the same deep logic as in operation, so
the pins of ``u_state``, the tap lines, two control-store macros and
``u_aout`` port B settle up to about 2.8 ns after the next edge. Each of the
eleven core ports therefore has its enable gated by the reset net itself
(``A_MEN = (read | write) & rst_n`` in the wrappers), through a spare mux
beside the port that takes the nearest net of the reset tree. The tree's
fall reaches the mux well within the cycle, so the macro does no access
from the edge after the one at which the domain enters reset, and the
other pins may settle late. The ``tdm_bclk`` ports settle within their
40.69 ns cycle and are not gated.

The four clocked stages are spare scan flops wired as plain flops, with
scan input and enable on their ties, and stay off the chains as the
synchronizers' first stages do: in test mode the pin bypasses them. The
scan tracer and the shift simulation leave them out and count them.

``clocked_stage2`` samples a clear that can come at any time, so it can go
metastable when ``rst_n`` falls near a clock edge. It settles long before
the reset paths use up their slack to the SRAM pins, which is the margin
that matters here, so the chain has no third stage and the release keeps
its two edges.

The timer leaves preset and clear arcs out by default, so ``signoff`` does
not time a reset through the registers' clear pins. Our own check
(``scripts/check_reset_timing.tcl``, ``make revb2-reset-timing``) enables
them. It fails where an input port reaches an SRAM input with no register in
between. From each synchronizer it times hold to every SRAM input, and for
setup it passes a port whose inputs all settle within the cycle, or one
whose enable is reached in time through a logic input of the reset net
(the gate), in ``func`` at every corner. On B1 it fails on ``rst_n`` and on
six ports (``make revb2-reset-timing-case``).

Mapping. The patch script of B1 derives the logic changes from a synthesis
of the B2 copy without the reset change (``make revb2-logic-synth``), since
with it every register's reset pin would get a new net. Its copy for B2
(``eco/revb2/scripts/``) names its cells ``revb2_*``, takes a register whose
flop type changed with its reset ("``$_DFF_PN0_``" to "``$_DFF_P_``") by
its name, and turns a tie of the patch into the nearest tie of the start
that has room, since no spare gives a constant. ``eco/revb2/reset_edit.tcl``
then wires the reset change inside B1's wiring script: two spare flops
beside each synchronizer, the synchronizer's logic loads moved to the
clocked chain, the ten pin registers and the five crossing registers moved
to three spare muxes (one for the core's, one beside ``u_reset_bclk`` for
the TDM pins and one beside the TDM crossing registers), and a spare mux at
each of the eleven core SRAM enables. The
clocked stages take the nearest ungated leaf of their own clock with room.
``signoff``'s ``equiv`` then proves the final netlist against the synthesis
of all B2 sources, in which Yosys merges ``clocked_stage1`` with ``stage1``.
