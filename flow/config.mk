# ORFS synthesis of srp on sky130hd

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export BUILD_DIR ?= $(PROJECT_DIR)/build/flow
export KIT_COPIES ?= $(BUILD_DIR)/kit

export DESIGN_NAME = srp
export DESIGN_NICKNAME = srp
export PLATFORM = sky130hd

export RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/srp_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
export SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT_COPIES)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(KIT_COPIES)/$(macro).lib)

# synthesis for speed at ss_100C_1v60
# Keep module boundaries, so that the lanes' equal pipeline registers are not merged into
# one flop that drives the whole die, and so that placement can find each unit by name.
export SYNTH_HIERARCHICAL = 1

# Yosys's own coarse mapping leaves adders as ripple chains; ABC maps all logic instead.
export SYNTH_ARGS = -noabc

# The stock full-adder map makes slow carry chains at the slow corner. With the map empty,
# ABC builds the adders from gates.
export ADDER_MAP_FILE =

# abc_area.script maps for delay first (map -B 0.9) and then recovers area, which gave
# the faster netlist on sky130.
export ABC_AREA = 1

# ABC times with the typical Liberty, which runs about 1.95 times faster than ss_100C_1v60,
# so the 13.333 ns core period becomes a 6.8 ns mapping target.
export ABC_CLOCK_PERIOD_IN_PS = 6800

# Enable flops have only the slow sedfxtp as scan twin, so enables stay in front of plain
# flops. The complementary-output flops are kept out for the same reason.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
    sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__dfxbp_2 \
    sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__dfrbp_2 \
    sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__dfsbp_2 \
    sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__dfbbp_1

# timing corners for the OpenROAD stages
export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

export NUM_CORES ?= 6
