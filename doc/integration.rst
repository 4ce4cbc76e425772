Satipo-DSP integration notes
============================

Satipo-DSP is a 128-channel audio mixing DSP on IHP SG13G2. It runs one
program of 2,048 instructions per 48 kHz frame on a 115.2 MHz core clock,
takes audio in and out on eight TDM16 lanes each way, and is loaded by a host
over SPI. The die is 2,596.8 x 2,596.86 um with a ring of 56 pads, 14 a side.
Production test uses eight scan chains, March C- memory BIST through the TAP,
and IEEE 1149.1 boundary scan with EXTEST. These notes are for the teams that
take the chip into a package, onto a board and onto a tester. What the chip
does at its pins is defined in the interface specification, and we repeat it
here only where a procedure needs it.

Pad ring
--------

The pad ring stands 140 um in from the die edge and is 180 um deep. Each pad
cell is 80 um wide, and the pads sit on a 135 um pitch, with the first centre
415 um from the die corner on every side. Kit fillers close the gaps between
pads, and ``sg13g2_Corner`` cells fill the corners. Each pad carries a
70 x 70 um bond pad on TopMetal2 just outside the pad cell, so every bonding
wire lands about 105 um in from the die edge, on the pad's own centre line. The
pad cell centres lie 125 um further in, on the same line.

The coordinates below are bond pad centres in um from the die's south-west
corner, read from the placed database of the current flow. The order counts
from the south on the west and east sides and from the west on the north and
south sides. The pad instances are named ``u_pad_<side>_<pin>`` (for example
``u_pad_w_clk``), and supply pads ``u_pad_<side>_vdd0`` and so on.

=====  =====  ==============  ==========================  ====================  ========
side   order  pin or supply   kit cell                    bond pad centre (um)  BSDL pad
=====  =====  ==============  ==========================  ====================  ========
west   1      ``clk``         ``sg13g2_IOPadIn``          105, 415              W1
west   2      ``tdm_bclk``    ``sg13g2_IOPadIn``          105, 550              W2
west   3      ``tdm_fsync``   ``sg13g2_IOPadIn``          105, 685              W3
west   4      ``tdm_in[0]``   ``sg13g2_IOPadIn``          105, 820              W4
west   5      ``tdm_in[1]``   ``sg13g2_IOPadIn``          105, 955              W5
west   6      ``tdm_in[2]``   ``sg13g2_IOPadIn``          105, 1090             W6
west   7      ``tdm_in[3]``   ``sg13g2_IOPadIn``          105, 1225             W7
west   8      ``tdm_in[4]``   ``sg13g2_IOPadIn``          105, 1360             W8
west   9      ``tdm_in[5]``   ``sg13g2_IOPadIn``          105, 1495             W9
west   10     ``tdm_in[6]``   ``sg13g2_IOPadIn``          105, 1630             W10
west   11     ``tdm_in[7]``   ``sg13g2_IOPadIn``          105, 1765             W11
west   12     VDD             ``sg13g2_IOPadVdd``         105, 1900             W12
west   13     VSS             ``sg13g2_IOPadVss``         105, 2035             W13
west   14     IOVSS           ``sg13g2_IOPadIOVss``       105, 2170             W14
south  1      ``tck``         ``sg13g2_IOPadIn``          415, 105              S1
south  2      ``tms``         ``sg13g2_IOPadIn``          550, 105              S2
south  3      ``tdi``         ``sg13g2_IOPadIn``          685, 105              S3
south  4      ``trst_n``      ``sg13g2_IOPadIn``          820, 105              S4
south  5      ``tdo``         ``sg13g2_IOPadTriOut16mA``  955, 105              S5
south  6      IOVDD           ``sg13g2_IOPadIOVdd``       1090, 105             S6
south  7      VSS             ``sg13g2_IOPadVss``         1225, 105             S7
south  8      VDD             ``sg13g2_IOPadVdd``         1360, 105             S8
south  9      IOVSS           ``sg13g2_IOPadIOVss``       1495, 105             S9
south  10     ``rst_n``       ``sg13g2_IOPadIn``          1630, 105             S10
south  11     VDD             ``sg13g2_IOPadVdd``         1765, 105             S11
south  12     VSS             ``sg13g2_IOPadVss``         1900, 105             S12
south  13     IOVDD           ``sg13g2_IOPadIOVdd``       2035, 105             S13
south  14     IOVSS           ``sg13g2_IOPadIOVss``       2170, 105             S14
east   1      VDD             ``sg13g2_IOPadVdd``         2491, 415             E1
east   2      IOVSS           ``sg13g2_IOPadIOVss``       2491, 550             E2
east   3      ``tdm_out[0]``  ``sg13g2_IOPadOut16mA``     2491, 685             E3
east   4      ``tdm_out[1]``  ``sg13g2_IOPadOut16mA``     2491, 820             E4
east   5      IOVDD           ``sg13g2_IOPadIOVdd``       2491, 955             E5
east   6      ``tdm_out[2]``  ``sg13g2_IOPadOut16mA``     2491, 1090            E6
east   7      ``tdm_out[3]``  ``sg13g2_IOPadOut16mA``     2491, 1225            E7
east   8      IOVSS           ``sg13g2_IOPadIOVss``       2491, 1360            E8
east   9      ``tdm_out[4]``  ``sg13g2_IOPadOut16mA``     2491, 1495            E9
east   10     ``tdm_out[5]``  ``sg13g2_IOPadOut16mA``     2491, 1630            E10
east   11     IOVDD           ``sg13g2_IOPadIOVdd``       2491, 1765            E11
east   12     ``tdm_out[6]``  ``sg13g2_IOPadOut16mA``     2491, 1900            E12
east   13     ``tdm_out[7]``  ``sg13g2_IOPadOut16mA``     2491, 2035            E13
east   14     VSS             ``sg13g2_IOPadVss``         2491, 2170            E14
north  1      ``test_mode``   ``sg13g2_IOPadIn``          415, 2491             N1
north  2      ``scan_en``     ``sg13g2_IOPadIn``          550, 2491             N2
north  3      VDD             ``sg13g2_IOPadVdd``         685, 2491             N3
north  4      VSS             ``sg13g2_IOPadVss``         820, 2491             N4
north  5      IOVDD           ``sg13g2_IOPadIOVdd``       955, 2491             N5
north  6      IOVSS           ``sg13g2_IOPadIOVss``       1090, 2491            N6
north  7      VDD             ``sg13g2_IOPadVdd``         1225, 2491            N7
north  8      ``spi_sclk``    ``sg13g2_IOPadIn``          1360, 2491            N8
north  9      ``spi_cs_n``    ``sg13g2_IOPadIn``          1495, 2491            N9
north  10     ``spi_mosi``    ``sg13g2_IOPadIn``          1630, 2491            N10
north  11     IOVDD           ``sg13g2_IOPadIOVdd``       1765, 2491            N11
north  12     ``spi_miso``    ``sg13g2_IOPadInOut16mA``   1900, 2491            N12
north  13     ``irq_n``       ``sg13g2_IOPadInOut16mA``   2035, 2491            N13
north  14     VSS             ``sg13g2_IOPadVss``         2170, 2491            N14
=====  =====  ==============  ==========================  ====================  ========

