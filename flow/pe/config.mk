# PE synthesis through OpenROAD-flow-scripts; the top-level Makefile passes PE_RTL, PE_SDC and PE_VT
export DESIGN_NAME     = pe
export DESIGN_NICKNAME = pe
export PLATFORM        = asap7

export VERILOG_FILES = $(PE_RTL)
export SDC_FILE      = $(PE_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1250

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# slow corner, three threshold voltages (the first gives the flops)
export CORNER       = WC
export ASAP7_USE_VT = $(PE_VT)

# the stock half and full adders are slower than ABC's own mapping at 1.25 ns
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Keep the larger modules. Small leaves are flattened into their parents, because a kept leaf
# with constant inputs (the multiplier's carry-save cells) keeps its dead logic and a tie net
# of some 500 loads.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

export SKIP_REPORT_METRICS = 1
