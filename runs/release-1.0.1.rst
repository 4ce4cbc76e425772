Release 1.0.1 run
=================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make views``
ran on a fresh clone of commit ``0c7b801`` with an empty ``build/``, without
a resume, from 03:49 to 05:41 UTC. The layout stages took 47 minutes
(synthesis to GDS), ``signoff run`` 38, most of it in drc (2,284 s) and lvs,
the own checks and netlist simulations 20, and ``make views`` 6.7.

The change against 1.0 is the board load. The limits now count 10 pF at the
pad pin, so ``constraints/board.sdc`` puts 9.7 pF on ``spi_miso``, ``irq_n``
and ``tdo`` and 10 pF on each ``tdm_out`` pin, in every mode. The electrical
check passes, and its row left ``signoff/pending``::

    SIGNOFF OPEN satipo (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every check passed

The one open row is the ``routing`` ``top_layer`` ``tool:`` row. Signoff
1.6d, retried in this run, still counts the 32 signal ports on the TopMetal2
bond pads as nets above Metal5.

Which stages rebuilt
--------------------

Synthesis, floorplan and grid have the same inputs as in 1.0, and placement
is the first stage that reads the constraints, so every stage from placement
on ran again. In this clean clone all stages ran from synthesis. Placement,
the tree, routing and both ECO passes gave the same results as release 1.0:
``final.odb``, ``final.def`` and ``final.v`` are byte for byte those of the
1.0 release run. The GDS differs from 1.0's only in the dates of its library
and structure headers (409 of 10,240,851 records; every other record the
same). The repair steps see the 0.3 pF less on three pins, but none of those
pins was near a limit that repair acts on, so no cell changed.

Before and after
----------------

Before is the release 1.0 run (``runs/release.rst``, commit ``ad4ecca``),
after is this run.

==========================================  =========================  =========================
item                                        1.0                        1.0.1
==========================================  =========================  =========================
board load, ``spi_miso``, ``irq_n``,        10 pF                      9.7 pF
``tdo``
board load, ``tdm_out``                     10 pF                      10 pF
pad pin load, ``spi_miso`` / ``irq_n``,     10.29 / 10.28 / 10.28 pF   9.99 / 9.98 / 9.98 pF
slow / typical / fast
pad pin load, ``tdo``, slow / typical /     10.25 / 10.24 / 10.24 pF   9.95 / 9.94 / 9.94 pF
fast
pad pin load, ``tdm_out``                   10.00 pF                   10.00 pF
electrical, capacitance items               3 pins over, each mode     0 over
                                            and corner
setup WNS, slow: func, capture, bist,       +0.516 ns                  +0.516 ns
extest
setup WNS, slow: shift                      +2.035 ns                  +2.035 ns
hold WNS, fast: func, extest                +0.099 ns                  +0.099 ns
hold WNS, fast: capture, bist, shift        +0.053 ns                  +0.053 ns
output setup to ``spi_miso``, slow          +2.259 ns                  +2.309 ns
own skew, slow / typical / fast             0.480 / 0.310 / 0.216 ns   0.480 / 0.310 / 0.216 ns
insertion, slow                             2.814 ns                   2.814 ns
clock-pin slew, typical                     101.5 ps                   101.5 ps
TDM output valid, slow, worst               9.435 ns                   9.435 ns
power, BIST window                          78.14 mW                   78.13 mW
IR, signoff at the load                     1.748 mV                   1.748 mV
IR, own at 1.25x, VDD / VSS                 1.86 / 2.19 mV             1.86 / 2.19 mV
DRC / LVS                                   0 / 26 of 26               0 / 26 of 26
final DEF                                                              identical
GDS                                                                    identical but header dates
pending rows                                routing (tool),            routing (tool)
                                            electrical
==========================================  =========================  =========================

The pad pin loads are those of OpenSTA's ``report_net`` on the run's netlist,
SDC and signoff's SPEF of each corner, board load and the largest pin
capacitance of the pad's Liberty. Signoff's own figure for the two
bidirectional pins at the fast corner is 9,978 fF, the same. The timing
figures are signoff's, the skew, insertion, TDM and IR figures our own
checks', all from this run. The 1.0 pin loads of ``spi_miso`` and ``irq_n``
and the slow one of ``tdo`` are signoff's from that run; the other two
``tdo`` figures are this run's plus the 0.3 pF that the board lost, since
the layouts are the same.

Views
-----

``make views`` wrote and read back all 19 views, the two netlists now too
(169,744 instances of 74 masters as in ``final.odb``; 339,763 supply pins,
each on its net). The manifest names commit ``0c7b801`` and lists
``runs/signoff.csv`` as the one tracked file that differs, rewritten by
``--record``. The Liberty models are written without the board's drivers,
edges and loads, so ``bclk`` to ``tdm_out[0]`` through each model is 7.589,
4.652 and 3.171 ns at the slow, typical and fast corner with 10 pF applied
by the read-back (7.890, 4.834 and 3.288 ns in 1.0, which counted the
``buf_4`` on ``tdm_bclk``).

What was not checked
--------------------

The kit's extra DRC rules are left out, as in 1.0. Signoff's drc does not
count the markers inside the kit's pad cells (Pad.fR). The own IR check
still reads the clocks alone, because OpenROAD's power-grid analysis stops
with signal 11 under the mode constraints.
