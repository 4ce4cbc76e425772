# Revision B1: revision B's patched copy with the patches of eco/revb1/
# applied on top, under build/, so that eco/revb/ keeps release 1.1

REVB1_DIR := build/revb1
REVB1_SRC := $(REVB1_DIR)/src
# netlist_patch.patch changes revision B's patch script, not the sources
REVB1_PATCHES := $(sort $(filter-out eco/revb1/netlist_patch.patch,$(wildcard eco/revb1/*.patch)))

.PHONY: revb1-sources

revb1-sources:
	rm -rf $(REVB1_SRC)
	mkdir -p $(REVB1_SRC)
	cp -r $(REVB_COPIED) $(REVB1_SRC)/
	for patch in $(REVB_PATCHES) $(REVB1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(REVB1_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	python3 -B eco/revb/design_json.py $(REVB1_SRC)/design.json $(REVB1_SRC) > $(REVB1_DIR)/design.json

# Synthesis of the patched copy with the released settings
REVB1_FLOW := $(REVB1_DIR)/flow
REVB1_NETLIST := $(REVB1_FLOW)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/revb1/1_2_yosys.v

.PHONY: revb1-synth

# One job, since under a parallel make the flow's clean_synth runs beside
# synth and can delete its results as they are written.
revb1-synth: revb1-sources $(MACRO_LEFS)
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(NUM_CORES) FLOW_VARIANT=revb1 \
	    WORK_HOME=$(abspath $(REVB1_FLOW))/orfs VERILOG_FILES="$(sort $(wildcard $(abspath $(REVB1_SRC))/rtl/*.v))" \
	    clean_synth synth
	test -s $(REVB1_NETLIST)

# BSDL of the copy up to date with its tables, then checked against the patched RTL
.PHONY: revb1-bsdl
revb1-bsdl:
	cd $(REVB1_SRC) && python3 scripts/gen_bsdl.py --compare
	cd $(REVB1_SRC) && python3 scripts/check_bsdl.py bsdl/satipo_chip.bsd --work $(abspath $(REVB1_DIR))/checks/bsdl \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(CHECKS_MODELS)
