# ECO 2: IDCODE version 2, made in metal on the routed top of ECO 1
ECO2_THREADS := 4

$(ECO2_BUILD)/%: TOOL_THREADS := $(ECO2_THREADS)

ECO2_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_SOURCE)/design.json)

# synthesis of the doubly patched RTL, as ECO 1's
.PHONY: eco2-synth
eco2-synth: $(ECO2_BUILD)/synth.v

$(ECO2_BUILD)/synth.inputs: $(ECO2_SOURCE)/design.json $(TOP_SDC) $(CMAP_PART_SLOW_LIB) $(ROOT)/tools/synth.tcl FORCE
	$(call content-stamp,$(ECO2_RTL) LANES=$(TOP_LANES) $(KIT_DONT_USE))

$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/synth.inputs
	cd $(ROOT) && $(SYNTH_RUN) top=cmap_top files="$(ECO2_RTL)" parameters="LANES=$(TOP_LANES)" \
		liberty="$(KIT_SLOW_LIBS)" block_liberty="$(CMAP_PART_SLOW_LIB)" lef="$(KIT_LEFS) $(CMAP_PART_LEF)" \
		dont_use="$(KIT_DONT_USE)" sdc=$(TOP_SDC) sdc_dir=/opt/signoff \
		netlist=$@.new reports=$(ECO2_BUILD)/synth > $(ECO2_BUILD)/synth.log 2>&1 \
		|| { tail -30 $(ECO2_BUILD)/synth.log; exit 1; }
	mv $@.new $@

# the layout stage
ECO2_TOP := $(ECO2_BUILD)/top
ECO2_RESULTS := $(ECO2_BUILD)/orfs/results/ihp-sg13g2/cmap_top/eco2
ECO2_SIGNOFF := $(BUILD)/eco2-signoff

ECO2_ENV = $(TOP_PNR_ENV) CMAP_SDC=$(TOP_SDC) CMAP_OUT=$(ECO2_TOP) CMAP_PLAN=$(ECO2_TOP)/plan.txt \
	CMAP_LEFS="$(KIT_LEFS) $(CMAP_PART_LEF)" FASTROUTE_TCL=$(ROOT)/flow/cmap_top/fastroute.tcl \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal4

# the plan: the changed registers' capture logic, the select net and the spares, found in ECO 1's
# routed top, and the changed paths' slack before the change
.PHONY: eco2-plan eco2-top eco2-final
eco2-plan: $(ECO2_TOP)/plan.txt

$(ECO2_TOP)/plan.txt: $(ECO1_TOP)/final.def $(ROOT)/scripts/eco2_plan.py $(ROOT)/flow/eco2/slack.tcl $(ROOT)/flow/spares/plan.txt
	@mkdir -p $(@D)
	python3 $(ROOT)/scripts/eco2_plan.py $(ECO1_TOP)/final.def --liberty $(KIT_SLOW_LIBS) \
		--plan $(ROOT)/flow/spares/plan.txt -o $@.new
	$(ECO2_ENV) CMAP_DB=$(ECO1_TOP)/final.odb CMAP_PLAN=$@.new CMAP_REPORT=$@.new \
		$(PNR_RUN) flow/eco2/slack.tcl > $(ECO2_TOP)/plan.log 2>&1 || { tail -20 $(ECO2_TOP)/plan.log; exit 1; }
	mv $@.new $@
	cat $@

# the stage: rewire, route the changed nets with every other net held, splice, check
eco2-top: $(ECO2_TOP)/6_1_fill.odb

$(ECO2_TOP)/edit.def: $(ECO2_TOP)/plan.txt $(ROOT)/flow/eco2/edit.tcl
	$(ECO2_ENV) CMAP_DB=$(ECO1_TOP)/final.odb $(PNR_RUN) flow/eco2/edit.tcl > $(ECO2_TOP)/edit.log 2>&1 \
		|| { tail -20 $(ECO2_TOP)/edit.log; exit 1; }
	grep "^ECO" $(ECO2_TOP)/edit.log

$(ECO2_TOP)/scratch.def: $(ECO2_TOP)/edit.def $(ROOT)/flow/eco2/route.tcl
	$(ECO2_ENV) CMAP_DEF=$< CMAP_CHANGED=$(ECO2_TOP)/changed.txt $(PNR_RUN) flow/eco2/route.tcl \
		> $(ECO2_TOP)/route.log 2>&1 || { tail -30 $(ECO2_TOP)/route.log; exit 1; }
	grep "^ECO" $(ECO2_TOP)/route.log
	test -f $(ECO2_TOP)/route_drc.rpt && ! test -s $(ECO2_TOP)/route_drc.rpt \
		|| { echo "FAIL the router left violations, see $(ECO2_TOP)/route_drc.rpt"; exit 1; }

