CMAP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
CMAP_FLOW := $(CMAP_ROOT)/flow/cmap_part
CMAP_BUILD := $(CMAP_ROOT)/build/cmap_part

export DESIGN_NAME = cmap_part
export DESIGN_NICKNAME = cmap_part
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(CMAP_BUILD)/orfs

# netlist and constraints
export SYNTH_NETLIST_FILES = $(CMAP_BUILD)/synth.v
export SDC_FILE = $(CMAP_ROOT)/constraints/cmap_part/cmap_part.sdc
export CMAP_SDC = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast

# floorplan
export DIE_AREA = 0 0 1342.56 1296.54
export CORE_AREA = 3.84 3.78 1338.72 1292.76
export MAKE_TRACKS = $(CMAP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(CMAP_FLOW)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(CMAP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CMAP_FLOW)/macro_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CMAP_FLOW)/scan_stitch.tcl
export CMAP_CHAINS = $(CMAP_BUILD)/cmap_part.chains
export POST_GLOBAL_PLACE_TCL = $(CMAP_FLOW)/read_registers.tcl
export CMAP_HALO_X = 6
export CMAP_HALO_Y = 20
export MACRO_PLACE_HALO = $(CMAP_HALO_X) $(CMAP_HALO_Y)
export TAPCELL_TCL = $(CMAP_FLOW)/rows.tcl
export PDN_TCL = $(CMAP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CMAP_FLOW)/grid_check.tcl
export PRE_IO_PLACEMENT_TCL = $(CMAP_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# repair at placement works from measured slack, so the placer's own buffering and
# the synthesis buffers are not kept
export GPL_KEEP_OVERFLOW = 0
export REMOVE_ABC_BUFFERS = 1

# reset and scan-enable trees, built before repair and kept by it
export PRE_RESIZE_TCL = $(CMAP_FLOW)/reset_trees.tcl

# repair
export POST_RESIZE_TCL = $(CMAP_FLOW)/repair_place.tcl
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.1

# clock tree: IHP's fanout limit of 8 binds the leaves and the root
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 -distance_between_buffers 600 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
export PRE_CTS_TCL = $(CMAP_FLOW)/pre_cts.tcl
export CMAP_SPARE_PLAN = $(CMAP_ROOT)/flow/spares/plan.txt
export CMAP_SPARE_LEVEL = cmap_part
export POST_CTS_TCL = $(CMAP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(CMAP_FLOW)/routing_layers.tcl

# fill: no decap cells, since they break the Metal1 spacing rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
