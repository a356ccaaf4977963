TOP_BUILD := $(BUILD)/cmap_top
TOP_CONFIG := $(ROOT)/flow/cmap_top/config.mk
TOP_HOOKS := $(wildcard $(ROOT)/flow/cmap_top/*.tcl) $(ROOT)/flow/cmap_top/outline.py $(ROOT)/flow/scan_chains.tcl $(ROOT)/flow/buffer_tree.tcl \
	$(ROOT)/flow/spares.tcl $(ROOT)/flow/spares/plan.txt
TOP_SDC := $(ROOT)/constraints/cmap_top/cmap_top.sdc
TOP_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/cmap_top/base
TOP_THREADS := 4

# the top and every unit below it; the partition is a black box from its Liberty
TOP_RTL ?= $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/rtl/*.sv))
TOP_LANES ?= $(or $(PART_LANES),2)

# partition views: the placed abstract once the partition flow has written it
CMAP_PART_LEF ?= $(PART_BUILD)/abstract/cmap_part.lef
CMAP_PART_SLOW_LIB ?= $(PART_BUILD)/abstract/cmap_part_slow.lib
CMAP_PART_FAST_LIB ?= $(PART_BUILD)/abstract/cmap_part_fast.lib
CMAP_PART_TYP_LIB ?= $(PART_BUILD)/abstract/cmap_part_typ.lib
TOP_PART_VIEWS = CMAP_PART_LEF=$(CMAP_PART_LEF) CMAP_PART_SLOW_LIB=$(CMAP_PART_SLOW_LIB) \
	CMAP_PART_FAST_LIB=$(CMAP_PART_FAST_LIB) CMAP_PART_TYP_LIB=$(CMAP_PART_TYP_LIB)

TOP_ORFS = $(ORFS_MAKE) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs \
	CMAP_TOP_NETLIST=$(TOP_BUILD)/synth.v $(TOP_PART_VIEWS) \
	CMAP_PART_CHAINS=$(PART_BUILD)/cmap_part.chains CMAP_CHAINS=$(TOP_BUILD)/cmap_top.chains
TOP_PNR_ENV = cd $(ROOT) && PLATFORM_DIR=$(KIT_DIR) CMAP_SLOW_LIBS="$(KIT_SLOW_LIBS) $(CMAP_PART_SLOW_LIB)" \
	CMAP_FAST_LIBS="$(KIT_FAST_LIBS) $(CMAP_PART_FAST_LIB)"

.PHONY: top-synth top-floorplan top-place top-check top-picture top-early
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.def
top-place: $(TOP_BUILD)/placed.def

$(TOP_BUILD)/%: TOOL_THREADS := $(TOP_THREADS)

# synthesis
$(TOP_BUILD)/synth.inputs: $(addprefix $(ROOT)/,$(TOP_RTL)) $(TOP_SDC) $(CMAP_PART_SLOW_LIB) $(ROOT)/tools/synth.tcl FORCE
	$(call content-stamp,$(TOP_RTL) LANES=$(TOP_LANES) $(KIT_DONT_USE))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	cd $(ROOT) && $(SYNTH_RUN) top=cmap_top files="$(TOP_RTL)" parameters="LANES=$(TOP_LANES)" \
		liberty="$(KIT_SLOW_LIBS)" block_liberty="$(CMAP_PART_SLOW_LIB)" lef="$(KIT_LEFS) $(CMAP_PART_LEF)" \
		dont_use="$(KIT_DONT_USE)" sdc=$(TOP_SDC) sdc_dir=/opt/signoff \
		netlist=$@.new reports=$(TOP_BUILD)/synth > $(TOP_BUILD)/synth.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/synth.log; exit 1; }
	mv $@.new $@
	python3 $(ROOT)/flow/cmap_top/cell_count.py $@ $(KIT_SLOW_LIBS) | tee $(TOP_BUILD)/synth_cells.txt

# floorplan: outline, partitions, pins, scan swap, rows and grid
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) \
		$(CMAP_PART_LEF) $(CMAP_PART_SLOW_LIB) $(CMAP_PART_FAST_LIB) FORCE
	$(call content-stamp,)

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.inputs
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb
	$(TOP_PNR_ENV) CMAP_DB=$(TOP_BUILD)/floorplan.odb CMAP_DEF=$@ $(PNR_RUN) flow/cmap_top/write_def.tcl

# placement: global placement, port buffers, repair, legal placement
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/floorplan.def $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) $(PART_BUILD)/cmap_part.chains FORCE
	$(call content-stamp,)

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place.inputs
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/placed.sdc
	$(TOP_PNR_ENV) CMAP_DB=$(TOP_BUILD)/placed.odb CMAP_SDC=$(TOP_BUILD)/placed.sdc \
		CMAP_REPORT=$(TOP_BUILD)/placed_timing.txt CMAP_DEF=$@ $(PNR_RUN) flow/cmap_top/report_place.tcl
	grep -E "^(wns|tns|worst)" $(TOP_BUILD)/placed_timing.txt

# checks and picture of the placed top
top-check: $(TOP_BUILD)/placed.def
	cd $(ROOT) && python3 scripts/check_floorplan_top.py $(TOP_BUILD)/placed.def flow/cmap_top/config.mk $(CMAP_PART_LEF)

top-early: $(TOP_BUILD)/placed.def
	cd $(ROOT) && signoff run signoff/cmap_top.toml -j $(TOP_THREADS) --out $(BUILD)/top-flow/early \
		--early $(TOP_BUILD)/placed.def

top-picture: $(TOP_BUILD)/placed.def
	mkdir -p $(ROOT)/doc/images
	cd $(ROOT) && CMAP_LEFS="$(KIT_LEFS) $(CMAP_PART_LEF)" CMAP_DEF=$(TOP_BUILD)/placed.def \
		CMAP_IMAGE=doc/images/cmap_top_placed.png $(VIEW_RUN) flow/cmap_top/picture.tcl

# clock tree and routing
TOP_STAGE_REPORT = $(TOP_PNR_ENV) CMAP_SDC=$(TOP_SDC)
TOP_LOGS := $(TOP_BUILD)/orfs/logs/ihp-sg13g2/cmap_top/base

.PHONY: top-cts top-groute top-route top-route-check
top-cts: $(TOP_BUILD)/cts.def
top-groute: $(TOP_BUILD)/groute.def
top-route: $(TOP_BUILD)/routed.def

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/placed.def $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) FORCE
	$(call content-stamp,)

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/cts.inputs
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb
	$(TOP_STAGE_REPORT) CMAP_DB=$(TOP_RESULTS)/4_cts.odb CMAP_PARASITICS=placement \
		CMAP_REPORT=$(TOP_BUILD)/cts_timing.txt CMAP_DEF=$@ \
		$(PNR_RUN) flow/cmap_top/report_stage.tcl > $(TOP_BUILD)/cts_report.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/cts_report.log; exit 1; }
	grep -E "^(setup|hold|latency)" $(TOP_BUILD)/cts_timing.txt
	grep -E "^clock (clk|pin)|levels" $(TOP_BUILD)/cts_clock.txt

$(TOP_BUILD)/groute.inputs: $(TOP_BUILD)/cts.def $(TOP_CONFIG) $(TOP_HOOKS) FORCE
	$(call content-stamp,)

$(TOP_BUILD)/groute.def: $(TOP_BUILD)/groute.inputs
	$(TOP_ORFS) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_BUILD)/groute.odb
	$(TOP_STAGE_REPORT) CMAP_DB=$(TOP_RESULTS)/5_1_grt.odb CMAP_PARASITICS=global_routing \
		CMAP_GUIDES=$(TOP_RESULTS)/route.guide CMAP_REPORT=$(TOP_BUILD)/groute_timing.txt CMAP_DEF=$@ \
		$(PNR_RUN) flow/cmap_top/report_stage.tcl > $(TOP_BUILD)/groute_report.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/groute_report.log; exit 1; }
	grep -E "^(setup|hold|latency)" $(TOP_BUILD)/groute_timing.txt
	grep -E "^clock (clk|pin)|levels" $(TOP_BUILD)/groute_clock.txt

$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/groute.def $(TOP_CONFIG) $(TOP_HOOKS) $(ROOT)/tools/route_repair.tcl FORCE
	$(call content-stamp,)

$(TOP_BUILD)/routed.def: $(TOP_BUILD)/route.inputs
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/routed.odb
	$(TOP_STAGE_REPORT) CMAP_DB=$(TOP_RESULTS)/5_route.odb CMAP_PARASITICS=extraction \
		CMAP_REPORT=$(TOP_BUILD)/routed_timing.txt CMAP_DEF=$@ \
		$(PNR_RUN) flow/cmap_top/report_stage.tcl > $(TOP_BUILD)/routed_report.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/routed_report.log; exit 1; }
	grep -E "^(setup|hold|latency)" $(TOP_BUILD)/routed_timing.txt
	grep -E "^clock (clk|pin)|levels" $(TOP_BUILD)/routed_clock.txt

# router DRC, antennas, unrouted nets and slack of the routed top
top-route-check: $(TOP_BUILD)/routed.def
	cd $(ROOT) && python3 scripts/check_route.py cmap_top --metrics $(TOP_LOGS)/5_2_route.json \
		--timing $(TOP_BUILD)/routed_timing.txt --def $(TOP_BUILD)/routed.def

# reset and scan-enable trees of the routed top: buffers, levels, insertion, slew and slack
TOP_TREES = core_reset u_reset_sync_core.u_bypass/X ring_reset u_reset_sync_ring.u_bypass/X scan_enable scan_en

.PHONY: top-trees
top-trees: $(TOP_BUILD)/routed.def
	$(TOP_STAGE_REPORT) CMAP_DB=$(TOP_RESULTS)/5_route.odb CMAP_PARASITICS=extraction CMAP_TREES="$(TOP_TREES)" \
		CMAP_REPORT=$(TOP_BUILD)/trees.txt $(PNR_RUN) flow/tree_report.tcl > $(TOP_BUILD)/trees.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/trees.log; exit 1; }
	cat $(TOP_BUILD)/trees.txt

# finish and sign-off
KLAYOUT_RUN ?= klayout -b
TOP_PART_GDS := $(TOP_BUILD)/cmap_part_cells.gds
TOP_SIGNOFF := $(BUILD)/top-signoff
TOP_SIGNOFF_THREADS := 5

.PHONY: top-final top-signoff top-signoff-timing top-signoff-layout
top-final: $(TOP_BUILD)/final.def

$(TOP_PART_GDS): $(PART_BUILD)/final.def $(ROOT)/flow/cmap_top/part_gds.py
	$(KLAYOUT_RUN) -rd kit_gds=$(KIT_DIR)/gds/sg13g2_stdcell.gds -rd part_gds=$(PART_BUILD)/final.gds \
		-rd out_gds=$@ -r $(ROOT)/flow/cmap_top/part_gds.py

# the partition's layout holds its SRAMs, so it is the only layout added to the kit's cells
$(TOP_BUILD)/final.def: $(TOP_BUILD)/routed.def $(TOP_PART_GDS)
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) ADDITIONAL_GDS=$(TOP_PART_GDS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
		> $(TOP_BUILD)/final.log 2>&1 || { tail -30 $(TOP_BUILD)/final.log; exit 1; }
	grep -E "ERROR|No orphan|matching GDS" $(TOP_BUILD)/final.log
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.def $@

top-signoff: $(TOP_BUILD)/final.def
	cd $(ROOT) && signoff run signoff/cmap_top.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF)/full

top-signoff-timing: $(TOP_BUILD)/final.def
	cd $(ROOT) && signoff run signoff/cmap_top.toml -j $(TOP_SIGNOFF_THREADS) \
		--only slack,electrical,clocks,sdc,constrained,exceptions --out $(TOP_SIGNOFF)/timing

top-signoff-layout: $(TOP_BUILD)/final.def
	cd $(ROOT) && signoff run signoff/cmap_top.toml -j $(TOP_SIGNOFF_THREADS) \
		--only routing,grid,macros,placement --out $(TOP_SIGNOFF)/layout

# chain definitions, written by the stitching hook during placement and kept in scan/
$(TOP_BUILD)/cmap_top.chains: $(TOP_BUILD)/placed.def
	test -s $@

.PHONY: top-chains
top-chains: $(TOP_BUILD)/cmap_top.chains
	cmp $< $(ROOT)/scan/cmap_top.chains || { echo "scan/cmap_top.chains is not the placed top's"; exit 1; }
