# Early sign-off of the ECO levels on their synthesized netlists

# Synthesis runs under build/ci, so that the layout's netlists keep their
# dates and no ECO is rebuilt after a CI run. The configurations still read
# the design description from each level's folder (build/revb/design.json
# for B and B0), which only the level's sources target writes, so these
# checks must run after it.
EARLY_DIR := build/ci
EARLY_RESULTS := orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)
EARLY_REVB_NETLIST := $(EARLY_DIR)/revb/flow/$(EARLY_RESULTS)/revb/1_2_yosys.v
EARLY_REVB0_NETLIST := $(EARLY_REVB_NETLIST)
EARLY_REVB1_NETLIST := $(EARLY_DIR)/revb1/flow/$(EARLY_RESULTS)/revb1/1_2_yosys.v
EARLY_REVB2_NETLIST := $(EARLY_DIR)/revb2/flow/$(EARLY_RESULTS)/revb2/1_2_yosys.v

.PHONY: early-eco early-revb-synth early-revb early-revb0 early-revb1 early-revb2

early-eco: early-revb early-revb0 early-revb1 early-revb2

# Revision B and B0, which is judged on revision B's netlist
early-revb-synth:
	$(MAKE) revb-synth REVB_DIR=$(EARLY_DIR)/revb

early-revb: early-revb-synth
	$(SIGNOFF) run $(REVB_CONFIG) --early $(EARLY_REVB_NETLIST) --out build/signoff/early-revb -j $(THREADS)

early-revb0: early-revb-synth
	$(SIGNOFF) run signoff/satipo_revb0.toml --early $(EARLY_REVB0_NETLIST) --out build/signoff/early-revb0 -j $(THREADS)

# B1 and B2
early-revb1:
	$(MAKE) revb1-synth REVB1_DIR=$(EARLY_DIR)/revb1
	$(SIGNOFF) run signoff/satipo_revb1.toml --early $(EARLY_REVB1_NETLIST) --out build/signoff/early-revb1 -j $(THREADS)

early-revb2:
	$(MAKE) revb2-synth REVB2_DIR=$(EARLY_DIR)/revb2
	$(SIGNOFF) run signoff/satipo_revb2.toml --early $(EARLY_REVB2_NETLIST) --out build/signoff/early-revb2 -j $(THREADS)
