# global route of the top, run again on a copy of its clock-tree database with the flow's
# settings, then its overflow by layer and region and the congestion map
CONGESTION_BUILD := $(BUILD)/congestion
CONGESTION_FROM ?= $(TOP_BUILD)
CONGESTION_THREADS := 2
CONGESTION_RESULTS = $(CONGESTION_BUILD)/orfs/results/ihp-sg13g2/cmap_top/base
CONGESTION_REPORT = $(CONGESTION_BUILD)/orfs/reports/ihp-sg13g2/cmap_top/base/congestion.rpt
CONGESTION_LOG = $(CONGESTION_BUILD)/orfs/logs/ihp-sg13g2/cmap_top/base/5_1_grt.log
CONGESTION_ADJUST = $(shell sed -n 's/^set_global_routing_layer_adjustment \([^ ]*\) \([^ ]*\)$$/\1=\2/p' $(ROOT)/flow/cmap_top/fastroute.tcl)
CONGESTION_MAP = python3 $(ROOT)/scripts/congestion_map.py

.PHONY: top-congestion congestion-cases
top-congestion: TOOL_THREADS := $(CONGESTION_THREADS)

# The antenna repair after the route is left out, so that the saved routes are those of the
# congestion report. The overflow must equal that of the run whose database is copied.
top-congestion:
	test -f $(CONGESTION_FROM)/orfs/results/ihp-sg13g2/cmap_top/base/4_cts.odb || { echo "no clock-tree database in $(CONGESTION_FROM)"; exit 1; }
	rm -rf $(CONGESTION_BUILD)/orfs && mkdir -p $(CONGESTION_RESULTS)
	cp $(addprefix $(CONGESTION_FROM)/orfs/results/ihp-sg13g2/cmap_top/base/,4_cts.odb 4_cts.sdc) $(CONGESTION_RESULTS)/
	$(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(CONGESTION_BUILD)/orfs $(TOP_PART_VIEWS) SKIP_ANTENNA_REPAIR=1 \
		do-5_1_grt > $(CONGESTION_BUILD)/groute.log 2>&1 || { tail -30 $(CONGESTION_BUILD)/groute.log; exit 1; }
	cd $(ROOT) && CMAP_DB=$(CONGESTION_RESULTS)/5_1_grt.odb CMAP_SEGMENTS=$(CONGESTION_BUILD)/segments.txt \
		CMAP_DEF=$(CONGESTION_BUILD)/groute.def $(PNR_RUN) flow/route_segments.tcl > $(CONGESTION_BUILD)/segments.log 2>&1 \
		|| { tail -20 $(CONGESTION_BUILD)/segments.log; exit 1; }
	cd $(ROOT) && $(CONGESTION_MAP) $(CONGESTION_REPORT) $(CONGESTION_BUILD)/segments.txt $(CONGESTION_BUILD)/groute.def \
		--log $(CONGESTION_LOG) --reference $(CONGESTION_FROM)/orfs/logs/ihp-sg13g2/cmap_top/base/5_1_grt.log \
		--lef $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(CMAP_PART_LEF) --adjust $(CONGESTION_ADJUST) \
		--table $(CONGESTION_BUILD)/congestion.txt --png doc/images/cmap_top_congestion.png

# each bad case must fail with the message in its .expect file
CONGESTION_CASES := $(ROOT)/tests/cases/congestion
CONGESTION_CASE = $(CONGESTION_MAP) $(CONGESTION_CASES)/$(1).rpt $(CONGESTION_CASES)/good.segments $(CONGESTION_CASES)/good.def \
	--log $(CONGESTION_CASES)/$(2).log --reference $(CONGESTION_CASES)/good.log --lef $(KIT_DIR)/lef/sg13g2_tech.lef \
	$(CONGESTION_CASES)/cells.lef --adjust Metal2=0.65 Metal3=0.5 Metal4=0.15 Metal5=0.15

congestion-cases:
	mkdir -p $(CONGESTION_BUILD)/cases
	$(call CONGESTION_CASE,good,good) > $(CONGESTION_BUILD)/cases/good.txt
	while read -r line; do grep -qF "$$line" $(CONGESTION_BUILD)/cases/good.txt || { echo "good: no line $$line"; exit 1; }; done \
		< $(CONGESTION_CASES)/good.expect
	for pair in short_sum:good unparsed:good good:other_run good:no_table; do \
		report=$${pair%:*}; log=$${pair#*:}; name=$$report-$$log; \
		if $(call CONGESTION_CASE,$$report,$$log) > $(CONGESTION_BUILD)/cases/$$name.txt 2>&1; then \
			echo "$$name: passed, must fail"; exit 1; fi; \
		grep -F -f $(CONGESTION_CASES)/$$name.expect $(CONGESTION_BUILD)/cases/$$name.txt \
			|| { echo "$$name: failed with another message"; cat $(CONGESTION_BUILD)/cases/$$name.txt; exit 1; }; \
	done
	@echo "CONGESTION CASES PASS"
