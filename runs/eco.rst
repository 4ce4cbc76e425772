ECO stage on extracted parasitics
=================================

``flow/eco.tcl`` runs between routing and the final database. It extracts
the routed layout as signoff does and times all five modes at the slow
corner with 1.12 times the capacitance and the fast corner with 0.88, as
ten scenes of one OpenROAD session. It then repairs and routes again
incrementally. Four faults of the first versions decided its present form.

Clocks ideal in four modes
    ``set_propagated_clock`` given after ``read_sdc -mode`` took effect in
    one mode only. The others were timed with ideal clocks, so the scan
    chain heads in shift (tdm_in to the first scan flop) showed +0.82 ns of
    hold where signoff found -2.09 ns. Each mode's SDC is now read through a
    file that ends with the propagation.

Hold cells far from macro pins
    A delay cell for a macro input was placed at the macro's origin, up to
    400 um from the pin, and drove the pin with 1.0 to 2.1 ns of slew. The
    cells now go beside the pin.

Open clock trunk nets
    After the ECO's detailed route, one to three nets of the clock trunk
    (double width and spacing) were open at a buffer input and short of
    Metal2 minimum area, while the router reported no marker. signoff's
    routing check and parasitics check both found them. Dropping the rule
    left one open. The trunk nets are now routed again in full.

repair_design blind to routed nets
    With the SPEF loaded, repair_design works from wire-load models
    (EST-0027) and left a 1.02 ns slew at ``u_tap1`` A_DIN[12] and 301 fF on
    a 300 fF driver. Pins that the timer still shows over their limits are
    now mended by hand, a buffer beside a load pin or a stronger driver.

Hold behind the new clock buffers
    The pass times the buffers that it adds for clock-pin slew on
    estimated wires. On the trial build one boundary-register shift path
    behind such a buffer came out at -0.004 ns in signoff's timing, where
    the ECO had seen +0.15 ns. A second pass now starts from the first
    pass's database and a fresh extraction, with a hold margin of 0.05 ns.

RSZ-0074 in the second pass
    On the sign-off build the second pass stopped in repair_design on
    ``u_core/u_mac/u_accumulator/net11419`` (``place11420/X`` and seven
    ``nand2b`` loads)::

        [ERROR RSZ-0074] Failed to build tree from global routes for pin
        'u_core/u_mac/u_accumulator/place11420/X' and net
        'u_core/u_mac/u_accumulator/net11419' at grid (896400, 1242000):
        found route to 1 pins, expected 7

    The first pass had not damaged that net. Its pins, cells and 14 guides
    are the same in the routed database and both ECO databases, and the
    same repair on the routing stage's own database stops on the same net.
    The cause is the session. ``global_route -start_incremental`` on a
    routed database loads no guides, and a plain ``global_route`` skips
    every net with wires (``GRT-0014 Routed nets: 0``). repair_timing
    switches the resizer to routed parasitics once it finds the design
    fully routed, and repair_design then builds its trees from the empty
    routes. Nets whose driver shares a gcell with only some of its loads
    fail. The first pass escaped because its clock-pin buffers leave new
    unrouted nets before repair_timing runs, while the sign-off build's
    second pass added none. The pass now loads the database's guides into
    the router right after ``-start_incremental`` (``grt::have_routes``,
    which fails the run without guides), and both passes run design repair
    again. On the sign-off build's first-pass database the second pass
    then ran to the end (``Inserted 2 buffers in 7 nets``, the fanout of 12
    at ``u_core/fanout17495/X`` repaired, detailed route with no marker).
    Setup repair stays in the first pass only.

Results on the trial build, signoff ``--only timing`` (``build/trial``,
each column a rerun of the ECO on the same routed database):

==================================  ==============  ==============  ==============
figure                              version 1       version 4       two passes
==================================  ==============  ==============  ==============
setup WNS, all modes, slow          +0.754 ns       +0.798 ns       +0.797 ns
hold WNS, all modes                 -2.0905 ns      -0.0044 ns      +0.066 ns
clock-pin slew, typical, worst      245 ps          under 150 ps    under 150 ps
nets without parasitics             3               0               0
open nets (routing check)           3               0               0
pins over their slew limit          1               0               0
==================================  ==============  ==============  ==============

Version 1 had none of the fixes above. In version 4 (one pass, hold cells
beside macro pins, trunk rerouted) only the -0.004 ns path was left. The
two-pass column is commit ``4429aae`` without the later change to the
second pass, which the sign-off build needed. LVS passed on the two-pass
trial layout (26 of 26 items); its DRC is in the README with the sign-off
build's.
