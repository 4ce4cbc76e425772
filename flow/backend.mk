# Satipo-DSP back end: clock tree, routing and the final views

PLACE_ODB ?= $(FLOW_DIR)/place.odb
ROUTE_THREADS ?= 8
export PLACE_ODB ROUTE_THREADS

.PHONY: cts route eco finish

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds

$(FLOW_DIR)/cts.odb: $(PLACE_ODB) flow/cts.tcl flow/open.tcl $(CONSTRAINTS)
	$(OPENROAD_STAGE) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb flow/route.tcl flow/open.tcl $(CONSTRAINTS)
	$(OPENROAD_STAGE) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log; test $${PIPESTATUS[0]} -eq 0

# ECO on extracted parasitics, in every mode: a first pass on the routed
# database, then a second one on the first's result, extracted again
EXTRACT = openroad -no_init -no_splash -exit -threads 1 flow/extract.tcl
ECO_RUN = openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco.tcl

$(FLOW_DIR)/eco/route.spef: $(FLOW_DIR)/route.odb flow/extract.tcl
	mkdir -p $(FLOW_DIR)/eco
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(EXTRACT) 2>&1 | tee $(FLOW_DIR)/extract.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/eco1.odb: $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco/route.spef flow/eco.tcl $(CONSTRAINTS)
	ECO_PASS=eco1 ECO_INPUT=$(FLOW_DIR)/route.odb ECO_SPEF=$(FLOW_DIR)/eco/route.spef ECO_OUTPUT=$@ ECO_HOLD_MARGIN=0.15 \
	    $(ECO_RUN) 2>&1 | tee $(FLOW_DIR)/eco1.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/eco/eco1.spef: $(FLOW_DIR)/eco1.odb flow/extract.tcl
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(EXTRACT) 2>&1 | tee $(FLOW_DIR)/extract_eco1.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco1.odb $(FLOW_DIR)/eco/eco1.spef flow/eco.tcl $(CONSTRAINTS)
	ECO_PASS=eco2 ECO_INPUT=$(FLOW_DIR)/eco1.odb ECO_SPEF=$(FLOW_DIR)/eco/eco1.spef ECO_OUTPUT=$@ ECO_HOLD_MARGIN=0.05 \
	    $(ECO_RUN) 2>&1 | tee $(FLOW_DIR)/eco2.log; test $${PIPESTATUS[0]} -eq 0

# final database, netlist and DEF
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb flow/finish.tcl flow/open.tcl
	$(OPENROAD_STAGE) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/finish.log; test $${PIPESTATUS[0]} -eq 0

# layout
# The run-time .lyt finds its LEFs relative to the DEF's own folder, or the
# streamed layout loses its signal vias with only a warning.
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
GDS_WORK = $(FLOW_DIR)/gds

$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	    --reference-dir $(FLOW_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt flow/fill_front.py flow/fill_metal.py flow/slits.py
	mkdir -p $(GDS_WORK)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(GDS_FILES)" \
	    -rd seal_file= -rd out_file=$(GDS_WORK)/merged.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(GDS_WORK)/merge.log; test $${PIPESTATUS[0]} -eq 0
	# The seal ring cell takes the die's height as its width, so the two are passed crossed.
	size=$$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(FLOW_DIR)/final.def); \
	$(KIT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$${size#* } -rd height=$${size% *} \
	    -rd input=$(GDS_WORK)/merged.gds -rd output=$(GDS_WORK)/sealed.gds
	$(KIT_RUN) -r flow/fill_front.py -rd input=$(GDS_WORK)/sealed.gds -rd output=$(GDS_WORK)/front_fill.gds \
	    -rd work=$(GDS_WORK) 2>&1 | tee $(GDS_WORK)/fill_front.log; test $${PIPESTATUS[0]} -eq 0
	klayout -zz -r flow/fill_metal.py -rd input=$(GDS_WORK)/front_fill.gds -rd output=$(GDS_WORK)/metal_fill.gds \
	    2>&1 | tee $(GDS_WORK)/fill_metal.log; test $${PIPESTATUS[0]} -eq 0
	$(KIT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(GDS_WORK)/top_fill.gds -rd no_activ -rd no_metal \
	    $(GDS_WORK)/metal_fill.gds 2>&1 | tee $(GDS_WORK)/top_fill.log; test $${PIPESTATUS[0]} -eq 0
	klayout -zz -r flow/slits.py -rd input=$(GDS_WORK)/top_fill.gds -rd output=$@ \
	    2>&1 | tee $(GDS_WORK)/slits.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: picture-final
picture-final: $(FLOW_DIR)/final.gds
	klayout -zz -r flow/final_picture.py -rd input=$< -rd output=$(FLOW_DIR)/final.png
