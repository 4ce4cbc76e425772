# Revision B1: sign-off with the own checks, hand-off views and landing checks

REVB1_IDCODE := 0x35A70001

# Sign-off of B1: its own sources and program load, chains against revision
# B's table, since B0 left them as they were
$(eval $(call stepping,revb1,$(REVB1_DIR),$(REVB1_SRC),$(REVB_FLOW),$(REVB1_IDCODE),signoff/program_power_revb1.toml,))

.PHONY: views-revb1 ci-revb1

# Hand-off views of B1, as make views writes them for 1.0.1, with the BSDL
# of the B1 copy and the spare map, which is read back against the layout
REVB1_VIEWS := build/views-revb1
views-revb1:
	@test -s $(REVB1_SRC)/bsdl/satipo_chip.bsd || { echo "make views-revb1: missing $(REVB1_SRC)/bsdl/satipo_chip.bsd (make revb1-sources writes it)"; exit 1; }
	@test -s $(REVB1_SPARE_MAP) || { echo "make views-revb1: missing $(REVB1_SPARE_MAP) (make eco-revb1 writes it)"; exit 1; }
	cd $(REVB1_SRC) && python3 scripts/gen_bsdl.py --compare
	$(MAKE) revb1-idcode
	$(MAKE) views FLOW_DIR=$(REVB1_FLOW) VIEWS_DIR=$(REVB1_VIEWS) VIEWS_WORK=$(REVB1_DIR)/views-work \
	    VIEWS_PARASITICS=$(revb1_SIGNOFF_OUT)/parasitics VIEWS_BSDL=$(REVB1_SRC)/bsdl/satipo_chip.bsd
	cp $(REVB1_SPARE_MAP) $(REVB1_VIEWS)/test/satipo_chip_spares.csv
	python3 scripts/check_spare_map.py $(REVB1_FLOW)/final.def $(REVB1_VIEWS)/test/satipo_chip_spares.csv \
	    > $(REVB1_DIR)/views-work/spares.log 2>&1 || { cat $(REVB1_DIR)/views-work/spares.log; exit 1; }
	@echo "make views-revb1: spare map read back against the layout: $$(grep -c ',free$$' $(REVB1_VIEWS)/test/satipo_chip_spares.csv) free spares"

# Landing checks of the B1 copy: model and cases, lock, design and bench,
# then the BSDL and the early check on the synthesized netlist
ci-revb1:
	$(MAKE) revb1-sources
	$(MAKE) -C $(REVB1_SRC) -f model/model.mk model-check MODEL_BUILD=$(abspath $(REVB1_DIR)/model)
	$(SIGNOFF) run signoff/satipo_revb1.toml --only lock,design,bench --out build/signoff/revb1-ci -j $(THREADS)
	$(MAKE) -k revb1-bsdl early-revb1

# The kit's extra DRC rules, once on the B1 layout, in a run of their own
# (over an hour); the shared settings leave them out at this size
.PHONY: drc-revb1
drc-revb1:
	$(SIGNOFF) run signoff/satipo_revb1_drc.toml --only drc --out build/signoff/satipo_revb1_drc -j $(THREADS)

# Every layer below Metal1 of the B1 stream against B0's, fill included;
# then the same comparison of B0 against revision B, whose spares changed
# them, which must fail
.PHONY: base-layers-revb1 base-layers-case
REVB1_BASE_LAYERS = $(REVB1_DIR)/base-layers
base-layers-revb1:
	@mkdir -p $(REVB1_BASE_LAYERS)
	klayout -b -r eco/revb1/base_layers.py -rd before=$(REVB0_FLOW)/final.gds -rd after=$(REVB1_FLOW)/final.gds \
	    2>&1 | tee $(REVB1_BASE_LAYERS)/b0-b1.log; test $${PIPESTATUS[0]} -eq 0

base-layers-case:
	@mkdir -p $(REVB1_BASE_LAYERS)
	@if klayout -b -r eco/revb1/base_layers.py -rd before=$(REVB_FLOW)/final.gds -rd after=$(REVB0_FLOW)/final.gds \
	    > $(REVB1_BASE_LAYERS)/revb-b0.log 2>&1; then \
	  tail -3 $(REVB1_BASE_LAYERS)/revb-b0.log; echo "base-layers-case: the check passed revision B against B0"; exit 1; fi; \
	grep -E 'differ|^FAIL' $(REVB1_BASE_LAYERS)/revb-b0.log; \
	grep -q '^FAIL base-layers: [0-9]* of' $(REVB1_BASE_LAYERS)/revb-b0.log || { echo "base-layers-case: the check failed for another reason"; exit 1; }; \
	echo "base-layers-case: the check failed on the spares' layers, as it must"
