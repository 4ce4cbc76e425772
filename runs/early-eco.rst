Early checks of the ECO levels
==============================

CI now runs ``signoff run --early`` on the synthesized netlists of
revision B, B0 (on revision B's netlist), B1 and B2 (``eco/early.mk``,
synthesis under ``build/ci``). The first runs, in a CI trial on 27
December, failed every level on one item, the same on all four::

    PASS  constrained  40 of 40 items passed
    PASS  sdc          54 of 54 items passed
    FAIL  exceptions   2 of 3 items passed
          fail paths: 2 of 44 exceptions match no path in any mode: set_max_delay at constraints/capture.sdc:25, set_false_path at constraints/capture.sdc:26

The two lines bound ``tdm_out`` in ``capture``, where it carries the scan
outputs. A synthesized netlist has no scan flops yet, so there ``tdm_out``
is the RTL's constant scan output and the exceptions reach nothing.
``signoff help early`` says that with unstitched chains it does not judge
whether exceptions match a path; it judged them here. The same
constraints pass on ``satipo``'s placed database in CI (``exceptions`` 3
of 3) and on every routed level in its full run, so each level has a
``tool:`` row ``early/NAME:exceptions:paths`` in ``signoff/pending``. With
them each early check ends SIGNOFF PARTIAL with ``exceptions`` open, as in
``make ci`` on a clean clone of ``688d482`` (15.4 minutes).

Each check was seen to fail once on a bad netlist passed through
``EARLY_REVB*_NETLIST``: an added output without a delay failed
``constrained`` ("1 endpoints are unconstrained: probe") on revision B and
B2, and a renamed ``u_tap/extest_selected`` flop failed ``sdc`` in all five
modes on B0 and B1. The early checks cost about two to three minutes a
level at the end of each ECO level's CI part, off its longest path.

``make ci`` on a clean clone of ``ff49447`` failed 2.4 s into the
synthesis of revision B for its early check::

    json.decoder.JSONDecodeError: Expecting ',' delimiter: line 105415 column 386 (char 3976554)
    make[5]: *** [/opt/orfs/flow/Makefile:268: do-yosys] Error 1

The same target passed alone in 20 s. Each synthesis recipe gives the
flow the two goals ``clean_synth synth``, and under the jobserver of
``make ci -j 5`` they ran side by side, so ``clean_synth`` could delete
``mem.json`` and the ``1_*`` results while Yosys wrote them. The five
recipes now run the flow with ``-j1``, and ``make ci`` on a clean clone of
``a578b84`` passed in 14.3 minutes.

With ``make revb2-clock-mux`` and the bench test ``clk_stopped`` in
``ci-revb2``, ``.ci/run`` on a clean clone of ``ac2cf20`` with an empty
``HOME`` passed in 947 s (exit status 0), while a clean-clone rebuild of
B2 ran its sign-off beside it with eight threads (runs table row
``ci-clock-mux``). Among its lines::

    clock mux runner: 9 of 9 runs as expected
    revb2-sram-check: every run passed
