PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = dbf_tile
export DESIGN_NICKNAME = dbf_tile
export PLATFORM = asap7

# SOURCES
# rtl/models holds simulation models of the memories, which synthesis takes from Liberty.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SYNTH_HDL_FRONTEND = slang
TAPS ?= 6
export VERILOG_TOP_PARAMS = TAPS $(TAPS)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dbf_tile_flow.sdc

# MEMORIES
TILE_MACROS = fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
export CORNER = WC
# Flops and clock buffers take the first threshold voltage named.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943
export ABC_AREA ?= 0
