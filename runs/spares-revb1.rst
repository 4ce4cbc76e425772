Spare cells (B0) and revision B1
================================

Revision B's routed database got 64 spare clusters (stepping B0), and the
end-of-program flag, its interrupt enable and IDCODE version 3 were then
wired from those spares in the metal layers alone (stepping B1). Both ran
once in the working tree on top of commit ``d45585e``, from the revision B
database that the release 1.1 run had written (``final.odb`` and ``.def``
byte for byte the same), with ``make eco-spares`` and ``make eco-revb1`` at
``NUM_CORES=4`` and ``ROUTE_THREADS=8``, then ``signoff run`` on each level
and the own checks of ``make signoff-revb0`` and ``make signoff-revb1``.
This is not the clean-clone release run of the four levels, which is still
to come.

Spare insertion
---------------

``eco/spares/spares.tcl`` found the grid and the channels by query::

    spares: grid of 9 x 9 squares, 207.9 x 207.9 um, 48 points kept, 33 inside a macro or halo
    spares: channel at y 554.2 to 676.6 um, x 917.8 to 1757.0 um, 5 points
    spares: channel at y 1918.8 to 2041.2 um, x 362.9 to 1991.8 um, 9 points
    spares: point of square 6,5 moves 4.1 um for scan_lockup_6_2
    spares: point of square 7,5 moves 4.1 um for u_boundary/u_cell_irq_n/capture_shift$_DFFE_PN0P_
    spares: 64 clusters (grid 48, channel 14, moved 2) for 3742 registers
    spares: 0 start cells moved
    spares: farthest spare 43.8 um from its point

The plan as first written dropped every grid point in a macro or halo. A
trial of that rule against the revision B placement left 39 registers
above ``u_aout`` 188 to 207 um from every point, so a dropped centre now
moves into its square where a register needs it (two of them). The
legalizer put the 1,408 cells into free sites with every start cell locked.
The first attempt legalized nothing: the start cells had been listed before
``remove_fillers``, and odb hands a removed filler's handle to the next new
cell, so the spares were locked with them. The list is now read after the
fillers go. ``dont_touch`` also keeps the legalizer and ``global_connect``
off a cell, so it is set last.

The first B0 build routed only the 384 tie nets, and its sign-off run
failed ``parasitics``::

    fail slow_1p08V_125C: 7 of 38505 loaded nets have no or partial parasitics
    (unrouted or open?): clk_gates_out, clk_root_out, clk_h_north_out, clk_centre_out,
    bclk_trunk_2_out and 2 more

The detailed route had taken up the clock trunks, whose wires revision B's
route had moved off the guides that the database keeps, and left seven of
them open without a routing marker. A DEF comparison showed 193 start nets
rerouted, the trunks among them. B0 now routes the 20 clock nets with a
non-default rule again from fresh guides; to mark a net for the incremental
global route, one of its pins is taken off and put back. The second build
passed ``parasitics``, and 561 nets differ from revision B's (signoff's
``nets_rerouted``).

Patch and mapping
-----------------

Revision B's ``netlist_patch.py`` on B0 first failed its own final proof
on three register inputs (``clip_flag``, ``ctrl[3]``,
``host_read_data[4]``): it names its cells ``revb_1`` upwards, and B0
already holds revision B's cells under those names. B1 runs a copy with
``revb1_*`` names and ``buf_4`` fanout buffers
(``eco/revb1/netlist_patch.patch``)::

    patch: 2 registers added, 128 removed
    patch: u_core/u_host/host_read_data[4]$_DFF_PN0_/D ORs in u_core/u_host/ctrl[4] under a decode (7.0 cells, 19 for a copy)
    patch: u_core/u_host/host_read_data[9]$_DFF_PN0_/D takes a copy of its new cone (6 cells)
    patch: u_core/u_host/irq$_DFF_PN0_/D joins u_core/u_host/_0455_ to its old net by sg13g2_nand2b_1 (2 cells, 3 for a copy)
    patch: u_tap/identification[28]$_DFFE_PN0P_/D takes a copy of its new cone (0 cells)
    patch: 11 buffers for fanout
    patch: inputs of changed and new registers: 12 proved equal to the synthesis by SAT, 0 not
    patch: 32 cells added, 15 start pins reconnected, 2 start gates left without load

