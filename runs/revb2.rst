Stepping B2
===========

B2 mends three faults of the released RTL in the metal layers of B1 (the
plan, Stepping B2). Everything here ran in one working tree on 27
December: ``make eco-revb1`` rebuilt 1.0.1, revision B, B0 and B1 from
synthesis with the released scripts (``NUM_CORES=4``, ``ROUTE_THREADS=8``),
and ``make eco-revb2`` then ran on B1's database several times, as below.
A later session on the same build folder moved the registers that cross
between the clock domains to the early reset (section Crossing registers)
and laid B2 out once more, and a third took the reset off the request of
the port A clock muxes (section Port A clock mux request) and laid it out
again. The B1 files of the release 1.2 run are no longer on this machine, so this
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

Sign-off of the first B2 layout
-------------------------------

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

Crossing registers
------------------

With ``tdm_bclk`` stopped across ``rst_n``, the first B2 layout reset the
TDM side only at the clock's first edge after it came back, long after
the core. The bench test ``bclk_stopped`` (four trials with a running
program, the clock stopped in the middle of a frame) failed on that RTL
in the trial with seven input frames since the TDM side left reset::

    [300669.6 ns] MISMATCH STATUS 37 tdm_bclk edges after the restart, trial 0, 7 input frames since the TDM side left reset: expected 0x0, got 0x4
    [300669.6 ns] MISMATCH FRAMES 37 tdm_bclk edges after the restart, ...: expected 0x0, got 0x1
    [317738.0 ns] MISMATCH irq_n high from the release to the input-ready event of frame 0, ... (fell 17913 ns after the restart)
    BENCH FAIL 13 errors, first: STATUS 37 tdm_bclk edges after the restart, ...

``ready_toggle`` had kept its 1 through the reset. The core saw a change
once as it left reset, with ``CTRL.RUN`` still clear, and again when the
TDM side's late reset cleared the toggle, and started a program on no
input frame. Trials with an even count passed. ``turn_toggle``,
``halted`` and, with ``clk`` stopped, ``halt_request`` cross the same way.
The five registers now take the fall at once (plan, Stepping B2). In the
wiring script ``halt_request`` joins the mux of the core's pin registers,
and the four TDM registers get a spare mux of their own beside them::

    revb2: u_reset_clk early reset rst_clk_pins_n from spare_36_mux2 (63 um from its place), 3 registers
    revb2: u_reset_bclk early reset rst_bclk_pins_n from spare_35_mux2 (173 um from its place), 8 registers
    revb2: u_reset_bclk early reset rst_bclk_crossing_n from spare_34_mux2 (63 um from its place), 4 registers

``make eco-revb2`` took 23 minutes with ``NUM_CORES=8``, GDS included, and
routed 130 nets again. A ``signoff run --only`` of every check but the
bench's on that layout passed all of them except ``equiv``::

    fail registers: 1 of 3723 registers' next states differ from the synthesised netlist: u_core.u_mbist.halt_request

The layout keeps B1's next-state logic for ``halt_request``, since the
logic synthesis that the patch script reads leaves the reset change out.
The full synthesis read the first form of the split, a priority chain of
state compares. Yosys recodes MBIST's state machine, and for codes that it
never reaches the chain gave another next state than the machine's case.
A Yosys equivalence of the MBIST module between the two syntheses showed
the same point unproven (``\halt_request$_DFFE_PN0P_.D``). With the
split written as a case with the state machine's items, the same
equivalence proved all 558 points, and no cell or wire of the layout
changed, so the layout was kept.

Sign-off of the layout with the crossing registers
--------------------------------------------------

``make revb2-synth`` with the case form, then ``make signoff-revb2
THREADS=8 SIGNOFF_FLAGS=--record`` on that layout, with the sources and
patches of commit ``fb091b0``. The sign-off run passed 29 checks,
``equiv`` among them (3,723 of 3,723 registers' next states, 3,687 clocks
and resets, 2,660 macro inputs), with ``routing`` open on its tool row::

    PASS  bench        15 of 15 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 1334 s
    PASS  equiv        6 of 6 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1584 s
    PASS  lvs          26 of 26 items passed, 1171 s
    SIGNOFF OPEN satipo_revb2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The ten bench runs took 44 s in all (``bclk_stopped`` among them). The
