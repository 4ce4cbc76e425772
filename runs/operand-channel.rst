Operand channel blocked during placement
========================================

On the first routes the worst setup paths ran through the multiplier, on
nets of 0.2 to 0.33 pF that crossed the row of ``u_tap0`` and ``u_tap1``
through the 60 um gap between them. A count of the placed multiplier cells
by height showed why. Of about 7,500 cells, 774 sat between ``u_state``
(top edge at 554 um) and the tap line memories (bottom edge at 676 um), and
2,280 more just below the tap row, so the multiplier was split across it::

    u_multiplier  y 500-600   774     y 600-700  2280     y 700-800   514
    u_multiplier  y 800-900   638     y 900-1000 2110     y 1000-1100 1188

The placer pulls the MAC towards its operands, whose capture registers
stand in the operand pin channel. ``flow/place.tcl`` now puts a hard
placement blockage over that channel under the two macros, between the
rows of capture cells that are placed first, for global placement only. It
is removed before repair and legalization, so that buffers may still go
there. A fence around the MAC was tried first and stopped the placer
(GPL-0305, the region's density diverged).

==================================  =================  ==============
figure (slow, flow constraints)     before             after
==================================  =================  ==============
multiplier cells below y = 800 um   3,568              0
placed setup WNS, clk               +0.507 ns          +0.975 ns
placed TNS                          0                  0
global-route overflow               0                  0
setup WNS after extraction (func)   -0.822 ns          +0.80 ns
==================================  =================  ==============

The "before" column is the power-grid run and route 5. The "after" column
is the trial build of commit ``11a4e1b`` (``build/trial``, the same RTL and
scripts as the base build, which routed to an identical DEF). The extracted
figure is the ECO stage's own timing before any repair, on the sign-off
extraction rules, and signoff's timing on the final layout of that build
gave +0.754 ns.
