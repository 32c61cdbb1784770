# tcm_port settings for the ORFS synthesis step and the project's own stages

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))../..)
export DESIGN_NAME      = tcm_port
export DESIGN_NICKNAME  = tcm_port
export PLATFORM         = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT_DIR)/rtl/port/*.sv))
export SDC_FILE           = $(PROJECT_DIR)/constraints/tcm_port.func.sdc

# Macros, as black boxes from the platform's views
export PORT_MACROS      = fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS  = $(foreach macro,$(PORT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(PORT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
# LVT comes first, so flops, ties and clock buffers are LVT. ABC takes SLVT
# wherever it is quicker, and the place stage moves the cells with slack to
# spare back to LVT.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 941
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Timing corners of the project's own stages
export CORNERS       = WC BC
export WC_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing: the partition keeps M7 and above for the top
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
