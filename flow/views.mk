VIEWS := $(BUILD)/views
VIEWS_SCRATCH := $(BUILD)/h-views
VIEWS_THREADS := 3
VIEWS_MODES := func shift capture bist
VIEWS_CORNERS := slow typ fast
VIEWS_LEVELS := cmap_part cmap_top

$(VIEWS)/%: TOOL_THREADS := $(VIEWS_THREADS)
$(VIEWS_SCRATCH)/%: TOOL_THREADS := $(VIEWS_THREADS)

# Extraction and the read-back of the hand-off SDC run in the open OpenROAD and OpenSTA,
# as sign-off's do, because the layout tool's own differ (runs/handoff_views.rst).
OPENROAD_RUN ?= openroad -threads $(VIEWS_THREADS) -no_splash -exit
STA_RUN ?= sta -threads $(VIEWS_THREADS) -no_splash -exit
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_RCX_RULES ?= $(KIT_DIR)/rcx_patterns.rules

# corners: libraries, and the capacitance of each against the nominal extraction
VIEWS_LIBS_slow = $(KIT_SLOW_LIBS) $(KIT_SRAM_SLOW_LIB)
VIEWS_LIBS_typ = $(KIT_TYP_LIBS) $(KIT_SRAM_TYP_LIB)
VIEWS_LIBS_fast = $(KIT_FAST_LIBS) $(KIT_SRAM_FAST_LIB)
VIEWS_CAPACITANCE_slow := 1.12
VIEWS_CAPACITANCE_typ := 1.0
VIEWS_CAPACITANCE_fast := 0.88
VIEWS_CORNER_NAME_slow := slow_1p08V_125C
VIEWS_CORNER_NAME_typ := typ_1p20V_25C
VIEWS_CORNER_NAME_fast := fast_1p32V_m40C

# Inputs are the finished layouts as they stand. Their DEF is taken from the flow's
# results folder, because build/LEVEL/final.def is a make target of the layout flow.
VIEWS_DB_cmap_part := $(PART_BUILD)/final.odb
VIEWS_DEF_cmap_part := $(PART_RESULTS)/6_final.def
VIEWS_GDS_cmap_part := $(PART_BUILD)/final.gds
VIEWS_LEFS_cmap_part = $(KIT_LEFS)
VIEWS_BLOCK_LIBS_cmap_part =
VIEWS_GDS_CHECK_cmap_part = --macro $(KIT_SRAM)
VIEWS_REPORT_cmap_part := $(BUILD)/part-signoff/full/report.json

VIEWS_DB_cmap_top := $(TOP_BUILD)/final.odb
VIEWS_DEF_cmap_top := $(TOP_RESULTS)/6_final.def
VIEWS_GDS_cmap_top := $(TOP_BUILD)/final.gds
VIEWS_LEFS_cmap_top = $(KIT_LEFS) $(VIEWS)/cmap_part/cmap_part.lef
VIEWS_BLOCK_LIBS_cmap_top = $(VIEWS)/cmap_part/cmap_part_$(1).lib
VIEWS_GDS_CHECK_cmap_top = --macro $(KIT_SRAM) --block cmap_part --block-gds $(VIEWS)/cmap_part/cmap_part.gds --block-count 4
VIEWS_REPORT_cmap_top := $(BUILD)/top-signoff/full/report.json

views_libs = $(VIEWS_LIBS_$(2)) $(call VIEWS_BLOCK_LIBS_$(1),$(2))

# $(1): level
define views-level
$(1)_VIEW_FILES := $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v \
	$(VIEWS_CORNERS:%=$(VIEWS)/$(1)/$(1)_%.lib) $(VIEWS_CORNERS:%=$(VIEWS)/$(1)/$(1)_%.spef) \
	$(VIEWS_MODES:%=$(VIEWS)/$(1)/$(1)_%.sdc)

# GDS, checked against its parts
$(VIEWS)/$(1)/$(1).gds: $(VIEWS_GDS_$(1)) $(ROOT)/flow/views/gds_view.py $(if $(filter cmap_top,$(1)),$(VIEWS)/cmap_part/cmap_part.gds)
	@mkdir -p $$(@D)
	$(KLAYOUT_PYTHON) $(ROOT)/flow/views/gds_view.py $$< $$@ --top $(1) $(VIEWS_GDS_CHECK_$(1))

