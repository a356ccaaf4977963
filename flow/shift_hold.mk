SHIFT_HOLD_BUILD ?= $(BUILD)/shift-hold
SHIFT_HOLD_THREADS ?= 2
SHIFT_HOLD_TOP_RUN ?= $(BUILD)/top-signoff/full
SHIFT_HOLD_PART_RUN ?= $(BUILD)/part-signoff/full

$(SHIFT_HOLD_BUILD)/%: TOOL_THREADS := $(SHIFT_HOLD_THREADS)

# the shift constraints without the ring_clk hold exception, to see what it covers
SHIFT_HOLD_EXCEPTION = ^set_false_path -hold -from \[all_registers -clock ring_clk\]
$(SHIFT_HOLD_BUILD)/unexcepted.sdc: constraints/cmap_top/shift.sdc
	@mkdir -p $(@D)
	test $$(grep -c -- '$(SHIFT_HOLD_EXCEPTION)' $<) -eq 1
	sed -e '/$(SHIFT_HOLD_EXCEPTION)/d' $< > $@

shift_hold_libs_slow = $(KIT_SLOW_LIBS) $(KIT_SRAM_SLOW_LIB)
shift_hold_libs_fast = $(KIT_FAST_LIBS) $(KIT_SRAM_FAST_LIB)
shift_hold_spef_slow = slow_1p08V_125C
shift_hold_spef_fast = fast_1p32V_m40C
shift_hold_view_slow = $(BUILD)/views/cmap_part/cmap_part_slow.lib
shift_hold_view_fast = $(BUILD)/views/cmap_part/cmap_part_fast.lib

# one session for each level, corner and set of constraints: LEVEL_CORNER_VARIANT.txt
shift_hold_word = $(word $(1),$(subst _, ,$*))
$(SHIFT_HOLD_BUILD)/%.txt: scripts/shift_hold_scope.tcl $(wildcard constraints/cmap_*/*.sdc) $(SHIFT_HOLD_BUILD)/unexcepted.sdc
	@mkdir -p $(@D)
	cd $(ROOT) && level=$(call shift_hold_word,1) corner=$(call shift_hold_word,2) variant=$(call shift_hold_word,3); \
	case $$variant in \
		mode) sdc=constraints/cmap_$${level/flat/top}/shift.sdc;; \
		unexcepted) sdc=$(SHIFT_HOLD_BUILD)/unexcepted.sdc;; \
		broad) sdc=tests/cases/shift_hold/broad.sdc;; \
	esac; \
	[ $$level = part ] && sdc=$${sdc/cmap_top/cmap_part}; \
	libs="$(shift_hold_libs_$(call shift_hold_word,2))"; \
	[ $$level = top ] && libs="$$libs $(shift_hold_view_$(call shift_hold_word,2))"; \
	CMAP_LEVEL=$$level CMAP_CORNER=$$corner CMAP_LIBS="$$libs" CMAP_SDC=$$sdc CMAP_REPORT=$@ \
		CMAP_TOP_NETLIST=$(SHIFT_HOLD_TOP_RUN)/layout/final.v CMAP_PART_NETLIST=$(SHIFT_HOLD_PART_RUN)/layout/final.v \
		CMAP_TOP_SPEF=$(SHIFT_HOLD_TOP_RUN)/parasitics/$(shift_hold_spef_$(call shift_hold_word,2)).spef \
		CMAP_PART_SPEF=$(SHIFT_HOLD_PART_RUN)/parasitics/$(shift_hold_spef_$(call shift_hold_word,2)).spef \
		$(PNR_RUN) scripts/shift_hold_scope.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

SHIFT_HOLD_CORNERS := slow fast
SHIFT_HOLD_SESSIONS := $(foreach corner,$(SHIFT_HOLD_CORNERS),\
	$(SHIFT_HOLD_BUILD)/part_$(corner)_mode.txt \
	$(foreach level,top flat,$(SHIFT_HOLD_BUILD)/$(level)_$(corner)_mode.txt $(SHIFT_HOLD_BUILD)/$(level)_$(corner)_unexcepted.txt))

# lockup latches and scan inputs keep their hold checks in shift; the exception covers only steered D pins
.PHONY: shift-hold shift-hold-case
shift-hold: $(SHIFT_HOLD_SESSIONS)
	cd $(ROOT) && for corner in $(SHIFT_HOLD_CORNERS); do \
		python3 scripts/shift_hold_scope.py --name part_$$corner --session $(SHIFT_HOLD_BUILD)/part_$${corner}_mode.txt || exit 1; \
		for level in top flat; do \
			python3 scripts/shift_hold_scope.py --name $${level}_$$corner --session $(SHIFT_HOLD_BUILD)/$${level}_$${corner}_mode.txt \
				--unexcepted $(SHIFT_HOLD_BUILD)/$${level}_$${corner}_unexcepted.txt \
				--covered $(SHIFT_HOLD_BUILD)/$${level}_$${corner}_covered.txt || exit 1; \
		done; \
	done

# the exception as it was, over every pin named D, must fail
shift-hold-case: $(SHIFT_HOLD_BUILD)/top_slow_broad.txt $(SHIFT_HOLD_BUILD)/top_slow_unexcepted.txt
	cd $(ROOT) && ! python3 scripts/shift_hold_scope.py --name top_slow_broad --session $(SHIFT_HOLD_BUILD)/top_slow_broad.txt \
		--unexcepted $(SHIFT_HOLD_BUILD)/top_slow_unexcepted.txt --covered $(SHIFT_HOLD_BUILD)/top_slow_broad_covered.txt
