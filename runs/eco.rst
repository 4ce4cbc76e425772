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

Results on the trial build, signoff ``--only timing``:

==================================  ==============  ==============
figure                              ECO version 1   ECO version 4
==================================  ==============  ==============
setup WNS, all modes, slow          +0.754 ns       +0.788 ns
hold WNS, all modes                 -2.0905 ns      +0.0003 ns
clock-pin slew, typical             245 ps          under 150 ps
parasitics (nets not annotated)     3               1
electrical, slew items failing      A_DIN[12]       21 macro pins
==================================  ==============  ==============

Version 4 still carried the far-placed hold cells and one open trunk net;
the present version is the one that ``make signoff`` runs, and its figures
are in the README.
