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

# $(1): name, $(2): merged top GDS
define antenna-strict
.PHONY: antenna-strict-$(1)
antenna-strict-$(1): $(ANTENNA_BUILD)/$(1)/antenna.lyrdb

$(ANTENNA_BUILD)/$(1)/antenna.lyrdb: $(2) $(ANTENNA_BUILD)/strict.drc
	@mkdir -p $$(@D)
	$(KLAYOUT_RUN) -r $(ANTENNA_BUILD)/strict.drc -rd input=$(2) -rd topcell=cmap_top -rd threads=$(ANTENNA_THREADS) \
		-rd report=$$@.new > $(ANTENNA_BUILD)/$(1)/antenna.log 2>&1 || { tail -20 $(ANTENNA_BUILD)/$(1)/antenna.log; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call antenna-strict,base,$(TOP_BUILD)/final.gds))
