# Revision B: sign-off with the own checks, hand-off views and landing checks

REVB_CONFIG := signoff/satipo_revb.toml
REVB_SIGNOFF_OUT := build/signoff/satipo_revb
REVB_IDCODE := 0x25A70001
REVB_BSDL = $(REVB_SRC)/bsdl/satipo_chip.bsd
REVB_FINAL_NETLIST = $(abspath $(REVB_FLOW)/final.v) $(abspath tests/scan/physical_cells.v)

.PHONY: signoff-revb revb-idcode revb-scan-trace revb-scan-chains revb-scan-spread-case revb-scan-sim revb-netlist-sims \
        revb-program-power revb-own-checks views-revb ci-revb

# The ECO, the sign-off run, then the own checks on the result
signoff-revb:
	@failed=""; \
	$(MAKE) revb-sources || { echo "make signoff-revb: revb-sources failed"; exit 1; }; \
	$(MAKE) eco-revb || { echo "make signoff-revb: eco-revb failed"; exit 1; }; \
	$(SIGNOFF) run $(REVB_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) || failed="$$failed signoff"; \
	$(MAKE) revb-scan-chains || failed="$$failed scan-chains"; \
	$(MAKE) revb-scan-spread-case || failed="$$failed scan-spread-case"; \
	$(MAKE) revb-scan-sim || failed="$$failed scan-sim"; \
	$(MAKE) revb-idcode || failed="$$failed idcode"; \
	$(MAKE) -k revb-netlist-sims || failed="$$failed netlist-sims"; \
	$(MAKE) -k revb-own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-revb: failed:$$failed"; exit 1; fi; \
	echo "make signoff-revb: every check passed"

# The BSDL of the copy must carry the revision's IDCODE, since the netlist
# checks below only compare it with the netlist.
revb-idcode:
	@python3 -B -c 'import sys; sys.path.insert(0, "scripts"); from bsdl_reader import Bsdl; \
	    code = Bsdl(sys.argv[1]).idcode or 0; \
	    print(f"revb-idcode: {sys.argv[1]} gives IDCODE 0x{code:08X}, revision B needs {sys.argv[2]}"); \
	    sys.exit(code != int(sys.argv[2], 16))' $(REVB_BSDL) $(REVB_IDCODE)

# Scan chains
# Stitching's table is that of 1.0.1, so the chains are traced in the ECO
# database, which is what the tester and the shift simulation get. These
# targets never build the database: a missing one stops them with its name.
REVB_SCAN = $(REVB_DIR)/scan
REVB_CHAINS = $(REVB_SCAN)/chains.txt

revb-scan-trace:
	@test -s $(REVB_FLOW)/final.odb || { echo "revb-scan-trace: missing $(REVB_FLOW)/final.odb (make eco-revb writes it)"; exit 1; }
	@mkdir -p $(REVB_SCAN)
	rm -f $(REVB_CHAINS)
	VIEWS_DB=$(REVB_FLOW)/final.odb VIEWS_SCAN=$(REVB_CHAINS) VIEWS_COMMIT=$(VIEWS_COMMIT) \
	    $(VIEWS_OPENROAD) flow/views/scan.tcl > $(REVB_SCAN)/trace.log 2>&1 || { tail -20 $(REVB_SCAN)/trace.log; exit 1; }
	@grep '^scan:' $(REVB_SCAN)/trace.log

revb-scan-chains: revb-scan-trace
	python3 scripts/check_scan_chains.py $(REVB_CHAINS) --base $(dir $(REVB_START))scan_chains.txt 2>&1 | tee $(REVB_SCAN)/chains.log; \
	    test $${PIPESTATUS[0]} -eq 0

