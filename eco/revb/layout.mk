# Revision B layout: the ECO on the final database of release 1.0.1

REVB_START ?= $(FLOW_DIR)/final.odb
REVB_PATCH = $(REVB_FLOW)/revb_patch.tcl
REVB_EDIT = $(REVB_FLOW)/revb_edit.odb
REVB_LIBERTY = $(SLOW_LIB_FILES)
REVB_STAGE = FLOW_DIR=$(REVB_FLOW) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: eco-revb revb-patch revb-timing

# The GDS below is made by an inner make on the revision B folder, which
# must see only the release's rules for it.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(REVB_FLOW)))

eco-revb: $(REVB_FLOW)/final.odb $(REVB_FLOW)/final.gds
revb-patch: $(REVB_PATCH)

# Netlist patch
# The synthesis is linked flat first, so that its names are the layout's.
$(REVB_NETLIST): $(REVB_PATCHES) $(VERILOG_FILES)
	$(MAKE) revb-synth REVB_DIR=$(REVB_DIR)

$(REVB_FLOW)/revb_synth_flat.v: $(REVB_NETLIST) eco/revb/flatten.tcl
	mkdir -p $(REVB_FLOW)
	FLATTEN_INPUT=$< FLATTEN_OUTPUT=$@ $(REVB_STAGE) eco/revb/flatten.tcl > $(REVB_FLOW)/flatten.log 2>&1 \
	    || { tail -20 $(REVB_FLOW)/flatten.log; exit 1; }

$(REVB_PATCH): $(REVB_FLOW)/revb_synth_flat.v $(REVB_START) eco/revb/netlist_patch.py
	python3 -B eco/revb/netlist_patch.py --liberty $(REVB_LIBERTY) --start $(REVB_START:.odb=.v) \
	    --def $(REVB_START:.odb=.def) --new $< --tcl $@ 2>&1 | tee $(REVB_FLOW)/revb_patch.log; test $${PIPESTATUS[0]} -eq 0

# Edit, then the ECO stage on its extraction, then the final views
$(REVB_EDIT): $(REVB_START) $(REVB_PATCH) eco/revb/eco.tcl flow/open.tcl
	REVB_START=$(REVB_START) REVB_PATCH=$(REVB_PATCH) REVB_OUTPUT=$@ \
	    $(REVB_STAGE) eco/revb/eco.tcl 2>&1 | tee $(REVB_FLOW)/revb_edit.log; test $${PIPESTATUS[0]} -eq 0

$(REVB_FLOW)/eco/revb_edit.spef: $(REVB_EDIT) flow/extract.tcl
	mkdir -p $(REVB_FLOW)/eco
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(EXTRACT) 2>&1 | tee $(REVB_FLOW)/extract.log; test $${PIPESTATUS[0]} -eq 0

$(REVB_FLOW)/eco.odb: $(REVB_EDIT) $(REVB_FLOW)/eco/revb_edit.spef flow/eco.tcl $(CONSTRAINTS)
	FLOW_DIR=$(REVB_FLOW) ECO_PASS=revb ECO_INPUT=$(REVB_EDIT) ECO_SPEF=$(REVB_FLOW)/eco/revb_edit.spef ECO_OUTPUT=$@ \
	    ECO_HOLD_MARGIN=0.05 $(ECO_RUN) 2>&1 | tee $(REVB_FLOW)/eco.log; test $${PIPESTATUS[0]} -eq 0

$(REVB_FLOW)/final.odb: $(REVB_FLOW)/eco.odb flow/finish.tcl flow/open.tcl
	$(REVB_STAGE) flow/finish.tcl 2>&1 | tee $(REVB_FLOW)/finish.log; test $${PIPESTATUS[0]} -eq 0

# The layout recipe of the release, run on the revision B folder. Its
# database is made above, so the inner make must not look behind it.
$(REVB_FLOW)/final.gds: $(REVB_FLOW)/final.odb flow/fill_front.py flow/fill_metal.py flow/slits.py
	# -o keeps the sub-make from rebuilding final.odb, but it also makes
	# final.odb look older than the old GDS: remove that first.
	rm -f $@
	$(MAKE) FLOW_DIR=$(REVB_FLOW) -o $(REVB_FLOW)/final.odb $(REVB_FLOW)/final.gds

# Own extraction and timing of the result, every mode at both corners
REVB_PARASITICS = $(REVB_FLOW)/parasitics

revb-timing: $(REVB_FLOW)/final.odb flow/extract.tcl eco/revb/timing.tcl
	mkdir -p $(REVB_PARASITICS)
	EXTRACT_ODB=$< EXTRACT_SPEF=$(REVB_PARASITICS)/nominal.spef $(EXTRACT) > $(REVB_FLOW)/extract_final.log 2>&1
	for corner in slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88; do \
	    sed "s/^\*C_UNIT 1 PF/*C_UNIT $${corner#*:} PF/" $(REVB_PARASITICS)/nominal.spef > $(REVB_PARASITICS)/$${corner%:*}.spef; \
	done
	REVB_DB=$< REVB_SPEF_DIR=$(REVB_PARASITICS) $(REVB_STAGE) eco/revb/timing.tcl 2>&1 | tee $(REVB_FLOW)/timing.log; \
	    test $${PIPESTATUS[0]} -eq 0


# Layout picture with the cells that the ECO added (doc/layout-revb.png)
.PHONY: picture-revb
picture-revb: $(REVB_FLOW)/final.gds $(REVB_START)
	klayout -zz -r eco/revb/picture.py -rd input=$< -rd start=$(REVB_START:.odb=.def) \
	    -rd output=$(REVB_FLOW)/final_revb.png

endif
