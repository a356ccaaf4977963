-include $(ROOT)/tools/power_sim.mk

POWER_BUILD ?= $(FLAT_BUILD)/power
POWER_RUNS := workload bist
POWER_SCOPES := top u_part_nw u_part_ne u_part_sw u_part_se

$(POWER_BUILD)/%: TOOL_THREADS := $(FLAT_THREADS)

# the bench on the routed netlists of both levels, with the SRAM model and the kit's cell models
KIT_CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# POWER_TB names the bench's folder: an ECO whose patch changes the bench passes its copy's
POWER_TB ?= tb
POWER_SIM_FILES = $(POWER_TB)/cmap_tb_pkg.sv tb/cmap_sram_model.sv $(KIT_CELL_MODELS) \
	$(FLAT_INPUTS)/part/layout/final.v $(FLAT_INPUTS)/top/layout/final.v $(POWER_TB)/cmap_tb.sv scripts/power_window.sv
POWER_SIM_INPUTS = $(FLAT_INPUTS)/sources.txt $(addprefix $(ROOT)/,$(POWER_TB)/cmap_tb_pkg.sv tb/cmap_sram_model.sv \
	$(POWER_TB)/cmap_tb.sv scripts/power_window.sv) $(wildcard $(ROOT)/tests/cases/*)

POWER_SPANS := $(POWER_RUNS) $(POWER_RUNS:%=%_busy)

# an ECO's netlist runs the cases of its own patched copy
POWER_PLUSARGS ?=
POWER_DESIGN ?= design.json
POWER_TOP_CONFIG ?= signoff/cmap_top.toml

# whole run: the bench's verdict, the activity and the times of the busy part
$(POWER_RUNS:%=$(POWER_BUILD)/sim/%.saif): $(POWER_BUILD)/sim/%.saif: $(POWER_SIM_INPUTS)
	@mkdir -p $(@D)
	cd $(ROOT) && $(POWER_SIM) $(POWER_SIM_FILES) +test=$* $(POWER_PLUSARGS) $(call POWER_ACTIVITY,$@.new) \
		> $(@:.saif=.log) 2>&1 || { tail -20 $(@:.saif=.log); exit 1; }
	grep -q "^BENCH PASS" $(@:.saif=.log) || { tail -20 $(@:.saif=.log); exit 1; }
	mv $@.new $@

# busy part alone: the workload's sweeps from the first header to the last, or the first March C-
$(POWER_RUNS:%=$(POWER_BUILD)/sim/%_busy.saif): $(POWER_BUILD)/sim/%_busy.saif: $(POWER_BUILD)/sim/%.saif
	rm -f $(@:.saif=.status); window=$$(python3 $(ROOT)/scripts/peak_power.py window $* $(POWER_BUILD)/sim/$*.log) && \
	cd $(ROOT) && $(POWER_SIM) $(POWER_SIM_FILES) +test=$* $(POWER_PLUSARGS) $(call POWER_ACTIVITY,$@.new) \
		$(call POWER_WINDOW,$${window% *},$${window#* },$(@:.saif=.status)) > $(@:.saif=.log) 2>&1; \
	$(call POWER_WINDOW_ENDED,$(@:.saif=.status)) || { tail -20 $(@:.saif=.log); exit 1; }
	mv $@.new $@

# power of each level at the typical corner, the top with the partitions as empty views
POWER_LIBS = $(KIT_TYP_LIBS) $(KIT_SRAM_TYP_LIB)
POWER_ENV_top = CMAP_DESIGN=cmap_top CMAP_NETLIST=$(FLAT_INPUTS)/top/layout/final.v \
	CMAP_LIBS="$(POWER_LIBS) $(FLAT_INPUTS)/abstract/cmap_part_typ.lib" CMAP_SDC=constraints/cmap_top/func.sdc \
	CMAP_SPEF=$(FLAT_INPUTS)/top/parasitics/typ_1p20V_25C.spef
POWER_ENV_part = CMAP_DESIGN=cmap_part CMAP_NETLIST=$(FLAT_INPUTS)/part/layout/final.v \
	CMAP_LIBS="$(POWER_LIBS)" CMAP_SDC=constraints/cmap_part/func.sdc \
	CMAP_SPEF=$(FLAT_INPUTS)/part/parasitics/typ_1p20V_25C.spef
power_session = CMAP_SAIF=$< CMAP_SCOPE=cmap_tb/dut$(if $(filter top,$(2)),,/$(2)) \
	CMAP_REPORT=$(@D)/$(1)_$(2).txt $(POWER_ENV_$(if $(filter top,$(2)),top,part)) \
	$(PNR_RUN) scripts/peak_power.tcl > $(@D)/$(1)_$(2).log 2>&1 || { tail -20 $(@D)/$(1)_$(2).log; exit 1; }

$(POWER_SPANS:%=$(POWER_BUILD)/session/%.done): $(POWER_BUILD)/session/%.done: $(POWER_BUILD)/sim/%.saif $(ROOT)/scripts/peak_power.tcl
	@mkdir -p $(@D)
	cd $(ROOT) && $(foreach scope,$(POWER_SCOPES),$(call power_session,$*,$(scope)) &&) touch $@

.NOTPARALLEL: peak-power

.PHONY: peak-power
peak-power: $(POWER_SPANS:%=$(POWER_BUILD)/session/%.done)
	set -o pipefail; cd $(ROOT) && python3 scripts/peak_power.py table --sessions $(POWER_BUILD)/session \
		--sims $(POWER_BUILD)/sim --runs $(POWER_RUNS) --part-report $(FLAT_INPUTS)/part/report.json \
		--design $(POWER_DESIGN) --part-design designs/cmap_part.json \
		--top-config $(POWER_TOP_CONFIG) --part-config signoff/cmap_part.toml \
		--pending signoff/pending | tee $(POWER_BUILD)/peak_power.txt
