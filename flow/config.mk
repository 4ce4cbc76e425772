# Satipo-DSP synthesis settings for ORFS, run from the project root

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = satipo_chip
export DESIGN_NICKNAME = satipo
export WORK_HOME = build/flow/orfs

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8680

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_WIDE = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_NARROW = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DUAL = RM_IHPSG13_2P_256x32_c2_bm_bist

# The SRAMs' LEFs are read from copies that carry each input's own wire in
# its antenna gate area (flow/macro_lef.py).
MACRO_LEF_SOURCES = $(IO_DIR)/lef/$(SRAM_WIDE).lef \
                    $(SRAM_DIR)/lef/$(SRAM_NARROW).lef \
                    $(SRAM_DIR)/lef/$(SRAM_DUAL).lef
MACRO_LEF_DIR = $(CURDIR)/build/lef
MACRO_LEFS = $(addprefix $(MACRO_LEF_DIR)/,$(notdir $(MACRO_LEF_SOURCES)))
export ADDITIONAL_LEFS = $(MACRO_LEFS) \
                         $(IO_DIR)/lef/sg13g2_io.lef \
                         $(IO_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS = $(IO_DIR)/gds/$(SRAM_WIDE).gds \
                        $(SRAM_DIR)/gds/$(SRAM_NARROW).gds \
                        $(SRAM_DIR)/gds/$(SRAM_DUAL).gds \
                        $(IO_DIR)/gds/sg13g2_io.gds \
                        $(IO_DIR)/gds/bondpad_70x70.gds

# corners, macro views in each
# The 512x64 Liberty comes from the kit too. The platform's copy states its
# DOUT limit as 6.4e-14 in a pF library, which stops repair at every DOUT pin.
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_WIDE)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_NARROW)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_DUAL)_slow_1p08V_125C.lib \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_WIDE)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_NARROW)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_DUAL)_fast_1p32V_m55C.lib \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_WIDE)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(SRAM_NARROW)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(SRAM_DUAL)_typ_1p20V_25C.lib \
                             $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# synthesis
# Pads are kept out of mapping, or ABC uses input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1
export DONT_BUFFER_PORTS = 1

# settings read by the own stages
# Signals route on Metal2 to Metal5, and Metal1 holds only the rails and cell pins.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export HOLD_SLACK_MARGIN = 0.05
export PLACE_DENSITY = 0.55
# Cell area from synthesis to the final layout, for the core outline: the
# trial build of this RTL went from 446,564 um2 to 559,398 um2 (repair,
# clock tree, antenna diodes and the ECO's hold cells).
export PLACE_GROWTH ?= 0.25
export GPL_TIMING_DRIVEN = 1