$(ECO2_TOP)/routed.def: $(ECO2_TOP)/scratch.def $(ROOT)/scripts/def_splice.py
	python3 $(ROOT)/scripts/def_splice.py $(ECO2_TOP)/edit.def $< $(ECO1_TOP)/final.def \
		--changed $(ECO2_TOP)/changed.txt -o $@.new | tee $(ECO2_TOP)/splice.txt
	mv $@.new $@

$(ECO2_TOP)/6_1_fill.odb: $(ECO2_TOP)/routed.def $(ROOT)/flow/eco2/finish.tcl
	$(ECO2_ENV) CMAP_DEF=$< $(PNR_RUN) flow/eco2/finish.tcl > $(ECO2_TOP)/finish.log 2>&1 \
		|| { tail -30 $(ECO2_TOP)/finish.log; exit 1; }
	grep -E "DRT-0199|ANT-000[12]" $(ECO2_TOP)/finish.log
	test -f $(ECO2_TOP)/check_drc.rpt && ! test -s $(ECO2_TOP)/check_drc.rpt \
		|| { echo "FAIL rule violations in the spliced layout, see $(ECO2_TOP)/check_drc.rpt"; exit 1; }
	grep -q "Found 0 net violations" $(ECO2_TOP)/finish.log || { echo "FAIL antenna violations"; exit 1; }

# final report, netlist and the GDS merged with the partitions, as ECO 1 does
ECO2_ORFS = $(ORFS_MAKE) NUM_CORES=$(ECO2_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO2_BUILD)/orfs FLOW_VARIANT=eco2 \
	CMAP_TOP_NETLIST=$(TOP_BUILD)/synth.v $(TOP_PART_VIEWS) ADDITIONAL_GDS=$(TOP_PART_GDS)
eco2-final: $(ECO2_TOP)/final.def

$(ECO2_TOP)/final.def: $(ECO2_TOP)/6_1_fill.odb $(TOP_PART_GDS)
	rm -rf $(ECO2_BUILD)/orfs
	mkdir -p $(ECO2_RESULTS)
	cp $< $(ECO2_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ECO2_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO2_TOP)/final.log 2>&1 || { tail -30 $(ECO2_TOP)/final.log; exit 1; }
	grep -E "ERROR|No orphan|matching GDS" $(ECO2_TOP)/final.log
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_TOP)/final.odb
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_TOP)/final.gds
	cp $(ECO2_RESULTS)/6_final.def $@
	rm -f $(ECO2_TOP)/after.txt
	$(ECO2_ENV) CMAP_DB=$(ECO2_TOP)/final.odb CMAP_REPORT=$(ECO2_TOP)/after.txt \
		$(PNR_RUN) flow/eco2/slack.tcl > $(ECO2_TOP)/after.log 2>&1 || { tail -20 $(ECO2_TOP)/after.log; exit 1; }
	cat $(ECO2_TOP)/after.txt

eco2-signoff: $(ECO2_TOP)/final.def $(ECO2_BUILD)/synth.v
	cd $(ROOT) && signoff run signoff/cmap_top_eco2.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF)/full

# the project's checks on ECO 2's netlist, whose TAP patterns carry the new IDCODE
ECO2_FLAT := $(ECO2_BUILD)/flat

.PHONY: eco2-signoff eco2-netlist-sim eco2-test-files eco2-flat-timing eco2-peak-power eco2-shift-hold eco2-views eco2-checks
eco2-netlist-sim: $(ECO2_TOP)/final.def $(ECO2_SOURCE)/design.json
	$(MAKE) netlist-sim NETSIM_BUILD=$(ECO2_BUILD)/netsim NETSIM_TOP_NETLIST=$(ECO2_NETLIST) NETSIM_PATTERNS=$(ECO2_SOURCE)/patterns \
		NETSIM_PATTERN_GENERATOR=$(ECO2_SOURCE)/scripts/tap_patterns.py

eco2-test-files: $(ECO2_TOP)/final.def
	$(MAKE) test-files-check TEST_TOP_NETLIST=$(ECO2_NETLIST) TEST_FILES_BUILD=$(ECO2_BUILD)/test_files

eco2-flat-timing:
	$(MAKE) flat-timing FLAT_BUILD=$(ECO2_FLAT) FLAT_TOP_RUN=$(ECO2_SIGNOFF)/full

