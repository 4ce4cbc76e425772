Release 1.2 run (revision B steppings B0 and B1)
================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit ``80143f5`` with an empty ``build/``, without a resume, from 20:17
to 02:13 UTC on 26 and 27 December. It built and judged release 1.0.1,
then revision B on its database, then B0 (``make eco-spares``) on revision
B's and B1 (``make eco-revb1``) on B0's, with ``signoff run`` and every own
check of each level. The view sets and the extra-rules DRC ran from the
same clone beside it, each once its inputs were written: ``make views``
from 21:41 to 21:46 UTC, after ``satipo``'s sign-off run; ``make
views-revb`` from 23:05 to 23:10, after ``satipo_revb``'s; ``make
drc-revb1`` from 01:18 to 01:56, after B1's stream was written; ``make
views-revb1`` from 01:56 to 02:02, after ``satipo_revb1``'s sign-off run. The
wrapper script that would have run these four after ``make signoff`` was
stopped at 20:20 for that; ``make signoff`` itself ran on undisturbed.
The tool's closing lines::

    SIGNOFF OPEN satipo (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN satipo_revb (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN satipo_revb0 (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN satipo_revb1 (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record
    make signoff: every check passed

The open item of all four levels is ``routing`` ``top_layer``, the
``tool:`` rows of ``signoff/pending``: the check counts the 32 signal ports
on the kit's 70 um TopMetal2 bond pads as nets above Metal5. Retried on
signoff 1.6d at 20:20 UTC, before the run, with ``--only routing`` on the
working-tree B1 build: same result. Our ``signal-layers`` check finds every
signal and clock wire on Metal1 to Metal5 on all four routed layouts.

1.0.1 and revision B in this run
--------------------------------

Both rebuilt from synthesis. ``final.odb``, ``final.def`` and ``final.v``
of 1.0.1 and of revision B, and revision B's ``scan_chains.txt``, are byte
for byte those of the release 1.1 run (``cmp``), and both levels' verdicts
and check results are unchanged: 28 passed on ``satipo``, 29 on
``satipo_revb``, each open on the routing tool row alone. Every own check of
both passed again (``make signoff-revb: every check passed``).

B0
--

``make eco-spares`` put the spares into revision B's database as in the
working-tree build (``runs/spares-revb1.rst``)::

    spares: grid of 9 x 9 squares, 207.9 x 207.9 um, 48 points kept, 33 inside a macro or halo
    spares: channel at y 554.2 to 676.6 um, x 917.8 to 1757.0 um, 5 points
    spares: channel at y 1918.8 to 2041.2 um, x 362.9 to 1991.8 um, 9 points
    spares: 64 clusters (grid 48, channel 14, moved 2) for 3742 registers
    spares: 1408 cells in 64 clusters
    spares: 0 start cells moved
    spares: farthest spare 43.8 um from its point
    spares: 384 tie nets to route
    spares: 20 clock nets with a non-default rule to route again

B0's ``final.odb``, ``final.def`` and ``final.v`` are byte for byte those
of the working-tree build. ``signoff run`` passed ``frozen`` (7 of 7
items: ports, pins, pin order, outline, placement and the clock tree but
``spare_*`` kept, no unmatched ``except`` name) and ``goals``
(``cells_moved`` 0, ``cells_added`` 1,344 of at most 1,408), and took 2,630
s, most of it ``drc``.

B1
--

``make eco-revb1`` patched, mapped and wired B1 on B0's database as in the
working-tree build::

    patch: inputs of changed and new registers: 12 proved equal to the synthesis by SAT, 0 not
    patch: 32 cells added, 15 start pins reconnected, 2 start gates left without load
    map: mapped logic proved equal to the patch logic by SAT
    map: 19 patch gates mapped to 34 spare-type gates: sg13g2_a21oi_1 4, sg13g2_inv_1 9, sg13g2_nand2_1 8, sg13g2_nor2_1 9, sg13g2_o21ai_1 4
    map: 47 spares used, farthest 308.1 um from its place
    revb1: chains of 439 444 444 444 444 444 445 445 flops, spread 1.35%
    revb1: 0 chain steps between branches without a lockup
    revb1: 84 routed nets to route again, 131 nets touched
    revb1: spare_41_antenna on u_core/u_host/revb1_map_1_net, 1 um away
    revb1: no cell added, removed, moved or resized
    revb1: 48 spares in use

B1's ``final.odb``, ``final.def`` and ``final.v`` are byte for byte those
of the working-tree build, and its stream, with the new metal fill and the
slits in the supply pad straps, is that build's final stream record for
record but for the 409 date records (compared by a record walk). This is
the first full sign-off run on the stream with the slits: ``frozen`` passed
(6 of 6 items, ``base_layers`` among them), ``goals`` (no cell added or
moved), ``drc`` with the main deck and density (3 of 3 items, 1,740 s) and
``lvs`` (26 of 26). ``make base-layers-revb1`` found the 21 layers below
Metal1 the same as B0's, and ``make base-layers-case`` failed as it must on
revision B against B0 (6 of 21 layers differ).

``make drc-revb1``, with the kit's extra rules on, passed on the same
stream::

    PASS  drc          3 of 3 items passed, 2304 s
            note: not counted: 781 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Every own check of revision B passed on B0 and on B1 (``make
signoff-revb0: every check passed``, ``make signoff-revb1: every check
passed``): the chains and their spread, with the spread case failing as it
must; shift simulation through every chain of the final netlist; IDCODE
0x25A70001 on B0 and 0x35A70001 on B1 from the stepping's BSDL; the BSDL
against the netlist; walking-ones EXTEST; the four-state check; MBIST
through JTAG clean (fail flags 0x000) and with a faulty ``u_aout`` (0x400);
chip, signal layers, TM2.bR; the clock tree in every mode and corner (192
and 190 tie-clocked spares left out and counted); TDM output valid; IR at
1.25 times the heavier load; the spare map (every one of 3,742 registers
within 150 um of a cluster centre, the farthest 148.5 um; 1,360 free and 48
used on B1) with its case, and the clocked-spare case.

Before and after
----------------

Before is revision B and after B0 and B1, all three from this run. The
table is written by ``runs/stepping_table.py`` from the run's build folder:
timing, utilization, DRC, LVS and the first IR figure are signoff's; skew,
insertion, chains, TDM and the IR at 1.25 times the heavier load are our
own checks' (``func`` mode for skew and insertion).

.. Generated by runs/stepping_table.py from /var/cache/satipo-rel12.

========================================  ==================================================  ======================================================  =======================================================
figure                                    revision B                                          B0                                                      B1
========================================  ==================================================  ======================================================  =======================================================
verdict                                   OPEN, 29 passed, open: routing                      OPEN, 29 passed, open: routing                          OPEN, 29 passed, open: routing
cells added, removed, resized, moved      231, 0, 0, 0                                        1,344, 0, 0, 0                                          0, 0, 0, 0
nets rerouted                             473                                                 561                                                     127
``frozen`` items kept                     ports, pins, pin_order, outline, placement          ports, pins, pin_order, outline, placement, clock_tree  ports, pins, pin_order, outline, placement, base_layers
equivalence, registers                    3,685 of 3,685                                      3,685 of 3,685                                          3,687 of 3,687
setup WNS ``func``, slow / typ / fast     +0.505 / +2.402 / +3.006 ns                         +0.488 / +2.402 / +3.006 ns                             +0.487 / +2.397 / +3.003 ns
setup WNS ``shift``, slow / typ / fast    +1.778 / +4.595 / +6.101 ns                         +1.760 / +4.585 / +6.101 ns                             +1.758 / +4.584 / +6.089 ns
setup WNS ``capture``, slow / typ / fast  +0.505 / +2.402 / +3.006 ns                         +0.488 / +2.402 / +3.006 ns                             +0.487 / +2.397 / +3.003 ns
setup WNS ``bist``, slow / typ / fast     +0.505 / +2.402 / +3.006 ns                         +0.488 / +2.402 / +3.006 ns                             +0.487 / +2.397 / +3.003 ns
setup WNS ``extest``, slow / typ / fast   +0.505 / +2.402 / +3.006 ns                         +0.488 / +2.402 / +3.006 ns                             +0.487 / +2.397 / +3.003 ns
hold WNS ``func``, slow / typ / fast      +0.267 / +0.170 / +0.087 ns                         +0.263 / +0.170 / +0.085 ns                             +0.260 / +0.170 / +0.084 ns
hold WNS ``shift``, slow / typ / fast     +0.267 / +0.170 / +0.087 ns                         +0.263 / +0.170 / +0.085 ns                             +0.260 / +0.170 / +0.084 ns
hold WNS ``capture``, slow / typ / fast   +0.267 / +0.170 / +0.087 ns                         +0.263 / +0.170 / +0.085 ns                             +0.260 / +0.170 / +0.084 ns
hold WNS ``bist``, slow / typ / fast      +0.267 / +0.170 / +0.087 ns                         +0.263 / +0.170 / +0.085 ns                             +0.260 / +0.170 / +0.084 ns
hold WNS ``extest``, slow / typ / fast    +0.267 / +0.170 / +0.087 ns                         +0.263 / +0.170 / +0.085 ns                             +0.260 / +0.170 / +0.084 ns
own clock skew slow / typ / fast          0.480 / 0.317 / 0.235 ns                            0.481 / 0.317 / 0.234 ns                                0.487 / 0.320 / 0.236 ns
own clock insertion, slow                 2.838 ns                                            2.844 ns                                                2.850 ns
scan chains, spread                       439 to 444, 1.13%                                   439 to 444, 1.13%                                       439 to 445, 1.35%
utilization                               52.41%                                              53.02%                                                  53.02%
spares in use                             no spares                                           0 of 1,408                                              48 of 1,408
DRC check, LVS check                      pass, pass                                          pass, pass                                              pass, pass
LVS top                                   compared 169726 instances, 38291 nets and 36 ports  compared 169764 instances, 39635 nets and 36 ports      compared 169764 instances, 39635 nets and 36 ports
IR drop (signoff) / own VDD, VSS          1.754 / 1.87, 2.19 mV                               1.754 / 1.81, 2.19 mV                                   1.755 / 1.81, 2.19 mV
TDM output valid, slow                    9.448 ns                                            9.463 ns                                                9.463 ns
open items                                routing top_layer                                   routing top_layer                                       routing top_layer
========================================  ==================================================  ======================================================  =======================================================

The bench took 31.1 s on 1.0.1, 52.7 s on revision B, 49.5 s on B0 and
42.7 s on B1, against 31.0 s for revision B in release 1.1. signoff noted
"the runs took 53 s in all; over 40 s makes gatesim and mutants slow" on
revision B, the same with 50 s on B0 and 43 s on B1, and passed
``bench``. The bench runs beside signoff's other checks at eight
jobs, so its time follows the load; the 40 s is guidance, not a limit.

Views
-----

``make views`` and ``make views-revb`` each ended ``every view written ...
and read back`` (19 views each; revision B's BSDL with IDCODE
0x25A70001), and both manifests
name commit ``80143f5`` with no tracked file differing: ``--record`` wrote
the same ``runs/signoff.csv`` rows for 1.0.1 and revision B as before.
``make views-revb1`` wrote and read back 19 views, with BSDL version 3
(IDCODE 0x35A70001) and the spare map read back against the layout (1,360
free spares); its manifest names commit ``80143f5`` with no tracked file
differing. ``--record`` also wrote the same rows for B0 and B1 as the
working-tree runs had, so ``runs/signoff.csv`` is unchanged.

``doc/layout-revb1.png``, drawn from this run's B1 stream by ``make
picture-revb1``, is byte for byte the picture already committed.

What was not checked
--------------------

* signoff's drc leaves the kit's extra rules out on a design of this size
  (B1's stream is judged with them by ``make drc-revb1``), and neither run
  counts the 781 Pad.fR markers inside the kit's pad cells.
* 1.0.1, revision B and B0 keep the release's metal fill and supply pad
  straps, which break the kit's extra rules; they were not run with them.
* The own IR check reads the clocks alone, since OpenROAD's power-grid
  analysis stops with signal 11 under the mode constraints.
* The torn-read rule of the host sequence for ``STATUS.DONE`` is a timing
  rule for the host and is not tested.
