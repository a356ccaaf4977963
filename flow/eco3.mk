# ECO 3: reset copy, BIST results and the TAP's update edge, made on the routed top of ECO 2
ECO3_THREADS := 4

$(ECO3_BUILD)/%: TOOL_THREADS := $(ECO3_THREADS)

ECO3_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO3_SOURCE)/design.json)

# synthesis of the RTL with all three patches, as ECO 2's
.PHONY: eco3-synth
eco3-synth: $(ECO3_BUILD)/synth.v

$(ECO3_BUILD)/synth.inputs: $(ECO3_SOURCE)/design.json $(TOP_SDC) $(CMAP_PART_SLOW_LIB) $(ROOT)/tools/synth.tcl FORCE
	$(call content-stamp,$(ECO3_RTL) LANES=$(TOP_LANES) $(KIT_DONT_USE))

$(ECO3_BUILD)/synth.v: $(ECO3_BUILD)/synth.inputs
	cd $(ROOT) && $(SYNTH_RUN) top=cmap_top files="$(ECO3_RTL)" parameters="LANES=$(TOP_LANES)" \
		liberty="$(KIT_SLOW_LIBS)" block_liberty="$(CMAP_PART_SLOW_LIB)" lef="$(KIT_LEFS) $(CMAP_PART_LEF)" \
		dont_use="$(KIT_DONT_USE)" sdc=$(TOP_SDC) sdc_dir=/opt/signoff \
		netlist=$@.new reports=$(ECO3_BUILD)/synth > $(ECO3_BUILD)/synth.log 2>&1 \
		|| { tail -30 $(ECO3_BUILD)/synth.log; exit 1; }
	mv $@.new $@

# the layout stage
ECO3_TOP := $(ECO3_BUILD)/top
ECO3_RESULTS := $(ECO3_BUILD)/orfs/results/ihp-sg13g2/cmap_top/eco3
ECO3_SIGNOFF := $(BUILD)/eco3-signoff
ECO3_NETLIST ?= $(ECO3_RESULTS)/6_final.v

ECO3_ENV = $(TOP_PNR_ENV) CMAP_SDC=$(TOP_SDC) CMAP_OUT=$(ECO3_TOP) CMAP_PLAN=$(ECO3_TOP)/plan.txt \
	FASTROUTE_TCL=$(ROOT)/flow/cmap_top/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# the plan: new cells, moved pins and removed buffers, found in ECO 2's routed top
.PHONY: eco3-plan eco3-top eco3-final eco3-signoff
eco3-plan: $(ECO3_TOP)/plan.txt

$(ECO3_TOP)/plan.txt: $(ECO2_TOP)/final.def $(ROOT)/scripts/eco3_plan.py
	@mkdir -p $(@D)
	python3 $(ROOT)/scripts/eco3_plan.py $< -o $@.new | tee $(ECO3_TOP)/plan_summary.txt
	mv $@.new $@

# the stage: edit, place the new cells, route the touched nets, then fill and check
eco3-top: $(ECO3_TOP)/6_1_fill.odb

$(ECO3_TOP)/4_route.odb: $(ECO3_TOP)/plan.txt $(ROOT)/flow/eco3/edit.tcl
	$(ECO3_ENV) CMAP_DB=$(ECO2_TOP)/final.odb $(PNR_RUN) flow/eco3/edit.tcl > $(ECO3_TOP)/edit.log 2>&1 \
		|| { tail -30 $(ECO3_TOP)/edit.log; exit 1; }
	grep "^ECO" $(ECO3_TOP)/edit.log
	test -f $(ECO3_TOP)/route_drc.rpt && ! test -s $(ECO3_TOP)/route_drc.rpt \
		|| { echo "FAIL the router left violations, see $(ECO3_TOP)/route_drc.rpt"; exit 1; }

$(ECO3_TOP)/6_1_fill.odb: $(ECO3_TOP)/4_route.odb $(ROOT)/flow/eco3/finish.tcl
	$(ECO3_ENV) CMAP_DB=$< FILL_CELLS="$(TOP_FILL_CELLS)" CMAP_REPORT=$(ECO3_TOP)/after.txt \
		$(PNR_RUN) flow/eco3/finish.tcl > $(ECO3_TOP)/finish.log 2>&1 || { tail -30 $(ECO3_TOP)/finish.log; exit 1; }
	test -f $(ECO3_TOP)/check_drc.rpt && ! test -s $(ECO3_TOP)/check_drc.rpt \
		|| { echo "FAIL rule violations after the change, see $(ECO3_TOP)/check_drc.rpt"; exit 1; }
	grep -q "Found 0 net violations" $(ECO3_TOP)/finish.log || { echo "FAIL antenna violations"; exit 1; }
	cat $(ECO3_TOP)/after.txt

# final report, netlist and the GDS merged with the partitions, as ECO 2 does
ECO3_ORFS = $(ORFS_MAKE) NUM_CORES=$(ECO3_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO3_BUILD)/orfs FLOW_VARIANT=eco3 \
	CMAP_TOP_NETLIST=$(TOP_BUILD)/synth.v $(TOP_PART_VIEWS) ADDITIONAL_GDS=$(TOP_PART_GDS)
