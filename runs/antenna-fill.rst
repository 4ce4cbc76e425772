Antennas, fill and slits of every level
=======================================

The streams of all five levels broke the kit's antenna rule on one SRAM
input net, and those of 1.0.1, revision B and B0 broke the extra filler and
slit rules, which only B1 and B2 had been drawn to meet. Every level was
laid out again on 29 December from the scripts of commit ``1368cb7`` in one
build folder (``NUM_CORES=6``, ``ROUTE_THREADS=6``). The later commits up to
``0207943`` change no file that the layout reads except ``flow/flow.mk``,
whose input sums ``0207943`` writes through a scratch file of each make
with the same content (section The build).

The antenna fault
-----------------

The net joins ``A_BIST_ADDR[1]`` and ``B_BIST_ADDR[1]`` of ``u_ain``'s
macro. On the layout that the released scripts still build (rebuilt here
from synthesis, ``b4f7820``), the route leaves both pins on a Metal3 run of
about 340 um along the macro's edge, and reaches the two diodes that the
routing stage put beside the pins only through Metal4::

    - u_core/u_ain/net15995 ( macro_diode_327 A ) ( macro_diode_325 A ) ( u_core/u_ain/u_macro B_BIST_ADDR[1] ) ...
      NEW Metal3 ( 692160 1358700 ) ( 736800 * )
      NEW Metal4 ( 692160 1348200 ) ( * 1358700 )
      NEW Metal3 ( 756000 1360380 ) ( 1010880 * )
      NEW Metal4 ( 729600 1348620 ) ( * 1358700 )

OpenROAD counts the pin's cumulative ratio on Metal3 at 195.02 against
200. The kit's LEF states 61.4 for the macro's own wire on that pin
(``ANTENNAMAXAREACAR``), which the checker leaves out. The own antenna
check on that stream::

    antenna: Ant.b_Metal3: 4 markers, at (730.040, 1401.290) ratio 256.7; (730.040, 1399.690) ratio 256.7;
             (698.420, 1401.290) ratio 255.7; (698.420, 1399.690) ratio 255.7 um
    antenna: FAIL, 20 markers in 5 rules

The four markers are the two gates behind each pin inside the macro, the
same on Metal4 to TopMetal2, and nothing else on the chip. The kit's own
deck passes them, since it takes a diode at any layer. The run took 27
minutes with 4 threads and 2.5 GB.

The own check
-------------

``make antenna`` runs a copy of the kit's antenna deck that counts a diode
or a driver at a layer only once the metal up to that layer joins it
(``scripts/run_antenna.sh``), and ``make antenna-case`` holds it to two bad
structures and a good one built from the kit's cells. On the bad stream it
gives four markers on Metal3, two gates of the wire without a diode and
two of the one whose diode joins only through Metal4, at a ratio of 333;
the kit's own deck gives the first two only. The good stream passes. On the
chip the deck took 27 to 35 minutes with 3 or 4 threads and 2.5 GB.

The fix
-------

The kit's LEF states on each SRAM input the ratio that the macro's own
wire already takes, as ``ANTENNAMAXAREACAR``: 20 to 82 across the three
macros. A run of the strict deck on each macro's stream alone, with the
limit set to 1 to list every gate, put the largest ratio of the dual-port
macro at 82.8, as its LEF says. ``flow/macro_lef.py`` writes copies of the
three SRAM LEFs in which each input's gate area is cut by
(200 - CAR - 10) / 200, and the flow reads them in place of the kit's, so
OpenROAD's check and repair now hold the outside wire of each input to what
the macro leaves, less 10. Nothing else changed in the flow stages.

The routing stage then found 33 nets over the ratio after the first
detailed route, against 32 with the kit's LEFs, and put 75 diodes on them
against 71. The final layout holds 3,472 diodes against 3,466. The BIST
address net of ``u_ain`` now has a diode joined on Metal3, where OpenROAD
gives it a limit of 258,084 (diode-protected) against 200 before.

Fill and slits
--------------

