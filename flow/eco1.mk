# ECO 1: rounded output video, made on the routed top of the base flow
ECO1_TOP := $(ECO1_BUILD)/top
ECO1_THREADS := 4
ECO1_RESULTS := $(ECO1_BUILD)/orfs/results/ihp-sg13g2/cmap_top/eco1
ECO1_SIGNOFF := $(BUILD)/eco1-signoff

$(ECO1_BUILD)/%: TOOL_THREADS := $(ECO1_THREADS)

ECO1_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SOURCE)/design.json)

# synthesis of the patched RTL, as the base top's
.PHONY: eco1-synth eco1-cone eco1-plan eco1-top eco1-final eco1-signoff
eco1-synth: $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.inputs: $(ECO1_SOURCE)/design.json $(TOP_SDC) $(CMAP_PART_SLOW_LIB) $(ROOT)/tools/synth.tcl FORCE
	$(call content-stamp,$(ECO1_RTL) LANES=$(TOP_LANES) $(KIT_DONT_USE))

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.inputs
	cd $(ROOT) && $(SYNTH_RUN) top=cmap_top files="$(ECO1_RTL)" parameters="LANES=$(TOP_LANES)" \
		liberty="$(KIT_SLOW_LIBS)" block_liberty="$(CMAP_PART_SLOW_LIB)" lef="$(KIT_LEFS) $(CMAP_PART_LEF)" \
		dont_use="$(KIT_DONT_USE)" sdc=$(TOP_SDC) sdc_dir=/opt/signoff \
		netlist=$@.new reports=$(ECO1_BUILD)/synth > $(ECO1_BUILD)/synth.log 2>&1 \
		|| { tail -30 $(ECO1_BUILD)/synth.log; exit 1; }
	mv $@.new $@

# the new cone: fan-in of the output buffer's video bits in the patched synthesis
ECO1_REGISTERS := u_interp\.u_output_buffer\.g_slot\[[0-9]+\]\.value\[[0-7]\]\$$_DFF_PN0_
eco1-cone: $(ECO1_BUILD)/cone.list

$(ECO1_BUILD)/cone.list: $(ECO1_BUILD)/synth.v $(ROOT)/scripts/eco_cone.py
	python3 $(ROOT)/scripts/eco_cone.py $< --liberty $(KIT_SLOW_LIBS) --registers '$(ECO1_REGISTERS)' \
		--prefix eco1 -o $@.new
	mv $@.new $@

# the plan's figures: old cone, root nets and the changed paths' slack in the routed top
ECO1_ENV = $(TOP_PNR_ENV) CMAP_SDC=$(TOP_SDC) CMAP_CONE=$(ECO1_BUILD)/cone.list CMAP_OUT=$(ECO1_TOP) \
	FASTROUTE_TCL=$(ROOT)/flow/cmap_top/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
eco1-plan: $(ECO1_TOP)/plan.txt

$(ECO1_TOP)/plan.txt: $(ECO1_BUILD)/cone.list $(TOP_BUILD)/final.def $(ROOT)/flow/eco1/setup.tcl $(ROOT)/flow/eco1/cone.tcl
	@mkdir -p $(@D)
	$(ECO1_ENV) CMAP_DB=$(TOP_BUILD)/final.odb CMAP_REPORT=$@.new $(PNR_RUN) flow/eco1/cone.tcl > $(ECO1_TOP)/plan.log 2>&1 \
		|| { tail -20 $(ECO1_TOP)/plan.log; exit 1; }
	mv $@.new $@
	grep -v "^old \(removed\|kept\)" $@

# the stage: edit, place, route, then fill
eco1-top: $(ECO1_TOP)/6_1_fill.odb