eco3-final: $(ECO3_TOP)/final.def

$(ECO3_TOP)/final.def: $(ECO3_TOP)/6_1_fill.odb $(TOP_PART_GDS)
	rm -rf $(ECO3_BUILD)/orfs
	mkdir -p $(ECO3_RESULTS)
	cp $< $(ECO3_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO3_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	$(ECO3_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO3_TOP)/final.log 2>&1 || { tail -30 $(ECO3_TOP)/final.log; exit 1; }
	grep -E "ERROR|No orphan|matching GDS" $(ECO3_TOP)/final.log
	cp $(ECO3_RESULTS)/6_final.odb $(ECO3_TOP)/final.odb
	cp $(ECO3_RESULTS)/6_final.gds $(ECO3_TOP)/final.gds
	cp $(ECO3_RESULTS)/6_final.def $@

eco3-signoff: $(ECO3_TOP)/final.def $(ECO3_BUILD)/synth.v
	cd $(ROOT) && signoff run signoff/cmap_top_eco3.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO3_SIGNOFF)/full

# the project's checks on ECO 3's netlist; the TAP patterns are release 1.4's, which the patch leaves
ECO3_FLAT := $(ECO3_BUILD)/flat

# chain definitions of ECO 3's netlist: the final ones with the plan's renamed registers
ECO3_CHAINS := $(ECO3_BUILD)/chains
.PHONY: eco3-chains
eco3-chains: $(ECO3_CHAINS)/cmap_top.chains

$(ECO3_CHAINS)/cmap_top.chains: $(ECO3_TOP)/plan.txt $(ROOT)/scripts/rename_chains.py $(ROOT)/scan/final/cmap_top.chains \
		$(ROOT)/scan/final/cmap_part.chains
	@mkdir -p $(@D)
	cp $(ROOT)/scan/final/cmap_part.chains $(@D)/cmap_part.chains
	python3 $(ROOT)/scripts/rename_chains.py $(ECO3_TOP)/plan.txt $(ROOT)/scan/final/cmap_top.chains -o $@.new
	mv $@.new $@

.PHONY: eco3-patterns-check eco3-netlist-sim eco3-test-files eco3-flat-timing eco3-peak-power eco3-shift-hold eco3-views \
	eco3-tap-current eco3-trees eco3-checks
eco3-patterns-check: $(ECO3_SOURCE)/design.json
	diff -r $(ECO3_SOURCE)/patterns $(ROOT)/patterns/release_1.4 \
		|| { echo "FAIL patterns/release_1.4 is not what ECO 3's generator writes"; exit 1; }

eco3-netlist-sim: $(ECO3_TOP)/final.def $(ECO3_SOURCE)/design.json $(ECO3_CHAINS)/cmap_top.chains
	$(MAKE) netlist-sim NETSIM_BUILD=$(ECO3_BUILD)/netsim NETSIM_TOP_NETLIST=$(ECO3_NETLIST) NETSIM_PATTERNS=$(ECO3_SOURCE)/patterns \
		NETSIM_PATTERN_GENERATOR=$(ECO3_SOURCE)/scripts/tap_patterns.py NETSIM_CHAINS=$(ECO3_CHAINS)

eco3-test-files: $(ECO3_TOP)/final.def $(ECO3_CHAINS)/cmap_top.chains
	$(MAKE) test-files-check TEST_TOP_NETLIST=$(ECO3_NETLIST) TEST_FILES_BUILD=$(ECO3_BUILD)/test_files TEST_FILES_SCAN=$(ECO3_CHAINS)

eco3-flat-timing:
	$(MAKE) flat-timing FLAT_BUILD=$(ECO3_FLAT) FLAT_TOP_RUN=$(ECO3_SIGNOFF)/full

eco3-peak-power:
	$(MAKE) peak-power FLAT_BUILD=$(ECO3_FLAT) FLAT_TOP_RUN=$(ECO3_SIGNOFF)/full \
		POWER_PLUSARGS=+cases=$(patsubst $(ROOT)/%,%,$(ECO3_SOURCE))/tests/cases \
		POWER_DESIGN=$(patsubst $(ROOT)/%,%,$(ECO3_SOURCE))/design.json POWER_TOP_CONFIG=signoff/cmap_top_eco3.toml \
		POWER_TB=$(patsubst $(ROOT)/%,%,$(ECO3_SOURCE))/tb

eco3-shift-hold:
	$(MAKE) shift-hold shift-hold-case SHIFT_HOLD_BUILD=$(ECO3_BUILD)/shift-hold SHIFT_HOLD_TOP_RUN=$(ECO3_SIGNOFF)/full

