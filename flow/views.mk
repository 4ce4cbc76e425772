# Hand-off views of the signed-off chip, each read back by the tool that uses it

VIEWS_DIR ?= build/views
VIEWS_WORK ?= build/views-work
VIEWS_JOBS ?= 4
VIEWS_PARASITICS ?= build/signoff/satipo/parasitics
VIEWS_BSDL ?= bsdl/satipo_chip.bsd
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift capture bist extest
VIEWS_COMMIT = $(shell git rev-parse HEAD)

VIEWS_INPUTS = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PARASITICS)/$(corner).spef)

# Liberty of each corner: cells, pads (the extra_lib of signoff/satipo.common.toml)
# and macros, and the role that board.sdc takes its host-line edges from.
# The kit's fast SRAM views are characterized at -55 C.
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
views_slow_1p08V_125C = slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow
views_typ_1p20V_25C = typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C typical
views_fast_1p32V_m40C = fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast
views_liberty = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(word 1,$(views_$(1))).lib \
                $(VIEWS_PLATFORM)/lib/sg13g2_io_$(word 2,$(views_$(1))).lib \
                $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/$(macro)_$(word 3,$(views_$(1))).lib)
views_role = $(word 4,$(views_$(1)))

VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads 1
VIEWS_NETLIST = $(VIEWS_DIR)/netlist/satipo_chip.v
VIEWS_SVF = $(VIEWS_DIR)/test/satipo_chip_walking_ones.svf
VIEWS_SCAN = $(VIEWS_DIR)/test/satipo_chip_scan.txt
VIEWS_MODEL_SDC = $(VIEWS_WORK)/func_model.sdc
VIEWS_MASTERS = $(VIEWS_WORK)/final_masters.txt

# Cells of the netlist views: the LEFs that the layout was built with, and
# the kit's CDL, each SRAM macro in its own deck
VIEWS_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_CDL = $(VIEWS_KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $(VIEWS_KIT)/sg13g2_io/cdl/sg13g2_io.cdl
VIEWS_MACRO_CDL = $(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/sg13g2_sram/cdl/$(macro).cdl)

# Read-back sessions in OpenSTA, one for each mode and corner
VIEWS_TIMING = $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode).,$(VIEWS_CORNERS)))

VIEWS_ABSTRACT = $(addprefix views-read-abstract-,$(VIEWS_CORNERS))
VIEWS_STEPS = views-layout views-scan views-test views-gds views-spef views-sdc views-model-sdc \
              $(addprefix views-lib-,$(VIEWS_CORNERS)) $(addprefix views-read-timing-,$(VIEWS_TIMING)) \
              $(VIEWS_ABSTRACT) views-read-scan views-read-svf views-read-corners views-read-gds \
              views-read-physical views-read-lvs

.PHONY: views views-all $(VIEWS_STEPS)

# make views runs after make signoff and never builds what that wrote, so a
# missing input stops it with the file's name. A tracked file that differs
# from the commit stops it too, unless the release run is known to rewrite it.
views:
	@missing=""; for file in $(VIEWS_INPUTS); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "make views: missing$$missing (make signoff writes them)"; exit 1; fi
	@python3 flow/views/checkout.py || { echo "make views: the checkout differs from commit $(VIEWS_COMMIT)"; exit 1; }
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(addprefix $(VIEWS_DIR)/,gds lef lib netlist spef sdc test) $(VIEWS_WORK)/lvs
	@failed=""; \
	$(MAKE) --no-print-directory -k -j $(VIEWS_JOBS) views-all || failed="$$failed views"; \
	python3 flow/views/manifest.py $(VIEWS_DIR) --commit $(VIEWS_COMMIT) \
	    --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --flow $(FLOW_DIR) \
	    --parasitics $(VIEWS_PARASITICS) --bsdl $(VIEWS_BSDL) || failed="$$failed manifest"; \
	if [ -n "$$failed" ]; then echo "make views: failed:$$failed"; exit 1; fi; \
	echo "make views: every view written to $(VIEWS_DIR) and read back"

