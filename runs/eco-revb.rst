Revision B layout ECO
=====================

Revision B adds the clip flag, the clip count, its interrupt enable and
IDCODE version 2 to the routed final database of release 1.0.1, without
moving or removing a start cell. ``make eco-revb`` runs it in four steps:

* ``eco/revb/netlist_patch.py`` compares the flat netlist of the start with
  the synthesis of the patched RTL and writes the patch as a table.
* ``eco/revb/eco.tcl`` applies it, places the new cells, stitches the new
  flops into the scan chains and clocks them, and routes the touched nets
  incrementally.
* The release's ECO stage (``flow/eco.tcl``, pass ``revb``) runs on the
  extraction of that database: tree balance, repair in every mode at both
  corners, incremental route.
* The release's finish stage and GDS recipe write ``final.odb``, ``.def``,
  ``.v`` and ``.gds`` into ``$(REVB_DIR)/flow``.

The start was the rebuilt 1.0.1 database. Its ``final.odb``, ``final.def``,
``final.v`` and ``scan_chains.txt`` are byte for byte those of releases 1.0
and 1.0.1 (``cmp``), so the trial runs on 1.0 stand for 1.0.1 as well.

The figures under Sign-off below come from one build in the working tree,
not from a clean clone: ``make eco-revb revb-timing`` at commit ``5cde387``
on that start (24 minutes), then ``signoff run signoff/satipo_revb.toml
--record`` and the own checks of ``make signoff-revb`` on its result. The
clean-clone release run of ``make signoff``, which now judges both levels,
is ``runs/release-1.1.rst``; its layout is not this one. The patch script
of ``5cde387`` iterated Python sets, so the patch followed Python's string
hashing and changed from run to run (186 or 187 cells, and other start
nets behind the fanout buffers); commit ``8e63557`` sorts them, and the
release run was made with it. The steps below are the same in both.

Netlist change
--------------

Both netlists are linked flat by OpenROAD, so the names are the layout's.
Registers are matched by name. Six numbered registers of ``u_agen``
(``_2522_`` to ``_2527_``) changed their numbers in the new synthesis and
are matched by their output nets (``generator_pointer``). Every net of both
netlists gets a signature from 5,120 vectors, four random blocks of
different densities and a block of directed vectors. The directed vectors
come from Yosys: for each register input whose function changed, one input
on which old and new differ, and each one-bit neighbour of it. Random
vectors alone never hit the full host address decode of word 0x2007, and
the first version missed all twelve changed read bits. A net of the
synthesis is taken from the start where a start net has the same
signature and the same support.

The synthesis has 28 new registers and no removed one. Fifteen inputs of
start registers changed function. The patch for each is the cheapest of
three kinds:

=================================  ===================================================
input                              patch
=================================  ===================================================
``host_read_data[0..7, 9..11]``    an ``a21o`` for each bit ORs ``clips[i]`` in under
                                   the decode of word 0x2007, which all bits share
``host_read_data[3]``              a second ``a21o`` for ``ctrl[3]`` under the decode
                                   of word 0x2001
``host_read_data[8]``              copy of the new cone (27 cells) for ``clips[8]``
                                   and ``STATUS.CLIP``
``irq``                            a ``nand2b`` joins the new term to the old net
``identification[28]``, ``[29]``   copy of the new cone, 3 cells each (IDCODE
                                   0x25A70001)
=================================  ===================================================

A decode is an AND of host address register outputs, built from NOR and
AND gates. Its literals are the inputs whose flip, on a directed vector
that reads the new register, turns the new function to 0 after every
input that the case does not need has been set to 0. The eleven read bits
that join this way take an ``a21o`` each (two for bit 3) and the shared
decodes, where copies of their new cones would take 210 cells.

The saturate flag already exists in the routed netlist: net
``u_core/u_mac/u_round/_138_`` is its complement, so ``fixed_saturate``
takes it through one inverter and no detection is copied. The new
registers' cones are copied down to start nets (99 cells in
``u_sequencer`` for the two 12-bit counts). A start net that would pass
eight loads gets buffers for its new loads, and where it was full already
its nearest start loads go behind them too (18 buffers, 9 start pins
moved). The ``irq`` gate keeps the start's net in front of that input, hold
cells included.

