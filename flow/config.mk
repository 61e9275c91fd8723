# ppmd synthesis settings

export PLATFORM    = asap7
export DESIGN_NAME = ppmd

# sources from the Makefile
export VERILOG_FILES        = $(RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(RTL_INCLUDE_DIRS)
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(PROJECT_DIR)/constraints/ppmd_func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# map at the slow corner for the core clock
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Keep the stock full-adder map out and let ABC map the arithmetic for delay,
# because the FAx1/HAxp5 chains miss 1 GHz at the slow corner by a wide margin.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Map with the platform's area script, which maps for delay. The speed script's result moves with
# any change of the RTL: after the deskew fix of 952f9a7 its netlist had +9.9 ps at SS with no wire
# (+18.9 ps into u_nco.take), against +61.9 ps before, and rt-09 ended routing at -82.5 ps. The area
# script gives +172.0 ps (+188.8 ps into u_nco.take) for 1.9% more area with the macros.
export ABC_AREA = 1

# LVT first, so flops and clock buffers are LVT and SLVT stays a minority
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_REPEATABLE_BUILD = 1