The release's metal fill (0.6 um squares at a 1.0 um pitch) breaks the
kit's extra filler rules on every square (MxFil.a1 and MxFil.b, 60,542,965
markers on the B1 stream of section The kit's extra DRC rules of
``runs/spares-revb1.rst``), and the supply pad straps, 43 and 55 um wide on
TopMetal2, break Slt.c.TM2. Only B1 and B2, which may change metal, had
been drawn again to meet them. The flow now draws for every level what B1
drew: 1.0 um squares at a 1.44 um pitch, 0.42 um from drawn metal
(``flow/fill_metal.py``), and two rows of slits in each strap
(``flow/slits.py``, moved from B1's folder), after the kit's TopMetal fill.
B1's and B2's streams are the flow's GDS recipe with no recipe of their
own. On satipo the last step wrote::

    slits: 26 slits in 6 regions

The layers below Metal1 of B1 still equal B0's, and B2's B1's
(``make base-layers-revb1`` and ``base-layers-revb2``: 21 of 21 the same;
``base-layers-case`` failed as it must, 6 of 21 differing).

The build
---------

In one working tree, ``make`` laid out satipo's stream from synthesis
(61 minutes, of which the metal fill took about 25), then made each
stepping's database in turn (``build/revb*/flow/final.odb``: revision B
in about 20 minutes, B0 in 7, B1 in 7 and B2 in 13) and wrote each stream
beside the next stepping's ECO.

B0's stream failed once (``make`` exit 2): two makes side by side wrote the
same input sum file of the flow at once. ``0207943`` writes each sum
through a scratch file named for its make and moves it in place only when
it differs, and B0's stream was made again with it.

A second copy of the files of commit ``1368cb7``, in a folder of its own
with an empty build folder, laid satipo out once more with the same thread
counts: its ``final.odb`` and ``final.def`` are byte for byte those of the
main build, and ``strmcmp`` found the two streams the same (exit 0). The
own antenna check (PASS, 0 markers in 31 rules) and signoff's drc with the
extra rules (PASS, 3 of 3 items, 3,806 s) ran on that copy's stream.

The first ``signoff run`` of satipo was killed by the kernel for memory:
five sign-off runs of about 9.5 GB each were alive at once on the 48 GB
machine. The machine got a 32 GB swap file outside the project, and the
run was started again beside the sign-off runs of revision B, B0, B1 and
B2, and passed as below. The bench's wall times (59 to 71 s on the five
levels) are of that load.

Results
-------

