# Stepping B2: landing checks of the patched copy

.PHONY: ci-revb2

# Model and cases, bench and coverage, then the BSDL, the SRAM access check,
# the port A clock mux and the early check on the synthesized netlist, each
# of them run even when another fails. B2's mutants run in its sign-off
# run, as B1's do, to keep CI near its time.
ci-revb2:
	$(MAKE) revb2-sources
	$(MAKE) -C $(REVB2_SRC) -f model/model.mk model-check MODEL_BUILD=$(abspath $(REVB2_DIR)/model)
	$(SIGNOFF) run signoff/satipo_revb2.toml --only lock,design,bench,coverage --out build/signoff/revb2-ci -j $(THREADS)
	$(MAKE) -k revb2-bsdl revb2-sram-check revb2-clock-mux early-revb2
