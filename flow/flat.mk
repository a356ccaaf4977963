FLAT_BUILD ?= $(BUILD)/flat
FLAT_THREADS ?= 3
FLAT_TOP_RUN ?= $(BUILD)/top-signoff/full
FLAT_PART_RUN ?= $(BUILD)/part-signoff/full
FLAT_INPUTS := $(FLAT_BUILD)/inputs
FLAT_MODES := func shift capture bist
FLAT_CORNERS := slow fast

$(FLAT_BUILD)/%: TOOL_THREADS := $(FLAT_THREADS)

# netlists, parasitics and figures of both levels' sign-off runs
FLAT_CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_RUN_FILES := layout/final.v report.json $(FLAT_CORNER_NAMES:%=parasitics/%.spef)
FLAT_COPIES := $(FLAT_RUN_FILES:%=$(FLAT_INPUTS)/top/%) $(FLAT_RUN_FILES:%=$(FLAT_INPUTS)/part/%) \
	$(FLAT_INPUTS)/abstract/cmap_part_typ.lib

# Copies keep their sources' dates, since a sign-off run empties its folder when it starts again.
$(FLAT_INPUTS)/top/%: $(FLAT_TOP_RUN)/%
	@mkdir -p $(@D)
	cp -p $< $@

$(FLAT_INPUTS)/part/%: $(FLAT_PART_RUN)/%
	@mkdir -p $(@D)
	cp -p $< $@

$(FLAT_INPUTS)/abstract/cmap_part_typ.lib: $(CMAP_PART_TYP_LIB)
	@mkdir -p $(@D)
	cp -p $< $@

$(FLAT_INPUTS)/sources.txt: $(FLAT_COPIES)
	{ echo "top $(FLAT_TOP_RUN)"; echo "partition $(FLAT_PART_RUN)"; \
	for file in $^; do \
		echo "$${file#$(FLAT_INPUTS)/} $$(date -u -r $$file '+%F %T') $$(sha256sum $$file | cut -c1-12)"; \
	done; } > $@

# timing, one session for each mode and corner
FLAT_LIBS_slow = $(KIT_SLOW_LIBS) $(KIT_SRAM_SLOW_LIB)
FLAT_LIBS_fast = $(KIT_FAST_LIBS) $(KIT_SRAM_FAST_LIB)
FLAT_SPEF_slow := slow_1p08V_125C
FLAT_SPEF_fast := fast_1p32V_m40C
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/timing/$(mode)_$(corner).txt))

flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

$(FLAT_BUILD)/timing/%.txt: $(FLAT_INPUTS)/sources.txt $(ROOT)/scripts/flat_timing.tcl \
		$(wildcard $(ROOT)/constraints/cmap_top/*.sdc)
	@mkdir -p $(@D)
	cd $(ROOT) && CMAP_MODE=$(flat_mode) CMAP_CORNER=$(flat_corner) CMAP_LIBS="$(FLAT_LIBS_$(flat_corner))" \
		CMAP_TOP_NETLIST=$(FLAT_INPUTS)/top/layout/final.v CMAP_PART_NETLIST=$(FLAT_INPUTS)/part/layout/final.v \
		CMAP_TOP_SPEF=$(FLAT_INPUTS)/top/parasitics/$(FLAT_SPEF_$(flat_corner)).spef \
		CMAP_PART_SPEF=$(FLAT_INPUTS)/part/parasitics/$(FLAT_SPEF_$(flat_corner)).spef \
		CMAP_REPORT=$@ CMAP_PATHS=$(@:.txt=.paths) \
		$(PNR_RUN) scripts/flat_timing.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

# each session takes the whole thread budget, so they run one after another
.NOTPARALLEL: flat-timing

.PHONY: flat-timing
flat-timing: $(FLAT_SESSIONS)
	set -o pipefail; cd $(ROOT) && python3 scripts/flat_timing.py --sessions $(FLAT_BUILD)/timing \
		--modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
		--top-report $(FLAT_INPUTS)/top/report.json --part-report $(FLAT_INPUTS)/part/report.json \
		--pending signoff/pending | tee $(FLAT_BUILD)/flat_timing.txt