# abstract
$(VIEWS)/$(1)/$(1).lef: $(VIEWS_DB_$(1)) $(ROOT)/flow/views/abstract.tcl
	@mkdir -p $$(@D) $(VIEWS_SCRATCH)/$(1)
	cd $(ROOT) && CMAP_DB=$$< CMAP_LEF=$$@ $$(PNR_RUN) flow/views/abstract.tcl > $(VIEWS_SCRATCH)/$(1)/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS_SCRATCH)/$(1)/abstract.log; exit 1; }

# netlist and nominal parasitics, from one reading of the DEF so that their names agree
$(VIEWS)/$(1)/$(1).v $(VIEWS_SCRATCH)/$(1)/$(1)_nominal.spef &: $(VIEWS_DEF_$(1)) $(ROOT)/flow/views/extract.tcl \
		$(if $(filter cmap_top,$(1)),$(VIEWS)/cmap_part/cmap_part.lef)
	@mkdir -p $(VIEWS)/$(1) $(VIEWS_SCRATCH)/$(1)
	cd $(ROOT) && CMAP_LEFS="$(VIEWS_LEFS_$(1))" CMAP_DEF=$$< CMAP_RULES=$(KIT_RCX_RULES) \
		CMAP_NETLIST=$(VIEWS)/$(1)/$(1).v CMAP_SPEF=$(VIEWS_SCRATCH)/$(1)/$(1)_nominal.spef \
		$(OPENROAD_RUN) flow/views/extract.tcl > $(VIEWS_SCRATCH)/$(1)/extract.log 2>&1 \
		|| { tail -20 $(VIEWS_SCRATCH)/$(1)/extract.log; exit 1; }

$(VIEWS)/$(1)/$(1)_%.spef: $(VIEWS_SCRATCH)/$(1)/$(1)_nominal.spef $(ROOT)/flow/views/spef_corner.py
	python3 $(ROOT)/flow/views/spef_corner.py $$< $$@ --capacitance $$(VIEWS_CAPACITANCE_$$*) \
		--title "$(1) $$(VIEWS_CORNER_NAME_$$*), flow/views/extract.tcl"

# timing model, one session a corner
$(VIEWS)/$(1)/$(1)_%.lib: $(VIEWS_DB_$(1)) $(VIEWS)/$(1)/$(1)_%.spef $(ROOT)/flow/views/liberty.tcl \
		$(ROOT)/constraints/$(1)/$(1).sdc $(call VIEWS_BLOCK_LIBS_$(1),%)
	cd $(ROOT) && CMAP_LIBS="$$(call views_libs,$(1),$$*)" CMAP_DB=$(VIEWS_DB_$(1)) CMAP_SPEF=$(VIEWS)/$(1)/$(1)_$$*.spef \
		CMAP_SDC=constraints/$(1)/$(1).sdc CMAP_TOP=$(1) CMAP_LIB=$$@ \
		$$(PNR_RUN) flow/views/liberty.tcl > $(VIEWS_SCRATCH)/$(1)/liberty_$$*.log 2>&1 \
		|| { tail -20 $(VIEWS_SCRATCH)/$(1)/liberty_$$*.log; exit 1; }

# constraints of each mode, written after the tree with every corner loaded
$(VIEWS)/$(1)/$(1)_%.sdc: $(VIEWS_DB_$(1)) $(VIEWS_CORNERS:%=$(VIEWS)/$(1)/$(1)_%.spef) $(ROOT)/constraints/$(1)/%.sdc \
		$(ROOT)/constraints/$(1)/$(1).sdc $(ROOT)/flow/views/write_sdc.tcl $(ROOT)/flow/views/handoff_sdc.py \
		$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_BLOCK_LIBS_$(1),$(corner)))
	cd $(ROOT) && CMAP_CORNERS="$(VIEWS_CORNERS)" $(foreach corner,$(VIEWS_CORNERS),CMAP_LIBS_$(corner)="$(call views_libs,$(1),$(corner))" \
		CMAP_SPEF_$(corner)=$(VIEWS)/$(1)/$(1)_$(corner).spef) CMAP_DB=$(VIEWS_DB_$(1)) \
		CMAP_MODE_SDC=constraints/$(1)/$$*.sdc CMAP_OUT=$(VIEWS_SCRATCH)/$(1)/$$*.written.sdc \
		$$(PNR_RUN) flow/views/write_sdc.tcl > $(VIEWS_SCRATCH)/$(1)/sdc_$$*.log 2>&1 \
		|| { tail -20 $(VIEWS_SCRATCH)/$(1)/sdc_$$*.log; exit 1; }
	python3 $(ROOT)/flow/views/handoff_sdc.py $(VIEWS_SCRATCH)/$(1)/$$*.written.sdc $$@ --title "$(1), mode $$*"

