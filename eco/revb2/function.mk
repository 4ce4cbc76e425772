# Stepping B2: the SRAM port checker on the patched copy, and its bad case

.PHONY: revb2-sram-check revb2-sram-check-case

REVB2_SRAM_OUT := $(REVB2_DIR)/checks/sram
REVB2_SRAM_CASE_OUT := $(REVB2_DIR)/checks/sram-case
REVB2_TB_PATCH := eco/revb2/tb.patch

# One stuck-at cell in u_tap1, whose flag is bit 8 of the fail flags. The
# copy of the kit's core model arms it only in a run given +sram_fault, so
# that one build serves the clean runs and the faulty one.
REVB2_FAULT := --instance u_tap1 --address 400 --bit 5 --value 1
REVB2_FAULT_FLAGS := 100
REVB2_FAULT_CORE := RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The bench of a source copy, built as make sram-check builds it, with the
# checker bound to every SRAM port: $(1) the copy, $(2) the output folder.
# The faulty model is Verilog-2005 and names a variable "before", which
# SystemVerilog reserves, so it is read with the 2005 keywords. The C++ is
# compiled at -O0, because the bench's processes become one function of about
# 10 MB that the default -Os had not compiled after 24 minutes; at -O0 the build
# takes about two minutes and the three runs about two more.
define revb2_sram_build
	rm -rf $(2)
	mkdir -p $(2)/fault
	python3 scripts/faulty_sram.py $(REVB2_FAULT) --output $(2)/fault > $(2)/fault.log
	{ echo '`begin_keywords "1364-2005"'; \
	  sed 's/fault_here = names_instance(fault_path);/fault_here = names_instance(fault_path) \&\& $$test$$plusargs("sram_fault");/' \
	      $(2)/fault/$(REVB2_FAULT_CORE); \
	  echo '`end_keywords'; } > $(2)/$(REVB2_FAULT_CORE)
	grep -q 'plusargs("sram_fault")' $(2)/$(REVB2_FAULT_CORE) || { echo "$@: the fault could not be put behind +sram_fault"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS) --Mdir $(2)/obj -MAKEFLAGS "OPT_FAST=-O0" \
		--top-module satipo_tb -o bench -I$(1)/tb $(filter-out %/$(REVB2_FAULT_CORE),$(SRAM_CHECK_MODELS)) \
		$(2)/$(REVB2_FAULT_CORE) $(1)/tb/satipo_tb_cells.v \
		$$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + path for path in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1)) \
		$(1)/tb/satipo_tb.v $(1)/tb/satipo_tb_macro_check.vh > $(2)/build.log 2>&1 \
		|| { tail -20 $(2)/build.log; exit 1; }
endef

# The mbist and resets runs with the checker, then the MBIST restarts with
# the stuck-at cell armed. Each must end on BENCH PASS, and the fault must
# be armed in the faulty run alone.
revb2-sram-check:
	@test -s $(REVB2_SRC)/tb/satipo_tb.v || { echo "$@: missing $(REVB2_SRC) (make revb2-sources writes it)"; exit 1; }
	$(call revb2_sram_build,$(REVB2_SRC),$(REVB2_SRAM_OUT))
	failed=""; \
	for run in mbist resets "mbist_restarts +sram_fault +mbist_fail=$(REVB2_FAULT_FLAGS)"; do \
	  log=$(REVB2_SRAM_OUT)/$${run%% *}.log; \
	  $(REVB2_SRAM_OUT)/obj/bench +test=$$run +sram_check +period_ns=8.68 > $$log 2>&1; \
	  echo "== $$run"; \
	  grep -E "MISMATCH|BENCH|satipo_tb: (MBIST|BIST)|^faulty_sram" $$log; \
	  test "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" || failed="$$failed $${run%% *}"; \
	done; \
	test "$$(cat $(REVB2_SRAM_OUT)/*.log | grep -c '^faulty_sram:')" = 1 || failed="$$failed fault-armed"; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every run passed"

# B1's RTL with B2's bench and checker. The resets run must fail on the pin
# timing check, and the MBIST restarts with the stuck-at cell on done read
# before a whole run.
REVB2_CASE_SRC := $(REVB2_SRAM_CASE_OUT)/src

revb2-sram-check-case:
	rm -rf $(REVB2_CASE_SRC)
	mkdir -p $(REVB2_CASE_SRC)
	cp -r $(REVB_COPIED) $(REVB2_CASE_SRC)/
	for patch in $(REVB_PATCHES) $(REVB1_PATCHES) $(REVB2_TB_PATCH); do \
	    patch -d $(REVB2_CASE_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	$(call revb2_sram_build,$(REVB2_CASE_SRC),$(REVB2_SRAM_CASE_OUT)/build)
	log=$(REVB2_SRAM_CASE_OUT)/resets.log; \
	$(REVB2_SRAM_CASE_OUT)/build/obj/bench +test=resets +sram_check +period_ns=8.68 > $$log 2>&1; \
	grep -E "MISMATCH|BENCH" $$log | head -8; \
	if grep -q '^BENCH PASS' $$log; then echo "$@: the resets run passed on B1's RTL"; exit 1; fi; \
	grep -q 'changed at [0-9.]* ns with the memory enable high' $$log || { echo "$@: the resets run failed for another reason"; exit 1; }
	log=$(REVB2_SRAM_CASE_OUT)/mbist_restarts.log; \
	$(REVB2_SRAM_CASE_OUT)/build/obj/bench +test=mbist_restarts +sram_fault +mbist_fail=$(REVB2_FAULT_FLAGS) \
	    +sram_check +period_ns=8.68 > $$log 2>&1; \
	grep -E "MISMATCH|BENCH" $$log | head -8; \
	if grep -q '^BENCH PASS' $$log; then echo "$@: the MBIST restarts passed on B1's RTL"; exit 1; fi; \
	grep -q 'MBIST done read [0-9]* core cycles after start changed from 0 to 1, before a whole March C- run' $$log \
	    || { echo "$@: the MBIST restarts failed for another reason"; exit 1; }
	@echo "$@: B1's RTL failed the pin timing check and the MBIST restarts, as it must"

# The port A clock mux alone, on the copy's RTL, under random clock phases,
# stops and resets. The released mux, whose request takes the core's reset,
# must lose a tdm_bclk edge, and a copy with a hazard on purpose must glitch.
.PHONY: revb2-clock-mux
REVB2_CLOCK_MUX_OUT := $(REVB2_DIR)/checks/clock-mux

revb2-clock-mux:
	@test -s $(REVB2_SRC)/rtl/satipo_clock_mux.v || { echo "$@: missing $(REVB2_SRC) (make revb2-sources writes it)"; exit 1; }
	scripts/run_clock_mux.sh $(REVB2_SRC)/rtl $(REVB2_SRC)/tb/satipo_tb_cells.v rtl/satipo_clock_mux.v $(REVB2_CLOCK_MUX_OUT) 1 2 3
