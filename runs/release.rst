Release run
===========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make views``
ran on a fresh clone of commit ``ad4ecca`` with an empty ``build/``, without
a resume, from 22:15 to 00:05 UTC. The layout stages took 44 minutes
(synthesis to GDS), ``signoff run`` about 41, nearly all of it in drc
(2,460 s), the own checks and netlist simulations 21, and ``make views``
3.4.

``make signoff`` ended with ``make signoff: every check passed``, and
signoff's verdict was::

    SIGNOFF OPEN satipo (not signed off): 27 passed; open: routing, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

A full build of ``f928e48``, the last commit that changed the layout
stages, ran the same way earlier and gave the same DEF, byte for byte, and
the same GDS apart from the dates in its library and structure headers (all
10,240,851 records compared), with the same sign-off figures but the
bench's simulation time (36.0 s there, 31.9 s here). The commits between them
changed the bench, the own IR and chip checks, the BSDL pin map, a reason
in the sign-off configuration, the
four-state check and the documents, not the layout.

Before and after
----------------

Before is the first sign-off build (``runs/signoff-build.rst``, commits
``4429aae`` and ``e8e7579``), after is this run.

==========================================  =========================  =========================
class                                       before                     after
==========================================  =========================  =========================
DRC TV2.a / TV2.b                           243 / 478                  0 / 0
DRC GFil.d / AFil.c1                        500 / 2                    0 / 0
DRC, every other rule of the kit deck       0                          0
own skew, slow: func, extest                0.686 ns                   0.480 ns
own skew, slow: bist                        0.730 ns                   0.480 ns
own skew, slow: capture / shift             not judged                 0.484 / 0.484 ns (shift
                                                                       reported)
own skew, typical / fast, every mode        0.30 to 0.47 ns            0.310 / 0.216 ns
insertion, slow                             2.891 ns                   2.814 ns
lockups on steps between branches           95 steps without one       24 of 24
setup WNS, slow: func, capture, bist,       +0.672 ns (all modes)      +0.516 ns each
extest
setup WNS, slow: shift                                                 +2.035 ns
hold WNS: func / extest (fast)              +0.079 ns (all modes)      +0.099 ns
hold WNS: capture / bist / shift (fast)                                +0.053 ns
clock-pin slew, typical                     77 ps                      101.5 ps
IR, signoff at the load                     1.72 mV (0.14%)            1.748 mV (0.146%)
IR, own check at 1.25x, VDD / VSS           9.53 / 9.60 mV             1.86 / 2.19 mV
pending rows                                routing (tool),            routing (tool),
                                            electrical (buf_4          electrical (pad pin over
                                            driver), four DRC rows     table end)
==========================================  =========================  =========================

Setup lost 0.156 ns against the first build. The worst path is the same
one, from the sequencer through the write-back hold logic to the state
memory's ``A_MEN``. Its launching register sits on the clock-gate branch,
which the ECO's first skew buffer (``eco1_skew_0``) delays, so its clock
now arrives at 2.974 ns against 2.790 ns before, while the macro's
``A_CLK`` stays early. Worst hold is now 0.053 ns at the fast corner in
capture, bist and shift, from ``u_mbist/op_address[1]`` into ``u_ain``'s
macro. Both stay inside their limits, and no margin was set lower to get
there. The worst clock-pin slew, 101.5 ps at the typical corner, is now at
``u_rx/lane[1]`` on the ``bclk`` branch, under the 150 ps limit. We did not
trace why it rose from 77 ps.

Routing and worst paths
-----------------------

Global route after repair, before the ECO (``build/flow/route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          306108         64062           20.93%             0 /  0 /  0
    Metal3          568263        114878           20.22%             0 /  0 /  0
    Metal4          755830         61935            8.19%             0 /  0 /  0
    Metal5          958802         66815            6.97%             0 /  0 /  0
    Total          2589003        307690           11.88%             0 /  0 /  0

The ECO's skew walk on the first pass, then the second::

    eco: clk sinks from 2.444 to 3.125 ns at the slow corner, skew 0.681 ns
    eco: clk sinks from 2.615 to 3.111 ns at the slow corner, skew 0.496 ns
    eco: 8 skew buffers
    eco: clk sinks from 2.628 to 3.109 ns at the slow corner, skew 0.481 ns
    eco: 0 skew buffers

Worst setup, func, slow corner (signoff's ``timing/func/slow_1p08V_125C/setup.rpt``)::

    1.4643 ^ eco1_skew_016756/X (sg13g2_buf_2)
    2.9740 ^ u_core/u_sequencer/instruction[58]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    4.8573 ^ u_core/u_issue/_284_/Y (sg13g2_nor2_1)
    7.0474 ^ u_core/_789_/X (sg13g2_a21o_1)
   10.1140 ^ u_core/u_state/u_macro/A_MEN (RM_IHPSG13_1P_512x64_c2_bm_bist)
   11.0841 ^ u_core/u_state/u_macro/A_CLK
    0.5158   slack (MET)

Worst hold, shift, fast corner: ``u_core/u_mbist/op_address[1]`` to
``u_core/u_ain/u_macro``, 0.0531 ns.

Own checks
----------

===============================  ==========================================================
own check                        result
===============================  ==========================================================
chip                             every item, the new pad-table comparison too; 52.30%
signal-layers                    no signal or clock wire above Metal5; 56 port pins on
                                 TopMetal2
tm2-spacing                      no violation
clock-tree, every mode/corner    skew and insertion as above; 24 of 24 lockups in shift
clock-tree-case                  the check fails on the dropped lockup, as it must
tdm-out-valid                    9.435 / 5.675 / 3.790 ns at slow / typical / fast
                                 (``tdm_out[7]``)
ir-own, 1.25x, BIST load         VDD 1.86 mV, VSS 2.19 mV (0.18% of 1.20 V)
ir-own, 1.25x, program load      VDD 1.34 mV, VSS 1.52 mV (37.42 mW)
scan-sim on ``final.v``          8 chains of 439 or 440 flops, 0 wrong bits
BSDL, EXTEST, xcheck             1,894 and 1,151 compared bits, 3,179 samples, all pass
MBIST through JTAG               clean: no flag; faulty ``u_aout``: flag 0x400 only
===============================  ==========================================================

Views
-----

``make views`` wrote 19 views and read each back: the LEF with each of the
three Liberty models in OpenROAD (die 2,596.8 x 2,596.86 um, 32 signal and
24 supply pads), ``bclk`` to ``tdm_out[0]`` at 7.89, 4.83 and 3.29 ns
through the slow, typical and fast models, the netlist with each SDC view
and SPEF in OpenSTA in all 15 mode and corner sessions (worst setup
0.516 ns and hold 0.053 ns, as signoff's), the walking-ones SVF by the EXTEST
simulation (1,151 bits) and the scan description by the shift simulation.
The manifest names the commit ``ad4ecca...-dirty``, because ``--record``
had rewritten ``runs/signoff.csv`` in the clone before ``make views`` ran.
No other tracked file differed.

Not checked
-----------

* The netlists with physical-only cells and with supply pins are written
  by ``make views`` but read back by no tool.
* signoff's drc leaves out the kit's extra rules on a design of this size,
  and does not count 781 markers inside the kit's pad cells where a bond
  pad meets its I/O cell.
