# Stepping B0: spare cell clusters on the final database of revision B

REVB0_DIR := build/revb0
REVB0_FLOW := $(REVB0_DIR)/flow
REVB0_START ?= $(REVB_FLOW)/final.odb
SPARE_MAP := $(REVB0_FLOW)/spare_map.csv
REVB0_STAGE = FLOW_DIR=$(REVB0_FLOW) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: eco-spares

# The GDS below is made by an inner make on the B0 folder, which must see
# only the release's rules for it.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(REVB0_FLOW)))

eco-spares: $(REVB0_FLOW)/final.odb $(REVB0_FLOW)/final.gds

# Clusters, their ties and the map, then fillers and the final views
$(REVB0_FLOW)/eco.odb $(SPARE_MAP) &: $(REVB0_START) eco/spares/spares.tcl flow/open.tcl
	mkdir -p $(REVB0_FLOW)
	SPARES_START=$(REVB0_START) SPARES_OUTPUT=$(REVB0_FLOW)/eco.odb SPARES_MAP=$(SPARE_MAP) \
	    $(REVB0_STAGE) eco/spares/spares.tcl 2>&1 | tee $(REVB0_FLOW)/spares.log; test $${PIPESTATUS[0]} -eq 0

$(REVB0_FLOW)/final.odb: $(REVB0_FLOW)/eco.odb flow/finish.tcl flow/open.tcl
	$(REVB0_STAGE) flow/finish.tcl 2>&1 | tee $(REVB0_FLOW)/finish.log; test $${PIPESTATUS[0]} -eq 0

$(REVB0_FLOW)/final.gds: $(REVB0_FLOW)/final.odb flow/fill_front.py flow/fill_metal.py flow/slits.py
	rm -f $@
	$(MAKE) FLOW_DIR=$(REVB0_FLOW) -o $(REVB0_FLOW)/final.odb $(REVB0_FLOW)/final.gds

endif

# Layout picture with the spare cells (doc/layout-revb0.png, doc/layout-revb1.png)
.PHONY: picture-revb0 picture-revb1
picture-revb0:
	klayout -zz -r eco/spares/picture.py -rd input=$(REVB0_FLOW)/final.gds -rd spares=$(SPARE_MAP) \
	    -rd output=$(REVB0_FLOW)/final_revb0.png
picture-revb1:
	klayout -zz -r eco/spares/picture.py -rd input=$(REVB1_FLOW)/final.gds -rd spares=$(REVB1_FLOW)/spare_map.csv \
	    -rd output=$(REVB1_FLOW)/final_revb1.png
