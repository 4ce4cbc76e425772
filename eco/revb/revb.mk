# Revision B: the released sources copied under build/ with the patches of
# eco/revb/ applied, so that rtl/, tb/, model/ and tests/ keep release 1.0.1

REVB_DIR := build/revb
REVB_SRC := $(REVB_DIR)/src
REVB_PATCHES := $(sort $(wildcard eco/revb/*.patch))
REVB_COPIED := rtl tb model tests scripts bsdl design.json

.PHONY: revb-sources

revb-sources:
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r $(REVB_COPIED) $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(REVB_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	python3 -B eco/revb/design_json.py $(REVB_SRC)/design.json $(REVB_SRC) > $(REVB_DIR)/design.json

# Synthesis of the patched copy with the released settings. The netlist lands
# where a configuration with $flow = $(REVB_DIR)/flow and variant revb names it.
REVB_FLOW := $(REVB_DIR)/flow
REVB_NETLIST := $(REVB_FLOW)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/revb/1_2_yosys.v
REVB_BASE_NETLIST ?= build/flow/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v

.PHONY: revb-synth revb-netlist-diff

# One job, since under a parallel make the flow's clean_synth runs beside
# synth and can delete its results as they are written.
revb-synth: revb-sources $(MACRO_LEFS)
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(NUM_CORES) FLOW_VARIANT=revb \
	    WORK_HOME=$(abspath $(REVB_FLOW))/orfs VERILOG_FILES="$(sort $(wildcard $(abspath $(REVB_SRC))/rtl/*.v))" \
	    clean_synth synth
	test -s $(REVB_NETLIST)

revb-netlist-diff:
	python3 -B eco/revb/netlist_diff.py $(REVB_BASE_NETLIST) $(REVB_NETLIST) | tee $(REVB_DIR)/netlist_diff.txt; test $${PIPESTATUS[0]} -eq 0

# saturate output of the round stage, then the same check on a round stage
# that takes the flag from the result word, which must fail
REVB_ROUND := $(REVB_DIR)/round_check
REVB_ADDER = $(REVB_SRC)/rtl/satipo_adder.v

.PHONY: revb-round-check revb-round-check-case

revb-round-check:
	mkdir -p $(REVB_ROUND)
	iverilog -g2005 -Wall -o $(REVB_ROUND)/good eco/revb/round_check.v $(REVB_SRC)/rtl/satipo_round.v $(REVB_ADDER)
	vvp -n $(REVB_ROUND)/good | tee $(REVB_ROUND)/good.log
	grep -q "^ROUND CHECK PASS" $(REVB_ROUND)/good.log

revb-round-check-case:
	mkdir -p $(REVB_ROUND)
	sed 's/assign saturate = ~fits;/assign saturate = (result == 32'"'"'h7FFFFFFF) | (result == 32'"'"'h80000000);/' \
	    $(REVB_SRC)/rtl/satipo_round.v > $(REVB_ROUND)/satipo_round_from_result.v
	grep -q "result == 32'h7FFFFFFF" $(REVB_ROUND)/satipo_round_from_result.v || { echo "revb-round-check-case: the mutation did not apply"; exit 1; }
	iverilog -g2005 -o $(REVB_ROUND)/bad eco/revb/round_check.v $(REVB_ROUND)/satipo_round_from_result.v $(REVB_ADDER)
	vvp -n $(REVB_ROUND)/bad | tee $(REVB_ROUND)/bad.log
	@if grep -q "^ROUND CHECK PASS" $(REVB_ROUND)/bad.log; then \
	  echo "revb-round-check-case: the check passed a flag taken from the result word"; exit 1; fi
	grep -q "^ROUND CHECK FAIL" $(REVB_ROUND)/bad.log
	@echo "revb-round-check-case: the check failed on the flag taken from the result word, as it must"

# BSDL of the copy up to date with its tables, then checked against the patched RTL
.PHONY: revb-bsdl
revb-bsdl:
	cd $(REVB_SRC) && python3 scripts/gen_bsdl.py --compare
	cd $(REVB_SRC) && python3 scripts/check_bsdl.py bsdl/satipo_chip.bsd --work $(abspath $(REVB_DIR))/checks/bsdl \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(CHECKS_MODELS)
