export BANK_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BANK_ROOT     := $(abspath $(BANK_FLOW_DIR)/../..)
BANK_BUILD    ?= $(BANK_ROOT)/build/olu_bank

# DESIGN
export DESIGN_NAME     = olu_bank
export DESIGN_NICKNAME = olu_bank
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(BANK_BUILD)/synth/olu_bank.v
BANK_SDC ?= $(BANK_ROOT)/constraints/olu_bank/flow.sdc
export SDC_FILE = $(BANK_SDC)

# LIBRARIES
# RVT gives the flops and clock cells and SLVT is open to logic. LVT is never loaded.
export ASAP7_USE_VT = RVT SLVT
BANK_MACROS = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The SRAMs have a typical view only, which both corners load.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The long side of the core runs across the spine, so the core is taller than wide.
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN       = 1.08
export FOOTPRINT_TCL     = $(BANK_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan_swap.tcl
export BANK_PIN_LAYER    = M5

export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 3 2
export MACRO_ROWS_HALO_X   = 3
export MACRO_ROWS_HALO_Y   = 2

export TAPCELL_TCL   = $(BANK_FLOW_DIR)/tapcell.tcl
export BANK_TAP_DISTANCE = 25

export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
export BANK_SCAN_MAX_FLOPS = 250
export BANK_SCAN_CHAIN_FILE = $(BANK_BUILD)/olu_bank_scan_chains.tsv
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW_DIR)/scan_enable_tree.tcl

# PLACEMENT
export PLACE_DENSITY     = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT   = 100
export SKIP_REPORT_METRICS = 1
