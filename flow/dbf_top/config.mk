PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_ABSTRACT_DIR = $(PROJECT_ROOT)/build/dbf_tile/abstract

export DESIGN_NAME = dbf_top
export DESIGN_NICKNAME = dbf_top
export PLATFORM = asap7

# SOURCES
# The tile is a hardened macro here, taken from its abstract, and rtl/models holds only
# simulation models.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = dbf_tile
export SDC_FILE = $(PROJECT_ROOT)/constraints/dbf_top_flow.sdc

# MACROS
export ADDITIONAL_LEFS = $(TILE_ABSTRACT_DIR)/dbf_tile.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(TILE_ABSTRACT_DIR)/dbf_tile_ss.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# SYNTHESIS
# The same settings as the tile's synthesis.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943
export ABC_AREA ?= 0
# The tone table is a 256 x 24 ROM that synthesis maps to logic, over the stock 4096-bit guard.
export SYNTH_MEMORY_MAX_BITS = 8192
