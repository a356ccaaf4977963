KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM ?= RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_SLOW_LIBS ?= $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_FAST_LIBS ?= $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_SRAM_SLOW_LIB ?= $(KIT_DIR)/lib/$(KIT_SRAM)_slow_1p08V_125C.lib
KIT_SRAM_FAST_LIB ?= $(KIT_DIR)/lib/$(KIT_SRAM)_fast_1p32V_m55C.lib
KIT_LEFS ?= $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(KIT_DIR)/lef/$(KIT_SRAM).lef

# synthesis leaves scan flops, latches and the clock gate cells to the RTL and the scan step
KIT_DONT_USE ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*

# a stamp whose time moves only when the contents of its prerequisites or the words given change
define content-stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

PART_BUILD := $(BUILD)/cmap_part
PART_CONFIG := $(ROOT)/flow/cmap_part/config.mk
PART_HOOKS := $(wildcard $(ROOT)/flow/cmap_part/*.tcl) $(ROOT)/flow/scan_chains.tcl $(ROOT)/flow/buffer_tree.tcl \
	$(ROOT)/flow/spares.tcl $(ROOT)/flow/spares/plan.txt
PART_SDC := $(ROOT)/constraints/cmap_part/cmap_part.sdc
PART_RESULTS := $(PART_BUILD)/orfs/results/ihp-sg13g2/cmap_part/base
PART_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/designs/cmap_part.json)
PART_LANES ?= 1
PART_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(PART_CONFIG)

.PHONY: part-synth part-floorplan part-place part-check part-picture part-early
part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/floorplan.def
part-place: $(PART_BUILD)/placed.def

# synthesis
$(PART_BUILD)/synth.inputs: $(addprefix $(ROOT)/,$(PART_RTL)) $(PART_SDC) $(ROOT)/tools/synth.tcl FORCE
	$(call content-stamp,$(PART_RTL) LANES=$(PART_LANES) $(KIT_DONT_USE))

$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.inputs
	cd $(ROOT) && $(SYNTH_RUN) top=cmap_part files="$(PART_RTL)" parameters="LANES=$(PART_LANES)" \
		liberty="$(KIT_SLOW_LIBS)" macro_liberty="$(KIT_SRAM_SLOW_LIB)" lef="$(KIT_LEFS)" \
		dont_use="$(KIT_DONT_USE)" sdc=$(PART_SDC) sdc_dir=/opt/signoff \
		netlist=$@.new reports=$(PART_BUILD)/synth > $(PART_BUILD)/synth.log 2>&1 \
		|| { tail -30 $(PART_BUILD)/synth.log; exit 1; }
	mv $@.new $@
	grep -E "FLOW-040|cells|area" $(PART_BUILD)/synth/results.txt | head -20

# floorplan: outline, scan swap, macros, rows and grid
$(PART_BUILD)/floorplan.inputs: $(PART_BUILD)/synth.v $(PART_SDC) $(PART_CONFIG) $(PART_HOOKS) FORCE
	$(call content-stamp,)

$(PART_BUILD)/floorplan.def: $(PART_BUILD)/floorplan.inputs
	rm -rf $(PART_BUILD)/orfs
	mkdir -p $(PART_RESULTS)
	cp $(PART_BUILD)/synth.v $(PART_RESULTS)/1_2_yosys.v
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_ORFS) do-1_synth do-floorplan
	cd $(ROOT) && CMAP_DB=$(PART_RESULTS)/2_floorplan.odb CMAP_DEF=$@ $(PNR_RUN) flow/cmap_part/write_def.tcl

# placement: pins, global placement, port buffers, repair, legal placement
$(PART_BUILD)/place.inputs: $(PART_BUILD)/floorplan.def $(PART_SDC) $(PART_CONFIG) $(PART_HOOKS) FORCE
	$(call content-stamp,)

$(PART_BUILD)/placed.def: $(PART_BUILD)/place.inputs
	$(PART_ORFS) do-place
	cd $(ROOT) && CMAP_DB=$(PART_RESULTS)/3_place.odb CMAP_DEF=$@ CMAP_SDC=$(PART_RESULTS)/3_place.sdc \
		CMAP_SLOW_LIBS="$(KIT_SLOW_LIBS) $(KIT_SRAM_SLOW_LIB)" CMAP_FAST_LIBS="$(KIT_FAST_LIBS) $(KIT_SRAM_FAST_LIB)" \
		CMAP_REPORT=$(PART_BUILD)/placed_timing.txt PLATFORM_DIR=$(KIT_DIR) \
		$(PNR_RUN) flow/cmap_part/report_place.tcl
	grep -E "^(wns|tns|worst)" $(PART_BUILD)/placed_timing.txt

# timing views and abstract of the routed partition for the top, one session a corner, since a session
# with several corners loaded gives the fast view the slow clock-to-output
PART_ABSTRACT := $(PART_BUILD)/abstract
KIT_TYP_LIBS ?= $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_SRAM_TYP_LIB ?= $(KIT_DIR)/lib/$(KIT_SRAM)_typ_1p20V_25C.lib
PART_VIEW_DB ?= $(PART_RESULTS)/5_route.odb

.PHONY: part-abstract
part-abstract: $(PART_ABSTRACT)/cmap_part_slow.lib

$(PART_ABSTRACT)/cmap_part_slow.lib: $(PART_BUILD)/routed.def flow/cmap_part/abstract.tcl $(PART_SDC)
	mkdir -p $(PART_ABSTRACT)
	cd $(ROOT) && for corner in fast typ slow; do \
		case $$corner in \
			slow) libs="$(KIT_SLOW_LIBS) $(KIT_SRAM_SLOW_LIB)";; \
			typ) libs="$(KIT_TYP_LIBS) $(KIT_SRAM_TYP_LIB)";; \
			fast) libs="$(KIT_FAST_LIBS) $(KIT_SRAM_FAST_LIB)";; \
		esac; \
		CMAP_CORNER=$$corner CMAP_LIBS="$$libs" CMAP_DB=$(PART_VIEW_DB) CMAP_SDC=$(PART_SDC) PLATFORM_DIR=$(KIT_DIR) \
		CMAP_LEF=$(PART_ABSTRACT)/cmap_part.lef CMAP_LIB=$(PART_ABSTRACT)/cmap_part_$$corner.lib \
		$(PNR_RUN) flow/cmap_part/abstract.tcl > $(PART_ABSTRACT)/$$corner.log 2>&1 \
		|| { tail -20 $(PART_ABSTRACT)/$$corner.log; exit 1; }; \
	done

# checks on the placed layout
part-check: $(PART_BUILD)/placed.def
	cd $(ROOT) && python3 scripts/check_floorplan.py $(PART_BUILD)/placed.def flow/cmap_part/config.mk

part-early: $(PART_BUILD)/placed.def
	cd $(ROOT) && signoff run signoff/cmap_part.toml --early $(PART_BUILD)/placed.def --out $(PART_BUILD)/early

part-picture: $(PART_BUILD)/placed.def
	mkdir -p $(ROOT)/doc/images
	cd $(ROOT) && CMAP_LEFS="$(KIT_LEFS)" CMAP_DEF=$(PART_BUILD)/placed.def CMAP_IMAGE=doc/images/cmap_part_placed.png \
		$(VIEW_RUN) flow/cmap_part/picture.tcl

# clock tree and routing
PART_STAGE_REPORT = cd $(ROOT) && CMAP_SDC=$(PART_SDC) PLATFORM_DIR=$(KIT_DIR) \
	CMAP_SLOW_LIBS="$(KIT_SLOW_LIBS) $(KIT_SRAM_SLOW_LIB)" CMAP_FAST_LIBS="$(KIT_FAST_LIBS) $(KIT_SRAM_FAST_LIB)"

.PHONY: part-cts part-groute part-route
part-cts: $(PART_BUILD)/cts.def
part-groute: $(PART_BUILD)/groute.def
part-route: $(PART_BUILD)/routed.def

$(PART_BUILD)/cts.inputs: $(PART_BUILD)/placed.def $(PART_CONFIG) $(PART_HOOKS) FORCE
	$(call content-stamp,)

$(PART_BUILD)/cts.def: $(PART_BUILD)/cts.inputs
	$(PART_ORFS) do-cts
	$(PART_STAGE_REPORT) CMAP_DB=$(PART_RESULTS)/4_cts.odb CMAP_PARASITICS=placement \
		CMAP_REPORT=$(PART_BUILD)/cts_timing.txt CMAP_DEF=$@ \
		$(PNR_RUN) flow/cmap_part/report_stage.tcl > $(PART_BUILD)/cts_report.log 2>&1 \
		|| { tail -20 $(PART_BUILD)/cts_report.log; exit 1; }
	grep -E "^(setup|hold|sram)" $(PART_BUILD)/cts_timing.txt
	grep -E "^clock (clk|pin)|levels" $(PART_BUILD)/cts_clock.txt

$(PART_BUILD)/groute.inputs: $(PART_BUILD)/cts.def $(PART_CONFIG) $(PART_HOOKS) FORCE
	$(call content-stamp,)

$(PART_BUILD)/groute.def: $(PART_BUILD)/groute.inputs
	$(PART_ORFS) do-5_1_grt
	$(PART_STAGE_REPORT) CMAP_DB=$(PART_RESULTS)/5_1_grt.odb CMAP_PARASITICS=global_routing \
		CMAP_GUIDES=$(PART_RESULTS)/route.guide CMAP_REPORT=$(PART_BUILD)/groute_timing.txt CMAP_DEF=$@ \
		$(PNR_RUN) flow/cmap_part/report_stage.tcl > $(PART_BUILD)/groute_report.log 2>&1 \
		|| { tail -20 $(PART_BUILD)/groute_report.log; exit 1; }
	grep -E "^(setup|hold|sram)" $(PART_BUILD)/groute_timing.txt
	grep -E "^clock (clk|pin)|levels" $(PART_BUILD)/groute_clock.txt

$(PART_BUILD)/route.inputs: $(PART_BUILD)/groute.def $(PART_CONFIG) $(PART_HOOKS) FORCE
	$(call content-stamp,)

$(PART_BUILD)/routed.def: $(PART_BUILD)/route.inputs
	$(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(PART_STAGE_REPORT) CMAP_DB=$(PART_RESULTS)/5_route.odb CMAP_PARASITICS=extraction \
		CMAP_REPORT=$(PART_BUILD)/routed_timing.txt CMAP_DEF=$@ \
		$(PNR_RUN) flow/cmap_part/report_stage.tcl > $(PART_BUILD)/routed_report.log 2>&1 \
		|| { tail -20 $(PART_BUILD)/routed_report.log; exit 1; }
	grep -E "^(setup|hold|sram)" $(PART_BUILD)/routed_timing.txt
	grep -E "^clock (clk|pin)|levels" $(PART_BUILD)/routed_clock.txt

# router DRC, antennas, unrouted nets and slack of the routed partition
.PHONY: part-route-check
part-route-check: $(PART_BUILD)/routed.def
	cd $(ROOT) && python3 scripts/check_route.py cmap_part --metrics $(PART_BUILD)/orfs/logs/ihp-sg13g2/cmap_part/base/5_2_route.json \
		--timing $(PART_BUILD)/routed_timing.txt --def $(PART_BUILD)/routed.def

# reset and scan-enable trees of the routed partition: buffers, levels, insertion, slew and slack
PART_TREES = reset rst_n scan_enable scan_en

.PHONY: part-trees
part-trees: $(PART_BUILD)/routed.def
	$(PART_STAGE_REPORT) CMAP_DB=$(PART_RESULTS)/5_route.odb CMAP_PARASITICS=extraction CMAP_TREES="$(PART_TREES)" \
		CMAP_REPORT=$(PART_BUILD)/trees.txt $(PNR_RUN) flow/tree_report.tcl > $(PART_BUILD)/trees.log 2>&1 \
		|| { tail -20 $(PART_BUILD)/trees.log; exit 1; }
	cat $(PART_BUILD)/trees.txt

# finish, views and sign-off
KIT_SRAM_GDS ?= $(KIT_DIR)/gds/$(KIT_SRAM).gds

.PHONY: part-final
part-final: $(PART_BUILD)/final.def

$(PART_BUILD)/final.def: $(PART_BUILD)/routed.def
	rm -f $(PART_RESULTS)/6_*
	$(PART_ORFS) ADDITIONAL_GDS=$(KIT_SRAM_GDS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(PART_RESULTS)/6_final.odb $(PART_BUILD)/final.odb
	cp $(PART_RESULTS)/6_final.gds $(PART_BUILD)/final.gds
	cp $(PART_RESULTS)/6_final.def $@

.PHONY: part-signoff
part-signoff: $(PART_BUILD)/final.def
	mkdir -p $(BUILD)/part-signoff
	cd $(ROOT) && signoff run signoff/cmap_part.toml -j 5 $(SIGNOFF_FLAGS) --out $(BUILD)/part-signoff/full

# equivalence of the routed netlist with the RTL in functional mode, since the chains are not in the RTL
-include $(ROOT)/tools/equivalence.mk

.PHONY: part-equiv
part-equiv: $(PART_BUILD)/final.def
	cd $(ROOT) && $(EQUIV_RUN) top=cmap_part files="$(PART_RTL)" parameters="LANES=$(PART_LANES)" \
		liberty="$(KIT_SLOW_LIBS) $(KIT_SRAM_SLOW_LIB)" netlist=$(PART_RESULTS)/6_final.v \
		stages=$(PART_BUILD)/synth/stages folder=$(PART_BUILD)/equiv remove=scan_out hold=scan_en=0 clock=clk

# chain definitions, written by the stitching hook during placement and kept in scan/
$(PART_BUILD)/cmap_part.chains: $(PART_BUILD)/placed.def
	test -s $@

.PHONY: part-chains
part-chains: $(PART_BUILD)/cmap_part.chains
	cmp $< $(ROOT)/scan/cmap_part.chains || { echo "scan/cmap_part.chains is not the placed partition's"; exit 1; }
