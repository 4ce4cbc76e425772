Clock skew on extracted parasitics
==================================

On the sign-off build our clock-tree check missed the 0.6 ns skew target
at the slow corner: 0.686 ns in func and extest, 0.730 ns in bist. An
arrival listing of every ``clk`` sink on that layout (slow corner, signoff's
parasitics, absolute arrival in ns) showed that the macros were not the
only early sinks::

    branch          sinks   earliest  latest   mean
    port A (bist)      32     2.458    2.480   2.468
    macro pins         13     2.502    2.816   2.652
    clk_tap_nw        472     2.505    2.880   2.721
    clock gates       769     2.511    2.923   2.654
    clk_tap_ne        746     2.696    3.058   2.793
    clk_tap_sw        438     2.784    3.188   2.984
    clk_tap_se        358     2.862    3.140   2.951

The south leg of the H-tree has one buffer more than the north one. That
made up for the north quadrants' deeper local trees on placement
parasitics, but after extraction the south quadrants end about 0.25 ns
after the north ones. The gated words, the macros (balanced on placement
parasitics) and the port A branch that BIST switches to ``clk`` come first.

Fix
---

The ECO stage now balances the tree on extracted parasitics, in both
passes, before its timing repair. It walks the tree from the ``clk`` pad
and takes the earliest and latest sink below every pin of the tree over
func, capture, bist and extest at the slow corner. Each branch whose
earliest sink lies more than 0.5 ns ahead of the latest sink gets a
``sg13g2_buf_2`` in front of it, at the highest pin below which every sink
stays under the latest one after a step of about 0.14 ns. It repeats for
up to four rounds. The window leaves 0.1 ns of the target for the wires
that the pass routes again.

The first version read each sink's arrival from the pin property, which
merges every scene of the session. Port A of the audio buffers then showed
its ``bclk`` arrival in every mode, and the walk left the BIST branch
alone. On the trial ECO database of that version our check read 0.476 ns
in func but 0.675 ns in bist and 0.720 ns in capture. The walk now reads
the search's own paths of each mode's slow scene by their tags. On the
same database it took the skew from 0.711 to 0.450 ns in three rounds with
seven buffers (north half of the H-tree, the ``bclk`` branch, which
carries ``clk`` in capture, and the port A clock gate of ``u_aout``).

Scan chains in shift
--------------------

With ``test_mode`` high the ``bclk`` branch joins the tree through the test
clock mux, and lockup latches take the steps between branches. The check
now traces every scan step from its ``SCD`` pin and requires a lockup on
each step between branches. On the sign-off build it found 95 steps
without one. 93 ran between the clock-gate branch, which leaves the trunk
ahead of the centre, and a quadrant tap, because the stitcher had filed
gated registers under their quadrant. The other two had registers that
legalization moved across the midline after stitching. The stitcher now
keeps gated registers as a branch of their own, and the tree builder
follows the quadrant that the stitcher recorded for each register. On the
trial build, 24 steps cross branches and all 24 have their lockup. The
worst step within a branch is 0.142 ns over its bare-wire margin at the
slow corner (``word[19].value[9]`` to ``word[13].value[18]``, both on the
clock-gate branch), which the shift-mode hold repair covers with delay
cells. The check reports it and does not judge it.

Result
------

Our check on the full builds of ``f928e48`` and ``ad4ecca`` (the same
layout), slow corner, signoff's parasitics. The ECO's first pass took the
walk's figure from 0.681 to 0.496 ns with eight buffers and the second pass
added none (0.481 ns)::

    mode      skew before   skew after   insertion after
    func        0.686         0.480         2.811
    extest      0.686         0.480         2.811
    bist        0.730         0.480         2.811
    capture       -           0.484         2.814
    shift         -           0.484         2.814   (reported, lockups 24 of 24)

At the typical and fast corners every mode reads 0.310 and 0.216 ns, with
insertion 1.766 and 1.189 ns. The earliest sink is now
``u_core/u_mbist/enable`` at 2.331 ns, and the latest the ``u_tap0``
capture registers. In shift the ``bclk`` branch and the port A clock gates
join the tree as eight branches; the 24 chain steps between them all have
their lockup, and the worst step inside one branch (on the clock-gate
branch) is 0.142 ns inside its bare-wire margin.

signoff's clock_skew_ns
-----------------------

signoff reported 1.19 ns (1.186) on the first sign-off build and 1.0445 ns
on this one. It is the largest spread of sink latencies over every clock
(``clk``, ``bclk``, ``tck``), mode and corner. It counts register and latch
clock pins but not macro pins or clock gates, takes each at its active
edge, and counts from the clock port. On the first build the 1.186 ns was
``clk`` in bist, capture and shift at the slow corner, from
``u_aout/g_compare_a.bist_capture[5]`` (2.315 ns) to ``scan_lockup_5_1``
(3.501 ns). A lockup latch is active on the falling ``clk`` edge, which
through this tree at the slow corner arrives 0.67 ns after the rising one
at the same net, so every lockup lands above every register. Without them
signoff's spread was 0.695 ns there.

On this build the 1.0445 ns belongs to ``tck`` in every mode at the slow
corner, from ``u_tap/state[1]`` to the falling-edge
``u_tap/capture_boundary``. For ``clk`` signoff reads 1.037 ns, from
``u_core/u_mbist/enable`` (2.477 ns) to ``scan_lockup_4_3`` (3.514 ns), and
0.457 ns with the lockups left out. Our check takes the rising edge at
every sink (for a lockup its closing edge), the late arrival with its 5%
derate, from the pad pin, and counts macro clock pins, so it reads 0.480 ns
where signoff's ``clk`` registers alone spread by 0.457 ns. ``tck`` and
``bclk`` are outside the target. The own check is the measure of the
target.

Not checked
-----------

* The balance works at the slow corner only. The typical and fast corners
  follow from the same buffers and are judged by the own check.
* signoff's sink table was read for the ``clk`` figures of this build; its
  per-sink rules were taken from its help and its output, not traced in
  its code.
