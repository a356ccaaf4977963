# delays of the flat hierarchy for the timed simulations, from sign-off's netlists and parasitics
SDF_BUILD ?= $(BUILD)/sdf
SDF_TOP_RUN ?= $(BUILD)/eco2-signoff/full
SDF_PART_RUN ?= $(BUILD)/part-signoff/full
SDF_CORNERS := slow fast

$(SDF_BUILD)/%: TOOL_THREADS := 4

SDF_LIBS_slow = $(KIT_SLOW_LIBS) $(KIT_SRAM_SLOW_LIB)
SDF_LIBS_fast = $(KIT_FAST_LIBS) $(KIT_SRAM_FAST_LIB)
SDF_SPEF_slow := slow_1p08V_125C
SDF_SPEF_fast := fast_1p32V_m40C

# Sign-off's netlists are the final ones with the antenna diodes, which its parasitics name, so
# the simulations read these netlists too.
$(SDF_BUILD)/cmap_top_%.sdf: $(SDF_TOP_RUN)/layout/final.v $(SDF_PART_RUN)/layout/final.v \
		$(ROOT)/scripts/flat_sdf.tcl $(ROOT)/scripts/check_sdf.py
	@mkdir -p $(@D)
	cd $(ROOT) && CMAP_LIBS="$(SDF_LIBS_$*)" CMAP_TOP_NETLIST=$(word 1,$^) CMAP_PART_NETLIST=$(word 2,$^) \
		CMAP_TOP_SPEF=$(SDF_TOP_RUN)/parasitics/$(SDF_SPEF_$*).spef \
		CMAP_PART_SPEF=$(SDF_PART_RUN)/parasitics/$(SDF_SPEF_$*).spef CMAP_SDF=$@ \
		$(PNR_RUN) scripts/flat_sdf.tcl > $(@:.sdf=.log) 2>&1 || { tail -20 $(@:.sdf=.log); exit 1; }
	set -o pipefail; python3 $(ROOT)/scripts/check_sdf.py $@ --top-netlist $(word 1,$^) --part-netlist $(word 2,$^) \
		--liberty $(SDF_LIBS_$*) --annotation $@.annotation --log $(@:.sdf=.log) | tee $(@:.sdf=.check) \
		|| { mv $@ $@.rejected; exit 1; }

.PHONY: sdf
sdf: $(SDF_CORNERS:%=$(SDF_BUILD)/cmap_top_%.sdf)

# the SDF check and the timing-check report check on their cases
.PHONY: timed-checks-test
timed-checks-test:
	KIT_SLOW_LIB=$(KIT_SLOW_LIBS) $(ROOT)/scripts/test_timed_checks.sh
