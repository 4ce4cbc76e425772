Stepping B2
===========

B2 mends three faults of the released RTL in the metal layers of B1 (the
plan, Stepping B2). Everything here ran in one working tree on 27
December: ``make eco-revb1`` rebuilt 1.0.1, revision B, B0 and B1 from
synthesis with the released scripts (``NUM_CORES=4``, ``ROUTE_THREADS=8``),
and ``make eco-revb2`` then ran on B1's database several times, as below.
The B1 files of the release 1.2 run are no longer on this machine, so this
B1 was not compared with them byte for byte; its sign-off run in the same
tree gave the release's verdict (SIGNOFF OPEN on the routing tool row
alone).

First form of the reset change
------------------------------

The first RTL patch took the clear off the synchronizer's second stage, so
that every register of the domain entered reset on a clock edge. The BSDL
check on that copy failed its SAMPLE step, which holds ``rst_n``, ``clk``
and ``tdm_bclk`` low: 20 failures at SVF lines 65 to 67, where ``tdm_out``,
``spi_miso`` and ``irq_n`` read unknown. With the clocks stopped the core keeps its power-up state, so a board whose
clock starts late would see the shared host lines driven. The patch now
gives each synchronizer a second, clocked chain for the domain and keeps
the old chain for the ten registers behind the pins, which a spare mux
resets at once (``make revb2-bsdl`` passes).

Patch script and mapping
------------------------

B1's patch script on the first B2 synthesis listed three registers as
added: ``done_flag`` and ``ctrl[4]``, which B1 had wired on spares named
``spare_41_flop_*``, and ``fsync_last``, whose flop type changed from
``$_DFF_PN0_`` to ``$_DFF_P_`` with its reset. B2's copy of the script takes
a register by its output net and by its name without the flop type::

    patch: u_core/u_host/done_flag$_DFF_PN0_ is spare_41_flop_0 by its output u_core/u_host/done_flag
    patch: u_core/u_rx/fsync_last$_DFF_P_ is u_core/u_rx/fsync_last$_DFF_PN0_ by its output u_core/u_rx/fsync_last

The mapper's proof then failed (``SAT proof finished - model found: FAIL``)
on a model whose inputs were undefined: a mux with an unknown select that
the patch hides and the mapped gates do not. The inputs are nets of the
start, so B2's copy proves the mapping on defined inputs
(``-set-def-inputs``), and it passes.

MBIST change
------------

The first MBIST patch ended a run early into its drain when a new start
came. That gives a new next state to every register of the run: 58 patch
cells mapped onto 72 spare gates, up to 567 um from their places, and the
timing of that trial database (placement-estimated wiring, ``func``, slow)::

    u_core/u_mbist/address[8]$_DFFE_PN0P_/D   11.00   18.09   -7.09 (VIOLATED)

The run under way now goes on to its end, and the kept request starts a
whole run after it, so only ``run_request`` and ``done`` change: 11 patch
cells on 12 spares, the farthest 144.3 um from its place::

    patch: inputs of changed and new registers: 12 proved equal to the synthesis by SAT, 0 not
    map: 9 patch gates mapped to 11 spare-type gates: sg13g2_a21oi_1 2, sg13g2_inv_1 2, sg13g2_nand2_1 3, sg13g2_nor2_1 2, sg13g2_o21ai_1 2

Reset timing
------------

Our reset timing check (``scripts/check_reset_timing.tcl``) on a trial
with the clocked chain alone found six core ports whose pins settle after
the edge that follows the reset's (placement-estimated wiring, slow)::

    FAIL ... port u_core/u_state/u_macro/A settles after the next edge (setup slack -2.748 ns at u_core/u_state/u_macro/A_MEN)

The path runs through the reset tree, about 3.5 ns from the synchronizer to
its leaves, then through the cleared ``u_writeback/hold`` and the write
logic to the enable. Each core port's enable is now gated by the reset
(``A_MEN = (read | write) & rst_n``). Put into the logic patch, the gates
made the patch script's final Yosys SAT proof of the enables' cones run for
12 minutes without an answer, and the run was stopped; the gates are now
wired by ``eco/revb2/reset_edit.tcl`` as spare muxes, and ``signoff``'s
``equiv`` proves them against the full B2 synthesis.