No package is defined yet, so the BSDL names its pins by side and position
in the placed ring (the last column), and a package pin map can be written
from those names directly.

Supplies
--------

There are six pads of each supply. The core runs at 1.2 V and the pad ring's
I/O at 3.3 V. The chip is timed at the kit's three corners, which set both
supplies and the temperature together.

=========  =========  ==============  =================
corner     core VDD   I/O IOVDD       temperature
=========  =========  ==============  =================
slow       1.08 V     3.0 V           125 C
typical    1.20 V     3.3 V           25 C
fast       1.32 V     3.6 V           -40 C
=========  =========  ==============  =================

The kit characterizes its fast SRAM views at -55 C, and the flow reads those
at the fast corner.

=======  ======================  =====================================================  ========================
supply   kit cell                feeds                                                  pads per side (W, S, E, N)
=======  ======================  =====================================================  ========================
VDD      ``sg13g2_IOPadVdd``     the core grid, through a strap from the pad's bus to   1, 2, 1, 2
                                 the outer core ring, and the pad ring's core supply
VSS      ``sg13g2_IOPadVss``     the core grid, through a strap to the inner core       1, 2, 1, 2
                                 ring, and the pad ring's core ground
IOVDD    ``sg13g2_IOPadIOVdd``   the pad ring's I/O supply, by abutment only            0, 2, 2, 2
IOVSS    ``sg13g2_IOPadIOVss``   the pad ring's I/O ground, by abutment only            1, 2, 2, 1
=======  ======================  =====================================================  ========================

The core ring is on TopMetal1 and TopMetal2, with VDD outside and VSS inside.
The kit's supply pads stop their buses 2 um short of the pad's inner edge, so
each VDD and VSS pad gets a strap of its own to the ring (see the run record
Power grid with pad straps and a denser top-metal mesh). The west side has no
IOVDD pad.

The sign-off power analysis of the workload run gives 78.1 mW in its memory
BIST window and 37.4 mW while the program runs (README, Targets and results). BIST
on all eleven macros is the heavier load. We have made no estimate of the
current on the I/O supplies.

