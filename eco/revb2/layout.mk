# Stepping B2 layout: a metal-only ECO on the final database of B1, wired
# from the spare cells that B1 left free

REVB2_START ?= $(REVB1_FLOW)/final.odb
REVB2_PATCH = $(REVB2_FLOW)/revb2_patch.tcl
REVB2_SPARE_PATCH = $(REVB2_FLOW)/revb2_spares.tcl
REVB2_SPARE_LIBERTY = $(REVB2_FLOW)/spare_cells.lib
REVB2_SPARE_MAP = $(REVB2_FLOW)/spare_map.csv
REVB2_STAGE = FLOW_DIR=$(REVB2_FLOW) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: eco-revb2 revb2-patch revb2-scripts

# The GDS below is made by an inner make on the B2 folder, which must see
# only the release's rules for it.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(REVB2_FLOW)))

eco-revb2: $(REVB2_FLOW)/final.odb $(REVB2_FLOW)/final.gds
revb2-patch: $(REVB2_SPARE_PATCH)

# B1's ECO scripts with the changes of eco/revb2/scripts/, as copies under
# build/, so that B1 keeps its own
REVB2_SCRIPTS = $(REVB2_DIR)/scripts
REVB2_PATCHER = $(REVB2_SCRIPTS)/eco/revb/netlist_patch.py
REVB2_MAPPER = $(REVB2_SCRIPTS)/eco/revb1/map_spares.py
REVB2_ECO = $(REVB2_SCRIPTS)/eco/revb1/eco.tcl

$(REVB2_PATCHER) $(REVB2_MAPPER) $(REVB2_ECO) &: eco/revb/netlist_patch.py eco/revb1/netlist_patch.patch \
        eco/revb1/map_spares.py eco/revb1/eco.tcl $(wildcard eco/revb2/scripts/*.patch)
	rm -rf $(REVB2_SCRIPTS)
	mkdir -p $(REVB2_SCRIPTS)/eco/revb $(REVB2_SCRIPTS)/eco/revb1
	cp eco/revb/netlist_patch.py $(REVB2_SCRIPTS)/eco/revb/
	cp eco/revb1/map_spares.py eco/revb1/eco.tcl $(REVB2_SCRIPTS)/eco/revb1/
	for patch in eco/revb1/netlist_patch.patch $(sort $(wildcard eco/revb2/scripts/*.patch)); do \
	    patch -d $(REVB2_SCRIPTS) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done

revb2-scripts: $(REVB2_PATCHER)

# Netlist patch, as for B1, on the flat synthesis of the B2 copy without
# the reset change; the synthesis with it is the one that sign-off compares
$(REVB2_NETLIST): $(REVB_PATCHES) $(REVB1_PATCHES) $(REVB2_PATCHES) $(VERILOG_FILES)
	$(MAKE) revb2-synth

$(REVB2_LOGIC_NETLIST): $(REVB_PATCHES) $(REVB1_PATCHES) $(REVB2_PATCHES) $(VERILOG_FILES)
	$(MAKE) revb2-logic-synth

$(REVB2_FLOW)/revb2_synth_flat.v: $(REVB2_LOGIC_NETLIST) $(REVB2_NETLIST) eco/revb/flatten.tcl
	mkdir -p $(REVB2_FLOW)
	FLATTEN_INPUT=$< FLATTEN_OUTPUT=$@ $(REVB2_STAGE) eco/revb/flatten.tcl > $(REVB2_FLOW)/flatten.log 2>&1 \
	    || { tail -20 $(REVB2_FLOW)/flatten.log; exit 1; }

$(REVB2_PATCH): $(REVB2_FLOW)/revb2_synth_flat.v $(REVB2_START) $(REVB2_PATCHER)
	python3 -B $(REVB2_PATCHER) --liberty $(SLOW_LIB_FILES) --start $(REVB2_START:.odb=.v) \
	    --def $(REVB2_START:.odb=.def) --new $< --tcl $@ 2>&1 | tee $(REVB2_FLOW)/revb2_patch.log; test $${PIPESTATUS[0]} -eq 0

# The patch mapped onto the spare cell types, then onto the spares that
# B1 left free
$(REVB2_SPARE_LIBERTY): $(firstword $(SLOW_LIB_FILES)) $(REVB1_SPARE_MAP) eco/revb1/spare_liberty.py
	mkdir -p $(REVB2_FLOW)
	python3 -B eco/revb1/spare_liberty.py --liberty $< --map $(REVB1_SPARE_MAP) --output $@

$(REVB2_SPARE_PATCH): $(REVB2_PATCH) $(REVB2_SPARE_LIBERTY) $(REVB1_SPARE_MAP) $(REVB2_START) $(REVB2_MAPPER)
	python3 -B $(REVB2_MAPPER) --patch $(REVB2_PATCH) --liberty $(SLOW_LIB_FILES) \
	    --spare-liberty $(REVB2_SPARE_LIBERTY) --map $(REVB1_SPARE_MAP) --start $(REVB2_START:.odb=.v) \
	    --def $(REVB2_START:.odb=.def) --work $(REVB2_FLOW)/map --tcl $@ 2>&1 | tee $(REVB2_FLOW)/revb2_spares.log; \
	    test $${PIPESTATUS[0]} -eq 0

# Wiring and routing, then the final views
$(REVB2_FLOW)/eco.odb $(REVB2_SPARE_MAP) &: $(REVB2_START) $(REVB2_SPARE_PATCH) $(REVB1_SPARE_MAP) $(REVB2_ECO) \
        eco/revb2/reset_edit.tcl flow/open.tcl
	REVB2_START=$(REVB2_START) REVB2_PATCH=$(REVB2_SPARE_PATCH) REVB2_MAP_IN=$(REVB1_SPARE_MAP) REVB2_MAP_OUT=$(REVB2_SPARE_MAP) \
	    REVB2_RESET_EDIT=eco/revb2/reset_edit.tcl \
	    REVB2_OUTPUT=$(REVB2_FLOW)/eco.odb $(REVB2_STAGE) $(REVB2_ECO) 2>&1 | tee $(REVB2_FLOW)/revb2_eco.log; \
	    test $${PIPESTATUS[0]} -eq 0

$(REVB2_FLOW)/final.odb: $(REVB2_FLOW)/eco.odb flow/finish.tcl flow/open.tcl
	$(REVB2_STAGE) flow/finish.tcl 2>&1 | tee $(REVB2_FLOW)/finish.log; test $${PIPESTATUS[0]} -eq 0

$(REVB2_FLOW)/final.gds: $(REVB2_FLOW)/final.odb flow/fill_front.py flow/fill_metal.py flow/slits.py
	rm -f $@
	$(MAKE) FLOW_DIR=$(REVB2_FLOW) -o $(REVB2_FLOW)/final.odb $(REVB2_FLOW)/final.gds

endif
