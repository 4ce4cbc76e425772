IR drop: the own check against signoff's
========================================

The static drop of the core rails is measured twice. signoff's ``ir``
check solves VDD and VSS at the power of the BIST window, and our own
``ir-own`` check (``scripts/check_ir.tcl``) solves them at 1.25 times each
load, where the 2% target is judged. In the sign-off table of Satipo-DSP
(Sign-off build) the two read 1.72 mV and 9.60 mV, which is about 7.7 mV
at the same load, so 4.5 times apart. Both use OpenROAD's
``analyze_power_grid`` on the same routed database. We ran both again on
the final database and sign-off outputs of a full sign-off build of
``f928e48`` and compared them item by item.

Cause
-----

``analyze_power_grid`` always adds the timer's own power of every instance
to the power set on it with ``set_pdnsim_inst_power``. The own check sets
every instance from the load table, but its session also has the clocks of
``scripts/ir_clocks.sdc`` and the timer's default activity, which gives
166 mW of its own, 78 mW of it in combinational cells. So the old check
solved for about 263 mW instead of 97.4 mW. The solver's "Total power"
line counts only the powers set, so the log never showed this. We found it on the placed database, where solving VDD with no power
set and again with every instance at 0 W both gave 13.7 mV, with 391 mW
and then 0 W printed as the total.

signoff's figure is the right one. With the timer's share taken off, the
own check agrees with signoff to within 1.2 uV on every one of the
169,705 VDD and 169,694 VSS instance pins, so the feed points, the
resistances and the placing of the current were the same all along.

Old check on the sign-off build, both loads set to the BIST table::

    program       77.89      57.25         9.35         9.62  instances.tsv
    PASS VSS  9.62 mV at u_core/u_mac/u_multiplier/_10930_ under the program load, 0.80% of 1.20 V (24 mV at most)
    Total power      : 9.74e-02 W
    Worstcase IR drop: 9.62e-03 V

Timer alone in that session (``report_power``)::

    Combinational          2.84e-02   4.97e-02   4.26e-06   7.81e-02  46.9%
    Total                  1.06e-01   6.04e-02   1.07e-05   1.66e-01 100.0%

signoff's ``ir/VSS.log`` of the same build::

    Total power      : 7.79e-02 W
    Worstcase IR drop: 1.75e-03 V

==============================  ======================  ======================  ======================
item                            signoff ``ir``          own check, before       own check, after
==============================  ======================  ======================  ======================
feed points                     the six 70 um pin       the bond pads of the    same
                                shapes of each net on   six VDD and six VSS
                                TopMetal2, on the bond  pads, 70 um squares
                                pads                    (the same 12 boxes)
layer and via resistances       the kit's (the LEF's,   technology LEF, in the  technology LEF, in the
                                judging by the pin      database only           database and
                                voltages)                                       ``set_layer_rc``
current, BIST window            77.9 mW, pads left out  1.25 x 77.89 mW plus    1.25 x 77.89 mW
                                                        the timer's 166 mW
current placed on               each instance's pins    same                    same
                                on the net
worst VDD pin                   (1535, 1712) um, clock  (921, 1153) um, beside  (1535, 1712) um
                                buffers in the north-   the multiplier
                                east quadrant
worst VSS pin                   (1163, 1739) um, by     (942, 1149) um,         (1163, 1739) um
                                ``clkload52``           ``_10930_`` of the
                                                        multiplier
drop, VDD / VSS, at 1.25x       (1.86 / 2.19 mV)        9.35 / 9.62 mV          1.86 / 2.19 mV
drop, VDD / VSS, at the load    1.49 / 1.75 mV          (7.48 / 7.70 mV)        (1.49 / 1.75 mV)
==============================  ======================  ======================  ======================

Figures in parentheses are scaled by 1.25, which is exact because the grid
is linear (the 15-times case below scales the same way). The worst pins
under the BIST load are clock-tree cells and the fillers beside them, only
about 0.4 mV above the median pin (1.09 mV on VDD, 1.31 mV on VSS). The
SRAM supply pins sit at 0.69 to 1.18 mV and 0.95 to 1.43 mV, and the
pad-ring pins farthest from a supply pad at 1.01 mV and 1.26 mV. So most
of the drop is shared by the whole core, in the pad ring, core ring and
mesh, and the last rail adds little. The old check's worst pins sat by the
multiplier, where the timer's default activity puts its power.

Fix
---

``scripts/check_ir.tcl`` now solves each rail once with no power set and
takes that drop off every pin of each load's solve before it looks for the
worst pin. It prints what it took off. It also sets the LEF's resistances
with ``set_layer_rc``, because the solver takes those over the database's
and a session without a SPEF has sourced the platform's ``setRC.tcl``. The
solver's resistance debug output showed that estimate runs had used the
correlated values (Metal1 1.37 ohm per square, Via1 to Via4 2 ohm a cut)
instead of the LEF's (0.135 ohm per square, 20 ohm a cut). Runs with a
SPEF already had the LEF's values.

``make ir-own`` on the sign-off build, with the BIST table as both loads::

    bist          77.89      57.25         1.86         2.19  instances.tsv
    taken off: 7.89 mV on VDD and 7.89 mV on VSS at worst, from the timer's own power with no power set
    PASS VDD  1.86 mV at FILLER_356_2440 under the program load, 0.15% of 1.20 V (24 mV at most)
    PASS VSS  2.19 mV at FILLER_363_1662 under the program load, 0.18% of 1.20 V (24 mV at most)

The bad input is the same table with every power 15 times over (1.17 W),
and the check fails on it::

    FAIL VDD  27.87 mV at FILLER_356_2440 under the program load, 2.32% of 1.20 V (24 mV at most)
    FAIL VSS  32.78 mV at FILLER_363_1662 under the program load, 2.73% of 1.20 V (24 mV at most)

The old bad input, the estimate on the placed database, now passes. On this
build's placed database the estimate (387 mW) went from 30.76 and 36.77 mV
to 15.69 and 16.73 mV. The estimates in Power grid with pad straps and a
denser top-metal mesh (Results) were made the old way, so they carry the
timer's power on top of the 1.25 times set and rest on the correlated
resistances. The 9.60 mV in the sign-off table of Satipo-DSP was also made
the old way.

Not checked
-----------

* The program load was not run on this build, because its table needs the
  workload run over the program window. Both loads were the BIST table, so
  the report's "heavier load: program" is a tie.
* Only the typical corner was solved, as both checks do.
* Current density was not compared, and neither check judges it.
* The earlier build's 1.72 mV and 9.60 mV were not rerun. This build gives
  1.75 mV (0.15%) in signoff.
* The power-grid estimates were not redone with the fixed check.