eco2-peak-power:
	$(MAKE) peak-power FLAT_BUILD=$(ECO2_FLAT) FLAT_TOP_RUN=$(ECO2_SIGNOFF)/full \
		POWER_PLUSARGS=+cases=$(patsubst $(ROOT)/%,%,$(ECO2_SOURCE))/tests/cases \
		POWER_DESIGN=$(patsubst $(ROOT)/%,%,$(ECO2_SOURCE))/design.json POWER_TOP_CONFIG=signoff/cmap_top_eco2.toml \
		POWER_TB=$(patsubst $(ROOT)/%,%,$(ECO2_SOURCE))/tb

eco2-shift-hold:
	$(MAKE) shift-hold shift-hold-case SHIFT_HOLD_BUILD=$(ECO2_BUILD)/shift-hold SHIFT_HOLD_TOP_RUN=$(ECO2_SIGNOFF)/full

# hand-off views of release 1.4: ECO 2's top beside the partition's views, read back
ECO2_VIEWS := $(ECO2_BUILD)/views
eco2-views: $(ECO2_TOP)/final.def
	rm -rf $(ECO2_VIEWS)/cmap_part && mkdir -p $(ECO2_VIEWS) && cp -rp $(VIEWS)/cmap_part $(ECO2_VIEWS)/cmap_part
	$(MAKE) views-top $(ECO2_BUILD)/h-views/cmap_top/slack_sta.rst $(ECO2_BUILD)/h-views/cmap_top/slack_pnr.rst VIEWS=$(ECO2_VIEWS) VIEWS_SCRATCH=$(ECO2_BUILD)/h-views \
		VIEWS_DB_cmap_top=$(ECO2_TOP)/final.odb VIEWS_DEF_cmap_top=$(ECO2_RESULTS)/6_final.def \
		VIEWS_GDS_cmap_top=$(ECO2_TOP)/final.gds VIEWS_REPORT_cmap_top=$(ECO2_SIGNOFF)/full/report.json

.PHONY: eco2-tap-current eco2-trees
eco2-tap-current:
	cd $(ROOT) && python3 scripts/tap_current.py signoff/cmap_top_eco2.toml $(ECO2_TOP)/final.def $(ECO2_SIGNOFF)/full/ir \
		| tee $(ECO2_BUILD)/tap_current.txt

eco2-trees: $(ECO2_TOP)/final.def
	$(TOP_STAGE_REPORT) CMAP_DB=$(ECO2_TOP)/final.odb CMAP_PARASITICS=extraction CMAP_TREES="$(TOP_TREES)" \
		CMAP_REPORT=$(ECO2_BUILD)/trees.txt $(PNR_RUN) flow/tree_report.tcl > $(ECO2_BUILD)/trees.log 2>&1 \
		|| { tail -20 $(ECO2_BUILD)/trees.log; exit 1; }
	cat $(ECO2_BUILD)/trees.txt

eco2-checks: eco2-patterns-check eco2-netlist-sim eco2-netlist-idcode eco2-netlist-idcode-fails eco2-test-files eco2-flat-timing \
	eco2-peak-power eco2-shift-hold eco2-views eco2-tap-current eco2-trees antenna-strict-eco2

# close-up of the five rewired spares, the registers they serve and the twelve rerouted nets
.PHONY: eco2-pictures
eco2-pictures: $(ECO2_TOP)/final.def
	$(PYTHON_EXE) $(ROOT)/flow/pictures/eco_closeup.py $(ECO2_TOP)/final.gds $(ECO2_TOP)/changes.txt \
		$(ROOT)/doc/images/eco2_spares.png --width 1000 --solid rewired --outline register --margin 10 \
		--def $< --nets $(ECO2_TOP)/changed.txt --tech $(KIT_DIR)/lef/sg13g2_tech.lef

# a changed-net list with a net that the DEF lacks must stop the close-up
.PHONY: eco2-pictures-case
eco2-pictures-case: $(ECO2_TOP)/final.def
	mkdir -p $(ECO2_BUILD)/pictures
	if $(PYTHON_EXE) $(ROOT)/flow/pictures/eco_closeup.py $(ECO2_TOP)/final.gds $(ECO2_TOP)/changes.txt \
		$(ECO2_BUILD)/pictures/unknown_net.png --solid rewired --outline register --def $< \
		--nets $(ROOT)/tests/cases/eco2_pictures/unknown_net.txt --tech $(KIT_DIR)/lef/sg13g2_tech.lef \
		> $(ECO2_BUILD)/pictures/unknown_net.txt 2>&1; then echo "unknown_net.txt: passed, must fail"; exit 1; fi
	grep -F "no wiring for net eco2_bit30" $(ECO2_BUILD)/pictures/unknown_net.txt
