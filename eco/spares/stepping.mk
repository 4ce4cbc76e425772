# Sign-off of a stepping of revision B (B0, B1): the sign-off run, then
# every own check of revision B on the stepping's database, with the
# sources of its patched copy, and the spare checks.
#
# $(call stepping,NAME,FOLDER,SOURCES,START FLOW,IDCODE,POWER CONFIG,POWER VARS)

define stepping
$(1)_FLOW := $(2)/flow
$(1)_CONFIG := signoff/satipo_$(1).toml
$(1)_SIGNOFF_OUT := build/signoff/satipo_$(1)
$(1)_SCAN := $(2)/scan
$(1)_CHAINS := $(2)/scan/chains.txt
$(1)_NETLIST = $$(abspath $(2)/flow/final.v) $$(abspath tests/scan/physical_cells.v)
$(1)_POWER := $(2)/power-program

.PHONY: signoff-$(1) $(1)-idcode $(1)-scan-trace $(1)-scan-chains $(1)-scan-spread-case $(1)-scan-sim \
        $(1)-netlist-sims $(1)-program-power $(1)-own-checks $(1)-spare-checks

signoff-$(1):
	@failed=""; \
	$$(SIGNOFF) run $$($(1)_CONFIG) $$(SIGNOFF_FLAGS) -j $$(THREADS) || failed="$$$$failed signoff"; \
	$$(MAKE) $(1)-scan-chains || failed="$$$$failed scan-chains"; \
	$$(MAKE) $(1)-scan-spread-case || failed="$$$$failed scan-spread-case"; \
	$$(MAKE) $(1)-scan-sim || failed="$$$$failed scan-sim"; \
	$$(MAKE) $(1)-idcode || failed="$$$$failed idcode"; \
	$$(MAKE) -k $(1)-netlist-sims || failed="$$$$failed netlist-sims"; \
	$$(MAKE) -k $(1)-own-checks || failed="$$$$failed own-checks"; \
	$$(MAKE) -k $(1)-spare-checks || failed="$$$$failed spare-checks"; \
	if [ -n "$$$$failed" ]; then echo "make signoff-$(1): failed:$$$$failed"; exit 1; fi; \
	echo "make signoff-$(1): every check passed"

# The BSDL of the sources must carry the stepping's IDCODE, since the
# netlist checks below only compare it with the netlist.
$(1)-idcode:
	@python3 -B -c 'import sys; sys.path.insert(0, "scripts"); from bsdl_reader import Bsdl; \
	    code = Bsdl(sys.argv[1]).idcode or 0; \
	    print(f"$(1)-idcode: {sys.argv[1]} gives IDCODE 0x{code:08X}, the stepping needs {sys.argv[2]}"); \
	    sys.exit(code != int(sys.argv[2], 16))' $(3)/bsdl/satipo_chip.bsd $(5)

# Chains traced in the database, against the start's table
$(1)-scan-trace:
	@test -s $$($(1)_FLOW)/final.odb || { echo "$(1)-scan-trace: missing $$($(1)_FLOW)/final.odb"; exit 1; }
	@mkdir -p $$($(1)_SCAN)
	rm -f $$($(1)_CHAINS)
	VIEWS_DB=$$($(1)_FLOW)/final.odb VIEWS_SCAN=$$($(1)_CHAINS) VIEWS_COMMIT=$$(VIEWS_COMMIT) \
	    $$(VIEWS_OPENROAD) flow/views/scan.tcl > $$($(1)_SCAN)/trace.log 2>&1 || { tail -20 $$($(1)_SCAN)/trace.log; exit 1; }
	@grep '^scan:' $$($(1)_SCAN)/trace.log

$(1)-scan-chains: $(1)-scan-trace
	python3 scripts/check_scan_chains.py $$($(1)_CHAINS) --base $(4)/scan_chains.txt 2>&1 | tee $$($(1)_SCAN)/chains.log; \
	    test $$$${PIPESTATUS[0]} -eq 0

# Bad case: flops moved from the shortest chain to the longest, past 2%
$(1)-scan-spread-case: $(1)-scan-trace
	python3 tests/cases/scan_spread/move_flops.py $$($(1)_CHAINS) --output $$($(1)_SCAN)/moved.txt
	@if python3 scripts/check_scan_chains.py $$($(1)_SCAN)/moved.txt > $$($(1)_SCAN)/moved.log 2>&1; then \
	  cat $$($(1)_SCAN)/moved.log; echo "$(1)-scan-spread-case: the check passed the moved chains"; exit 1; fi; \
	cat $$($(1)_SCAN)/moved.log; \
	if grep -q '^FAIL scan-chains' $$($(1)_SCAN)/moved.log || ! grep -q '^FAIL spread' $$($(1)_SCAN)/moved.log; then \
	  echo "$(1)-scan-spread-case: the check did not fail on the spread alone"; exit 1; fi; \
	echo "$(1)-scan-spread-case: the check failed on the spread, as it must"

$(1)-scan-sim: $(1)-scan-trace
	python3 scripts/scan_shift_sim.py --netlist $$($(1)_FLOW)/final.v --chains $$($(1)_CHAINS) --work $$($(1)_SCAN)/sim

# BSDL, walking-ones EXTEST, four-state check and memory BIST through the
# TAP on the final netlist, with the rules and files of the sources
$(1)-netlist-sims:
	$$(MAKE) -C $(3) -f $$(abspath tests/checks.mk) bsdl extest xcheck mbist-jtag \
	    CHECKS_DESIGN="$$($(1)_NETLIST)" CHECKS_OUT=$$(abspath $(2)/netlist-checks)

# Own checks on the layout with the parasitics and power of the sign-off
# run; without the program load ir-own fails, and the others still run.
$(1)-program-power:
	$$(SIGNOFF) run $(6) $(7) --only power --out $$($(1)_POWER) -j $$(THREADS)

$(1)-own-checks:
	@failed=0; \
	$$(MAKE) $(1)-program-power || failed=1; \
	$$(MAKE) own-checks OWN_DB=$$($(1)_FLOW)/final.odb OWN_GDS=$$($(1)_FLOW)/final.gds OWN_OUT=$(2)/own \
	    OWN_SPEF_DIR=$$($(1)_SIGNOFF_OUT)/parasitics SIGNOFF_OUT=$$($(1)_SIGNOFF_OUT) \
	    IR_PROGRAM=$$($(1)_POWER)/power/instances.tsv CHECK_SPARE_MAP=$$($(1)_FLOW)/spare_map.csv || failed=1; \
	exit $$$$failed

# Spare map against the plan, and the two bad cases of the spare checks
$(1)-spare-checks:
	@failed=0; \
	$$(MAKE) spare-map spare-map-case SPARE_MAP_DEF=$$($(1)_FLOW)/final.def SPARE_MAP_CSV=$$($(1)_FLOW)/spare_map.csv \
	    SPARE_MAP_OUT=$(2)/spare-map || failed=1; \
	$$(MAKE) clock-tree-spare-case SPARE_CLOCK_DB=$$($(1)_FLOW)/final.odb SPARE_MAP_CSV=$$($(1)_FLOW)/spare_map.csv \
	    SPARE_CLOCK_CASE=$(2)/clock-tree-spare-case \
	    SPARE_CLOCK_SPEF=$$($(1)_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef || failed=1; \
	exit $$$$failed
endef
