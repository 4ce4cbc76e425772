Sign-off build
==============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit ``4429aae`` with an empty ``build/``. Synthesis, floorplan, grid,
placement, clock tree and routing gave a DEF identical to that of the same
stages in the working tree. The second ECO pass then stopped twice on
RSZ-0074 (``runs/eco.rst``). Its fixes (``0eee9b4``, ``e8e7579``) change
only that pass, so the run was resumed in the same clone at ``e8e7579``,
from the second pass, with the first pass's database kept.

Routing and ECO
---------------

Global route after repair, before the ECO::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          306108         63076           20.61%             0 /  0 /  0
    Metal3          568263        113999           20.06%             0 /  0 /  0
    Metal4          755830         62781            8.31%             0 /  0 /  0
    Metal5          958802         66942            6.98%             0 /  0 /  0
    Total          2589003        306798           11.85%             0 /  0 /  0

The first ECO pass added 17 clock buffers, 619 delay cells (611 of them in
the first shift round, mostly at scan inputs and the chain heads) and 10
fanout buffers, 786 cells new or resized in all, and rerouted 705 nets and
the 15 trunk nets. The second pass found no hold under 0.05 ns on the
extracted first pass and added only its 10 fanout buffers. Design area went
from 1,816,928 to 1,829,997 um2.

Sign-off
--------

SIGNOFF FAIL: 26 checks passed, drc failed, routing and electrical open on
the pending rows of that commit (ports on the bond pads, the board driver on
the two shared host lines). frozen, rebuilt, levels and faults had nothing
to judge, and record was written rather than compared. The drc rows were
added to ``signoff/pending`` after this run.

Worst setup in ``clk``, func, slow corner (+0.672 ns), from the sequencer
through the write-back hold logic to the state memory's enable, which the
placer's fanout tree reaches through eight buffers::

    2.7904 ^ u_core/u_sequencer/instruction[58]$_DFF_PN0_/CLK
    3.4769 ^ u_core/u_sequencer/instruction[58]$_DFF_PN0_/Q
    4.6608 ^ u_core/u_issue/_284_/Y (sg13g2_nor2_1)
    6.7695 ^ u_core/_789_/X (sg13g2_a21o_1)
    6.9562 ^ u_core/u_state/place11523/X (sg13g2_buf_16)
    9.5303 ^ wire16224/X (sg13g2_buf_4)
    9.8721 ^ u_core/u_state/u_macro/A_MEN

Worst hold, capture and shift modes, fast corner (+0.079 ns): the ``tdm_in``
deserializer into ``u_ain`` port A, which test mode clocks from ``clk``.

============================================  ===========================
check                                         result
============================================  ===========================
bench, coverage, mutants                      13 runs pass; 98.9% lines,
                                              96.7% branches; 26 of 30
                                              and 17 of 20 caught
gatesim (synthesized and final netlists)      16 of 16
equiv, rtl, structure, crossings, size        pass
setup WNS, all modes, slow                    +0.672 ns
hold WNS, all modes and corners               +0.079 ns
clock-pin slew, typical, worst                77 ps
parasitics, corners, sdc, constrained,        pass
exceptions, clocks
placement, macros, grid, antenna              pass; utilization 52.27%
routing                                       0 markers, 0 opens; ports on
                                              TopMetal2 (pending, tool)
electrical                                    irq_n and spi_miso ports
                                              only (pending)
power, BIST window                            78.1 mW
ir                                            1.72 mV (0.14%)
lvs                                           26 of 26
drc                                           1,223 markers: TV2.a 243,
                                              TV2.b 478, GFil.d 500,
                                              AFil.c1 2
============================================  ===========================

The own checks that ``make signoff`` runs afterwards are in the README.