I/O levels
----------

Every signal pad is a 3.3 V pad of the kit. The inputs are
``sg13g2_IOPadIn``, ``tdm_out`` uses ``sg13g2_IOPadOut16mA``, ``tdo``
``sg13g2_IOPadTriOut16mA`` and the two shared host lines
``sg13g2_IOPadInOut16mA``. The kit's pad Liberty gives only the rails as
input and output levels, so we state no switching thresholds here. They must
come from the kit's I/O documentation.

The board must hold ``test_mode`` and ``scan_en`` low in operation, since
they are also the boundary-scan compliance pattern. ``irq_n`` is open drain
and needs a pull-up on the board. ``spi_miso`` is released while ``spi_cs_n``
is high, and the testbench keeps a pull-up on it as well.

IEEE 1149.1 expects an undriven TMS, TDI or TRST* to act as a logic 1, but
``tms``, ``tdi`` and ``trst_n`` sit on plain ``sg13g2_IOPadIn`` pads, because
the kit has no input pad with a pull. The board must therefore pull up
``tms`` and ``tdi``, pull ``trst_n`` up or hold it low in service, and hold
``tck`` low when no tester drives it. On a board whose JTAG header is not
fitted, floating ``tms`` and ``tdi`` could otherwise take the TAP out of
Test-Logic-Reset and load EXTEST (0000), which hands ``tdm_out``, ``spi_miso``
and ``irq_n`` to the boundary register.

Board loads and drivers
-----------------------

The board's load on each output is counted at the chip's pin, and each pad
pin may see 10 pF in all, the end of the kit's pad tables. The pads that can
release a line add their own capacitance inside that 10 pF, so the board's
limit is lower on them. The constraints use exactly these loads, in every
mode and at every corner. The pad delays are those of the plan, I/O budgets.

=========================  =============  ===========================  ==========================================
pins                       board limit    pad pin's own capacitance    notes
=========================  =============  ===========================  ==========================================
``tdm_out[7:0]``           10 pF          none (output-only pad)       4.7 to 5.7 ns of pad delay at the slow
                                                                       corner
``tdo``                    9.7 pF         0.24 to 0.25 pF              three-state pad
``spi_miso``, ``irq_n``    9.7 pF         0.28 to 0.29 pF              bidirectional pads on lines shared by up
                                                                       to sixteen chips. As an input the line is
                                                                       driven by another chip's
                                                                       ``sg13g2_IOPadInOut16mA``, with the edges
                                                                       in the next table
every other input          driven by      --                           0.2 to 1.4 ns of input pad delay at the
                           ``buf_4``                                   slow corner
=========================  =============  ===========================  ==========================================

The pin capacitances are the largest that the timer takes from the kit's
Liberty for pin ``pad``, at the fast and the slow corner. With them the
three pins carry 9.98 to 9.99 pF in the release 1.0.1 sign-off run, and each
TDM output pin exactly 10 pF. The edges on the shared lines are the other chip's pad output
transition at 10 pF at its own pin, taken from its Liberty (arc from ``c2p``)
at the corner being timed.

==========  =============  =============
corner      rise (ns)      fall (ns)
==========  =============  =============
slow        3.760          3.548
typical     2.455          2.266
fast        1.736          1.615
==========  =============  =============

A board that puts more than its limit on a pin, or drives the other inputs
more weakly than a ``buf_4``, is outside what was timed.

Shared host lines on a console
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``spi_miso`` and ``irq_n`` the chip that drives the line sees every other
chip's pad, the host's pin and the trace. The board must keep each line
segment within

.. code-block:: none

   C_trace + C_other + 0.29 pF x (n - 1)  <=  9.7 pF

where ``n`` is the number of chips on the segment, 0.29 pF is one idle
``sg13g2_IOPadInOut16mA`` pin at the slow corner, and ``C_other`` is everything else on the segment: the host's pin,
a buffer's input, a test point or a connector. A 50 ohm microstrip on FR-4,
with an effective permittivity of about 3.3, carries
C = sqrt(3.3) / (c x 50 ohm), about 1.2 pF per cm.