mutants check caught 27 of 30 and 18 of 20. Its five survivors are the
ones that the bench's README lists as seen at no pin (the ``u_tap0``
capture and two boundary cells never reset, ``entry1_valid`` in
``older_gone``, ``start`` for ``data_bank``). The worst setup path is
MBIST's data into a coefficient memory, as on the first layout::

    setup/func/slow_1p08V_125C: 0.67007 ns (at least 0), u_core/u_mbist/op_data$_DFFE_PN0P_/Q to u_core/u_coef1/u_macro/A_BIST_DIN[27]

Every own check of the target passed (scan chains, spread and its case,
shift simulation, IDCODE version 4, the netlist checks, chip, signal
layers, TM2.bR, clock tree in every mode and corner with its case, TDM
output valid, IR, the spare map with its cases). Our reset timing check
passed at every corner in ``func`` and its case failed B1 on ``rst_n``::

    PASS spare_36_flop_1/CLK port u_core/u_state/u_macro/A held off, enable setup slack 3.385 ns (other inputs -1.942 ns)
    reset-timing func slow_1p08V_125C: all passed
    revb2-reset-timing-case: the check failed on B1's rst_n paths, as it must

``make revb2-sram-check`` passed its three runs, and its case failed B1's
RTL as it must. ``make base-layers-revb2`` found the 21 layers below
Metal1 the same as B1's. ``make drc-revb2`` (the kit's deck with its
extra rules, 3 threads) passed in 38 minutes, not counting 781 markers
inside the black boxes where a bond pad meets its I/O cell, as on B1.
``make views-revb2`` wrote every hand-off view from commit ``e687a97`` and
read each back, the spare map included (1,324 free spares).

The routing tool row was tried again with ``signoff run --only routing``
on all five levels (signoff 1.6d), and each still counts the 32 bond pads
as nets above Metal5. The early check of B2 on its earlier synthesized
netlist still reports the two capture-mode exceptions as matching no path,
and so do the early checks of revision B, B0, B1 and B2 in ``make ci`` on
``a578b84`` (``2 of 44 exceptions match no path``). Each of the nine rows
of ``signoff/pending`` failed in these runs (runs table row
``tool-rows-retry-1.6d``).

Clean-clone rebuild of that layout
----------------------------------

On a clean clone of ``2741ace`` with an empty ``build/``, ``make eco-revb1
NUM_CORES=4 ROUTE_THREADS=8`` took 60 minutes, ``make eco-revb2
NUM_CORES=8`` 23 and ``make signoff-revb2 THREADS=8`` 40. B1's and B2's
``final.odb`` have the sha256 that the working tree's sign-off read
(``8fbedba7`` and ``b5bdce1f``), B2's synthesis differs only in the
clone's path in its source attributes, and ``strmcmp`` finds B2's stream
the same, while 2,454 bytes of structure dates differ. It found the B1 and
B2 streams different, as it must. The run ended::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN satipo_revb2 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, faults
    make signoff-revb2: every check passed

``lock`` had no lock to compare beside that clone. Not run: a clean-clone
``make signoff`` over the five levels.

Port A clock mux request
------------------------

