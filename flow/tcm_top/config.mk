# tcm_top settings for the ORFS synthesis step and the project's own stages

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))../..)
export DESIGN_NAME      = tcm_top
export DESIGN_NICKNAME  = tcm_top
export PLATFORM         = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT_DIR)/rtl/port/*.sv)) \
                            $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE           = $(PROJECT_DIR)/constraints/tcm_top.func.sdc

# The partition is a hardened block. Synthesis keeps it a black box from its
# RTL ports, so the netlist does not wait for the partition's layout. Its RTL
# must still elaborate, so synthesis reads the partition's macros as well.
export SYNTH_BLACKBOXES = tcm_port
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/tcm_top/synth_canonicalize.tcl
export TOP_MACROS       = fakeram7_256x256
export PORT_MACROS      = fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS  = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(TOP_MACROS) $(PORT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Hand-off views of the routed partition
export PORT_VIEWS       = $(PROJECT_DIR)/build/port/handoff
export PORT_LEF         = $(PORT_VIEWS)/tcm_port.lef
export TOP_MACRO_LIBS   = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis, as for the partition
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 941
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Timing corners of the project's own stages, with the partition's view of each
export CORNERS       = WC BC
export WC_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(PORT_VIEWS)/tcm_port_WC.lib
export BC_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(PORT_VIEWS)/tcm_port_BC.lib

# Routing: signals up to M7 over the partitions, M8 and M9 for the grid
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