# hand-off views: ECO 3's top beside the partition's views, read back
ECO3_VIEWS := $(ECO3_BUILD)/views
eco3-views: $(ECO3_TOP)/final.def
	rm -rf $(ECO3_VIEWS)/cmap_part && mkdir -p $(ECO3_VIEWS) && cp -rp $(VIEWS)/cmap_part $(ECO3_VIEWS)/cmap_part
	$(MAKE) views-top $(ECO3_BUILD)/h-views/cmap_top/slack_sta.rst $(ECO3_BUILD)/h-views/cmap_top/slack_pnr.rst VIEWS=$(ECO3_VIEWS) VIEWS_SCRATCH=$(ECO3_BUILD)/h-views \
		VIEWS_DB_cmap_top=$(ECO3_TOP)/final.odb VIEWS_DEF_cmap_top=$(ECO3_RESULTS)/6_final.def \
		VIEWS_GDS_cmap_top=$(ECO3_TOP)/final.gds VIEWS_REPORT_cmap_top=$(ECO3_SIGNOFF)/full/report.json

eco3-tap-current:
	cd $(ROOT) && python3 scripts/tap_current.py signoff/cmap_top_eco3.toml $(ECO3_TOP)/final.def $(ECO3_SIGNOFF)/full/ir \
		| tee $(ECO3_BUILD)/tap_current.txt

eco3-trees: $(ECO3_TOP)/final.def
	$(TOP_STAGE_REPORT) CMAP_DB=$(ECO3_TOP)/final.odb CMAP_PARASITICS=extraction CMAP_TREES="$(TOP_TREES)" \
		CMAP_REPORT=$(ECO3_BUILD)/trees.txt $(PNR_RUN) flow/tree_report.tcl > $(ECO3_BUILD)/trees.log 2>&1 \
		|| { tail -20 $(ECO3_BUILD)/trees.log; exit 1; }
	cat $(ECO3_BUILD)/trees.txt

eco3-checks: eco3-patterns-check eco3-netlist-sim eco3-test-files eco3-flat-timing eco3-peak-power eco3-shift-hold eco3-views \
	eco3-tap-current eco3-trees antenna-strict-eco3 eco3-cones eco3-cones-fault

# close-up of the new cells, the registers they serve and the rerouted nets
.PHONY: eco3-pictures
eco3-pictures: $(ECO3_TOP)/final.def
	grep "^rerouted " $(ECO3_TOP)/changes.txt | cut -d' ' -f2 > $(ECO3_BUILD)/rerouted.txt
	$(PYTHON_EXE) $(ROOT)/flow/pictures/eco_closeup.py $(ECO3_TOP)/final.gds $(ECO3_TOP)/changes.txt \
		$(ROOT)/doc/images/eco3_cells.png --width 1000 --solid added --margin 10 \
		--def $< --nets $(ECO3_BUILD)/rerouted.txt --tech $(KIT_DIR)/lef/sg13g2_tech.lef

# the project's own equivalence run (tools/) on ECO 3's netlist
eco3-equiv: $(ECO3_TOP)/final.def $(ECO3_BUILD)/synth.v

# Stand-in for sign-off's proof where it ends undecided: each such register's fan-in cone in ECO 3's
# netlist must equal, cell by cell and net by net, its cone in ECO 2's netlist, which sign-off proves
# against ECO 2's synthesis. A copy with one gate of such a cone changed must fail.
ECO3_UNDECIDED := $(ECO3_SIGNOFF)/full/equiv/points.txt
ECO2_FINAL_NETLIST := $(ECO2_RESULTS)/6_final.v

.PHONY: eco3-cones eco3-cones-fault
eco3-cones:
	test -f $(ECO3_UNDECIDED) || { echo "FAIL no list of points from sign-off's equiv: $(ECO3_UNDECIDED)"; exit 1; }
	grep "^undecided registers " $(ECO3_UNDECIDED) > $(ECO3_BUILD)/undecided.txt \
		|| { echo "FAIL no undecided register in $(ECO3_UNDECIDED)"; exit 1; }
	! grep -v "^undecided registers " $(ECO3_UNDECIDED) | grep . || { echo "FAIL sign-off's equiv has points other than undecided registers"; exit 1; }
	python3 $(ROOT)/scripts/cone_compare.py $(ECO2_FINAL_NETLIST) $(ECO3_NETLIST) --registers $(ECO3_BUILD)/undecided.txt

eco3-cones-fault: eco3-cones
	sed -f $(ROOT)/tests/cases/eco3/cone_fault.sed $(ECO3_NETLIST) > $(ECO3_BUILD)/cone_fault.v
	! cmp -s $(ECO3_NETLIST) $(ECO3_BUILD)/cone_fault.v || { echo "FAIL the case changed nothing"; exit 1; }
	! python3 $(ROOT)/scripts/cone_compare.py $(ECO2_FINAL_NETLIST) $(ECO3_BUILD)/cone_fault.v \
		--registers $(ECO3_BUILD)/undecided.txt > $(ECO3_BUILD)/cone_fault.txt || { echo "FAIL the changed copy passed"; exit 1; }
	grep "^differs " $(ECO3_BUILD)/cone_fault.txt