For satipo the steps of ``make signoff`` after the stream ran one by one
(``signoff run signoff/satipo.toml --record -j 4``, the scan shift through
all eight chains, the netlist BSDL, EXTEST, four-state and MBIST checks, and
``make own-checks``, the antenna check among them), and none failed. For
revision B, B0, B1 and B2, ``make signoff-revb*`` with ``THREADS=4`` and
``--record`` ended with ``every check passed``. Every sign-off verdict was
SIGNOFF OPEN on the ``routing`` ``top_layer`` tool row alone. The table was
generated from the build folder by ``python3 runs/stepping_table.py build
--extra satipo revb revb0 revb1 revb2``; its first column, headed "1.0.1
layout" by the script, is this build's satipo::

    .. Generated by runs/stepping_table.py from build.

    ========================================  ==================================================  ==================================================  ======================================================  =======================================================  =======================================================
    figure                                    1.0.1 layout                                        revision B                                          B0                                                      B1                                                       B2
    ========================================  ==================================================  ==================================================  ======================================================  =======================================================  =======================================================
    verdict                                   OPEN, 28 passed, open: routing                      OPEN, 29 passed, open: routing                      OPEN, 29 passed, open: routing                          OPEN, 29 passed, open: routing                           OPEN, 29 passed, open: routing
    cells added, removed, resized, moved      start                                               233, 0, 0, 0                                        1,344, 0, 0, 0                                          0, 0, 0, 0                                               0, 0, 0, 0
    nets rerouted                             start                                               487                                                 567                                                     122                                                      186
    ``frozen`` items kept                     start                                               ports, pins, pin_order, outline, placement          ports, pins, pin_order, outline, placement, clock_tree  ports, pins, pin_order, outline, placement, base_layers  ports, pins, pin_order, outline, placement, base_layers
    equivalence, registers                    3,657 of 3,657                                      3,685 of 3,685                                      3,685 of 3,685                                          3,687 of 3,687                                           3,723 of 3,723
    setup WNS ``func``, slow / typ / fast     +0.508 / +2.495 / +3.063 ns                         +0.492 / +2.404 / +3.007 ns                         +0.475 / +2.406 / +3.008 ns                             +0.477 / +2.399 / +3.004 ns                              +0.637 / +2.427 / +3.019 ns
    setup WNS ``shift``, slow / typ / fast    +2.036 / +4.736 / +6.101 ns                         +1.975 / +4.703 / +6.101 ns                         +1.958 / +4.693 / +6.101 ns                             +1.955 / +4.692 / +6.093 ns                              +1.947 / +4.687 / +6.094 ns
    setup WNS ``capture``, slow / typ / fast  +0.508 / +2.495 / +3.063 ns                         +0.492 / +2.404 / +3.007 ns                         +0.475 / +2.406 / +3.008 ns                             +0.477 / +2.399 / +3.004 ns                              +0.637 / +2.427 / +3.019 ns
    setup WNS ``bist``, slow / typ / fast     +0.508 / +2.495 / +3.063 ns                         +0.492 / +2.404 / +3.007 ns                         +0.475 / +2.406 / +3.008 ns                             +0.477 / +2.399 / +3.004 ns                              +0.637 / +2.427 / +3.019 ns
    setup WNS ``extest``, slow / typ / fast   +0.508 / +2.495 / +3.063 ns                         +0.492 / +2.404 / +3.007 ns                         +0.475 / +2.406 / +3.008 ns                             +0.477 / +2.399 / +3.004 ns                              +0.637 / +2.427 / +3.019 ns
    hold WNS ``func``, slow / typ / fast      +0.313 / +0.173 / +0.094 ns                         +0.261 / +0.169 / +0.084 ns                         +0.257 / +0.169 / +0.082 ns                             +0.253 / +0.168 / +0.080 ns                              +0.251 / +0.170 / +0.081 ns
    hold WNS ``shift``, slow / typ / fast     +0.273 / +0.154 / +0.059 ns                         +0.261 / +0.169 / +0.080 ns                         +0.257 / +0.169 / +0.078 ns                             +0.253 / +0.168 / +0.079 ns                              +0.251 / +0.170 / +0.080 ns
    hold WNS ``capture``, slow / typ / fast   +0.273 / +0.154 / +0.059 ns                         +0.261 / +0.169 / +0.080 ns                         +0.257 / +0.169 / +0.078 ns                             +0.253 / +0.168 / +0.079 ns                              +0.251 / +0.170 / +0.079 ns
    hold WNS ``bist``, slow / typ / fast      +0.313 / +0.154 / +0.059 ns                         +0.261 / +0.169 / +0.084 ns                         +0.257 / +0.169 / +0.082 ns                             +0.253 / +0.168 / +0.080 ns                              +0.251 / +0.170 / +0.081 ns
    hold WNS ``extest``, slow / typ / fast    +0.313 / +0.173 / +0.094 ns                         +0.261 / +0.169 / +0.084 ns                         +0.257 / +0.169 / +0.082 ns                             +0.253 / +0.168 / +0.080 ns                              +0.251 / +0.170 / +0.081 ns
    own clock skew slow / typ / fast          0.482 / 0.312 / 0.218 ns                            0.503 / 0.336 / 0.250 ns                            0.504 / 0.336 / 0.249 ns                                0.509 / 0.339 / 0.251 ns                                 0.527 / 0.350 / 0.257 ns
    own clock insertion, slow                 2.813 ns                                            2.860 ns                                            2.866 ns                                                2.872 ns                                                 2.890 ns
    scan chains, spread                       start                                               439 to 444, 1.13%                                   439 to 444, 1.13%                                       439 to 445, 1.35%                                        439 to 445, 1.35%
    utilization                               52.30%                                              52.41%                                              53.02%                                                  53.02%                                                   53.02%
    spares in use                             no spares                                           no spares                                           0 of 1,408                                              47 of 1,408                                              82 of 1,408
    DRC check, LVS check                      pass, pass                                          pass, pass                                          pass, pass                                              pass, pass                                               pass, pass
    LVS top                                   compared 169742 instances, 38061 nets and 36 ports  compared 169729 instances, 38294 nets and 36 ports  compared 169767 instances, 39638 nets and 36 ports      compared 169767 instances, 39638 nets and 36 ports       compared 169767 instances, 39638 nets and 36 ports
    IR drop (signoff) / own VDD, VSS          1.750 / 1.87, 2.19 mV                               1.755 / 1.88, 2.19 mV                               1.755 / 1.81, 2.19 mV                                   1.756 / 1.82, 2.20 mV                                    1.775 / 1.84, 2.22 mV
    TDM output valid, slow                    9.434 ns                                            9.447 ns                                            9.463 ns                                                9.462 ns                                                 8.990 ns
    antenna, own check                        pass, 0 markers                                     pass, 0 markers                                     pass, 0 markers                                         pass, 0 markers                                          pass, 0 markers
    DRC with the kit's extra rules            pass                                                pass                                                pass                                                    pass                                                     pass
    open items                                routing top_layer                                   routing top_layer                                   routing top_layer                                       routing top_layer                                        routing top_layer
    ========================================  ==================================================  ==================================================  ======================================================  =======================================================  =======================================================

