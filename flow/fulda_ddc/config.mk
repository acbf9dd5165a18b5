export PLATFORM = asap7
export DESIGN_NAME = fulda_ddc
export DESIGN_NICKNAME = fulda_ddc

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LANE_VIEWS ?= $(PROJECT_DIR)/build/ddc_lane/views
TOP_SDC ?= $(PROJECT_DIR)/constraints/fulda_ddc.func.sdc

# sources
# The lane is a hardened block here: its RTL is left out and its Liberty
# view stands in as a black box, so yosys never elaborates the lane.
export VERILOG_FILES = $(filter-out %/ddc_lane.v,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(TOP_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                         $(LANE_VIEWS)/ddc_lane_slow.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flat synthesis carries constants across the adder modules. With every
# module kept the top had 57,600 cells and 8,300 tie loads, flat it has
# 44,000. The per-lane copies of the control and exchange registers are kept
# in the RTL, and the separator keeps the names that the constraints match.
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
export SYNTH_REPEATABLE_BUILD = 1
