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

# SCAN
# Flops are swapped for scan flops after the floorplan by the partition flow's
# script, and stitched by place after the first global placement. scan_en keeps
# the repair's buffer tree, which reaches the partitions over 300 ps sooner than a
# tree of clusters built after placement.
export POST_FLOORPLAN_TCL            = $(TOP_FLOW_DIR)/../olu_bank/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_SCAN_MAX_FLOPS    = 250
export TOP_SCAN_LOCKUP_CELL  = DLLx1_ASAP7_75t_R
export TOP_SCAN_BUFFER_CELL  = BUFx2_ASAP7_75t_R
export TOP_SCAN_CHAIN_FILE   = $(TOP_BUILD_DIR)/goby_olu_scan_chains.tsv
# Scan pin regions of pins.tcl in west-to-east order: 2 (north channel 0),
# 0 (south channel 1), 1 (south channel 2), 3 (north channel 2)
export TOP_SCAN_REGION_ORDER = 2 0 1 3

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4 M6
export IO_PLACER_V       = M5 M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/io_pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/place_settings.tcl
export TOP_SPARES_TCL        = $(TOP_FLOW_DIR)/spares.tcl
export TOP_SPARE_ISLANDS     = 60
export PLACE_DENSITY         = 0.60
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_report.tcl

# CORNERS
# The partition has a view for each corner. Until its flow publishes them, the
# budget view stands in at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)

# CLOCK TREE
# The trunk and its taps are built by script and the tree builder makes only the
# leaf trees below the taps, the clock gates and the AXI clock mux. SLVT clock
# cells keep the insertion delay down at the slow corner.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CLOCK_PORT_CELL    = BUFx12f_ASAP7_75t_SL
export TOP_CLOCK_MUX_CELL     = AO22x2_ASAP7_75t_SL
export TOP_CLOCK_BALANCE_CELL = AO22x2_ASAP7_75t_SL
export TOP_TIE_HIGH           = TIEHIx1_ASAP7_75t_R H
export TOP_TIE_LOW            = TIELOx1_ASAP7_75t_R L
export TOP_TRUNK_PITCH        = 100
export TOP_TRUNK_CELL         = BUFx16f_ASAP7_75t_SL
export TOP_TAP_CELL           = BUFx12f_ASAP7_75t_SL
export TOP_AXI_DIVIDER_CELL   = SDFHx4_ASAP7_75t_R
export TOP_AXI_INVERTER_CELL  = INVx4_ASAP7_75t_SL
export TOP_LEAF_CLOCK_LAYER   = M5
export TOP_LEAF_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -no_inverters -max_skew 20 -apply_ndr none

# PADDING
# The partition's own tree, as its flow reports it at the slow and the fast
# corner, counts at each partition pin. The forwarded clock lags the AXI
# registers because in the scan modes its port is timed as data with the early
# derate on the whole path.
export TOP_PAD_CELL                   = BUFx2_ASAP7_75t_SL
export TOP_PAD_STAGE_PS               = 20
export TOP_PAD_PASSES                 = 3
export TOP_BANK_CLOCK_LATENCY_PS      = 170
export TOP_BANK_CLOCK_LATENCY_FAST_PS = 105
export TOP_FORWARDED_CLOCK_LAG_PS     = 70

# HOLD MARGINS
# Each margin is the hold goal of sign-off (5 ps) and the gap by which the
# flow's timing was seen to read hold later than sign-off at FF. Against global
# routes that gap passed 10 ps at 32 to 42 of about 10,900 ends near the margin
# in each mode, which the ECO takes. Against extracted wires, in the ECO, it was
# at most 9 ps on paths from registers and 19 ps on paths from input ports.
export HOLD_SLACK_MARGIN           = 15

# SETUP MARGIN
# The repairs aim at the top's setup goal of +50 ps, so that the partition's
# +49 ps stays the block's limiting figure. The flow read setup 10 to 20 ps worse
# than sign-off on the layouts of this release, so the goal is held with room.
export SETUP_SLACK_MARGIN          = 50
export TOP_ECO_HOLD_MARGIN_PS      = 14
export TOP_ECO_PORT_HOLD_MARGIN_PS = 24

# GLOBAL ROUTE
# The repair after global routing times the shift and capture modes too.
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/route_modes.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_report.tcl

# FINAL
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(BANK_GDS)
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = fake.*
