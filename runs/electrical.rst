Pad loads on the shared host lines
==================================

signoff's electrical check held ``spi_miso`` and ``irq_n`` to the 1.2 pF
maximum capacitance of the ``sg13g2_buf_4`` that the limits put on every
input, although the same limits put 10 pF of board on both lines. Up to
sixteen chips share these two lines, so the board's driver there is another
chip's bidirectional pad, not a ``buf_4``.

Attempt 1: the board driver
---------------------------

The constraints now give the two pad ports an input transition taken from
``sg13g2_IOPadInOut16mA`` itself (pin ``pad``, arc from ``c2p``, 10 pF), per
corner, in place of the ``buf_4`` (``constraints/board.sdc``, and the plan,
I/O budgets). The ``sdc`` check accepts it, and the driver's limit no longer
applies. On the clean-clone build of commit ``42a4dc5`` the electrical check
still failed on three items, all on the pad pins themselves::

    pin                    load (pF)   limit (pF)
    u_pad_n_spi_miso/pad     10.29       10.00
    u_pad_n_irq_n/pad        10.29       10.00
    u_pad_s_tdo/pad          10.25       10.00

These pins are listed under ``[[timing.macro_pin]]``, so signoff holds them
to the end of their delay tables, 10 pF. The 10 pF of board comes on top of
the pad pin's own input capacitance (0.27 to 0.29 pF on the bidirectional
pad, 0.25 pF on the three-state one), which the output-only TDM pads don't
have. Those sit at exactly 10 pF and pass.

Attempt 2: another pad of the kit
---------------------------------

Every pad that can release a line was read in the kit's Liberty at the slow
corner (``sg13g2_io_slow_1p08V_3p0V_125C``). All of them end their ``pad``
tables at 10 pF, and all have a pin capacitance of their own:

=========================  ==============  ===============
pad                        pin cap (pF)    table end (pF)
=========================  ==============  ===============
``IOPadInOut4mA``          0.190           10
``IOPadInOut16mA``         0.272           10
``IOPadInOut30mA``         0.366           10
``IOPadTriOut4mA``         0.166           10
``IOPadTriOut16mA``        0.249           10
``IOPadTriOut30mA``        0.345           10
=========================  ==============  ===============

No choice of drive brings the pin to 10 pF or less with the specification's
10 pF of board, so a pad swap would rebuild the ring and gain nothing. The
output-only pads have longer tables (up to 30 pF) but cannot release a
shared or three-state line.

Attempt 3: a limit in the constraints
-------------------------------------

signoff's help (timing) says that a pin listed under ``[[timing.macro_pin]]``
is held to the SDC's limit.
A ``set_max_capacitance`` of, say, 10.3 pF on these ports would pass the
check, but only by timing the pads 3% past the end of their tables, which
is the very extrapolation the table-range rule is there to stop. We did not
take it.

Result
------

The row stays in ``signoff/pending`` with its best figures (10.25 to
10.29 pF against 10 pF) and its cause: the specification's 10 pF board load
and the kit's pad tables, which end at the same 10 pF, leave no room for the
pad's own pin. It is not a ``tool:`` row, since the check measures the load
correctly. The pad's delay at 10.29 pF is extrapolated by the timer from its
last two table points, and every port budget on these pins still passes in
every mode and corner with that delay.

Cause and fix
-------------

The cause was the board load as the limits first stated it: 10 pF of board
on every output, with the pad pin's own capacitance on top. The limits now
count the 10 pF at the pad pin, where the kit's tables end, and give the
board 9.7 pF on ``spi_miso``, ``irq_n`` and ``tdo`` and 10 pF on each
``tdm_out`` pin. ``constraints/board.sdc`` sets each output's own load in
every mode, and the input transition on the shared lines is unchanged (the
other chip's pad edge at 10 pF at its own pin). No limit was set past the
tables, and attempt 3 stays declined.

The layout was rebuilt from placement, the first stage that reads the
constraints. Placement, the tree, routing and both ECO passes came out
byte for byte as in release 1.0, so the final database, the DEF and the
netlist are those of 1.0. The release record of 1.0.1 gives the pin loads
of the clean-clone run.
