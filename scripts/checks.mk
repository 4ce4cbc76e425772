# Own sign-off checks for the targets that signoff does not measure

SHELL := /bin/bash

OWN_DB ?= build/flow/final.odb
OWN_GDS ?= build/flow/final.gds
OWN_DEF ?=
OWN_SPEF_DIR ?=
OWN_OUT ?= build/own
OWN_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_TREE_MODES ?= func shift capture bist extest

# IR loads: signoff's power over the BIST window of the workload run (its
# [power] window) and over the program window (signoff/program_power.toml)
SIGNOFF_OUT ?= build/signoff/satipo
IR_BIST ?= $(SIGNOFF_OUT)/power/instances.tsv
IR_PROGRAM ?= $(OWN_OUT)/power-program/power/instances.tsv
SIGNOFF_VARS ?=

OWN_OPENROAD = openroad -no_init -no_splash -exit -threads 4
own_spef = $(if $(OWN_SPEF_DIR),$(OWN_SPEF_DIR)/$(1).spef)

.PHONY: own-checks clock-tree tm2-spacing ir-own chip tdm-out-valid signal-layers antenna antenna-case drc

own-checks: chip signal-layers tm2-spacing clock-tree clock-tree-case tdm-out-valid ir-own antenna

# Every mode and corner runs, and the target fails if any of them failed.
clock-tree:
	@mkdir -p $(OWN_OUT)/clock-tree
	@failed=0; for mode in $(CLOCK_TREE_MODES); do for corner in $(OWN_CORNERS); do \
	  spef=$(if $(OWN_SPEF_DIR),$(OWN_SPEF_DIR)/$$corner.spef); \
	  CHECK_DB=$(OWN_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	    $(OWN_OPENROAD) scripts/check_clock_tree.tcl > $(OWN_OUT)/clock-tree/$$mode.$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|INFO|N/A|session|clock-tree)' $(OWN_OUT)/clock-tree/$$mode.$$corner.log; \
	done; done; exit $$failed

# Bad case: one lockup latch taken out of its chain. The target passes only
# when the check fails in shift and names that very step.
.PHONY: clock-tree-case
CLOCK_TREE_CASE = $(OWN_OUT)/clock-tree-case
CLOCK_TREE_CASE_CORNER ?= typ_1p20V_25C
clock-tree-case:
	@mkdir -p $(CLOCK_TREE_CASE)
	CHECK_DB=$(OWN_DB) CASE_DB=$(CLOCK_TREE_CASE)/dropped.odb CASE_EXPECT=$(CLOCK_TREE_CASE)/expected.txt \
	  $(OWN_OPENROAD) tests/cases/clock_tree/drop_lockup.tcl 2>&1 | tee $(CLOCK_TREE_CASE)/drop.log; test $${PIPESTATUS[0]} -eq 0
	@if CHECK_DB=$(CLOCK_TREE_CASE)/dropped.odb CHECK_MODE=shift CHECK_CORNER=$(CLOCK_TREE_CASE_CORNER) CHECK_SPEF=$(call own_spef,$(CLOCK_TREE_CASE_CORNER)) \
	  $(OWN_OPENROAD) scripts/check_clock_tree.tcl > $(CLOCK_TREE_CASE)/shift.log 2>&1; then \
	  echo "clock-tree-case: the check passed without the lockup"; exit 1; fi; \
	grep -E '^(FAIL|clock-tree)' $(CLOCK_TREE_CASE)/shift.log; \
	grep -F -f $(CLOCK_TREE_CASE)/expected.txt $(CLOCK_TREE_CASE)/shift.log || { echo "clock-tree-case: the check failed but did not name the step"; exit 1; }; \
	echo "clock-tree-case: the check failed on the missing lockup, as it must"

tdm-out-valid:
	@mkdir -p $(OWN_OUT)/tdm-out-valid
	@failed=0; for corner in $(OWN_CORNERS); do \
	  spef=$(if $(OWN_SPEF_DIR),$(OWN_SPEF_DIR)/$$corner.spef); \
	  CHECK_DB=$(OWN_DB) CHECK_MODE=func CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	    $(OWN_OPENROAD) scripts/check_tdm_out.tcl > $(OWN_OUT)/tdm-out-valid/$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|session|bclk|tdm-out-valid)' $(OWN_OUT)/tdm-out-valid/$$corner.log; \
	done; exit $$failed