# The shift simulation takes longest, so it comes first.
views-all: views-read-scan views-read-corners views-read-svf views-read-gds views-read-lvs \
           $(addprefix views-read-timing-,$(VIEWS_TIMING))

# Views from the final database
views-layout:
	VIEWS_DB=$(FLOW_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) \
	    $(VIEWS_OPENROAD) flow/views/layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/layout.log

# One corner per session, from func.sdc without the board
views-model-sdc:
	python3 flow/views/sdc_view.py func --model --output $(VIEWS_MODEL_SDC)

$(addprefix views-lib-,$(VIEWS_CORNERS)): views-lib-%: views-model-sdc
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(call views_liberty,$*)" SIGNOFF_ROLE=$(call views_role,$*) \
	    VIEWS_DB=$(FLOW_DIR)/final.odb VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_SPEF=$(VIEWS_PARASITICS)/$*.spef \
	    VIEWS_LIB=$(VIEWS_DIR)/lib/satipo_chip_$*.lib \
	    $(VIEWS_OPENROAD) flow/views/liberty.tcl > $(VIEWS_WORK)/lib_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/lib_$*.log; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/lib_$*.log

views-scan:
	VIEWS_DB=$(FLOW_DIR)/final.odb VIEWS_SCAN=$(VIEWS_SCAN) VIEWS_COMMIT=$(VIEWS_COMMIT) \
	    $(VIEWS_OPENROAD) flow/views/scan.tcl > $(VIEWS_WORK)/scan.log 2>&1 || { tail -20 $(VIEWS_WORK)/scan.log; exit 1; }
	@grep '^scan:' $(VIEWS_WORK)/scan.log

# Views copied or taken as committed
views-gds:
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/gds/satipo_chip.gds
	cmp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/gds/satipo_chip.gds

views-spef:
	for corner in $(VIEWS_CORNERS); do \
	    cp $(VIEWS_PARASITICS)/$$corner.spef $(VIEWS_DIR)/spef/satipo_chip_$$corner.spef || exit 1; \
	done

views-sdc:
	for mode in $(VIEWS_MODES); do \
	    python3 flow/views/sdc_view.py $$mode --output $(VIEWS_DIR)/sdc/satipo_chip_$$mode.sdc || exit 1; \
	done

views-test:
	cp $(VIEWS_BSDL) $(VIEWS_DIR)/test/satipo_chip.bsd
	python3 scripts/walking_ones.py $(VIEWS_DIR)/test/satipo_chip.bsd $(CHECKS_PULL_UP) --output $(VIEWS_SVF)

# Read-back
views-read-gds: views-gds
	klayout -b -rd input=$(VIEWS_DIR)/gds/satipo_chip.gds -rd die_def=$(FLOW_DIR)/final.def -r flow/views/read_gds.py

# The physical netlist in OpenROAD against final.odb. The LVS netlist goes
# through Yosys into the SPICE that KLayout's LVS reads as its schematic.
views-read-physical: views-layout
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_NETLIST=$(VIEWS_DIR)/netlist/satipo_chip_physical.v \
	    VIEWS_DB=$(FLOW_DIR)/final.odb VIEWS_MASTERS=$(VIEWS_MASTERS) \
	    $(VIEWS_OPENROAD) flow/views/read_physical.tcl > $(VIEWS_WORK)/physical.log 2>&1 || { tail -20 $(VIEWS_WORK)/physical.log; exit 1; }
	@grep '^physical:' $(VIEWS_WORK)/physical.log