# against sign-off's slack, one table for each timer
$(VIEWS_SCRATCH)/$(1)/slack_%.rst: $(foreach mode,$(VIEWS_MODES),$(VIEWS_SCRATCH)/$(1)/check_%/$(mode)_slow.txt \
		$(VIEWS_SCRATCH)/$(1)/check_%/$(mode)_fast.txt) $(VIEWS_REPORT_$(1)) $(ROOT)/flow/views/compare_slack.py
	set -o pipefail; python3 $(ROOT)/flow/views/compare_slack.py --checks $(VIEWS_SCRATCH)/$(1)/check_$$* \
		--report $(VIEWS_REPORT_$(1)) --modes $(VIEWS_MODES) --corners slow:$(VIEWS_CORNER_NAME_slow) fast:$(VIEWS_CORNER_NAME_fast) \
		--title "$(1), $$*" $$(VIEWS_COMPARE_$(1)_$$*) | tee $$@.new
	mv $$@.new $$@
endef

# The hand-off SDC is read back with the hand-off netlist and parasitics, in OpenSTA (sta)
# and in the layout tool (pnr). The top's sign-off reads the partition's hand-off views too.
VIEWS_CHECKS_cmap_part := sta pnr
VIEWS_CHECKS_cmap_top := sta pnr
VIEWS_TIMER_sta = $(STA_RUN)
VIEWS_TIMER_pnr = $(PNR_RUN)
VIEWS_CHECK_LIBS_sta = $(call views_libs,$(1),$(2))
VIEWS_CHECK_LIBS_pnr = $(call views_libs,$(1),$(2))

# $(1): level, $(2): mode, $(3): corner, $(4): check
define views-check
$(VIEWS_SCRATCH)/$(1)/check_$(4)/$(2)_$(3).txt: $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_$(2).sdc $(VIEWS)/$(1)/$(1)_$(3).spef \
		$(call VIEWS_BLOCK_LIBS_$(1),$(3)) $(ROOT)/flow/views/check_timing.tcl
	@mkdir -p $$(@D)
	cd $(ROOT) && CMAP_LIBS="$(call VIEWS_CHECK_LIBS_$(4),$(1),$(3))" CMAP_NETLIST=$(VIEWS)/$(1)/$(1).v CMAP_TOP=$(1) \
		CMAP_SDC=$(VIEWS)/$(1)/$(1)_$(2).sdc CMAP_SPEF=$(VIEWS)/$(1)/$(1)_$(3).spef \
		CMAP_REPORT=$$@ $$(VIEWS_TIMER_$(4)) flow/views/check_timing.tcl > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views-level,$(level))))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,slow fast,$(foreach check,$(VIEWS_CHECKS_$(level)),\
	$(eval $(call views-check,$(level),$(mode),$(corner),$(check)))))))

# each session takes the whole thread budget, so they run one after another
.NOTPARALLEL: views views-part views-top views-check

.PHONY: views views-part views-top views-check views-cases
views-part: $(cmap_part_VIEW_FILES)
views-top: $(cmap_top_VIEW_FILES)
views: views-part views-top

# The layout tool's tables are for the record only, since it times an output's hold against
# the late arrival at its reference pin, where OpenSTA takes the early one.
VIEWS_COMPARE_cmap_part_pnr = --record-only
VIEWS_COMPARE_cmap_top_pnr = --record-only

views-check: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_CHECKS_$(level):%=$(VIEWS_SCRATCH)/$(level)/slack_%.rst))

# the checks of the views, each on a bad input that it must refuse
views-cases:
	cd $(ROOT) && tests/cases/views/run.sh