$(ECO1_TOP)/5_route.odb: $(ECO1_TOP)/plan.txt $(ROOT)/flow/eco1/eco.tcl
	$(ECO1_ENV) CMAP_DB=$(TOP_BUILD)/final.odb $(PNR_RUN) flow/eco1/eco.tcl > $(ECO1_TOP)/eco.log 2>&1 \
		|| { tail -30 $(ECO1_TOP)/eco.log; exit 1; }
	grep "^ECO" $(ECO1_TOP)/eco.log
	test -f $(ECO1_TOP)/route_drc.rpt && ! test -s $(ECO1_TOP)/route_drc.rpt \
		|| { echo "FAIL the router left violations, see $(ECO1_TOP)/route_drc.rpt"; exit 1; }

$(ECO1_TOP)/6_1_fill.odb: $(ECO1_TOP)/5_route.odb $(ROOT)/flow/eco1/finish.tcl
	$(ECO1_ENV) CMAP_DB=$< FILL_CELLS="$(TOP_FILL_CELLS)" CMAP_REPORT=$(ECO1_TOP)/after.txt \
		$(PNR_RUN) flow/eco1/finish.tcl > $(ECO1_TOP)/finish.log 2>&1 || { tail -30 $(ECO1_TOP)/finish.log; exit 1; }
	cat $(ECO1_TOP)/after.txt

# final report, netlist and the GDS merged with the partitions, as the base does
TOP_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
ECO1_ORFS = $(ORFS_MAKE) NUM_CORES=$(ECO1_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO1_BUILD)/orfs FLOW_VARIANT=eco1 \
	CMAP_TOP_NETLIST=$(TOP_BUILD)/synth.v $(TOP_PART_VIEWS) ADDITIONAL_GDS=$(TOP_PART_GDS)
eco1-final: $(ECO1_TOP)/final.def

$(ECO1_TOP)/final.def: $(ECO1_TOP)/6_1_fill.odb $(TOP_PART_GDS)
	rm -rf $(ECO1_BUILD)/orfs
	mkdir -p $(ECO1_RESULTS)
	cp $< $(ECO1_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO1_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO1_TOP)/final.log 2>&1 || { tail -30 $(ECO1_TOP)/final.log; exit 1; }
	grep -E "ERROR|No orphan|matching GDS" $(ECO1_TOP)/final.log
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_TOP)/final.odb
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_TOP)/final.gds
	cp $(ECO1_RESULTS)/6_final.def $@

eco1-signoff: $(ECO1_TOP)/final.def
	cd $(ROOT) && signoff run signoff/cmap_top_eco1.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF)/full

# the project's checks on the ECO's netlist, with release 1.2's partition
ECO1_NETLIST := $(ECO1_RESULTS)/6_final.v
ECO1_FLAT := $(ECO1_BUILD)/flat

.PHONY: eco1-netlist-sim eco1-test-files eco1-flat-timing eco1-peak-power eco1-shift-hold eco1-views eco1-checks
eco1-netlist-sim: $(ECO1_TOP)/final.def
	$(MAKE) netlist-sim NETSIM_BUILD=$(ECO1_BUILD)/netsim NETSIM_TOP_NETLIST=$(ECO1_NETLIST)

eco1-test-files: $(ECO1_TOP)/final.def
	$(MAKE) test-files-check TEST_TOP_NETLIST=$(ECO1_NETLIST) TEST_FILES_BUILD=$(ECO1_BUILD)/test_files

eco1-flat-timing:
	$(MAKE) flat-timing FLAT_BUILD=$(ECO1_FLAT) FLAT_TOP_RUN=$(ECO1_SIGNOFF)/full

eco1-peak-power:
	$(MAKE) peak-power FLAT_BUILD=$(ECO1_FLAT) FLAT_TOP_RUN=$(ECO1_SIGNOFF)/full \
		POWER_PLUSARGS=+cases=$(patsubst $(ROOT)/%,%,$(ECO1_SOURCE))/tests/cases \
		POWER_DESIGN=$(patsubst $(ROOT)/%,%,$(ECO1_SOURCE))/design.json POWER_TOP_CONFIG=signoff/cmap_top_eco1.toml