With ``clk`` stopped across ``rst_n``, B2's clocked chain reaches the core
only when ``clk`` returns, and the core is then reset for one cycle. The
port A clock muxes of ``u_ain`` and ``u_aout`` cleared their request for
``tdm_bclk`` (``request0``) with that reset, so it fell from the first to the
third ``clk`` edge while the TDM side already ran on port A. A ``tdm_bclk``
edge that sampled the gap closed the ``tdm_bclk`` gate for one edge, and the
transmitter's read or the receiver's write at that edge was lost. The patch
takes the reset off ``request0``. In reset ``select`` and ``active1`` are
low, so it loads 1 at the next edge. The patch script found the flop by its
output and tied its clear pin high from a tie cell of the start, so no spare
was added to B2's 36::

    patch: u_core/u_ain/u_port_a_clock/request0$_DFF_P_ is u_core/u_ain/u_port_a_clock/request0$_DFF_PN0_ by its output u_core/u_ain/u_port_a_clock/request0
    patch: u_core/u_ain/u_port_a_clock/request0$_DFF_PN0_/RESET_B from u_core/net12997 to u_core/u_ain/u_port_a_clock/_05_
    map: u_core/u_ain/u_port_a_clock/revb2_1 (sg13g2_tiehi) is u_core/u_mac/accumulate_pipe[1]$_DFF_P__1680 on net1679, 40.5 um from its loads
    revb2: 12 spares wired, 9 start pins reconnected
    revb2: 133 routed nets to route again, 164 nets touched

The bench test ``clk_stopped`` restarts ``clk`` with its first edge 5 to 9
ns before a ``tdm_bclk`` edge two before a port A access, in eight trials a
run. On B2's RTL before the change it failed in every trial, one wrong word
each (``+seed=1`` shown, whose first four trials are the fixed ones that
every seed runs)::

    [994897.0 ns] MISMATCH output frame 3 channel 16 (lane 1 slot 0): expected 0x3d8dabcc, got 0xbf44e117
    [1140729.9 ns] MISMATCH output frame 3 channel 76 (lane 4 slot 12): expected 0xbbee0938, got 0xbed15b6e
    [1349062.7 ns] MISMATCH output frame 6 channel 68 (lane 4 slot 4): expected 0x3f0284a7, got 0x3dd8df44
    [1536562.2 ns] MISMATCH output frame 7 channel 96 (lane 6 slot 0): expected 0xbbcb41c0, got 0xbf1a9bdf
    BENCH FAIL 8 errors, first: output frame 3 channel 16 (lane 1 slot 0): expected 0x3d8dabcc, got 0xbf44e117

The first two are transmitter reads of the frame in progress, the other two
receiver writes that the first program after the restart read. With the
change the test passes.

The first record run of this layout failed ``gatesim`` on ``clk_stopped``
alone, on both netlists with ``+verilator+seed+3`` and a random start::

    fail final/test=clk_stopped: fails from seed3: BENCH FAIL 12 errors, first: output frame 2 channel 70 (lane 4 slot 6): expected 0xbe1279e5, got 0xbb8b6aa8

The copy program loads instructions 0 to 127 only, and from a random start
the other 1,920 were random. A probe on the RTL with
``+verilator+rand+reset+2`` found instructions that wrote output channels
(seed 12 wrote 0x3F436394 to channel 18 from instruction 128, the word of
its errors), and the last two programs before each stop are judged only in
the halves kept through the reset. The test now clears every memory with a
whole March C- run through the TAP before it loads the program, and the
all-zero instruction is a NOP that writes nothing.

``make revb2-clock-mux`` judges the mux alone. On B2's copy the three seeds
passed, the released mux lost ``tdm_bclk`` edges in each, and the copy with
a hazard glitched::

    rtl seed 1: PASS, as expected (1.5 s)
        PASS phases: 64649 phases of clk_out, shortest high 4.253 ns, shortest low 4.253 ns (limit 4.251 ns, 19.936 ns without clk1)
        PASS clk0 edges: 9110 rising edges checked while on clk0, 0 lost
    reset_request seed 1: FAIL, as expected (1.5 s)
        FAIL clk0 edges: 8353 rising edges checked while on clk0, 44 lost
    unsafe seed 1: FAIL, as expected (1.4 s)
        FAIL phases: 1170 of 70758 phases short or unknown, shortest high 4.253 ns, shortest low 0.006 ns (limit 4.251 ns, 19.936 ns without clk1)
    clock mux runner: 9 of 9 runs as expected