The first sign-off run of the gated layout failed ``slack`` in four modes
on one endpoint::

    fail setup/func/slow_1p08V_125C: -0.19317 ns (at least 0), u_core/u_sequencer/instruction[58]$_DFF_PN0_/Q to u_core/u_state/u_macro/A_MEN

The enable took its write bit from the far end of the 64-bit mask's buffer
chain, 2.5 ns after the chain's head, and the mux added 0.37 ns. The wiring
script now moves the inputs of each gated enable's last two gates to the
head of their buffer chains (10 inputs). Our extraction of that layout gave
+0.916 ns worst setup in ``func`` at the slow corner, and +1.921 ns at
``u_state``'s ``A_MEN``.

Sign-off of B2
--------------

``make signoff-revb2 THREADS=8`` on that layout. Its ``signoff run``
passed every check but two: ``routing`` ``top_layer``, the tool row of
every level, whose B2 row joined ``signoff/pending`` during the run, and
``record``, since ``runs/signoff.csv`` had no B2 rows yet::

    PASS  slack        99 of 99 items passed, 498 s
    PASS  equiv        6 of 6 items passed, 1685 s
    PASS  drc          3 of 3 items passed, 2151 s
    PASS  lvs          26 of 26 items passed, 1648 s
    PASS  frozen       6 of 6 items passed, 226 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for satipo_revb2: run once with --record, and commit it

A second ``signoff run signoff/satipo_revb2.toml --record`` on the same
layout wrote B2's rows of ``runs/signoff.csv`` and gave the verdict below.
``equiv`` proved 3,723 of 3,723 registers' next states, 3,687 clocks and
resets and 2,660 macro inputs against the synthesis of all B2 sources.

The own checks of the stepping ran in the same target. The scan tracer
stopped first on the four clocked reset stages, spare scan flops with a
clock and no chain (``scan: 4 scan flops on no chain, such as
spare_36_flop_1``); the tracer and the shift simulation now leave such
flops out and count them, and B1's chain table traced again with the new
tracer is the same. The shift simulation then passed through every chain
(``SCAN PASS``, 0 wrong bits). Our reset timing check passed at every
corner in ``func`` with the sign-off parasitics; at the slow corner::

    PASS spare_36_flop_1/CLK hold slack 1.900 ns at u_core/u_cstore1/u_macro/A_MEN
    PASS spare_36_flop_1/CLK port u_core/u_state/u_macro/A held off, enable setup slack 3.372 ns (other inputs -1.937 ns)
    PASS spare_35_flop_1/CLK port u_core/u_ain/u_macro/A settles, setup slack 29.434 ns
    reset-timing func slow_1p08V_125C: all passed

Nine of the eleven core ports settle after the next edge there and pass on
their gated enables; its case on B1 failed on ``rst_n`` as it must. ``make
revb2-sram-check`` passed its three runs, and ``make revb2-sram-check-case``
failed B1's RTL on the SRAM checker and on the MBIST restarts, as it must::

    [688648.8 ns] MISMATCH MBIST done read 489 core cycles after start changed from 0 to 1, before a whole March C- run
    revb2-sram-check-case: B1's RTL failed the pin timing check and the MBIST restarts, as it must

``make base-layers-revb2`` found the 21 layers below Metal1 the same as
B1's stream.

The ``--record`` run's closing line::

    SIGNOFF OPEN satipo_revb2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

``make signoff-revb2`` itself ended ``failed: signoff scan-chains
scan-spread-case scan-sim``: the sign-off run on the missing B2 rows and
the routing row, the three scan targets on the tracer's stop above. Each of
the three passed when run again after the tracer's change, and every other
own check passed in the target (chip, signal layers, TM2.bR, clock tree in
every mode and corner with its case, TDM output valid, IR at 1.25 times the
heavier load, BSDL version 4 against the netlist, walking-ones EXTEST, the
four-state check, MBIST through JTAG clean and with a faulty ``u_aout``,
the spare map with its cases).

