# Stepping B2: B1's patched copy with the patches of eco/revb2/ applied on
# top, under build/, so that eco/revb/ and eco/revb1/ keep their releases

REVB2_DIR := build/revb2
REVB2_SRC := $(REVB2_DIR)/src
# patches of the sources; eco/revb2/scripts/ patches B1's ECO scripts
REVB2_PATCHES := $(sort $(wildcard eco/revb2/*.patch))

.PHONY: revb2-sources

revb2-sources:
	rm -rf $(REVB2_SRC)
	mkdir -p $(REVB2_SRC)
	cp -r $(REVB_COPIED) $(REVB2_SRC)/
	for patch in $(REVB_PATCHES) $(REVB1_PATCHES) $(REVB2_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(REVB2_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	python3 -B eco/revb/design_json.py $(REVB2_SRC)/design.json $(REVB2_SRC) > $(REVB2_DIR)/design.json

# Synthesis of the patched copy with the released settings
REVB2_FLOW := $(REVB2_DIR)/flow
REVB2_NETLIST := $(REVB2_FLOW)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/revb2/1_2_yosys.v

.PHONY: revb2-synth

# One job, since under a parallel make the flow's clean_synth runs beside
# synth and can delete its results as they are written.
revb2-synth: revb2-sources $(MACRO_LEFS)
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(NUM_CORES) FLOW_VARIANT=revb2 \
	    WORK_HOME=$(abspath $(REVB2_FLOW))/orfs VERILOG_FILES="$(sort $(wildcard $(abspath $(REVB2_SRC))/rtl/*.v))" \
	    clean_synth synth
	test -s $(REVB2_NETLIST)

# The patch script derives the logic changes from a synthesis of the copy
# without the reset change, which eco/revb2/reset_edit.tcl wires instead:
# a synthesis with it would give every register's reset pin a new net.
REVB2_RESET_PATCH := eco/revb2/reset.patch
REVB2_LOGIC_DIR := $(REVB2_DIR)/logic
REVB2_LOGIC_SRC := $(REVB2_LOGIC_DIR)/src
REVB2_LOGIC_FLOW := $(REVB2_LOGIC_DIR)/flow
REVB2_LOGIC_NETLIST := $(REVB2_LOGIC_FLOW)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/revb2_logic/1_2_yosys.v

.PHONY: revb2-logic-sources revb2-logic-synth

revb2-logic-sources:
	rm -rf $(REVB2_LOGIC_SRC)
	mkdir -p $(REVB2_LOGIC_SRC)
	cp -r $(REVB_COPIED) $(REVB2_LOGIC_SRC)/
	for patch in $(REVB_PATCHES) $(REVB1_PATCHES) $(filter-out $(REVB2_RESET_PATCH),$(REVB2_PATCHES)); do \
	    patch -d $(REVB2_LOGIC_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done

revb2-logic-synth: revb2-logic-sources $(MACRO_LEFS)
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(NUM_CORES) FLOW_VARIANT=revb2_logic \
	    WORK_HOME=$(abspath $(REVB2_LOGIC_FLOW))/orfs VERILOG_FILES="$(sort $(wildcard $(abspath $(REVB2_LOGIC_SRC))/rtl/*.v))" \
	    clean_synth synth
	test -s $(REVB2_LOGIC_NETLIST)

# BSDL of the copy up to date with its tables, then checked against the patched RTL
.PHONY: revb2-bsdl
revb2-bsdl:
	cd $(REVB2_SRC) && python3 scripts/gen_bsdl.py --compare
	cd $(REVB2_SRC) && python3 scripts/check_bsdl.py bsdl/satipo_chip.bsd --work $(abspath $(REVB2_DIR))/checks/bsdl \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(CHECKS_MODELS)
