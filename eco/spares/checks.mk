# Stepping B0: own checks of the spare clusters

SPARE_MAP_DEF ?= $(REVB0_FLOW)/final.def
SPARE_MAP_CSV ?= $(SPARE_MAP)
SPARE_MAP_OUT ?= $(REVB0_DIR)/spare-map

.PHONY: spare-map spare-map-case clock-tree-spare-case

spare-map:
	@mkdir -p $(SPARE_MAP_OUT)
	python3 scripts/check_spare_map.py $(SPARE_MAP_DEF) $(SPARE_MAP_CSV) 2>&1 | tee $(SPARE_MAP_OUT)/spare-map.log; \
	    test $${PIPESTATUS[0]} -eq 0

# Bad case: the north channel cluster that alone reaches the most registers
# is taken out. The target passes only when the check fails on the coverage
# alone.
SPARE_MAP_CASE = $(SPARE_MAP_OUT)/case
spare-map-case:
	@mkdir -p $(SPARE_MAP_CASE)
	python3 -B tests/cases/spare_map/drop_cluster.py $(SPARE_MAP_DEF) $(SPARE_MAP_CSV) \
	    --output-def $(SPARE_MAP_CASE)/dropped.def --output-map $(SPARE_MAP_CASE)/dropped.csv
	@if python3 scripts/check_spare_map.py $(SPARE_MAP_CASE)/dropped.def $(SPARE_MAP_CASE)/dropped.csv > $(SPARE_MAP_CASE)/check.log 2>&1; then \
	  cat $(SPARE_MAP_CASE)/check.log; echo "spare-map-case: the check passed without the cluster"; exit 1; fi; \
	cat $(SPARE_MAP_CASE)/check.log; \
	if ! grep -q '^FAIL coverage:' $(SPARE_MAP_CASE)/check.log || grep '^FAIL' $(SPARE_MAP_CASE)/check.log | grep -qv '^FAIL coverage:'; then \
	  echo "spare-map-case: the check did not fail on the coverage alone"; exit 1; fi; \
	echo "spare-map-case: the check failed on the coverage, as it must"

# Bad case: the first spare flop clocked from the nearest ungated leaf of
# clk while the map still lists it as free. The target passes only when the
# clock-tree check fails and names that flop.
SPARE_CLOCK_DB ?= $(REVB0_FLOW)/final.odb
SPARE_CLOCK_CASE ?= $(REVB0_DIR)/clock-tree-spare-case
SPARE_CLOCK_CORNER ?= typ_1p20V_25C
SPARE_CLOCK_SPEF ?=
clock-tree-spare-case:
	@mkdir -p $(SPARE_CLOCK_CASE)
	CHECK_DB=$(SPARE_CLOCK_DB) CASE_DB=$(SPARE_CLOCK_CASE)/clocked.odb CASE_EXPECT=$(SPARE_CLOCK_CASE)/expected.txt \
	  $(OWN_OPENROAD) tests/cases/clock_tree/spare_on_clock.tcl 2>&1 | tee $(SPARE_CLOCK_CASE)/connect.log; test $${PIPESTATUS[0]} -eq 0
	@if CHECK_DB=$(SPARE_CLOCK_CASE)/clocked.odb CHECK_MODE=func CHECK_CORNER=$(SPARE_CLOCK_CORNER) CHECK_SPEF=$(SPARE_CLOCK_SPEF) \
	  CHECK_SPARE_MAP=$(SPARE_MAP_CSV) $(OWN_OPENROAD) scripts/check_clock_tree.tcl > $(SPARE_CLOCK_CASE)/func.log 2>&1; then \
	  echo "clock-tree-spare-case: the check passed with a free spare on the clock"; exit 1; fi; \
	grep -E '^(FAIL|spare on a clock|clock-tree)' $(SPARE_CLOCK_CASE)/func.log; \
	grep -F -q -f $(SPARE_CLOCK_CASE)/expected.txt $(SPARE_CLOCK_CASE)/func.log || { echo "clock-tree-spare-case: the check failed but did not name the flop"; exit 1; }; \
	echo "clock-tree-spare-case: the check failed on the clocked spare, as it must"

# Sign-off of B0: revision B's sources and program load on the B0 layout,
# chains against revision B's table
$(eval $(call stepping,revb0,$(REVB0_DIR),$(REVB_SRC),$(REVB_FLOW),$(REVB_IDCODE),signoff/program_power_revb.toml,-D flow=$(REVB0_FLOW)))

# The kit's full deck, extra rules included, on B0's stream
.PHONY: drc-revb0
drc-revb0:
	$(SIGNOFF) run signoff/satipo_revb0_drc.toml --only drc --out build/signoff/satipo_revb0_drc -j $(THREADS)
