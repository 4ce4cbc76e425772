Release 1.1 run (revision B)
============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, then ``make views`` and
``make views-revb``, ran on a fresh clone of commit ``8e63557`` with an empty
``build/``, without a resume, from 10:17 to 13:09 UTC. ``make signoff``
built and judged release 1.0.1 as before, then ran the revision B ECO on its
final database, ``signoff run`` on ``satipo_revb`` and every own check on
the revision B layout and netlist (162 minutes in all); the two
view sets took 10 minutes. The tool's closing lines::

    SIGNOFF OPEN satipo (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN satipo_revb (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record
    make signoff: every check passed

``make views`` and ``make views-revb`` each ended ``every view written ...
and read back`` (19 views each; the revision B BSDL with IDCODE
0x25A70001). Both manifests name commit ``8e63557`` and list
``runs/signoff.csv``, rewritten by ``--record``, as the one tracked file
that differs.

The open item of both levels is ``routing`` ``top_layer``, a ``tool:`` row
of ``signoff/pending``: the check counts the 32 signal ports on the kit's
70 um TopMetal2 bond pads as nets above Metal5. Retried on signoff 1.6d at
08:05 UTC, before the run, with ``--only routing``: same result. Our
``signal-layers`` check finds every signal and clock wire on Metal1 to
Metal5 on both routed layouts.

An earlier run at 35a7bc3
-------------------------

The same three commands ran first on a fresh clone of ``35a7bc3`` (08:04 to
10:46 UTC) and passed in full (``make signoff: every check passed``, both
view sets read back), but its revision B layout was not the one of the
working-tree build in ``runs/eco-revb.rst``: the netlist patch had 186
cells where that build had 187, and other start nets behind its fanout
buffers. Run four times under four Python hash seeds on the same inputs, the
patch script wrote four different patches. It iterated the start's nets and
the decode candidates as Python sets, so among start nets of equal function
the choice followed string hashing, which Python changes from run to run.
Commit ``8e63557`` sorts both; four runs under four seeds then wrote the
same patch, and a second ``make eco-revb`` in the working tree (10:35 UTC)
gave this release's layout: ``final.odb``, ``.def``, ``.v`` and the scan
chains byte for byte, the GDS the same but for 409 header-date records. The 35a7bc3 run is not the release; its
``satipo`` half was the same as this one's, and its ``satipo_revb`` ended
OPEN on the routing tool row alone with 228 cells added and setup
+0.503 ns, hold +0.079 ns.

A second fault showed on that working-tree rebuild: the GDS step of
``make eco-revb`` ran the layout recipe in an inner make with ``-o
final.odb``, which also makes the database look older than an old GDS, so a
rebuild in the same folder kept the previous ``final.gds``. A clean build
is not touched by it (no old GDS), and signoff's drc compares GDS and
database and would have failed on it. Commit ``95b37b6``, after the release
commit, removes the old GDS before the inner make; it changes no file that
a clean build writes.

Release 1.0.1 in this run
-------------------------

The 1.0.1 half rebuilt from synthesis: ``final.odb``, ``final.def``,
``final.v`` and ``scan_chains.txt`` are byte for byte those of the 1.0.1
release run (``cmp``), and ``satipo``'s verdict and every check's status are
unchanged, 28 passed and open on the routing tool row. Only the bench time
differs (28.8 s against 32.6 s). The own checks of 1.0.1 all passed
again.

The ECO
-------

``make eco-revb`` took the rebuilt 1.0.1 ``final.odb`` as its start (the
steps are in ``runs/eco-revb.rst``):

* patch: the start has 3,682 registers and the synthesis of the patched RTL
  3,710; 28 added, none removed; 392 directed vectors from 15 changed
  register inputs; 86 inputs of changed and new registers proved equal to
  the synthesis by SAT, 0 not; 187 cells, 17 of them fanout buffers,
  23 start pins reconnected, 3 start gates left without load and in place;
* edit: the 28 flops on chains 1 to 7, four each (chains 1 to 4 in between
  working registers, two lockups each, 8 in all); 3 flops on an existing
  ungated leaf and 25 on four new ``sg13g2_buf_8`` leaves of the north-east
  tap; every start cell locked while the new cells were legalized;
* ECO stage (pass ``revb``): the slow corner's clock sinks spread from 2.460
  to 3.050 ns after the edit; three skew buffers brought that to 0.476 ns;
  two clock-pin slew buffers, 17 nets split for fanout (ten of the buffers
  beside the control store and coefficient memories), two repair buffers,
  no hold cell;
* the router's antenna repair added seven diodes; the edit's and the ECO
  stage's detailed routes ended with no marker and no antenna violation.

Against the start DEF the revision B DEF has 238 more cells besides fillers
(187 patch, 8 lockups and their 8 ties, 4 leaf buffers, 24 from the ECO
stage, 7 antenna diodes); signoff's ``cells_added`` counts 231, without the
diodes. 453 fillers were taken out and 197 put back where the new cells
left room; no start cell was removed, resized or moved.
``doc/layout-revb.png`` is drawn from this run's GDS by ``make
picture-revb`` and marks the 238 cells.

Before and after
----------------

Before is ``satipo`` (release 1.0.1) and after ``satipo_revb``, both from
this run. Timing is signoff's, skew, insertion, chains, TDM and IR at 1.25x
our own checks'.

==========================================  ===========================  ===========================
item                                        1.0.1                        revision B
==========================================  ===========================  ===========================
cells added / removed / resized / moved     (start)                      231 / 0 / 0 / 0
nets rerouted                                                            473
registers (synthesis)                       3,653                        3,681
placed cells                                40,891                       41,129
utilization                                 52.30%                       52.41%
setup WNS ``func``, slow / typ / fast       +0.516 / +2.494 / +3.063 ns  +0.505 / +2.402 / +3.006 ns
setup WNS ``shift``, slow / typ / fast      +2.035 / +4.736 / +6.101 ns  +1.778 / +4.595 / +6.101 ns
setup WNS ``capture``, slow / typ / fast    +0.516 / +2.494 / +3.063 ns  +0.505 / +2.402 / +3.006 ns
setup WNS ``bist``, slow / typ / fast       +0.516 / +2.494 / +3.063 ns  +0.505 / +2.402 / +3.006 ns
setup WNS ``extest``, slow / typ / fast     +0.516 / +2.494 / +3.063 ns  +0.505 / +2.402 / +3.006 ns
hold WNS ``func``, slow / typ / fast        +0.324 / +0.180 / +0.099 ns  +0.267 / +0.170 / +0.087 ns
hold WNS ``shift``, slow / typ / fast       +0.289 / +0.145 / +0.053 ns  +0.267 / +0.170 / +0.087 ns
hold WNS ``capture``, slow / typ / fast     +0.289 / +0.145 / +0.053 ns  +0.267 / +0.170 / +0.087 ns
hold WNS ``bist``, slow / typ / fast        +0.324 / +0.145 / +0.053 ns  +0.267 / +0.170 / +0.087 ns
hold WNS ``extest``, slow / typ / fast      +0.324 / +0.180 / +0.099 ns  +0.267 / +0.170 / +0.087 ns
clock-pin slew, typical                     101.5 ps                     76.5 ps
own skew, slow / typical / fast             0.480 / 0.310 / 0.216 ns     0.480 / 0.317 / 0.235 ns
own insertion, slow / typical / fast        2.814 / 1.766 / 1.189 ns     2.838 / 1.794 / 1.213 ns
lockups on steps between branches           24 of 24                     32 of 32
scan chains (flops)                         439, 440 x 7                 439, 444 x 7 (spread 1.13%)
TDM output valid, slow, worst               9.435 ns                     9.448 ns
DRC markers (kit deck)                      0                            0
LVS                                         26 of 26                     26 of 26
IR, signoff at the load                     1.748 mV                     1.754 mV
IR, own at 1.25x, VDD / VSS                 1.86 / 2.19 mV               1.87 / 2.19 mV
power, BIST window                          78.13 mW                     78.41 mW
pending rows                                routing ``top_layer``        routing ``top_layer``
                                            (tool)                       (tool)
==========================================  ===========================  ===========================

Setup in ``func``, ``capture``, ``bist`` and ``extest`` lost 11 ps at the
slow corner on the release's worst path (the sequencer's
``instruction[58]`` to the state memory's ``A_MEN``). The ``shift`` setup
figure is the ``tdm_fsync`` input budget into ``u_core/u_rx/write_half``:
the net of ``u_core/u_rx/_1032_`` there grew from 84 to 106 fF in the
incremental route, which costs 0.26 ns of its 2.0 ns. Hold at the fast
corner is +0.087 ns in every mode, against +0.053 ns in the test modes of
1.0.1. The release's worst hold path, ``u_core/u_mbist/op_address[1]`` into
``u_ain``'s ``A_BIST_ADDR[1]``, launches from the north half of the H-tree,
and the skew buffer that the revision B pass put ahead of ``clk_h_north``
delays that launch; the new worst is ``u_core/u_writeback/entry1_data[18]``
into ``u_aout``'s ``B_DIN[18]``.

Own checks on revision B
------------------------

All passed in the run, on the revision B database with signoff's
parasitics and power: the chains traced in the database (eight chains of
439 to 444 flops, 1.13%; the spread check failed as it must with five flops
moved, at 3.34%), the shift simulation through every chain of the revision
B netlist, IDCODE 0x25A70001 from the revision B BSDL, the BSDL against the
netlist, walking-ones EXTEST, the four-state check, MBIST through JTAG clean
(fail flags 0x000) and with a stuck-at cell in ``u_aout`` (0x400), chip,
signal layers, TM2.bR, the clock tree in every mode and corner (the
clock-tree check failed as it must on a removed lockup), TDM output valid
at every corner and IR at 1.25 times the heavier load.

What was not checked
--------------------

* The kit's extra DRC rules are left out by signoff on a design of this
  size, and it does not count the 781 Pad.fR markers inside the kit's pad
  cells; as in 1.0.1.
* The own IR check reads the clocks alone, since OpenROAD's power-grid
  analysis stops with signal 11 under the mode constraints.
* The ECO stage's setup repair runs only in the release's first ECO pass,
  so the revision B pass repaired hold, slew, load and fanout only.
