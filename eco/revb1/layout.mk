# Revision B1 layout: a metal-only ECO on the final database of B0, wired
# from its spare cells

REVB1_START ?= $(REVB0_FLOW)/final.odb
REVB1_PATCH = $(REVB1_FLOW)/revb1_patch.tcl
REVB1_SPARE_PATCH = $(REVB1_FLOW)/revb1_spares.tcl
REVB1_SPARE_LIBERTY = $(REVB1_FLOW)/spare_cells.lib
REVB1_SPARE_MAP = $(REVB1_FLOW)/spare_map.csv
REVB1_STAGE = FLOW_DIR=$(REVB1_FLOW) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: eco-revb1 revb1-patch

# The GDS below is made by an inner make on the B1 folder, which must see
# only the release's rules for it.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(REVB1_FLOW)))

eco-revb1: $(REVB1_FLOW)/final.odb $(REVB1_FLOW)/final.gds
revb1-patch: $(REVB1_SPARE_PATCH)

# Netlist patch, as for revision B, on the flat synthesis of the B1 copy
$(REVB1_NETLIST): $(REVB_PATCHES) $(REVB1_PATCHES) $(VERILOG_FILES)
	$(MAKE) revb1-synth

$(REVB1_FLOW)/revb1_synth_flat.v: $(REVB1_NETLIST) eco/revb/flatten.tcl
	mkdir -p $(REVB1_FLOW)
	FLATTEN_INPUT=$< FLATTEN_OUTPUT=$@ $(REVB1_STAGE) eco/revb/flatten.tcl > $(REVB1_FLOW)/flatten.log 2>&1 \
	    || { tail -20 $(REVB1_FLOW)/flatten.log; exit 1; }

# revision B's patch script, with the names of B1's cells and the spare
# buffer type, as a copy under build/
REVB1_PATCHER = $(REVB1_DIR)/netlist_patch.py

$(REVB1_PATCHER): eco/revb/netlist_patch.py eco/revb1/netlist_patch.patch
	mkdir -p $(REVB1_DIR)/patcher/eco/revb
	cp eco/revb/netlist_patch.py $(REVB1_DIR)/patcher/eco/revb/
	patch -d $(REVB1_DIR)/patcher -p1 --no-backup-if-mismatch --forward -s < eco/revb1/netlist_patch.patch
	cp $(REVB1_DIR)/patcher/eco/revb/netlist_patch.py $@

$(REVB1_PATCH): $(REVB1_FLOW)/revb1_synth_flat.v $(REVB1_START) $(REVB1_PATCHER)
	python3 -B $(REVB1_PATCHER) --liberty $(SLOW_LIB_FILES) --start $(REVB1_START:.odb=.v) \
	    --def $(REVB1_START:.odb=.def) --new $< --tcl $@ 2>&1 | tee $(REVB1_FLOW)/revb1_patch.log; test $${PIPESTATUS[0]} -eq 0

# The patch mapped onto the spare cell types, then onto free spares
$(REVB1_SPARE_LIBERTY): $(firstword $(SLOW_LIB_FILES)) $(SPARE_MAP) eco/revb1/spare_liberty.py
	mkdir -p $(REVB1_FLOW)
	python3 -B eco/revb1/spare_liberty.py --liberty $< --map $(SPARE_MAP) --output $@

$(REVB1_SPARE_PATCH): $(REVB1_PATCH) $(REVB1_SPARE_LIBERTY) $(SPARE_MAP) $(REVB1_START) eco/revb1/map_spares.py
	python3 -B eco/revb1/map_spares.py --patch $(REVB1_PATCH) --liberty $(SLOW_LIB_FILES) \
	    --spare-liberty $(REVB1_SPARE_LIBERTY) --map $(SPARE_MAP) --start $(REVB1_START:.odb=.v) \
	    --def $(REVB1_START:.odb=.def) --work $(REVB1_FLOW)/map --tcl $@ 2>&1 | tee $(REVB1_FLOW)/revb1_spares.log; \
	    test $${PIPESTATUS[0]} -eq 0

# Wiring and routing, then the final views
$(REVB1_FLOW)/eco.odb $(REVB1_SPARE_MAP) &: $(REVB1_START) $(REVB1_SPARE_PATCH) $(SPARE_MAP) eco/revb1/eco.tcl flow/open.tcl
	REVB1_START=$(REVB1_START) REVB1_PATCH=$(REVB1_SPARE_PATCH) REVB1_MAP_IN=$(SPARE_MAP) REVB1_MAP_OUT=$(REVB1_SPARE_MAP) \
	    REVB1_OUTPUT=$(REVB1_FLOW)/eco.odb $(REVB1_STAGE) eco/revb1/eco.tcl 2>&1 | tee $(REVB1_FLOW)/revb1_eco.log; \
	    test $${PIPESTATUS[0]} -eq 0

$(REVB1_FLOW)/final.odb: $(REVB1_FLOW)/eco.odb flow/finish.tcl flow/open.tcl
	$(REVB1_STAGE) flow/finish.tcl 2>&1 | tee $(REVB1_FLOW)/finish.log; test $${PIPESTATUS[0]} -eq 0

$(REVB1_FLOW)/final.gds: $(REVB1_FLOW)/final.odb flow/fill_front.py flow/fill_metal.py flow/slits.py
	rm -f $@
	$(MAKE) FLOW_DIR=$(REVB1_FLOW) -o $(REVB1_FLOW)/final.odb $(REVB1_FLOW)/final.gds

endif