The 128 "removed" registers are the spare flops, which the synthesis does
not have. The read decode of word 0x2001 exists in the start only inside
other gates, so ``CTRL`` bit 4 needs the full 16-bit address decode again,
and ten address bits already drive eight loads. The IDCODE bit takes an
existing net of the TAP.

``eco/revb1/map_spares.py`` mapped the 19 logic cells with Yosys and ABC
against the spare types alone and proved the result equal to them by SAT::

    map: 19 patch gates mapped to 34 spare-type gates: sg13g2_a21oi_1 4, sg13g2_inv_1 9,
         sg13g2_nand2_1 8, sg13g2_nor2_1 9, sg13g2_o21ai_1 4
    map: 47 spares used, farthest 308.1 um from its place

Flops took spares first, then buffers, then gates, each the nearest free
spare of its type to the mean of the cells on its nets:

========  =========================================  ==============================
cluster   spares used                                for
========  =========================================  ==============================
41        both flops, both nand2, nor2 and inv,      ``done_flag``, ``ctrl[4]``,
          a21oi, o21ai, buf_4, buf_8, the diode      the irq and read terms, two
                                                     address buffers
42, 49    both nand2, nor2 and inv, a21oi, o21ai,    the address decode, four
          buf_4, buf_8                               address buffers
50        both nand2 and nor2, one inv, o21ai,       the address decode, two
          buf_4, buf_8                               address buffers
35        nor2, inv, a21oi, buf_4, buf_8             decode, a full decode net and
                                                     one address bit
40        inv, buf_4                                 one address bit
========  =========================================  ==============================

Gates sit 6 to 308 um from where they would have been placed, 138 um on
average; the address decode went to clusters 42, 49 and 50, 200 um and more
from the host registers, once cluster 41 was full. The log lists the 32
taps on start nets: none drove more than seven loads before, except the
ten full address bits and one full decode net of the host registers,
which each give one load to their spare buffer, and none drives more than
eight after. The new flops hang on leaves with seven and four loads, and
take ``scan_en`` from nets with seven.

Wiring and routing
------------------

``eco/revb1/eco.tcl`` wired the spares and stitched the two flops::

    revb1: spare_41_flop_1 (u_core/u_host/ctrl\[4\]$_DFFE_PN0P_) on leaf clknet_leaf_14_clk_tap_ne_out_regs of branch ne, 67 um from its driver, 7 loads before
    revb1: spare_41_flop_0 (u_core/u_host/done_flag$_DFF_PN0_) on leaf revb_clock_leaf_3_net of branch ne, 125 um from its driver, 4 loads before
    revb1: spare_41_flop_1 into chain 6 between u_core/u_host/entry\[1\]\[34\]$_DFFE_PN0P_ and u_core/u_sequencer/holds_value\[10\]$_DFFE_PN0P_, 0.0 um more wire
    revb1: spare_41_flop_0 into chain 7 between u_core/u_sequencer/clip_total\[7\]$_DFFE_PN0P_ and u_core/u_spi/host_address\[15\]$_DFFE_PN0P_, 0.0 um more wire
    revb1: chains of 439 444 444 444 444 444 445 445 flops, spread 1.35%
    revb1: spare_41_antenna on u_core/u_host/revb1_map_1_net, 1 um away
    revb1: no cell added, removed, moved or resized

Cluster 41 lies on the straight path of both chain steps, so the stitch
adds no wire. One net broke the antenna ratio after the first detailed
route and took the cluster's spare diode.

B1 was routed three times. On the first B0 database its detailed route
stopped with DRT-0206 on four trunk nets (pins outside their guides),
after which B0 was fixed as above. On the fixed B0, B1 routed without the
error but with the trunks left to the detailed route, and its sign-off run
failed ``routing``: three trunk nets open (``clk_centre_out``,
``clk_root_out``, ``clk_h_north_out``), six Metal3 minimum-area markers on
them and one Metal2 spacing marker beside ``u_aout``'s port-A clock gate.
The router takes up pieces of the trunks beside new wiring and does not
join them again. B1 now routes the 20 trunk nets again whole, as B0 does,
and the third build is the one below. 86 start nets differ from B0's
(DEF comparison), the trunks among them.