# write_spice leaves the top module's instances bare, outside any subcircuit,
# so the chip is taken off as top first.
views-read-lvs: views-read-physical
	python3 flow/views/lvs_cells.py --cells $(VIEWS_CDL) --macros $(VIEWS_MACRO_CDL) \
	    --lef $(filter %/bondpad_70x70.lef,$(VIEWS_LEFS)) --verilog $(VIEWS_WORK)/lvs/cells.v --spice $(VIEWS_WORK)/lvs/cells.cdl
	yosys -q -l $(VIEWS_WORK)/lvs/yosys.log -p "read_verilog -lib $(VIEWS_WORK)/lvs/cells.v; \
	    read_verilog $(VIEWS_DIR)/netlist/satipo_chip_lvs.v; hierarchy -check -top satipo_chip; \
	    setattr -mod -unset top satipo_chip; write_spice -big_endian $(VIEWS_WORK)/lvs/satipo_chip.cdl" \
	    || { tail -5 $(VIEWS_WORK)/lvs/yosys.log; exit 1; }
	klayout -b -rd cells=$(VIEWS_WORK)/lvs/cells.cdl -rd netlist=$(VIEWS_WORK)/lvs/satipo_chip.cdl \
	    -rd masters=$(VIEWS_MASTERS) -rd work=$(VIEWS_WORK)/lvs -r flow/views/read_lvs.py

views-read-scan: views-layout views-scan
	python3 scripts/scan_shift_sim.py --netlist $(VIEWS_NETLIST) --chains $(VIEWS_SCAN) --work $(VIEWS_WORK)/scan-sim

views-read-svf: views-layout views-test
	scripts/run_extest.sh $(VIEWS_SVF) $(VIEWS_WORK)/extest $(VIEWS_NETLIST) tests/scan/physical_cells.v $(CHECKS_MODELS)

# Each session runs in a folder of its own, so that a source command left
# in an SDC view finds nothing of the repository.
views_mode = $(word 1,$(subst ., ,$(1)))
views_corner = $(word 2,$(subst ., ,$(1)))
$(addprefix views-read-timing-,$(VIEWS_TIMING)): views-read-timing-%: views-layout views-spef views-sdc
	mkdir -p $(VIEWS_WORK)/timing-$*
	cd $(VIEWS_WORK)/timing-$* && VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
	    SIGNOFF_ROLE=$(call views_role,$(call views_corner,$*)) VIEWS_LIBERTY="$(call views_liberty,$(call views_corner,$*))" \
	    VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST)) VIEWS_SDC=$(abspath $(VIEWS_DIR)/sdc/satipo_chip_$(call views_mode,$*).sdc) \
	    VIEWS_SPEF=$(abspath $(VIEWS_DIR)/spef/satipo_chip_$(call views_corner,$*).spef) \
	    sta -no_init -no_splash -exit $(abspath flow/views/read_timing.tcl) > session.log 2>&1 || { tail -20 session.log; exit 1; }
	@grep -E '^timing:' $(VIEWS_WORK)/timing-$*/session.log

$(VIEWS_ABSTRACT): views-read-abstract-%: views-layout views-lib-%
	VIEWS_CORNER=$* VIEWS_WORK=$(VIEWS_WORK) VIEWS_TECH_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef \
	    VIEWS_LEF=$(VIEWS_DIR)/lef/satipo_chip.lef VIEWS_LIB=$(VIEWS_DIR)/lib/satipo_chip_$*.lib \
	    VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_DEF=$(FLOW_DIR)/final.def VIEWS_PADS=bsdl/pads.csv \
	    $(VIEWS_OPENROAD) flow/views/read_abstract.tcl > $(VIEWS_WORK)/abstract_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract_$*.log; exit 1; }
	@grep '^abstract:' $(VIEWS_WORK)/abstract_$*.log

# The three models must order by corner. A fast model with slow delays
# means that several corners were loaded where it was written.
views-read-corners: $(VIEWS_ABSTRACT)
	@for corner in $(VIEWS_CORNERS); do \
	    awk -v corner=$$corner '$$1 == "bclk->tdm_out[0]" {print corner, $$2}' $(VIEWS_WORK)/abstract_$$corner.txt; \
	done | awk '{print} NR > 1 && $$2 >= last {bad = 1} {last = $$2} END {if (NR != $(words $(VIEWS_CORNERS)) || bad) {print "FAIL corners: bclk to tdm_out[0] does not fall from slow to fast"; exit 1} print "corners: bclk to tdm_out[0] falls from slow to fast"}'
