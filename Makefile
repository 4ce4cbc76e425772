# Satipo-DSP build and sign-off

SHELL := /bin/bash
SIGNOFF := signoff
CONFIG := signoff/satipo.toml
THREADS := 4
SIGNOFF_FLAGS :=

.PHONY: all bench mutants early ci ci-function ci-layout signoff clean

all: place

include model/model.mk
include flow/flow.mk
include flow/backend.mk
include tests/checks.mk
include tests/scan.mk
include scripts/checks.mk
include flow/views.mk

# function checks on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/mutants -j $(THREADS)

# constraints in every mode on the placed database
early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/place.odb --out build/signoff/early -j $(THREADS)

# landing checks: the function side and the layout side side by side
ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(MAKE) model-check
	$(MAKE) bsdl extest xcheck mbist-jtag
	$(MAKE) mutants THREADS=8

ci-layout:
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check_floorplan

# full sign-off from a clean checkout: the layout to GDS, the sign-off run,
# then the own checks on the final netlist and layout (SIGNOFF_FLAGS=--record
# renews runs/signoff.csv)
signoff: finish
	failed=""; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) || failed="$$failed signoff"; \
	$(MAKE) scan-sim NETLIST=$(FLOW_DIR)/final.v || failed="$$failed scan-sim"; \
	$(MAKE) bsdl extest xcheck mbist-jtag CHECKS_DESIGN="$(FLOW_DIR)/final.v tests/scan/physical_cells.v" || failed="$$failed netlist-sims"; \
	$(MAKE) own-checks OWN_SPEF_DIR=build/signoff/satipo/parasitics || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

clean:
	rm -rf build/flow build/signoff build/checks build/model