The patch is then checked input by input: Yosys proves each input of the
changed and new registers in the patched start equal to the synthesis
(``86 proved equal to the synthesis by SAT, 0 not``). The check was seen to
fail once: with the ``irq`` gate swapped for a ``nor2b`` the run stopped on
``MISMATCH u_core/u_host/irq$_DFF_PN0_/D``. That bad case is not kept in
``tests/cases``. Three start gates lose every load: the old driver of
``host_read_data[8]`` and the two hold cells that stood in front of
``identification[28]`` and ``[29]``. They stay in place, so ``[frozen]``
placement needs no entry for them.

Placement, scan and clock
-------------------------

Each new cell starts at the mean of the start cells that it joins and is
legalized with every start cell locked (largest move 88 um). No start
cell moved.

The new flops sit in the north-east quadrant around the sequencer, where
only the four north chains have steps, and at most four may join a chain.
Each flop is offered every chain step without a lockup, at the cost of the
wire it adds plus 50 um for each lockup it needs. The cheapest offers give
each flop a chain, and each chain takes its new flops as one run in the
step where the run costs least. The runs of chains 1 to 4 go in between
working registers, which hang on the clock-gate branch, so each starts and
ends with a lockup (eight in all, gate on the launching flop's clock
net). The chains are 439 and 444 flops, a spread of 1.13%.

