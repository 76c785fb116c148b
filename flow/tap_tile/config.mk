PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

export DESIGN_NAME = tap_tile
export DESIGN_NICKNAME = tap_tile
export PLATFORM = ihp-sg13g2

# Every unit is read, and the front end keeps only what the tile instantiates.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tap_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang

# corners from the kit
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# mapping
# The area script of ABC maps for delay and gave the faster logic on this kit.
# Yosys's own generic ABC pass is skipped: it relaxes every path to the tile's
# longest one and turned the tap update's prefix adder into a ripple chain,
# which the second pass cannot undo.
export ABC_AREA = 1
export SYNTH_ARGS = -booth -noabc