The released mux also gave one short low phase (0.990 ns) in seed 1, where
``select`` rose after its request's gap. A bench variant that raised
``select`` as soon as ``on_clk0`` was high made B2's mux fail too (low phases
of 0.3 to 2.5 ns, seeds 1 to 5). The mux relies on MBIST to raise
``select`` only after ``on_clk0`` has settled, which its halt handshake
gives as far as its RTL reads, and the check keeps to that order.

Sign-off of B2
--------------

``make eco-revb2 NUM_CORES=8`` on the sources of ``5c0db2c`` took 23
minutes and routed 133 nets again (the frozen check counts 187 rerouted
against B1). ``make signoff-revb2 THREADS=8 SIGNOFF_FLAGS=--record`` then
ran twice on that layout. The first, with the first form of
``clk_stopped``, failed on ``gatesim`` alone (above). The second, on the
sources of ``24c2ced``, passed 29 checks with ``routing`` open on its tool
row::

    PASS  bench        16 of 16 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 1081 s
    PASS  gatesim      22 of 22 items passed, 1091 s
    PASS  mutants      2 of 2 items passed, 1380 s
    PASS  drc          3 of 3 items passed, 1400 s
    SIGNOFF OPEN satipo_revb2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    make signoff-revb2: every check passed

``equiv`` proved 3,723 of 3,723 registers' next states and 3,687 resets
and sets. The eleven bench runs took 43 s in all, ``clk_stopped`` among
them. The mutants check caught 27 of 30 and 18 of 20, with the same five
survivors as before. The worst setup path is unchanged::

    setup/func/slow_1p08V_125C: 0.67008 ns (at least 0), u_core/u_mbist/op_data$_DFFE_PN0P_/Q to u_core/u_coef1/u_macro/A_BIST_DIN[27]

Our reset timing check passed at every corner (hold +0.682 ns at the fast
corner, enables held off with +3.118 ns at the slow one). ``make
revb2-sram-check`` passed, ``make base-layers-revb2`` found the 21 layers
below Metal1 the same as B1's, ``make picture-revb2`` drew the same picture
as before (36 spares of B2), and ``make drc-revb2`` passed the kit's extra
rules in 38 minutes with 3 threads, not counting the 781 markers inside the
bond pads' black boxes. In the same build ``make revb2-sram-check-case``
failed B1's RTL on the pin timing check and the MBIST restarts, and ``make
revb2-reset-timing-case`` failed B1 on its ``rst_n`` paths, as they must.
``make views-revb2`` wrote every hand-off view from commit ``ac2cf20`` and
read each back, the spare map included (1,324 free spares).

Before and after
----------------

Before is this build's B1 and after is this B2, written by
``runs/stepping_table.py`` from the two sign-off runs and the own checks.
The layout with the crossing registers gave the same figures except 178
nets rerouted and setup in ``shift`` of +1.748 / +4.579 / +6.090 ns.

