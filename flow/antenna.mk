ANTENNA_BUILD := $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4

# The kit's antenna deck counts a gate as protected once any diode sits on its net, even where only a
# higher metal joins the two, so the copy made here counts only what is joined on each metal step.
# It is written at run time from the installed deck and never kept.
$(ANTENNA_BUILD)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	test $$(grep -c 'area(d) > 0.16 ? 0 :' $@.new) -ge 1 || { echo "antenna deck: the stricter rule did not apply"; exit 1; }
	mv $@.new $@

# $(1): name, $(2): merged top GDS; the report lists every marker, and fails on one over 220
define antenna-strict
.PHONY: antenna-strict-$(1)
antenna-strict-$(1): $(ANTENNA_BUILD)/$(1)/antenna.lyrdb
	set -o pipefail; $(KLAYOUT_PYTHON) $(ROOT)/scripts/antenna_report.py $$< --def $(3) --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
		| tee $(ANTENNA_BUILD)/$(1)/report.txt

$(ANTENNA_BUILD)/$(1)/antenna.lyrdb: $(2) $(ANTENNA_BUILD)/strict.drc
	@mkdir -p $$(@D)
	$(KLAYOUT_RUN) -r $(ANTENNA_BUILD)/strict.drc -rd input=$(2) -rd topcell=cmap_top -rd threads=$(ANTENNA_THREADS) \
		-rd report=$$@.new > $(ANTENNA_BUILD)/$(1)/antenna.log 2>&1 || { tail -20 $(ANTENNA_BUILD)/$(1)/antenna.log; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call antenna-strict,base,$(TOP_BUILD)/final.gds,$(TOP_BUILD)/final.def))
$(eval $(call antenna-strict,eco1,$(BUILD)/eco1/top/final.gds,$(BUILD)/eco1/top/final.def))
$(eval $(call antenna-strict,eco2,$(BUILD)/eco2/top/final.gds,$(BUILD)/eco2/top/final.def))
$(eval $(call antenna-strict,eco3,$(BUILD)/eco3/top/final.gds,$(BUILD)/eco3/top/final.def))

# a gate on a long wire with no diode, which the stricter deck and the report must flag
.PHONY: antenna-case
antenna-case: $(ANTENNA_BUILD)/strict.drc
	mkdir -p $(ANTENNA_BUILD)/case
	$(KLAYOUT_PYTHON) $(ROOT)/tests/cases/antenna/long_wire.py $(ANTENNA_BUILD)/case/long_wire.gds
	$(KLAYOUT_RUN) -r $(ANTENNA_BUILD)/strict.drc -rd input=$(ANTENNA_BUILD)/case/long_wire.gds -rd topcell=antenna_case \
		-rd threads=1 -rd report=$(ANTENNA_BUILD)/case/antenna.lyrdb > $(ANTENNA_BUILD)/case/antenna.log 2>&1
	! $(KLAYOUT_PYTHON) $(ROOT)/scripts/antenna_report.py $(ANTENNA_BUILD)/case/antenna.lyrdb > $(ANTENNA_BUILD)/case/report.txt
	grep "ratio 616.1" $(ANTENNA_BUILD)/case/report.txt
