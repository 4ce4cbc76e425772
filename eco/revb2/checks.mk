# Stepping B2: sign-off with the own checks and hand-off views

REVB2_IDCODE := 0x45A70001

# Sign-off of B2: its own sources and program load, chains against B1's
# table, on which B2 changes nothing
$(eval $(call stepping,revb2,$(REVB2_DIR),$(REVB2_SRC),$(REVB1_FLOW),$(REVB2_IDCODE),signoff/program_power_revb2.toml,))

.PHONY: views-revb2 base-layers-revb2 picture-revb2 drc-revb2

# The kit's full deck, extra rules included, on B2's stream
drc-revb2:
	$(SIGNOFF) run signoff/satipo_revb2_drc.toml --only drc --out build/signoff/satipo_revb2_drc -j $(THREADS)


# Hand-off views of B2, as for B1, with the BSDL of the B2 copy and the
# spare map, which is read back against the layout
REVB2_VIEWS := build/views-revb2
views-revb2:
	@test -s $(REVB2_SRC)/bsdl/satipo_chip.bsd || { echo "make views-revb2: missing $(REVB2_SRC)/bsdl/satipo_chip.bsd (make revb2-sources writes it)"; exit 1; }
	@test -s $(REVB2_SPARE_MAP) || { echo "make views-revb2: missing $(REVB2_SPARE_MAP) (make eco-revb2 writes it)"; exit 1; }
	cd $(REVB2_SRC) && python3 scripts/gen_bsdl.py --compare
	$(MAKE) revb2-idcode
	$(MAKE) views FLOW_DIR=$(REVB2_FLOW) VIEWS_DIR=$(REVB2_VIEWS) VIEWS_WORK=$(REVB2_DIR)/views-work \
	    VIEWS_PARASITICS=$(revb2_SIGNOFF_OUT)/parasitics VIEWS_BSDL=$(REVB2_SRC)/bsdl/satipo_chip.bsd
	cp $(REVB2_SPARE_MAP) $(REVB2_VIEWS)/test/satipo_chip_spares.csv
	python3 scripts/check_spare_map.py $(REVB2_FLOW)/final.def $(REVB2_VIEWS)/test/satipo_chip_spares.csv \
	    > $(REVB2_DIR)/views-work/spares.log 2>&1 || { cat $(REVB2_DIR)/views-work/spares.log; exit 1; }
	@echo "make views-revb2: spare map read back against the layout: $$(grep -c ',free$$' $(REVB2_VIEWS)/test/satipo_chip_spares.csv) free spares"

# Every layer below Metal1 of the B2 stream against B1's
REVB2_BASE_LAYERS = $(REVB2_DIR)/base-layers
base-layers-revb2:
	@mkdir -p $(REVB2_BASE_LAYERS)
	klayout -b -r eco/revb1/base_layers.py -rd before=$(REVB1_FLOW)/final.gds -rd after=$(REVB2_FLOW)/final.gds \
	    2>&1 | tee $(REVB2_BASE_LAYERS)/b1-b2.log; test $${PIPESTATUS[0]} -eq 0

# Layout picture with the spares that B2 wired (doc/layout-revb2.png)
picture-revb2:
	klayout -zz -r eco/spares/picture.py -rd input=$(REVB2_FLOW)/final.gds -rd spares=$(REVB2_SPARE_MAP) \
	    -rd output=$(REVB2_FLOW)/final_revb2.png -rd mark=B2

# Reset assertion at the SRAM pins, timed through the clear arcs at every
# corner; then B1's database, whose reset reaches them from the rst_n pin,
# which must fail there (on estimated wiring, since the paths themselves
# fail it), and fails on the ports that settle late as well.
# Only func is judged: the memories must keep their words through a reset
# in operation, while under MBIST they hold test patterns.
.PHONY: revb2-reset-timing revb2-reset-timing-case
REVB2_RESET_TIMING = $(REVB2_DIR)/reset-timing
REVB2_RESET_MODES = func

revb2-reset-timing:
	@mkdir -p $(REVB2_RESET_TIMING)
	@failed=0; for mode in $(REVB2_RESET_MODES); do for corner in $(OWN_CORNERS); do \
	  CHECK_DB=$(REVB2_FLOW)/final.odb CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(revb2_SIGNOFF_OUT)/parasitics/$$corner.spef \
	    $(OWN_OPENROAD) scripts/check_reset_timing.tcl > $(REVB2_RESET_TIMING)/$$mode.$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|session|reset-timing)' $(REVB2_RESET_TIMING)/$$mode.$$corner.log; \
	done; done; exit $$failed

revb2-reset-timing-case:
	@mkdir -p $(REVB2_RESET_TIMING)
	@if CHECK_DB=$(REVB1_FLOW)/final.odb CHECK_MODE=func CHECK_CORNER=slow_1p08V_125C \
	    $(OWN_OPENROAD) scripts/check_reset_timing.tcl > $(REVB2_RESET_TIMING)/case-b1.log 2>&1; then \
	  grep -E '^(PASS|FAIL|reset-timing)' $(REVB2_RESET_TIMING)/case-b1.log; \
	  echo "revb2-reset-timing-case: the check passed B1"; exit 1; fi; \
	grep -E '^(PASS|FAIL|reset-timing)' $(REVB2_RESET_TIMING)/case-b1.log; \
	if ! grep -q '^FAIL rst_n reaches' $(REVB2_RESET_TIMING)/case-b1.log; then \
	  echo "revb2-reset-timing-case: the check did not fail on the rst_n paths"; exit 1; fi; \
	echo "revb2-reset-timing-case: the check failed on B1's rst_n paths, as it must"
