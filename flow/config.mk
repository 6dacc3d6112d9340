# ORFS synthesis of mer_top

MER_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
MER_VIEWS := $(MER_ROOT)/build/flow/views
PDK_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = mer_top
export DESIGN_NICKNAME = mer
export PLATFORM = sky130hd

# Sources
# MER_RTL_FILES lets a run point at another netlist source than rtl/.
MER_RTL_FILES ?= $(sort $(wildcard $(MER_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(MER_RTL_FILES)
export SDC_FILE = $(MER_ROOT)/flow/sdc/mer.sdc

# SRAM views
# Both are run-time copies, made by flow/flow.mk, without the 40 ps pin
# transition limit and with an antenna gate area on every input pin.
MER_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export ADDITIONAL_LEFS = $(foreach ram,$(MER_SRAMS),$(MER_VIEWS)/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(MER_SRAMS),$(MER_VIEWS)/$(ram).lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PDK_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
# ABC maps against the typical library, so it is given the core period
# divided by 1.95, the ratio seen between the slow and typical corners.
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 6250
export TNS_END_PERCENT = 100

# Machine
export NUM_CORES = 8
