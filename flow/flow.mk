# Satipo-DSP flow: ORFS synthesis, then the own stages to placement

include flow/config.mk

NUM_CORES = 4
FLOW_DIR ?= build/flow
FLOW_VARIANT ?= base
SYNTH_ODB ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/1_synth.odb

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export NUM_CORES FLOW_DIR SYNTH_ODB PLACE_GROWTH

OPENROAD_STAGE = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
CONSTRAINTS = $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn place FORCE

# Input hashes
# A stage runs again when the hash of its inputs changes, not when a file is
# newer, because a fresh checkout gives every source a new date. Each sum
# file is rewritten only when its content changes, and the sum of the stage
# before it is one of its inputs.
SUMS = $(FLOW_DIR)/sums
# Each make writes its own scratch sum, since the stepping targets can run
# side by side.
define write_sum
	@mkdir -p $(SUMS)
	@scratch=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$scratch; \
	if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

$(SUMS)/synth.sum: $(VERILOG_FILES) flow/config.mk flow/macro_lef.py constraints/func.sdc FORCE
	$(write_sum)

$(SUMS)/floorplan.sum: $(SUMS)/synth.sum flow/floorplan.tcl flow/open.tcl FORCE
	$(write_sum)

$(SUMS)/pdn.sum: $(SUMS)/floorplan.sum flow/pdn.tcl FORCE
	$(write_sum)

$(SUMS)/place.sum: $(SUMS)/pdn.sum flow/place.tcl flow/scan_stitch.tcl $(CONSTRAINTS) FORCE
	$(write_sum)

FORCE:

# Stages
synth: $(SYNTH_ODB)
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

# One job, since under a parallel make the flow's clean_synth runs beside
# synth and can delete its results as they are written.
$(MACRO_LEFS) &: $(MACRO_LEF_SOURCES) flow/macro_lef.py
	python3 -B flow/macro_lef.py --output-dir $(MACRO_LEF_DIR) $(MACRO_LEF_SOURCES)

$(SYNTH_ODB): $(SUMS)/synth.sum | $(MACRO_LEFS)
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) clean_synth synth

$(FLOW_DIR)/floorplan.odb: $(SUMS)/floorplan.sum | $(SYNTH_ODB)
	$(OPENROAD_STAGE) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/pdn.odb: $(SUMS)/pdn.sum | $(FLOW_DIR)/floorplan.odb
	$(OPENROAD_STAGE) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/place.odb: $(SUMS)/place.sum | $(FLOW_DIR)/pdn.odb
	$(OPENROAD_STAGE) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: check_floorplan
check_floorplan: $(FLOW_DIR)/place.odb
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Picture
# The outlines are listed from the database and drawn by KLayout, so the
# picture holds only the die, pads, macros and cells.
define OUTLINES_TCL
read_db $(FLOW_DIR)/place.odb
set block [ord::get_db_block]
set unit [expr {double([$$block getDbUnitsPerMicron])}]
set out [open $(FLOW_DIR)/place_outlines.txt w]
foreach {kind box} [list die [$$block getDieArea] core [$$block getCoreArea]] {
    puts $$out [format "%s %s %.3f %.3f %.3f %.3f" $$kind $$kind [expr {[$$box xMin] / $$unit}] [expr {[$$box yMin] / $$unit}] [expr {[$$box xMax] / $$unit}] [expr {[$$box yMax] / $$unit}]]
}
foreach inst [$$block getInsts] {
    set master [$$inst getMaster]
    if {[$$master isBlock]} {
        set kind macro
    } elseif {[$$master isCore]} {
        set kind cell
    } elseif {[$$master isPad]} {
        set kind pad
    } else {
        continue
    }
    set box [$$inst getBBox]
    puts $$out [format "%s %s %.3f %.3f %.3f %.3f" $$kind [$$inst getName] [expr {[$$box xMin] / $$unit}] [expr {[$$box yMin] / $$unit}] [expr {[$$box xMax] / $$unit}] [expr {[$$box yMax] / $$unit}]]
}
close $$out
endef

.PHONY: picture
picture: $(FLOW_DIR)/place.odb
	$(file >$(FLOW_DIR)/place_outlines.tcl,$(OUTLINES_TCL))
	$(OPENROAD_STAGE) $(FLOW_DIR)/place_outlines.tcl
	klayout -zz -r flow/picture.py
