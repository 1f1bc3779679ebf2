TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# DESIGN
export DESIGN_NAME     = goby_olu
export DESIGN_NICKNAME = goby_olu
export PLATFORM        = asap7
export CORNER          = WC
export ASAP7_USE_VT    = RVT SLVT
export SDC_FILE        = $(TOP_SDC)
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB)

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/die.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/grid_check.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4 M6
export IO_PLACER_V       = M5 M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/pins.tcl
export PLACE_DENSITY         = 0.60
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_report.tcl