# Signal wiring stays on Metal1 to Metal5; the ports on the bond pads are listed, not judged.
OWN_ROUTED_DEF ?= $(basename $(OWN_DB)).def
signal-layers:
	@mkdir -p $(OWN_OUT)
	python3 scripts/check_signal_layers.py $(OWN_ROUTED_DEF) 2>&1 | tee $(OWN_OUT)/signal-layers.log; test $${PIPESTATUS[0]} -eq 0

chip:
	@mkdir -p $(OWN_OUT)
	CHECK_DB=$(OWN_DB) $(OWN_OPENROAD) scripts/check_chip.tcl 2>&1 | tee $(OWN_OUT)/chip.log; test $${PIPESTATUS[0]} -eq 0

# The GDS is measured unless a DEF is named, which is read with the LEFs of the flow.
TM2_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TM2_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
TM2_LEFS = $(TM2_PLATFORM)/lef/sg13g2_tech.lef $(TM2_PLATFORM)/lef/sg13g2_stdcell.lef \
           $(TM2_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(TM2_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
           $(TM2_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(TM2_PLATFORM)/lef/sg13g2_io.lef $(TM2_PLATFORM)/lef/bondpad_70x70.lef
tm2-spacing:
	@mkdir -p $(OWN_OUT)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py \
	  $(if $(OWN_DEF),--def $(OWN_DEF) --lef $(TM2_LEFS) --map $(TM2_PLATFORM)/sg13g2.map,--gds $(OWN_GDS) --top satipo_chip) \
	  --report $(OWN_OUT)/tm2_markers.txt 2>&1 | tee $(OWN_OUT)/tm2-spacing.log; test $${PIPESTATUS[0]} -eq 0

# The program load comes from signoff's power check on the program window.
$(OWN_OUT)/power-program/power/instances.tsv: $(OWN_DB) signoff/program_power.toml
	signoff run signoff/program_power.toml $(SIGNOFF_VARS) --only power --out $(OWN_OUT)/power-program -j 4

ir-own: $(filter $(OWN_OUT)/%,$(IR_PROGRAM) $(IR_BIST))
	@mkdir -p $(OWN_OUT)/ir
	CHECK_DB=$(OWN_DB) CHECK_CORNER=typ_1p20V_25C CHECK_SPEF=$(call own_spef,typ_1p20V_25C) CHECK_SDC=scripts/ir_clocks.sdc \
	  IR_PROGRAM=$(IR_PROGRAM) IR_BIST=$(IR_BIST) IR_OUT=$(OWN_OUT)/ir \
	  $(OWN_OPENROAD) scripts/check_ir.tcl 2>&1 | tee $(OWN_OUT)/ir.log; test $${PIPESTATUS[0]} -eq 0

# Antenna ratios on the stream, with the gates and wires inside the kit
# macros, which the router's check does not see (about half an hour)
ANTENNA_THREADS ?= 4
antenna:
	scripts/run_antenna.sh $(OWN_GDS) satipo_chip $(OWN_OUT)/antenna $(ANTENNA_THREADS)

# Bad cases: a long wire on a gate with no diode, and one whose diode joins
# it only on Metal4. The target passes only when the check fails on both
# and passes the same wire with its diode joined on Metal2.
ANTENNA_CASE = build/checks/antenna-case
antenna-case:
	@mkdir -p $(ANTENNA_CASE)
	klayout -b -r tests/cases/antenna/antenna_case.py -rd output_dir=$(ANTENNA_CASE)
	scripts/run_antenna.sh $(ANTENNA_CASE)/antenna_good.gds antenna_good $(ANTENNA_CASE)/good 2
	@if scripts/run_antenna.sh $(ANTENNA_CASE)/antenna_bad.gds antenna_bad $(ANTENNA_CASE)/bad 2 > $(ANTENNA_CASE)/bad.log 2>&1; then \
	  cat $(ANTENNA_CASE)/bad.log; echo "antenna-case: the check passed the bad structures"; exit 1; fi; \
	cat $(ANTENNA_CASE)/bad.log; \
	grep -q '^antenna: Ant.b_Metal3: 4 markers' $(ANTENNA_CASE)/bad.log || { echo "antenna-case: the check failed but not on both gates of both structures"; exit 1; }; \
	echo "antenna-case: the check failed on both bad structures, as it must"

# The kit's full deck, extra rules included, on the release's stream
drc:
	$(SIGNOFF) run signoff/satipo_drc.toml --only drc --out build/signoff/satipo_drc -j $(THREADS)