The layers below Metal1 of the B1 stream are those of B0, fill included
(``make base-layers-revb1``: 21 layers the same). The same comparison of
revision B against B0 fails on six layers, where the spares went
(``make base-layers-case``).

Sign-off
--------

``signoff run`` on each level, and the own checks of ``make
signoff-revb0`` and ``make signoff-revb1``. Without ``--record`` both ended
SIGNOFF FAIL on ``record`` alone, since ``runs/signoff.csv`` had no row for
them. ``signoff run --record`` then ran on both at commit ``4de7b7e``, B1
after its metal fill was drawn again (below)::

    SIGNOFF OPEN satipo_revb0 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN satipo_revb1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

``routing`` is open on the ``top_layer`` tool rows alone. The figures below
are from the recorded runs, which gave the same layout figures as the
first ones; revision B's are those of the release 1.1 run.

=======================================  =====================  =====================  =====================
figure                                   revision B (1.1)       B0                     B1
=======================================  =====================  =====================  =====================
start                                    1.0.1                  revision B             B0
cells added, removed, resized, moved     231, 0, 0, 0           1,344, 0, 0, 0         0, 0, 0, 0
nets rerouted                            473                    561                    127
``frozen``                               5 kept                 6 kept (clock tree     6 kept (base layers)
                                                                but ``spare_*``)
equivalence, registers                   3,685 of 3,685         3,685 of 3,685         3,687 of 3,687
setup WNS slow, func / shift             +0.505 / +1.778 ns     +0.488 / +1.760 ns     +0.487 / +1.758 ns
hold WNS, slow / typical / fast          see release 1.1        +0.263 / +0.170 /      +0.260 / +0.170 /
                                                                +0.085 ns              +0.084 ns
setup WNS typical / fast, func           see release 1.1        +2.402 / +3.006 ns     +2.397 / +3.003 ns
clock skew slow / typical / fast         0.480 / 0.317 / 0.235  0.481 / 0.317 / 0.234  0.487 / 0.320 / 0.236
clock insertion, slow                    2.838 ns               2.844 ns               2.850 ns
scan chains                              439 to 444             439 to 444             439 to 445
utilization, fill left out               52.41%                 53.02%                 53.02%
spares in use                            no spares              0 of 1,408             48 of 1,408
DRC, LVS                                 0, 26 of 26            0, 26 of 26            0, 26 of 26
IR at the load / own at 1.25x            1.754 / 1.87, 2.19 mV  1.754 / 1.81, 2.19 mV  1.755 / 1.81, 2.19 mV
TDM output valid, slow                   9.448 ns               9.463 ns               9.463 ns
pending rows                             routing tool row       routing tool row       routing tool row
=======================================  =====================  =====================  =====================

Hold and setup are the same in every mode but ``shift``, whose setup is
given apart. Every own check passed on both layouts: chains and their
spread (and the spread case failing at 3.34% and 3.56%), shift simulation
through every chain of the final netlist, BSDL version 2 on B0 and version 3
on B1 (IDCODE 0x35A70001), walking-ones EXTEST, four-state, MBIST through
JTAG clean and with a faulty ``u_aout``, chip, signal layers, TM2.bR, the
clock tree in every mode and corner (192 and 190 tie-clocked registers left
out, 32 of 32 lockups), TDM output valid, IR at 1.25 times the heavier
load, the spare map, and the two spare cases.

``make views-revb1`` ran on this build at commit ``4de7b7e``, before B1's
metal fill was drawn again: 19 views
written and read back, the manifest naming that commit with no tracked
file differing, BSDL version 3 (IDCODE version field 0011), and the spare
map read back against the layout with 1,360 free spares. The clean-clone
release run has not run.

The kit's extra DRC rules
-------------------------

