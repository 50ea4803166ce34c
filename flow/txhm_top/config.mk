# Top synthesis

export DESIGN_NAME = txhm_top
export DESIGN_NICKNAME = txhm_top
export PLATFORM = asap7

# Sources, with the partition and the SRAMs as black boxes from their views
export VERILOG_FILES = $(TXHM_PKG) \
                       $(TXHM_ROOT)/rtl/common/txhm_icg.sv \
                       $(TXHM_ROOT)/rtl/common/txhm_clk_mux.sv \
                       $(TXHM_ROOT)/rtl/common/txhm_sync.sv \
                       $(TXHM_ROOT)/rtl/common/txhm_rst_sync.sv \
                       $(TXHM_TOP_RTL)
export SDC_FILE = $(TXHM_TOP_SDC)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(TXHM_CHAN_VIEWS)/txhm_chan.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(TXHM_CHAN_VIEWS)/txhm_chan_ss.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# Keep module names for placement, scan and debug
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map adders and multipliers through ABC for delay
export ADDER_MAP_FILE = $(TXHM_ADDER_MAP)
export SYNTH_ARGS = $(TXHM_SYNTH_ARGS)
