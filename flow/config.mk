export DESIGN_NAME = frc
export PLATFORM = asap7

FRC_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
FRC_ROOT := $(abspath $(FRC_FLOW)/..)

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis runs ahead of the flow
export SDC_FILE = $(FRC_ROOT)/constraints/frc_func.sdc
export FRC_SCAN_FREE = 1

# floorplan
FRC_CORE_WIDTH ?= 220.698
FRC_CORE_HEIGHT ?= 138.24
FRC_MARGIN = 2.16
FRC_CORE_RIGHT := $(shell awk 'BEGIN { print $(FRC_MARGIN) + $(FRC_CORE_WIDTH) }')
FRC_CORE_TOP := $(shell awk 'BEGIN { print $(FRC_MARGIN) + $(FRC_CORE_HEIGHT) }')
export CORE_AREA = $(FRC_MARGIN) $(FRC_MARGIN) $(FRC_CORE_RIGHT) $(FRC_CORE_TOP)
export DIE_AREA = 0 0 $(shell awk 'BEGIN { print $(FRC_CORE_RIGHT) + $(FRC_MARGIN) }') $(shell awk 'BEGIN { print $(FRC_CORE_TOP) + $(FRC_MARGIN) }')
export POST_FLOORPLAN_TCL = $(FRC_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(FRC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FRC_FLOW)/macros.tcl
export TAPCELL_TCL = $(FRC_FLOW)/tapcell.tcl
export PDN_TCL = $(FRC_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FRC_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FRC_FLOW)/resize.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# corners, with the SRAMs' typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
export FRC_SDC = $(FRC_ROOT)/constraints/frc_func.sdc
export PRE_CTS_TCL = $(FRC_FLOW)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} $(ROUTER_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FRC_FLOW)/cts_post.tcl

# Hold is repaired to a small margin on estimated wires, and to its sign-off margin on the routed and
# extracted design (flow/eco.tcl), since a margin on estimates buffers many paths that routing leaves met.
export HOLD_SLACK_MARGIN = 4

# global route
export POST_GLOBAL_ROUTE_TCL = $(FRC_FLOW)/grt_post.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FRC_FLOW)/final_pre.tcl