``make drc-revb1`` runs signoff's drc with the extra rules on
(``signoff/satipo_revb1_drc.toml``). Its first run, on the stream above,
was killed by the kernel for memory (31 GB) while it read its own report:
the maximum rule set had written a 17 GB marker file::

    Rule M1Fil.a1: 5200262 error(s)
    Rule M2Fil.a1: 7367554 error(s)
    Rule M5Fil.b: 6939535 error(s)
    Rule Slt.c.TM2: 6 error(s)
    Number of DRC errors for maximum rule set: 60542965

Every square of the release's metal fill (0.6 um at a 1.0 um pitch) breaks
MxFil.a1 (filler width at least 1.0 um) and MxFil.b (filler space at least
0.42 um) on Metal1 to Metal5; the main deck does not have these rules. B1
may change metal, so ``eco/revb1/fill_metal.py`` now takes the release's
squares out of B1's stream and fills again with 1.0 um squares at a 1.44
um pitch, 0.42 um from drawn metal as before. The fill grew from 0.94 to
1.15 mm2 on Metal1, and from 1.33 to 1.70 mm2 on Metal2. On the new stream
the layers below Metal1 are still B0's (21 of 21), signoff's ``drc`` with
the density rules passed in the recorded run, and the maximum rule set
found 6 markers::

    Rule Slt.c.TM2: 6 error(s)
    Number of DRC errors for maximum rule set: 6

and signoff reported, with the extra rules on::

    FAIL  drc          3 of 4 items passed, 2144 s
            fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1360.00, 311.69) in satipo_chip, (1765.00, 311.69) in satipo_chip, (328.94, 2048.33) in satipo_chip and 3 more
            note: not counted: 781 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The six are the supply pad straps on TopMetal2, 55 um wide (43 um for
the two ground straps that cross the ring on the east and west sides), for
example (1332.5, 281.5) to (1387.5, 341.9) um at the south VDD pad of
position 8, where the rule wants a slit in metal wider than 30 um. They
come from the release's power grid script and stand in 1.0.1, revision B
and B0 too. B1 could split them, since they are metal. The four VDD straps
of the north and south sides have no via under them below the ring and
could become two 25 um legs; the two VSS straps of the east and west sides
carry via arrays to the pad bus and to the TopMetal1 ring across their
whole height. Splitting them would move metal that the database holds, so
B1's stream gets slits instead, on the slit layer 134/24, which signoff
allows in the GDS alone (``eco/revb1/slits.py``). A first version put one
row of 3 um slits along each strap. It met Slt.c.TM2, but the recorded
run's drc with the main deck then failed::

    FAIL  drc          3 of 4 items passed, 1859 s
            fail rule/Slt.i_TM2: 6 of 'Min. topmetal2:slit density for any Metal plate bigger than 35µm x 35µm [%] is 6.00.' at (1360.00, 311.69) in satipo_chip, (1765.00, 311.69) in satipo_chip, (328.94, 2048.33) in satipo_chip and 3 more

The slits covered 3.0 to 3.7% of each strap. The script now adds rows until
each plate that has slits holds 8%: two rows of 4 um slits, 26 slits, 8.3 to
8.8%. The next recorded run passed Slt.i but failed on the grid::

    fail rule/topmetal2_slit_Offgrid: 104 of '3.1 topmetal2_slit_Offgrid: topmetal2_slit layer is Offgrid (All features are on a drawing grid of 5 nm)'

The rows had been put at a third of each strap's width, off the 5 nm grid.
They are now snapped to it, and the script stops on any slit off the grid.
On the final stream, with the slits on the grid, a run of drc and lvs
alone and the extra rules gave::

    PASS  lvs          26 of 26 items passed, 1156 s
    PASS  drc          3 of 3 items passed, 1411 s

and ``make drc-revb1``, with the extra rules on (0 markers in every deck,
781 Pad.fR markers inside the pad cells not counted)::

    PASS  drc          3 of 3 items passed, 2094 s

The layers below Metal1 are still B0's (21 of 21), and TM2.bR still holds
(own check). No full sign-off run has judged this stream yet; the
database, and so every other check's input, is the recorded run's.