A sixteen-chip console on one segment spends 15 x 0.29 = 4.35 pF on the
other pads alone, which leaves 5.35 pF for the host's pin and the trace. With
a host pin of 5 pF (an example; take the figure from the host's data sheet)
only 0.35 pF, or about 3 mm of trace, is left, so such a board can't keep the
line on one segment. It must split the line into segments that each meet the
rule and join them by a buffer:

- ``spi_miso``: a three-state buffer for each segment, enabled while the
  host selects a chip of that segment, drives the host's line.
- ``irq_n``: each segment keeps its own pull-up, and an open-drain buffer (or
  a gate that ANDs the segments' lines) drives the host's interrupt input.

Four segments of four chips, for example, spend 3 x 0.29 = 0.87 pF on pads
and about 4 pF on the buffer's input (an example again), which leaves
4.8 pF, or about 4 cm of trace, on each segment. The buffer's delay adds to the read timing that the
host sees. ``spi_miso`` is specified valid 40 ns after the falling
``spi_sclk`` edge (Satipo-DSP interface, Host interface), while the high and low
phases may be as short as 45 ns. At that speed the buffer and the host's
setup share 5 ns, so a buffered board lengthens the low phase by the
buffer's delay.

``tdo`` and each ``tdm_out`` pin drive one other device, so the limit covers
that device's input pin and the trace to it.


Clocks
------

The three clocks are asynchronous to each other, and the chip creates no
other clock.

============  =============  =====================  ==============================================
pin           frequency      period timed           notes
============  =============  =====================  ==============================================
``clk``       115.2 MHz      8.680 ns, 40.0 ns in   2,400 cycles per 48 kHz frame. Enters at the
                             scan shift             south-west corner. Also shifts and captures
                                                    every scanned register in test mode
``tdm_bclk``  24.576 MHz     40.690 ns              512 cycles per frame (20.83 us). Must run for
                                                    the TDM side to leave reset (on B2 also for
                                                    its registers other than those behind the
                                                    pins and the crossings to enter it) and for
                                                    memory BIST to be entered and left
``tck``       up to 10 MHz   100 ns                 TAP, boundary register and the BIST data
                                                    register
``spi_sclk``  up to 10 MHz   sampled by ``clk``     not a clock inside the chip. High and low must
                                                    each last at least 45 ns
============  =============  =====================  ==============================================

The specification gives no frequency tolerance, duty cycle or jitter for any
clock. Timing carries 0.26 ns of setup and 0.05 ns of hold uncertainty on
every clock, with 5% on-chip variation early and late. The insertion delay
of ``clk`` from the pad is 2.814 ns at the slow corner in release 1.0
(README, Targets and results).

What does bind is the ratio of ``tdm_bclk`` to ``clk``. By the plan's frame
timing budget, a program has (500 - 7) x 40.69 / 8.68 = 2,311 core cycles,
less one, from its start to its last output write, and the assembler allows
2,300. A program at that limit therefore keeps its slot only while the
``tdm_bclk`` period, counted in ``clk`` cycles, is no more than about 0.4%
short of nominal (2,310 / 2,300). The 2,059-cycle workload program can lose
about 12%. A slow ``tdm_bclk`` only lengthens the frame. When a program
overruns, the chip sets ``STATUS.OVERRUN`` and drops that frame, as the
interface specification describes under Frame timing.

Pin timing
----------

The port budgets count from the edge at the clock pin. The figures below are
the ones that sign-off times in operation.

============================  ===================  ========================================================
pins                          reference            timed budget
============================  ===================  ========================================================
``tdm_in``, ``tdm_fsync``     rising ``tdm_bclk``  changes 0 to 18 ns after an edge, sampled at the next
                                                   rising edge
``tdm_out[7:0]``              rising ``tdm_bclk``  changes no earlier than the edge and is valid at the
                                                   pins within 16 ns (our own check, 9.435 ns at the
                                                   slow corner in release 1.0), so a second chip on the
                                                   same clocks can sample it with 2 ns of board
``tdi``, ``tms``              rising ``tck``       changes 0 to 40 ns after an edge, sampled at the next
                                                   rising edge
``tdo``                       falling ``tck``      launched on the falling edge, valid 35 ns before the
                                                   next rising edge (a 15 ns window, about 7.5 ns used)
SPI inputs                    asynchronous         ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` are
                                                   oversampled by ``clk`` through synchronizers. The SPI
                                                   timing of the interface specification applies
``spi_miso``, ``irq_n``       asynchronous         driven from ``clk`` registers within one core period
                                                   of the pin. ``spi_miso`` is valid 40 ns after the
                                                   falling ``spi_sclk`` edge and released within 50 ns of
                                                   ``spi_cs_n`` rising
``rst_n``, ``trst_n``         asynchronous         bounded by one core period from the pin
============================  ===================  ========================================================

Note that IEEE 1149.1 controllers usually change ``tdi`` and ``tms`` on the
falling ``tck`` edge, which at 10 MHz is 50 ns after the rising one. That is
later than the 40 ns budget. The plan leaves 60 ns for pad and setup, so the
chip has room, but only the 40 ns arrival is timed.

Under EXTEST every boundary data pad is timed on ``tck`` with the TAP's
budgets, so inputs may change up to 40 ns after the rising edge and outputs
must be valid 35 ns before it.

Reset
-----

``rst_n`` resets the core and TDM logic, the host queue, the registers and
the BIST state. ``trst_n`` resets the TAP, its instruction (IDCODE) and the
boundary update registers. Both may be asserted together.

====  ==========================================================================  =======================================
step  action                                                                      why
====  ==========================================================================  =======================================
1     Apply both supplies with ``test_mode``, ``scan_en``, ``rst_n`` and          test mode would hand the TDM pads to
      ``trst_n`` low                                                              the scan chains
2     Run ``clk`` and ``tdm_bclk``                                                each domain leaves reset two edges of
                                                                                  its own clock after ``rst_n`` rises. On
                                                                                  B2 the other registers enter reset only
                                                                                  at their clock's first edge, while those
                                                                                  behind the pins and those that carry
                                                                                  events between the domains take it at
                                                                                  once, and the port A clock muxes'
                                                                                  request for ``tdm_bclk`` has no reset
3     Hold ``rst_n`` low for at least 200 ns and ``trst_n`` low for at least      minimum lengths of the interface
      100 ns                                                                      specification, Resets
4     Release ``trst_n`` with ``tms`` high                                        the TAP and boundary registers take
                                                                                  ``trst_n`` directly, and the crossing
                                                                                  analysis assumes ``tms`` high there
5     Release ``rst_n``. Before B2, on a board whose sync is high for more than   ``tdm_out`` sends 0 until then, and
      one cycle, release it while ``tdm_fsync`` is low, as the interface          ``spi_miso`` and ``irq_n`` are
      specification, Resets, describes                                            released. Before B2 a sync already high
                                                                                  as the TDM side leaves reset counts as
                                                                                  a frame start
6     Start SPI traffic at least 100 ns after ``rst_n`` rises. Load the control   the memories keep their contents
      store, coefficients, state and tap lines, then set ``CTRL.RUN``             through ``rst_n`` but are undefined
                                                                                  after power-up
7     Send frame syncs. One counts from the third ``tdm_bclk`` edge after         outputs send 0 in frames 0 and 1, so
      ``rst_n`` rises, and the first counted one starts frame 0                   input frame k leaves in frame k + 2
====  ==========================================================================  =======================================

The TAP keeps working while ``rst_n`` is low. Without ``trst_n`` it also
reaches Test-Logic-Reset after five ``tck`` cycles with ``tms`` high.
``tdo`` is released while ``trst_n`` is low.

Before B2, a reset that falls while the chip writes a memory can leave a
wrong word, so a host that resets a running chip first stops its programs
and lets the queue empty, as the interface specification describes under
Resets.

Scan test
---------

With ``test_mode`` high every register clocked from the ``clk`` pad, the
``tdm_bclk`` domain included, is on one of eight scan chains and runs on
``clk``. Chain ``i`` enters at ``tdm_in[i]`` and leaves at ``tdm_out[i]``.
Registers on ``tck`` (the TAP, the boundary register and the BIST data
register) and the first stage of every synchronizer stay off the chains.
Lockup latches sit where a chain steps between clock branches. They are open
while the launching clock is low, so they add no shift cycle. The reset
synchronizers are bypassed by ``test_mode``, so ``rst_n`` resets the scanned
registers directly and must stay high while the tester shifts and captures.
Operation is undefined in test mode.

==============  ============================  ====================================
pin             shift                         capture
==============  ============================  ====================================
``test_mode``   1                             1
``scan_en``     1                             0
``clk``         25 MHz (40 ns)                pulses at the core period (8.68 ns)
``tdm_in[i]``   scan data, changes 0 to       held, neither changed nor strobed
                16 ns after a rising edge     between capture pulses
``tdm_out[i]``  scan data, valid 16 ns        not strobed between capture pulses
                before the next rising edge
``rst_n``       1                             1
TAP             Test-Logic-Reset (``trst_n``  as in shift
                low, or ``tms`` high)
``tdm_fsync``   held                          held
``tdm_bclk``    unused                        unused
==============  ============================  ====================================

``scan_en`` is bounded from its pin by one core period in the layout, so
change it with ``clk`` quiet and at least 8.68 ns before the next edge.

The flow splits the 3,519 scan flops into eight chains as evenly as whole
flops allow, so chain 0 holds 439 and every other chain 440. The records of
the stitched builds show exactly these lengths (run record Capture registers
at the SRAM pins, chains stitched, and Boundary-scan and four-state checks,
Scan chains and the shift simulation).

=====  ================  =================  =====
chain  scan in           scan out           flops
=====  ================  =================  =====
0      ``tdm_in[0]``     ``tdm_out[0]``     439
1      ``tdm_in[1]``     ``tdm_out[1]``     440
2      ``tdm_in[2]``     ``tdm_out[2]``     440
3      ``tdm_in[3]``     ``tdm_out[3]``     440
4      ``tdm_in[4]``     ``tdm_out[4]``     440
5      ``tdm_in[5]``     ``tdm_out[5]``     440
6      ``tdm_in[6]``     ``tdm_out[6]``     440
7      ``tdm_in[7]``     ``tdm_out[7]``     440
=====  ================  =================  =====

A bit driven onto ``tdm_in[i]`` in shift cycle c appears on ``tdm_out[i]``
after the rising edge of cycle c + L - 1, where L is the chain's length. A
full load therefore takes 440 shift cycles, 17.6 us at 25 MHz. The order of
the flops in each chain differs from build to build and comes with the
hand-off views. On the final netlist of release 1.0 a shift simulation
through all eight chains checked 2,233 or 2,234 bits a chain with none wrong
(README, Targets and results).

Memory BIST
-----------

The MBIST instruction runs March C- (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0,
solid backgrounds) on all eleven SRAM macros at once, at the core clock rate.
It sweeps 512 addresses with ten operations each (the two-port macros are
checked on their 256 words), so a run is 5,120 core cycles of March
operations plus a few of entry and drain, about 44.4 us at 115.2 MHz. The
interface specification rounds this to about 5,200 core cycles. The
testbench that runs BIST through JTAG waits 400 ``tck`` cycles (40 us) and
then reads the register every 39 ``tck`` cycles. On the RTL, the synthesized netlist and the final
netlist its reads first saw ``done`` 49.4 us after ``start`` (Boundary-scan
and four-state checks, Memory BIST through JTAG).

====  ==================================  ============================================================
step  TAP action (SVF)                    what happens
====  ==================================  ============================================================
1     both resets released, ``clk`` and   BIST runs on ``clk``, and the TDM side is halted by a
      ``tdm_bclk`` running                handshake on its own clock
2     ``SIR 4 TDI (8);``                  MBIST is loaded at Update-IR. Once a running program has
                                          ended, no program starts, queued host writes wait, TDM
                                          outputs send 0 and ``STATUS.BIST`` reads 1. SPI register
                                          access continues
3     ``SDR 13 TDI (0001);``              ``start`` changes from 0 to 1 at Update-DR and the run
                                          begins
4     wait in Run-Test/Idle               the run length above
5     ``SDR 13 TDI (0001) TDO (0003)      Capture-DR loads the fail flags, ``done`` and ``start``.
      MASK (1FFF);``                      Repeat until bit 1 (``done``) reads 1. Writing ``start`` as
                                          1 again starts no new run. 0003 is a pass
6     load another instruction, or        ``start`` is cleared, port A of the audio buffers goes back
      Test-Logic-Reset                    to ``tdm_bclk`` and operation resumes. The next frame sync
                                          begins frame 0 again, and the host must load every memory
                                          again, because BIST has overwritten them
====  ==================================  ============================================================

The data register is 13 bits, bit 0 nearest ``tdo``. The fail flags are
sticky for the run and read 0 until ``done`` is set. On B2 a read before the
end therefore never shows a partial result, and on earlier parts this holds
as long as ``start`` changes only between runs, as below. A tester that
cannot loop on step 5 waits longer than the run with a margin of its own
before a single read.

=====  ==============  ================================================  =============================
bit    field           instance, or meaning                              macro
=====  ==============  ================================================  =============================
0      ``start``       written, and a 0 to 1 change starts a run
1      ``done``        read, 1 when the run has ended and 0 while
                       ``start`` is 0
2      fail            ``u_cstore0``                                     512 x 64, single port
3      fail            ``u_cstore1``                                     512 x 64, single port
4      fail            ``u_cstore2``                                     512 x 64, single port
5      fail            ``u_cstore3``                                     512 x 64, single port
6      fail            ``u_coef0``                                       512 x 32, single port
7      fail            ``u_coef1``                                       512 x 32, single port
8      fail            ``u_state``                                       512 x 64, single port
9      fail            ``u_tap0``                                        512 x 32, single port
10     fail            ``u_tap1``                                        512 x 32, single port
11     fail            ``u_ain``                                         256 x 32, two port
12     fail            ``u_aout``                                        256 x 32, two port
=====  ==============  ================================================  =============================

For example, a stuck cell in ``u_aout`` reads back as 1003. To run again,
write ``start`` as 0 and then as 1. Before B2, do so only after ``done`` has
read 1, because a 0 to 1 change during a run is lost, and one in the drain at
the run's end starts a new run while ``done`` reads 1 over its partial flags.
On B2 a 0 to 1 change during a run lets that run end and starts a whole new
one after it, and ``done`` reads 0 until the new run has ended. Leaving MBIST during a run
stops it with ``done`` at 0, and a ``start`` still set when ``rst_n`` ends
starts no run.

Boundary scan
-------------

The TAP follows IEEE 1149.1 except that ``tms``, ``tdi`` and ``trst_n`` have
no pull-up on the chip (see I/O levels). The instruction register is 4 bits
and captures 0001, and IDCODE is selected after Test-Logic-Reset. Its version
field (bits 31:28) gives the revision, from 1 on release 1.0.1 to 4 on B2,
with the full values in the interface specification, Revisions. The BSDL of
each revision carries its own.

============  ======  ==============================  ======
instruction   code    register                        length
============  ======  ==============================  ======
EXTEST        0000    boundary                        29
IDCODE        0001    device identification           32
SAMPLE        0010    boundary                        29
MBIST         1000    memory BIST (private)           13
BYPASS        1111    bypass, and every other code    1
============  ======  ==============================  ======

The boundary register has a cell on every signal pin but the TAP's own. Its
order and cell types are in the BSDL and in the interface specification,
JTAG. The BSDL sets ``tck`` to 10 MHz and the compliance pattern to
``test_mode`` and ``scan_en`` both 0. A 1 on either would hand the TDM
outputs to the scan chains.

``spi_miso`` and ``irq_n`` have bidirectional cells with a control cell each
(bits 11 and 9, where 1 enables the driver), so a board test can both drive
the shared lines and see what the other chips drive. ``irq_n`` is open drain
on the board's pull-up. Under EXTEST keep its data cell (bit 10) at 0 and
use its control cell to pull the line low (1) or release it (0), because a 1
in the data cell drives the line high against the other chips. The BSDL's
design warning carries this and the board rule for the TAP pins.

Under EXTEST the output pins follow the update registers while the core runs
on unseen, with its TDM inputs at 0 and its SPI inputs idle. SAMPLE leaves
the pins in operation. Its captures in operation are asynchronous by nature
and are not timed. The same pin-to-cell paths are timed under EXTEST at the
TAP's budgets.

The walking-ones pattern is generated from the BSDL alone. It preloads the
boundary register under SAMPLE, then runs EXTEST at 10 MHz in two passes. The
first walks a single 1 through the 25 nets outside the TAP and the compliance
pins, with the chip driving its outputs and both shared lines. The second
disables the chip's drivers on the shared lines and lets the board drive
them, so that the bidirectional cells are seen to capture another chip. That
gives 29 vectors, and the pattern ends with the safe values and a TAP reset.
It passed on the RTL, on a synthesized netlist and on the final netlist of
release 1.0 (Boundary-scan and four-state checks, Walking-ones EXTEST,
and README, Targets and results).

Hand-off views
--------------

``make views`` runs after ``make signoff`` and writes the views into
``build/views/`` from its final layout and extracted parasitics. They are not
kept in the repository.

================  ================================================================  =========================
view              contents                                                          corners or modes
================  ================================================================  =========================
GDS               the stream that the sign-off run checked, with fill and seal      one
                  ring, copied unchanged
LEF               abstract of the die (2,596.8 x 2,596.86 um) with the pins on      one
                  their TopMetal2 bond pads
Liberty           timing model of ``satipo_chip`` with the func constraints         slow, typical, fast
Verilog           the netlist without physical-only cells, the netlist with them,   one
                  and the netlist with supply pins
SPEF              parasitics of the sign-off extraction                             slow, typical, fast
SDC               the constraints of the five modes                                 func, shift, capture,
                                                                                    bist, extest
BSDL              the boundary-scan description                                     one
SVF               the walking-ones EXTEST pattern                                   one
scan description  the eight chains with their pins, lengths and flop order          one
manifest          the list of files in the hand-off                                 one
================  ================================================================  =========================

The corners are those of the Supplies table, named ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The Liberty model holds only the
func mode. Timing in test modes needs the netlist, the SPEF and the mode's
SDC.

Spare cells and metal-only changes
----------------------------------

From stepping B0 on, the layout of revision B carries 64 clusters of spare
cells, so that a later fix can be made in the metal and via masks alone.
B1 is the first such change. The hand-off set of B1 has the spare map,
``test/satipo_chip_spares.csv``, with one row for each spare cell:

==========  ===========================================================
column      contents
==========  ===========================================================
instance    ``spare_NN_ROLE``, where ``NN`` is the cluster
cell        the kit cell
cluster     cluster number, 0 to 63
kind        how the cluster was placed: ``grid`` point, pin ``channel``,
            or a grid point ``moved`` out of a macro halo
x_um, y_um  centre of the cell in the core's coordinates
orient      orientation
ties        for a free spare, the tie cell on each input (``PIN=TIE``)
use         ``free``, or what the spare now does (``B1 ...``)
==========  ===========================================================

A cluster holds two scan flops with reset (``sg13g2_sdfrbpq_1``), a lockup
latch, two each of ``nand2_1``, ``nor2_1`` and ``inv_1``, one each of
``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``buf_4`` and ``buf_8``,
an antenna diode and its ties. Every placed register has a cluster centre
within 150 um. In B1, 48 of the 1,408 spares are in use, all in seven
clusters around the host registers.

A later metal-only change is made the way B1 was:

1. Write the change as patches under ``eco/`` against the B1 sources, and
   synthesize the patched copy with the released settings.
2. Derive the netlist patch with the patch script and map it onto the
   spare types with ``eco/revb1/map_spares.py``, which reads the spare map
   for the free spares and proves the mapped logic equal to the patch.
3. Run the wiring script on the final database of the last stepping. It
   takes each spare off its ties, wires it, clocks new flops from the
   nearest ungated leaf with room, puts them into a chain step whose two
   flops share their branch, and routes only the changed nets. Taps on
   nets that already carry eight loads go through a spare buffer.
4. Sign it off with a ``[frozen]`` table that keeps ``base_layers`` and
   goals of no added and no moved cell, and compare the layers below
   Metal1 of the new stream with the old one (``make base-layers-revb1``
   does this for B1).

The free spares thin out where B1 took them. Cluster 41 beside ``u_aout``
has only its latch, mux and xor left, and clusters 42, 49 and 50 little more
than that, so a further change in the host registers would take its gates
from clusters farther out.

What is not signed off or not checked
-------------------------------------

The chip is not signed off. The sign-off run of release 1.0.1 ended SIGNOFF
OPEN on the first row below, with DRC and LVS clean and timing met in
every mode and corner (README, Status). The items below are what an
integrator should know.

==================================  ============================  ================================================================
item                                state                         reason
==================================  ============================  ================================================================
routing top layer                   pending, tool limitation      the routing check counts the 32 signal ports as nets above
                                                                  Metal5, because the kit's pads carry each port on a TopMetal2
                                                                  bond pad. Our own signal-layer check stands in and finds no
                                                                  signal or clock wire or via above Metal5
output pad pins at 10 pF            held to the delay tables      the kit's pad Liberty limits the pad pin to 2.1 pF at the slow
                                                                  corner and 6.5 pF at the fast one, and no pad of the kit is
                                                                  rated for 10 pF. Sign-off holds the eleven output pad pins to
                                                                  the range of their delay tables instead, which end at 10 pF
                                                                  on the three pads that can release a line
IR drop at 1.25 times the load      own check reads the clocks    OpenROAD's power-grid analysis crashes under the mode
                                    alone                         constraints, so the check sets each instance's power from
                                                                  sign-off's tables. It agrees with sign-off's own solution
                                                                  pin by pin (run record IR drop, the own check against
                                                                  signoff's)
extra DRC rules of the kit          pass on B1 only               a release run above 10,000 cells leaves them out. On the B1
                                                                  stream, with its own metal fill and slits in the supply pad
                                                                  straps, they pass (``make drc-revb1``). 1.0.1, revision B and
                                                                  B0 keep the release's fill and straps, which break the filler
                                                                  rules and Slt.c.TM2
SAMPLE in operation                 not timed                     the pins move on their own clocks. The same paths are timed
                                                                  under EXTEST
clock-domain review points          not design faults as far as   the release of ``trst_n`` assumes ``tms`` high, BIST entry
                                    the RTL shows                 relies on the two-port macros ignoring port A while
                                                                  ``A_MEN`` is low, and the captures at the entry and exit of
                                                                  EXTEST and SAMPLE are outside the modes that the crossing
                                                                  check searches
testbench gaps                      not checked                   what the control cells capture, the ``test_mode`` and
                                                                  ``scan_en`` cells at 1, ``tdm_out`` between the release of
                                                                  ``rst_n`` and the first frame sync, and the core's TDM inputs
                                                                  at 0 under EXTEST
board figures                       not given                     neither the specification nor the plan states a clock
                                                                  tolerance, duty cycle or jitter, I/O thresholds or a supply
                                                                  sequence
package                             not defined                   the BSDL uses logical pad names, side and position in the
                                                                  placed ring (see Pad ring)
==================================  ============================  ================================================================

Every figure here comes from simulation and from the sign-off and layout
tools. There is no silicon yet.
