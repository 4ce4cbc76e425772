# Satipo-DSP build and sign-off

SHELL := /bin/bash
SIGNOFF := signoff
CONFIG := signoff/satipo.toml
THREADS := 4
SIGNOFF_FLAGS :=

.PHONY: all bench sram-check mutants early ci ci-function ci-layout signoff clean

all: place

include model/model.mk
include flow/flow.mk
include flow/backend.mk
include tests/checks.mk
include tests/scan.mk
include scripts/checks.mk
include flow/views.mk
include eco/revb/revb.mk
include eco/revb/layout.mk
include eco/revb/checks.mk
include eco/spares/stepping.mk
include eco/spares/spares.mk
include eco/spares/checks.mk
include eco/revb1/revb1.mk
include eco/revb1/layout.mk
include eco/revb1/checks.mk
include eco/revb2/revb2.mk
include eco/revb2/layout.mk
include eco/revb2/checks.mk
include eco/revb2/function.mk
include eco/revb2/ci.mk
include eco/early.mk

# function checks on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# The mbist run with a checker bound to every port of the kit SRAMs, which the
# sign-off bench may not do. It must end on BENCH PASS.
SRAM_CHECK_OUT := build/checks/sram
SRAM_CHECK_MODELS = $(filter %_bm_bist.v %_bm_bist_ideal.v,$(CHECKS_MODELS))

sram-check:
	rm -rf $(SRAM_CHECK_OUT)
	mkdir -p $(SRAM_CHECK_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS) --Mdir $(SRAM_CHECK_OUT)/obj \
		--top-module satipo_tb -o bench -Itb $(SRAM_CHECK_MODELS) tb/satipo_tb_cells.v $(CHECKS_DESIGN) \
		tb/satipo_tb.v tb/satipo_tb_macro_check.vh > $(SRAM_CHECK_OUT)/build.log 2>&1 \
		|| { tail -20 $(SRAM_CHECK_OUT)/build.log; exit 1; }
	$(SRAM_CHECK_OUT)/obj/bench +test=mbist +sram_check +period_ns=8.68 > $(SRAM_CHECK_OUT)/mbist.log 2>&1; \
	grep -E "MISMATCH|BENCH|satipo_tb: (MBIST|BIST)" $(SRAM_CHECK_OUT)/mbist.log; \
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(SRAM_CHECK_OUT)/mbist.log | tail -1)" = "BENCH PASS"

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/mutants -j $(THREADS)

# constraints in every mode on the placed database
early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/place.odb --out build/signoff/early -j $(THREADS)

# landing checks: the function side, the layout side and the patched copies
# of revision B, B1 and B2 side by side
ci:
	$(MAKE) -j 5 ci-function ci-layout ci-revb ci-revb1 ci-revb2

ci-function:
	$(MAKE) model-check
	$(MAKE) bsdl extest xcheck mbist-jtag
	$(MAKE) sram-check
	$(MAKE) mutants THREADS=8

ci-layout:
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check_floorplan
	$(MAKE) antenna-case

# full sign-off from a clean checkout: the layout to GDS, the sign-off run,
# then the own checks on the final netlist and layout and the kit's extra DRC
# rules on the stream, then the same for
# revision B on its ECO database and for its steppings B0 (spare cells), B1
# and B2 (metal-only) on theirs (SIGNOFF_FLAGS=--record renews
# runs/signoff.csv for every level). A stepping is built only when the one
# below it was.
signoff: finish
	failed=""; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) || failed="$$failed signoff"; \
	$(MAKE) scan-sim NETLIST=$(FLOW_DIR)/final.v || failed="$$failed scan-sim"; \
	$(MAKE) bsdl extest xcheck mbist-jtag CHECKS_DESIGN="$(FLOW_DIR)/final.v tests/scan/physical_cells.v" || failed="$$failed netlist-sims"; \
	$(MAKE) own-checks OWN_SPEF_DIR=build/signoff/satipo/parasitics || failed="$$failed own-checks"; \
	$(MAKE) drc || failed="$$failed drc"; \
	$(MAKE) signoff-revb || failed="$$failed revb"; \
	$(MAKE) drc-revb || failed="$$failed drc-revb"; \
	if [ -s $(REVB_FLOW)/final.gds ] && $(MAKE) eco-spares; then \
	  $(MAKE) signoff-revb0 || failed="$$failed revb0"; \
	  $(MAKE) drc-revb0 || failed="$$failed drc-revb0"; \
	  if [ -s $(REVB0_FLOW)/final.gds ] && $(MAKE) eco-revb1; then \
	    $(MAKE) signoff-revb1 || failed="$$failed revb1"; \
	    $(MAKE) base-layers-revb1 || failed="$$failed base-layers"; \
	    $(MAKE) base-layers-case || failed="$$failed base-layers-case"; \
	    $(MAKE) drc-revb1 || failed="$$failed drc-revb1"; \
	    if [ -s $(REVB1_FLOW)/final.gds ] && $(MAKE) revb2-sources eco-revb2; then \
	      $(MAKE) signoff-revb2 || failed="$$failed revb2"; \
	      $(MAKE) revb2-reset-timing || failed="$$failed revb2-reset-timing"; \
	      $(MAKE) revb2-reset-timing-case || failed="$$failed revb2-reset-timing-case"; \
	      $(MAKE) base-layers-revb2 || failed="$$failed base-layers-revb2"; \
	      $(MAKE) drc-revb2 || failed="$$failed drc-revb2"; \
	    else failed="$$failed eco-revb2"; fi; \
	  else failed="$$failed eco-revb1"; fi; \
	else failed="$$failed eco-spares"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

clean:
	rm -rf build/flow build/signoff build/checks build/model
