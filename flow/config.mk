# OpenROAD-flow-scripts settings for Duffel-MPR synthesis

# design
export DESIGN_NAME = duffel_mpr
export DESIGN_NICKNAME = duffel_mpr
export PLATFORM = sky130hd
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/duffel_mpr.sdc

# frontend
# The RTL is SystemVerilog, so it is read by the slang frontend built into Yosys.
export SYNTH_HDL_FRONTEND = slang

# hierarchy
# Modules keep their names, so the floorplan finds lanes, engine and macros by path,
# and equal registers in different lanes are not merged.
export SYNTH_HIERARCHICAL = 1

# memories
# The tap unit's sine and coefficient tables are constant ROMs of up to 5,632 bits (512 x 11),
# and the lanes' tap files are small register files. All of them are meant as logic and flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# mapping
# ABC_AREA selects ORFS's delay-oriented ABC script. With the stock adder map removed and
# Yosys's own ABC pass skipped (-noabc), adders map through ABC too. The stock mapping builds
# the lanes' products as ripple chains of fa_1 cells (1.06 ns each at ss_100C_1v60): before
# placement its worst clk_smp stage took 18.75 ns, 7.2 ns over the period at the slow corner.
# This mapping takes 108,852 cells against 52,200 and 17% more cell area, and its worst stage
# before placement misses by 1.5 ns on a high-fanout enable that repair buffers.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ABC's delay target is clk_smp's period in picoseconds, the main clock.
export ABC_CLOCK_PERIOD_IN_PS = 12218.875

# macros
# The SRAMs have only a typical view. The flow reads run-time copies from build/views
# (made by flow/views.sh): each LEF with antenna gate area on its inputs, and the typical
# Liberty without its 0.04 ns pin slew limit, standing in for the slow and fast corners.
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS_DIR = $(PROJECT_DIR)/build/views
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)

# corners
# Setup is judged at ss_100C_1v60 and hold at all three corners, so the flow loads slow and fast.
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m)_slow.lib)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m)_fast.lib)

# threads
export NUM_CORES = 8
