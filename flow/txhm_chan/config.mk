# Channel partition synthesis

export DESIGN_NAME = txhm_chan
export DESIGN_NICKNAME = txhm_chan
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(TXHM_PKG) \
                       $(TXHM_ROOT)/rtl/common/txhm_icg.sv \
                       $(TXHM_CHAN_RTL)
export SDC_FILE = $(TXHM_CHAN_SDC)
export SYNTH_HDL_FRONTEND = slang

# Synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# Keep module names for placement and debug
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Keep the register names of the RTL
export SYNTH_CANONICALIZE_TCL = $(TXHM_ROOT)/flow/txhm_chan/canonicalize.tcl

# Map adders and multipliers through ABC for delay
export ADDER_MAP_FILE = $(TXHM_ADDER_MAP)
export SYNTH_ARGS = $(TXHM_SYNTH_ARGS)
