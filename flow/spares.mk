SPARES_PLAN := $(ROOT)/flow/spares/plan.txt
SPARES_BUILD := $(BUILD)/spares
SPARES_PART_DEF ?= $(PART_BUILD)/final.def
SPARES_TOP_DEF ?= $(TOP_BUILD)/final.def
SPARES_PART_ARGS = --level cmap_part --lef $(KIT_LEFS) --chains scan/cmap_part.chains scan/final/cmap_part.chains
SPARES_TOP_ARGS = --level cmap_top --lef $(KIT_LEFS) $(CMAP_PART_LEF) --chains scan/cmap_top.chains scan/final/cmap_top.chains

# the final DEFs are read where they lie and never rebuilt from here
.PHONY: spares-check spares-check-part spares-check-top spares-case
spares-check-part:
	@mkdir -p $(SPARES_BUILD)
	set -o pipefail; cd $(ROOT) && python3 scripts/check_spares.py --plan $(SPARES_PLAN) --def $(SPARES_PART_DEF) \
		$(SPARES_PART_ARGS) | tee $(SPARES_BUILD)/cmap_part.txt

spares-check-top:
	@mkdir -p $(SPARES_BUILD)
	set -o pipefail; cd $(ROOT) && python3 scripts/check_spares.py --plan $(SPARES_PLAN) --def $(SPARES_TOP_DEF) \
		$(SPARES_TOP_ARGS) | tee $(SPARES_BUILD)/cmap_top.txt

spares-check: spares-check-part spares-check-top

# copies of the partition's final DEF with one fault each, which the check must refuse
spares-case:
	cd $(ROOT) && python3 tests/cases/spares/run.py --work $(SPARES_BUILD)/cases --def $(SPARES_PART_DEF) \
		--plan $(SPARES_PLAN) $(SPARES_PART_ARGS)