The new flops are clocked from ungated leaves of the north-east tap: three
on an existing leaf with room (at most eight inputs, lockup gates
counted) and the rest on four new ``sg13g2_buf_8`` leaves. A new leaf hangs
on a net that already feeds leaves, so that its flops arrive with their
neighbours (on run 4's edit, 2.52 to 2.68 ns at the slow corner against
2.39 to 2.97 ns for the start's sinks). The first version hung them on any net
above the leaves, and seven flops arrived 0.05 ns ahead of every start
sink.

Sign-off
--------

``signoff run signoff/satipo_revb.toml --record`` on the ECO database::

    SIGNOFF OPEN satipo_revb (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record

The open item is the ``top_layer`` item of ``routing``, the same fault of
the check as on ``satipo`` (the 32 signal ports on the TopMetal2 bond pads),
listed as ``satipo_revb:routing:top_layer``. ``frozen`` passed with 0
changes to ports, pins, pin order, outline and placement, ``equiv`` proved
all 3,685 registers' next states, the clocks and resets, and the macro
inputs equal to the resynthesized patched RTL, and ``goals`` passed on
``cells_moved`` (0, at most 0) and ``cells_added`` (229, at most 265). The
first run of the level also failed ``structure`` on the eight new lockups,
which were not yet named under ``[[allow]]``; they now are.

==========================================  ======================  ======================
figure                                      1.0.1 (release run)     revision B
==========================================  ======================  ======================
cells added / removed / resized / moved                             229 / 0 / 0 / 0
nets rerouted                                                       468
registers (synthesis)                       3,653                   3,681
placed cells                                40,891                  41,121
utilization                                 52.30%                  52.41%
setup WNS, slow: func, capture, bist,       +0.516 ns               +0.506 ns
extest
setup WNS, slow: shift                      +2.035 ns               +1.932 ns
setup WNS, typical: every mode but shift    +2.494 ns               +2.401 ns
setup WNS, fast: every mode but shift       +3.063 ns               +3.004 ns
hold WNS, slow: func, bist, extest /        +0.324 / +0.289 ns      +0.257 / +0.257 ns
shift, capture
hold WNS, typical: func, extest / others    +0.180 / +0.145 ns      +0.172 / +0.172 ns
hold WNS, fast: func, extest / others       +0.099 / +0.053 ns      +0.080 / +0.080 ns
clock-pin slew, typical                     101.5 ps                76.5 ps
signoff clock_skew_ns (``tck``)             1.045 ns                1.096 ns
own skew, slow / typical / fast             0.480 / 0.310 / 0.216   0.487 / 0.322 / 0.238
                                            ns                      ns
own insertion, slow                         2.814 ns                2.845 ns
chains                                      439, 440 x 7            439, 444 x 7 (1.13%)
lockups on steps between branches           24 of 24                32 of 32
TDM output valid, slow, worst               9.435 ns                9.448 ns
IR, own at 1.25x, VDD / VSS                 1.86 / 2.19 mV          1.87 / 2.19 mV
DRC / LVS                                   0 / 26 of 26            0 / 26 of 26
IR, signoff at the load                     1.748 mV                1.754 mV
power, BIST window                          78.13 mW                78.41 mW
pending rows                                routing (tool)          routing (tool)
==========================================  ======================  ======================

The worst setup path is the release's, from the sequencer's
``instruction[58]`` to the state memory's ``A_MEN``, 10 ps later. The worst
hold path moved to ``u_writeback/entry1_data[18]`` into ``u_aout``'s
``B_DIN[18]``. The shift setup figure is the ``tdm_fsync`` input budget,
which the new leaf buffers on the north-east tap moved by 0.1 ns.

The own checks of ``make signoff-revb`` ran on the same ECO database with
signoff's parasitics and power, and all passed: the chains traced in the
database (eight chains of 439 to 444 flops, 1.13%; the spread check failed
as it must with five flops moved, at 3.34%), the shift simulation through
every chain, the revision B BSDL (IDCODE 0x25A70001, 1,894 bits against the
netlist), walking-ones EXTEST, the four-state check, MBIST through JTAG
clean and with a faulty ``u_aout``, and chip, signal layers, TM2.bR, the
clock tree in every mode and corner, TDM output valid and IR. The new
flops' clocks come from ungated leaves of the north-east tap, and the
clock-tree check finds a lockup on each of the 32 steps between branches.

``make views-revb`` then wrote and read back all 19 views of the same
build at commit ``3a663c4`` (6 minutes): the physical and LVS netlists with
169,709 instances as in the ECO database, the walking-ones pattern from the
BSDL with IDCODE version 2 through EXTEST, and the shift simulation.

Own extraction
--------------

Run 5 of the script, with our own extraction by ``flow/extract.tcl`` and
``make revb-timing`` (every mode, slow corner at 1.12 and fast at 0.88
times the capacitance, as the ECO stage times them), gave the same slack
as signoff to within a few ps (setup +0.506 ns, hold +0.080 ns on the
working-tree build).

Against the start DEF, 230 cells besides fillers were added (counted
again on 26 December from both DEFs before the build was redone; the first
version of this record said 231 and put the difference on the lockups' tie
cells, which was wrong). signoff counts 229: it leaves out the one antenna
diode. None was removed, resized or moved. The ECO stage put its
three skew buffers ahead of the north half of the H-tree, of a release skew
buffer and of the port A gate of ``u_aout`` and needed no hold cell. The
edit's detailed route and the ECO stage's both ended with no marker and no
antenna violation.

Run times on this machine, 4 threads and 8 for detailed routing: synthesis
0.5 min, flat link and patch 0.3, edit and incremental route 7, extraction
1, ECO stage 5.5, finish 0.2, GDS 11, timing 1.

Not met or not checked
----------------------

* The clean-clone release run of ``make signoff`` with both levels, and
  ``make views`` with ``make views-revb`` from it, have not been made; the
  figures above are from the working-tree build.
* The finish stage fills the whole core again, so about 280 filler cells
  were replaced. ``frozen`` placement passed with them replaced, and the
  kit deck found nothing in the new fill.
* The runs into chains 1 to 3 cross from the north-east group to the
  working registers and add 0.2 to 0.73 mm of scan wire a chain.
* ``host_read_data[8]`` takes a 27-cell copy, since no decode for both
  ``STATUS.CLIP`` and ``CLIPS[8]`` was found, and the three dead start gates
  stay in the layout.
* The ECO stage's setup repair runs only in the release's first pass, so
  this pass repaired hold, slew, load and fanout only. Ten of its fanout
  buffers split once more nets that each release pass split too.
* The netlist-matching step depends on the register names of the
  synthesis; a change of Yosys's naming beyond numbered registers would need
  attention. Its bad case (a swapped ``irq`` gate) was made by hand and is
  not kept.
