AREA_BUILD := $(BUILD)/area
AREA_RUN = cd $(ROOT) && python3 scripts/area_breakdown.py

.PHONY: area-synth area-breakdown
area-synth: $(AREA_BUILD)/cmap_part/synth.v $(AREA_BUILD)/cmap_top/synth.v

# both levels again with every module kept, for the breakdown by unit
$(AREA_BUILD)/cmap_part/synth.v: $(addprefix $(ROOT)/,$(PART_RTL)) $(PART_SDC) $(ROOT)/tools/synth.tcl
	mkdir -p $(@D)
	cd $(ROOT) && $(SYNTH_RUN) top=cmap_part files="$(PART_RTL)" parameters="LANES=$(PART_LANES)" \
		liberty="$(KIT_SLOW_LIBS)" macro_liberty="$(KIT_SRAM_SLOW_LIB)" lef="$(KIT_LEFS)" \
		dont_use="$(KIT_DONT_USE)" sdc=$(PART_SDC) sdc_dir=/opt/signoff keep=all \
		netlist=$@.new reports=$(@D)/synth > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	mv $@.new $@

# The partition's views are checked here and not named as prerequisites, because their rules
# would rebuild the partition's layout.
$(AREA_BUILD)/cmap_top/synth.v: $(addprefix $(ROOT)/,$(TOP_RTL)) $(TOP_SDC) $(ROOT)/tools/synth.tcl
	test -s $(CMAP_PART_SLOW_LIB) && test -s $(CMAP_PART_LEF)
	mkdir -p $(@D)
	cd $(ROOT) && $(SYNTH_RUN) top=cmap_top files="$(TOP_RTL)" parameters="LANES=$(TOP_LANES)" \
		liberty="$(KIT_SLOW_LIBS)" block_liberty="$(CMAP_PART_SLOW_LIB)" lef="$(KIT_LEFS) $(CMAP_PART_LEF)" \
		dont_use="$(KIT_DONT_USE)" sdc=$(TOP_SDC) sdc_dir=/opt/signoff keep=all \
		netlist=$@.new reports=$(@D)/synth > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	mv $@.new $@

# Units come from the kept hierarchy, and layout additions from the flat netlists and the stage
# DEFs. The DEFs are no prerequisites either, for the same reason as the views above.
AREA_STAGES = floorplan placed cts groute routed final

area-breakdown: $(AREA_BUILD)/cmap_part/synth.v $(AREA_BUILD)/cmap_top/synth.v
	$(AREA_RUN) units --netlist $(AREA_BUILD)/cmap_part/synth.v --top cmap_part \
		--liberty $(KIT_SLOW_LIBS) --macro-liberty $(KIT_SRAM_SLOW_LIB) > $(AREA_BUILD)/cmap_part_units.txt
	$(AREA_RUN) units --netlist $(AREA_BUILD)/cmap_top/synth.v --top cmap_top \
		--liberty $(KIT_SLOW_LIBS) --macro-liberty $(CMAP_PART_SLOW_LIB) > $(AREA_BUILD)/cmap_top_units.txt
	$(AREA_RUN) layout --netlist $(PART_BUILD)/synth.v --top cmap_part \
		--liberty $(KIT_SLOW_LIBS) --macro-liberty $(KIT_SRAM_SLOW_LIB) \
		$(foreach stage,$(AREA_STAGES),--def $(stage) $(PART_BUILD)/$(stage).def) > $(AREA_BUILD)/cmap_part_layout.txt
	$(AREA_RUN) layout --netlist $(TOP_BUILD)/synth.v --top cmap_top \
		--liberty $(KIT_SLOW_LIBS) --macro-liberty $(CMAP_PART_SLOW_LIB) \
		$(foreach stage,$(AREA_STAGES),--def $(stage) $(TOP_BUILD)/$(stage).def) > $(AREA_BUILD)/cmap_top_layout.txt
	$(AREA_RUN) placed --liberty $(KIT_SLOW_LIBS) --macro-liberty $(KIT_SRAM_SLOW_LIB) $(CMAP_PART_SLOW_LIB) \
		--def $(PART_BUILD)/final.def 4 --def $(TOP_BUILD)/final.def 1 > $(AREA_BUILD)/placed.txt
	cat $(AREA_BUILD)/cmap_part_units.txt $(AREA_BUILD)/cmap_top_units.txt $(AREA_BUILD)/placed.txt

# each bad input must fail with its message
AREA_CASES := $(AREA_BUILD)/cases
area-must-fail = if $(AREA_RUN) $(2) > /dev/null 2> $(AREA_CASES)/error.txt; then \
		echo "passed, must fail: $(2)"; exit 1; fi; \
	grep -F '$(1)' $(AREA_CASES)/error.txt || { echo "failed with another message:"; cat $(AREA_CASES)/error.txt; exit 1; }

.PHONY: area-breakdown-cases
area-breakdown-cases: $(AREA_BUILD)/cmap_part/synth.v
	mkdir -p $(AREA_CASES)
	sed '0,/sg13g2_inv_1 /s//sg13g2_inv_3 /' $< > $(AREA_CASES)/unknown_cell.v
	sed '0,/^endmodule/s//  reg stray;\nendmodule/' $< > $(AREA_CASES)/stray_statement.v
	! cmp -s $< $(AREA_CASES)/unknown_cell.v && ! cmp -s $< $(AREA_CASES)/stray_statement.v
	$(call area-must-fail,is in no Liberty file,units --netlist $(AREA_CASES)/unknown_cell.v --top cmap_part \
		--liberty $(KIT_SLOW_LIBS) --macro-liberty $(KIT_SRAM_SLOW_LIB))
	$(call area-must-fail,cannot classify the statement,units --netlist $(AREA_CASES)/stray_statement.v --top cmap_part \
		--liberty $(KIT_SLOW_LIBS) --macro-liberty $(KIT_SRAM_SLOW_LIB))
	$(call area-must-fail,No such file or directory,placed --def $(AREA_CASES)/missing.def 1 --liberty $(KIT_SLOW_LIBS))
	@echo "AREA BREAKDOWN CASES PASS"