Before and after
----------------

Before is this build's B1 and after is B2, written by
``runs/stepping_table.py`` from the two sign-off runs and the own checks.
B1's sign-off run in this build gave the release 1.2 figures for setup,
hold, skew, insertion, TDM output and IR, and passed ``record`` against
``runs/signoff.csv``.

========================================  =======================================================  =======================================================
figure                                    B1                                                       B2
========================================  =======================================================  =======================================================
verdict                                   OPEN, 30 passed, open: routing                           OPEN, 29 passed, open: routing
cells added, removed, resized, moved      0, 0, 0, 0                                               0, 0, 0, 0
nets rerouted                             127                                                      166
``frozen`` items kept                     ports, pins, pin_order, outline, placement, base_layers  ports, pins, pin_order, outline, placement, base_layers
equivalence, registers                    3,687 of 3,687                                           3,723 of 3,723
setup WNS ``func``, slow / typ / fast     +0.487 / +2.397 / +3.003 ns                              +0.665 / +2.434 / +3.023 ns
setup WNS ``shift``, slow / typ / fast    +1.758 / +4.584 / +6.089 ns                              +1.750 / +4.579 / +6.090 ns
setup WNS ``capture``, slow / typ / fast  +0.487 / +2.397 / +3.003 ns                              +0.665 / +2.434 / +3.023 ns
setup WNS ``bist``, slow / typ / fast     +0.487 / +2.397 / +3.003 ns                              +0.665 / +2.434 / +3.023 ns
setup WNS ``extest``, slow / typ / fast   +0.487 / +2.397 / +3.003 ns                              +0.665 / +2.434 / +3.023 ns
hold WNS ``func``, slow / typ / fast      +0.260 / +0.170 / +0.084 ns                              +0.256 / +0.170 / +0.082 ns
hold WNS ``shift``, slow / typ / fast     +0.260 / +0.170 / +0.084 ns                              +0.256 / +0.170 / +0.082 ns
hold WNS ``capture``, slow / typ / fast   +0.260 / +0.170 / +0.084 ns                              +0.256 / +0.170 / +0.082 ns
hold WNS ``bist``, slow / typ / fast      +0.260 / +0.170 / +0.084 ns                              +0.256 / +0.170 / +0.082 ns
hold WNS ``extest``, slow / typ / fast    +0.260 / +0.170 / +0.084 ns                              +0.256 / +0.170 / +0.082 ns
own clock skew slow / typ / fast          0.487 / 0.320 / 0.236 ns                                 0.504 / 0.331 / 0.242 ns
own clock insertion, slow                 2.850 ns                                                 2.867 ns
scan chains, spread                       439 to 445, 1.35%                                        439 to 445, 1.35%
utilization                               53.02%                                                   53.02%
spares in use                             48 of 1,408                                              81 of 1,408
DRC check, LVS check                      pass, pass                                               pass, pass
LVS top                                   compared 169764 instances, 39635 nets and 36 ports       compared 169764 instances, 39635 nets and 36 ports
IR drop (signoff) / own VDD, VSS          1.755 / 1.81, 2.19 mV                                    1.773 / 1.83, 2.22 mV
TDM output valid, slow                    9.463 ns                                                 9.463 ns
open items                                routing top_layer                                        routing top_layer
========================================  =======================================================  =======================================================

Runs table rows: ``revb1-b2-session``, ``revb2-reset-first-form-bsdl`` (the
BSDL check's failure, no layout), ``revb2-reset-timing-clocked-chain-only``
(the reset timing check's worst port on B1's layout, estimated wiring),
``revb2-mbist-early-end-trial`` (the trial's estimated wiring),
``revb2-first-signoff`` (stopped after ``slack``, hold not read) and
``revb2-worktree``.

Not run: ``make views-revb2``, the kit's extra DRC rules on B2's stream,
and a clean-clone ``make signoff`` over the five levels.