eco1-shift-hold:
	$(MAKE) shift-hold shift-hold-case SHIFT_HOLD_BUILD=$(ECO1_BUILD)/shift-hold SHIFT_HOLD_TOP_RUN=$(ECO1_SIGNOFF)/full

# hand-off views of release 1.3: the ECO's top beside release 1.2's partition views
ECO1_VIEWS := $(ECO1_BUILD)/views
eco1-views: $(ECO1_TOP)/final.def
	rm -rf $(ECO1_VIEWS)/cmap_part && mkdir -p $(ECO1_VIEWS) && cp -rp $(VIEWS)/cmap_part $(ECO1_VIEWS)/cmap_part
	$(MAKE) views-top $(ECO1_BUILD)/h-views/cmap_top/slack_sta.rst $(ECO1_BUILD)/h-views/cmap_top/slack_pnr.rst VIEWS=$(ECO1_VIEWS) VIEWS_SCRATCH=$(ECO1_BUILD)/h-views \
		VIEWS_DB_cmap_top=$(ECO1_TOP)/final.odb VIEWS_DEF_cmap_top=$(ECO1_RESULTS)/6_final.def \
		VIEWS_GDS_cmap_top=$(ECO1_TOP)/final.gds VIEWS_REPORT_cmap_top=$(ECO1_SIGNOFF)/full/report.json

# current at each supply tap from the drop analysis, with both rails' totals held equal; measured
# across the DEF's pins it misses the vias beside them and must fail
.PHONY: eco1-tap-current eco1-tap-current-case
eco1-tap-current:
	cd $(ROOT) && python3 scripts/tap_current.py signoff/cmap_top_eco1.toml $(ECO1_TOP)/final.def $(ECO1_SIGNOFF)/full/ir \
		| tee $(ECO1_BUILD)/tap_current.txt

eco1-tap-current-case:
	cd $(ROOT) && ! python3 scripts/tap_current.py signoff/cmap_top_eco1.toml $(ECO1_TOP)/final.def $(ECO1_SIGNOFF)/full/ir \
		--boxes pins > $(ECO1_BUILD)/tap_current_pins.txt 2>&1
	grep "rail totals differ" $(ECO1_BUILD)/tap_current_pins.txt

eco1-checks: eco1-netlist-sim eco1-test-files eco1-flat-timing eco1-peak-power eco1-shift-hold eco1-views \
	eco1-tap-current eco1-tap-current-case eco1-trees

# the routed ECO top, and a close-up of the cone: new cells solid red, old ones outlined in yellow
.PHONY: eco1-pictures
eco1-pictures: $(ECO1_TOP)/final.def
	$(PICTURE_RUN) $(ECO1_TOP)/final.gds $(ROOT)/doc/images/cmap_top_eco1_routed.png --outline cmap_part --width 1200 --tile 30.24
	$(PYTHON_EXE) $(ROOT)/flow/pictures/eco_closeup.py $(ECO1_TOP)/final.gds $(ECO1_TOP)/changes.txt \
		$(ROOT)/doc/images/eco1_cone.png --width 800

# reset and scan-enable trees of the ECO's top, since the router moved two of their nets aside
.PHONY: eco1-trees
eco1-trees: $(ECO1_TOP)/final.def
	$(TOP_STAGE_REPORT) CMAP_DB=$(ECO1_TOP)/final.odb CMAP_PARASITICS=extraction CMAP_TREES="$(TOP_TREES)" \
		CMAP_REPORT=$(ECO1_BUILD)/trees.txt $(PNR_RUN) flow/tree_report.tcl > $(ECO1_BUILD)/trees.log 2>&1 \
		|| { tail -20 $(ECO1_BUILD)/trees.log; exit 1; }
	cat $(ECO1_BUILD)/trees.txt