Against the layouts before this build (``runs/signoff.csv`` of commit
``b4f7820``):

=========  ==================  ==================  ==============================
level      setup WNS, slow     hold WNS, fast      cell area, um2
=========  ==================  ==================  ==============================
satipo     +0.516 -> +0.508    +0.053 -> +0.059    568,907 -> 568,972
revb       +0.505 -> +0.492    +0.087 -> +0.080    572,919 -> 572,997
revb0      +0.488 -> +0.475    +0.085 -> +0.078    594,285 -> 594,363
revb1      +0.487 -> +0.477    +0.084 -> +0.079    594,285 -> 594,363
revb2      +0.670 -> +0.637    +0.086 -> +0.079    594,285 -> 594,363
=========  ==================  ==================  ==============================

The final satipo layout holds 3,472 diodes against 3,466. The worst
setup path is the release's, the sequencer's ``instruction[58]`` into the state memory::

    Startpoint: u_core/u_sequencer/instruction[58]$_DFF_PN0_
    Endpoint: u_core/u_state/u_macro
                                           10.1228   data arrival time
                                            0.5084   slack (MET)

Global route of satipo, final congestion report (``build/flow/route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          306108         64062           20.93%             0 /  0 /  0
    Metal3          568263        114878           20.22%             0 /  0 /  0
    Metal4          755830         61935            8.19%             0 /  0 /  0
    Metal5          958802         66815            6.97%             0 /  0 /  0
    Total          2589003        307690           11.88%             0 /  0 /  0

``doc/layout.png`` was drawn again from this build's satipo stream
(``flow/final_picture.py``); at its size it looks the same as the
release's.

signoff's drc with the extra rules (``signoff/*_drc.toml``, 3 threads
unless named):

=========  ==============================  ==============================
level      target                          result
=========  ==============================  ==============================
satipo     ``make drc THREADS=6``          PASS, 3 of 3 items, 2,326 s
revb       ``make drc-revb``               PASS, 3 of 3 items, 3,241 s
revb0      ``make drc-revb0``              PASS, 3 of 3 items, 3,252 s
revb1      ``make drc-revb1 THREADS=6``    PASS, 3 of 3 items, 2,408 s
revb2      ``make drc-revb2``              PASS, 3 of 3 items, 2,473 s
=========  ==============================  ==============================

Each left out, as the plain runs do, 781 markers inside the kit's pad cells
where a bond pad meets its I/O cell (Pad.fR on Metal2 to TopMetal2).

The sequencer's pipeline tail
-----------------------------

``resets`` now ends with three falls of ``rst_n`` in the last cycles of a
program (``tb/README.rst``, Choices and known misses). The mutant that
leaves ``tail`` out of reset fails all three on the released RTL (the
generator pointers read 0x1ff at 0x2012, 0x2016 and 0x201a) and on B2's
RTL, and the run passes on the released, revision B, B1 and B2 RTL. The
run simulates 537.7 us and took 0.34 to 0.36 s alone, against 0.13 to 0.14
s before. The falls are aimed from the frame position and the last
program's length, since no pin shows the tail; a probe copy put the
program's start 3.01 to 3.99 core cycles after the aiming edge.

Not run
-------

* ``make signoff`` on a clean clone with these layouts, and ``make
  views`` and ``views-revb*``: the hand-off views were not written again.
* The own antenna check on the old streams of revision B, B0, B1 and B2;
  they were reported at 258 on the same net, and only satipo's old stream was
  measured here.
* B2's ECO puts five spare diodes on its new nets 26 to 146 um from the
  pins that they guard (``spare_39_antenna`` on ``rst_clk_pins_n`` at 146
  um). The antenna check passes them, since the ratio counts metal area
  and not distance; whether the kit wants a diode nearer was not looked
  into.
