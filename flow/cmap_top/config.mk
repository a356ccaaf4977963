TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = cmap_top
export DESIGN_NICKNAME = cmap_top
export PLATFORM = ihp-sg13g2

# inputs
export SYNTH_NETLIST_FILES = $(CMAP_TOP_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/cmap_top/cmap_top.sdc
export ADDITIONAL_LEFS = $(CMAP_PART_LEF)
export ADDITIONAL_SLOW_LIBS = $(CMAP_PART_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(CMAP_PART_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(CMAP_PART_TYP_LIB)
export CORNERS = slow fast

# floorplan
export SPINE_WIDTH = 345.6
export EDGE_CHANNEL_X = 9.6
export EDGE_CHANNEL_Y = 18.9
export PARTITION_CHANNEL = 18.9
OUTLINE = python3 $(TOP_FLOW_DIR)/outline.py $(CMAP_PART_LEF) --spine $(SPINE_WIDTH) \
  --edge-x $(EDGE_CHANNEL_X) --edge-y $(EDGE_CHANNEL_Y) --channel $(PARTITION_CHANNEL)
export DIE_AREA := $(shell $(OUTLINE) --print die)
export CORE_AREA := $(shell $(OUTLINE) --print core)
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/place_partitions.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/place_pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/trunks.tcl
export SPINE_STRAP_WIDTH = 5.0
export SPINE_STRAP_STEP = 12.6
export TRUNK_WIDTH = 10.0
export BAR_WIDTH = 6.0
export CHANNEL_STRAP_WIDTH = 2.0
export CHANNEL_STACK_KEEPOUT = 600.0
export CHANNEL_STACK_PITCH = 150.0
export SCAN_FLOPS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# place
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# reset and scan-enable trees, built before repair and kept by it
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/reset_trees.tcl

# repair
export TIE_SEPARATION = 5
export MAX_REPAIR_BUFFER_COUNT = 20000
export SETUP_SLACK_MARGIN = 0.05
# long scan links between ring_clk flip-flops came within 4 ps of the slew limit after
# extraction, which placement estimates do not see
export SLEW_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
export SKIP_LAST_GASP = 1
export SKIP_CRIT_VT_SWAP = 1
export SKIP_REPORT_METRICS = 1

# clock tree
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 -distance_between_buffers 800 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/spares.tcl
export CMAP_SPARE_PLAN = $(PROJECT_DIR)/flow/spares/plan.txt
export CMAP_SPARE_LEVEL = cmap_top
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export CMAP_TOP_SDC := $(PROJECT_DIR)/constraints/cmap_top/cmap_top.sdc

# global routing: diodes at the partitions, then the layer adjustments again
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/antennas.tcl
# Global routing detours the clock nets in the crowded partition channels, so its estimate
# puts registers there up to 0.9 ns late. Repair on that estimate added hold cells that cost
# setup once routed, so timing is repaired after the tree only.
export SKIP_INCREMENTAL_REPAIR = 1

# detailed routing: detours around the spine's crowded west edge can cost a weak driver on a
# long path up to 0.8 ns, which only the routed wires show, so the routed top is repaired once
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
export ROUTE_REPAIR_SETUP_MARGIN = 0.3
export ROUTE_REPAIR_HOLD_MARGIN = 0.02

# fill: no decap cells, since they break the Metal1 spacing rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