# Bad case: flops moved from the shortest chain to the longest, past 2%.
# The target passes only when the check fails on the spread alone.
revb-scan-spread-case: revb-scan-trace
	python3 tests/cases/scan_spread/move_flops.py $(REVB_CHAINS) --output $(REVB_SCAN)/moved.txt
	@if python3 scripts/check_scan_chains.py $(REVB_SCAN)/moved.txt > $(REVB_SCAN)/moved.log 2>&1; then \
	  cat $(REVB_SCAN)/moved.log; echo "revb-scan-spread-case: the check passed the moved chains"; exit 1; fi; \
	cat $(REVB_SCAN)/moved.log; \
	if grep -q '^FAIL scan-chains' $(REVB_SCAN)/moved.log || ! grep -q '^FAIL spread' $(REVB_SCAN)/moved.log; then \
	  echo "revb-scan-spread-case: the check did not fail on the spread alone"; exit 1; fi; \
	echo "revb-scan-spread-case: the check failed on the spread, as it must"

revb-scan-sim: revb-scan-trace
	python3 scripts/scan_shift_sim.py --netlist $(REVB_FLOW)/final.v --chains $(REVB_CHAINS) --work $(REVB_SCAN)/sim

# BSDL, walking-ones EXTEST, four-state check and memory BIST through the
# TAP on the final netlist, with the rules and files of the patched copy
revb-netlist-sims:
	$(MAKE) -C $(REVB_SRC) -f $(abspath tests/checks.mk) bsdl extest xcheck mbist-jtag \
	    CHECKS_DESIGN="$(REVB_FINAL_NETLIST)" CHECKS_OUT=$(abspath $(REVB_DIR)/netlist-checks)

# Own checks on the ECO layout with the parasitics and power of the sign-off
# run. The program load comes from the patched bench's program window.
REVB_OWN = $(REVB_DIR)/own
REVB_PROGRAM_POWER = $(REVB_DIR)/power-program

revb-program-power:
	$(SIGNOFF) run signoff/program_power_revb.toml --only power --out $(REVB_PROGRAM_POWER) -j $(THREADS)

# Without the program load ir-own fails, and the other checks still run.
revb-own-checks:
	@failed=0; \
	$(MAKE) revb-program-power || failed=1; \
	$(MAKE) own-checks OWN_DB=$(REVB_FLOW)/final.odb OWN_GDS=$(REVB_FLOW)/final.gds OWN_OUT=$(REVB_OWN) \
	    OWN_SPEF_DIR=$(REVB_SIGNOFF_OUT)/parasitics SIGNOFF_OUT=$(REVB_SIGNOFF_OUT) \
	    IR_PROGRAM=$(REVB_PROGRAM_POWER)/power/instances.tsv || failed=1; \
	exit $$failed

# Hand-off views of revision B, as make views writes them for 1.0.1, with
# the BSDL of the patched copy
views-revb:
	@test -s $(REVB_BSDL) || { echo "make views-revb: missing $(REVB_BSDL) (make revb-sources writes it)"; exit 1; }
	cd $(REVB_SRC) && python3 scripts/gen_bsdl.py --compare
	$(MAKE) revb-idcode
	$(MAKE) views FLOW_DIR=$(REVB_FLOW) VIEWS_DIR=build/views-revb VIEWS_WORK=$(REVB_DIR)/views-work \
	    VIEWS_PARASITICS=$(REVB_SIGNOFF_OUT)/parasitics VIEWS_BSDL=$(REVB_BSDL)

# Landing checks of the patched copy: model and cases, bench, mutants and
# coverage, then the round stage's saturate output, the BSDL and the early
# checks of revision B and B0 on its synthesized netlist, each of them run
# even when another fails
ci-revb:
	$(MAKE) revb-sources
	$(MAKE) -C $(REVB_SRC) -f model/model.mk model-check MODEL_BUILD=$(abspath $(REVB_DIR)/model)
	$(SIGNOFF) run $(REVB_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/revb-ci -j $(THREADS)
	$(MAKE) -k revb-round-check revb-round-check-case revb-bsdl early-revb early-revb0

# The kit's full deck, extra rules included, on revision B's stream
.PHONY: drc-revb
drc-revb:
	$(SIGNOFF) run signoff/satipo_revb_drc.toml --only drc --out build/signoff/satipo_revb_drc -j $(THREADS)
