# Boundary-scan and four-state checks. Set CHECKS_DESIGN to a netlist to run them
# on it instead of the RTL; the kit's cell models are added either way.

CHECKS_DESIGN ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MODELS ?= \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECKS_OUT ?= build/checks
CHECKS_PULL_UP := --pull-up irq_n

.PHONY: bsdl extest xcheck mbist-jtag boundary-files

# BSDL up to date with its tables, then checked against the design
bsdl:
	@test -n "$(CHECKS_DESIGN)" || { echo "bsdl: no design files"; exit 1; }
	python3 scripts/gen_bsdl.py --compare
	python3 scripts/check_bsdl.py bsdl/satipo_chip.bsd --work $(CHECKS_OUT)/bsdl $(CHECKS_DESIGN) $(CHECKS_MODELS)

# walking-ones pattern up to date with the BSDL, then played on the design
extest:
	@test -n "$(CHECKS_DESIGN)" || { echo "extest: no design files"; exit 1; }
	mkdir -p $(CHECKS_OUT)/extest
	python3 scripts/walking_ones.py bsdl/satipo_chip.bsd $(CHECKS_PULL_UP) --output $(CHECKS_OUT)/extest/walking_ones.svf
	cmp $(CHECKS_OUT)/extest/walking_ones.svf tests/extest/walking_ones.svf || { echo "extest: tests/extest/walking_ones.svf is out of date, run make boundary-files"; exit 1; }
	scripts/run_extest.sh tests/extest/walking_ones.svf $(CHECKS_OUT)/extest $(CHECKS_DESIGN) $(CHECKS_MODELS)

xcheck:
	@test -n "$(CHECKS_DESIGN)" || { echo "xcheck: no design files"; exit 1; }
	scripts/run_xcheck.sh $(CHECKS_OUT)/xcheck $(CHECKS_DESIGN) $(CHECKS_MODELS)

# March C- on every macro through the TAP, clean and with one stuck-at cell
mbist-jtag:
	@test -n "$(CHECKS_DESIGN)" || { echo "mbist-jtag: no design files"; exit 1; }
	scripts/run_mbist.sh $(CHECKS_OUT)/mbist $(CHECKS_DESIGN) $(CHECKS_MODELS)

# regenerate the committed BSDL and walking-ones pattern
boundary-files:
	python3 scripts/gen_bsdl.py
	python3 scripts/walking_ones.py bsdl/satipo_chip.bsd $(CHECKS_PULL_UP) --output tests/extest/walking_ones.svf
