export DESIGN_NAME = ddc_lane
export PLATFORM = asap7

export VERILOG_INCLUDE_DIRS ?= rtl
export SDC_FILE ?= constraints/ddc_lane.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# cells
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock, so
# Yosys builds the adders and ABC maps them for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flat synthesis carries constants through the multipliers' adder modules.
# With every module kept the lane had 44,100 cells and 4,900 tie loads, flat
# it has 34,400. The separator keeps the names that the constraints match.
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