========================================  =======================================================  =======================================================
figure                                    B1                                                       B2
========================================  =======================================================  =======================================================
verdict                                   OPEN, 30 passed, open: routing                           OPEN, 29 passed, open: routing
cells added, removed, resized, moved      0, 0, 0, 0                                               0, 0, 0, 0
nets rerouted                             127                                                      187
``frozen`` items kept                     ports, pins, pin_order, outline, placement, base_layers  ports, pins, pin_order, outline, placement, base_layers
equivalence, registers                    3,687 of 3,687                                           3,723 of 3,723
setup WNS ``func``, slow / typ / fast     +0.487 / +2.397 / +3.003 ns                              +0.670 / +2.435 / +3.024 ns
setup WNS ``shift``, slow / typ / fast    +1.758 / +4.584 / +6.089 ns                              +1.752 / +4.581 / +6.090 ns
setup WNS ``capture``, slow / typ / fast  +0.487 / +2.397 / +3.003 ns                              +0.670 / +2.435 / +3.024 ns
setup WNS ``bist``, slow / typ / fast     +0.487 / +2.397 / +3.003 ns                              +0.670 / +2.435 / +3.024 ns
setup WNS ``extest``, slow / typ / fast   +0.487 / +2.397 / +3.003 ns                              +0.670 / +2.435 / +3.024 ns
hold WNS ``func``, slow / typ / fast      +0.260 / +0.170 / +0.084 ns                              +0.258 / +0.171 / +0.086 ns
hold WNS ``shift``, slow / typ / fast     +0.260 / +0.170 / +0.084 ns                              +0.258 / +0.171 / +0.086 ns
hold WNS ``capture``, slow / typ / fast   +0.260 / +0.170 / +0.084 ns                              +0.258 / +0.171 / +0.086 ns
hold WNS ``bist``, slow / typ / fast      +0.260 / +0.170 / +0.084 ns                              +0.258 / +0.171 / +0.086 ns
hold WNS ``extest``, slow / typ / fast    +0.260 / +0.170 / +0.084 ns                              +0.258 / +0.171 / +0.086 ns
own clock skew slow / typ / fast          0.487 / 0.320 / 0.236 ns                                 0.502 / 0.330 / 0.241 ns
own clock insertion, slow                 2.850 ns                                                 2.866 ns
scan chains, spread                       439 to 445, 1.35%                                        439 to 445, 1.35%
utilization                               53.02%                                                   53.02%
spares in use                             48 of 1,408                                              84 of 1,408
DRC check, LVS check                      pass, pass                                               pass, pass
LVS top                                   compared 169764 instances, 39635 nets and 36 ports       compared 169764 instances, 39635 nets and 36 ports
IR drop (signoff) / own VDD, VSS          1.755 / 1.81, 2.19 mV                                    1.773 / 1.83, 2.22 mV
TDM output valid, slow                    9.463 ns                                                 9.092 ns
open items                                routing top_layer                                        routing top_layer
========================================  =======================================================  =======================================================

Runs table rows: ``revb2-clk-stopped-bench`` (the test on the earlier
RTL), ``revb2-clock-mux-first-record`` (``gatesim`` failed),
``revb2-clock-mux``, ``revb2-clock-mux-extra-drc`` and
``revb2-clock-mux-unit``.

Clean-clone rebuild
-------------------

On a clean clone of ``24c2ced`` with an empty ``build/``, ``make eco-revb1
NUM_CORES=4 ROUTE_THREADS=8`` took 65 minutes, ``make eco-revb2
NUM_CORES=8`` 25 and ``make signoff-revb2 THREADS=8`` about 40, beside the
working tree's runs. B1's and B2's ``final.odb`` have the sha256 of the
working tree's (``8fbedba7`` and ``1bed2b55``), and ``strmcmp`` finds B2's
stream the same and B1's and B2's different, as it must. Of the sign-off
run's 153 figures only the bench's wall time differed (42.5 s against
43.4 s). Every own check passed, and the run ended::

    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 15396, recorded as 15404 (within 0.02)
    SIGNOFF FAIL satipo_revb2 (not signed off): 28 passed; failed: record; open: routing; not applicable: lock, rebuilt, levels, faults

The clone's ``runs/signoff.csv`` held the earlier layout's figure, and the
record run in the working tree wrote this layout's 15,396 in ``ac2cf20``.
``lock`` had no lock to compare beside the clone (runs table row
``revb2-clock-mux-clean-clone``).

Tool rows
---------

The routing tool row failed again in B2's record run and in ``signoff run
--only routing`` of ``satipo``, revision B, B0 and B1 on 28 December
(signoff 1.6d), each with ``32 nets above Metal5`` on the bond pads. The
early checks of revision B, B0, B1 and B2 in ``make ci`` on ``ac2cf20``
again found the two capture-mode exceptions matching no path (``2 of 44
exceptions match no path in any mode``). Each of the nine rows of
``signoff/pending`` failed in these runs (runs table row
``tool-rows-retry-clock-mux``).

