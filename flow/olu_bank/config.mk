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
# RVT gives the flops and clock gates, and SLVT is open to logic and clock buffers.
# LVT is never loaded.
export ASAP7_USE_VT = RVT SLVT
BANK_MACROS = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The SRAMs have a typical view only, which both corners load.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The long side of the core runs across the spine, so the core is taller than wide.
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN       = 1.08
export FOOTPRINT_TCL     = $(BANK_FLOW_DIR)/outline.tcl
# The core of releases 1.0 to 1.5, 1,220 sites by 366 rows (65.880 x 98.820 um), which the
# cells and macros fill to 54.5% with seven lookup queue slots.
export BANK_CORE_SITES   = 1220
export BANK_CORE_ROWS    = 366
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

# SPARE CELLS
# The islands are placed once the chains are stitched and fixed before global
# placement, so the logic flows around them.
export PRE_GLOBAL_PLACE_TCL = $(BANK_FLOW_DIR)/spares.tcl
export BANK_SPARE_ISLANDS = 11

# PLACEMENT
# Port buffers stay BUFx2, because the smallest buffer is now a delay cell.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export PLACE_DENSITY     = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT   = 100
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# SLVT buffers without inverters, so that every leaf keeps the clock's
# polarity. RVT buffers gave 250 ps of insertion at the slow corner and SLVT
# 185, of which the clock gates take about 60. The skew bound leaves room for
# routing inside the top's 100 ps.
export BANK_CLOCK_LAYER = M5
export BANK_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export BANK_SRAM_CLOCK_OFFSET = 4
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -no_inverters -max_skew 25 -apply_ndr root_only
export PRE_CTS_TCL  = $(BANK_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(BANK_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The SRAMs' hold of 50 ps is met by repair. The margin covers the few
# picoseconds by which hold inside a placed copy reads worse than alone.
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/report_stage.tcl

# DETAILED ROUTE
# Cells on paths under the partition's setup goal go to SLVT once the wires
# are extracted.
export POST_DETAIL_ROUTE_TCL = $(BANK_FLOW_DIR)/route_eco.tcl
export BANK_SETUP_GOAL_PS = 45

# FINISH
# The SRAMs have no layout of their own in the kit.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(BANK_FLOW_DIR)/report_stage.tcl
