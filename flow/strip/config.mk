# Strip synthesis through OpenROAD-flow-scripts, with the PE as a hardened block; flow/strip/strip.mk passes
# the STRIP_* variables

export DESIGN_NAME     = strip
export DESIGN_NICKNAME = strip
export PLATFORM        = asap7

export VERILOG_FILES   = $(STRIP_VERILOG_FILES)
export SDC_FILE        = $(STRIP_SDC)

# PE abstract and SS timing view. The PE's RTL is read and then black-boxed,
# so its SRAM macros need their views for the hierarchy check.
export ADDITIONAL_LEFS = $(STRIP_PE_LEF)
export ADDITIONAL_LIBS = $(STRIP_PE_LIB) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib
export SYNTH_BLACKBOXES = pe

export CORNER          = WC
export ASAP7_USE_VT    = $(STRIP_VT)

# The region modules (u_west, u_gapN, u_northN, u_east) stay whole, so that
# the floorplan can fence their cells by instance name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ABC_AREA = 0

export SKIP_REPORT_METRICS = 1
