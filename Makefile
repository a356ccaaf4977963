SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all
all: part-place top-place

-include tools/tools.mk
-include tools/netsim.mk
-include flow/cmap_part.mk
-include flow/cmap_top.mk
-include flow/flat.mk
-include flow/power.mk
-include flow/views.mk
-include flow/test_files.mk
-include flow/atpg.mk
-include flow/patterns_stil.mk
-include flow/pictures.mk
-include flow/shift_hold.mk
-include flow/area.mk
-include flow/antenna.mk
-include flow/spares.mk
-include flow/eco1_source.mk
-include flow/eco2_source.mk
-include flow/eco3_source.mk
-include flow/eco1.mk
-include flow/eco2.mk
-include flow/eco3.mk
-include flow/congestion.mk
-include flow/sdf.mk
-include tools/timed.mk
-include tools/patterns.mk

.PHONY: test model
test:
	scripts/ci_test.sh

model:
	model/murphi/run.sh

# every level to GDS and its whole sign-off run, partition first, then ECO 1 on the routed top,
# ECO 2 on ECO 1's and ECO 3 on ECO 2's, with the figures recorded in runs/signoff.csv; outside CI.
# The whole runs of the top go side by side with the scan pattern work, and the timed runs come
# last because they read sign-off's netlists and parasitics.
.PHONY: signoff signoff-base-checks
signoff:
	$(MAKE) part-final part-equiv part-signoff views-part spares-check-part SIGNOFF_FLAGS=--record
	$(MAKE) top-final top-equiv spares-check-top spares-case eco1-source eco1-case-fails eco1-final
	$(MAKE) eco2-source eco2-case-fails eco2-synth eco2-final
	$(MAKE) eco3-source eco3-case-fails eco3-synth eco3-final
	$(MAKE) -j 4 top-signoff eco1-signoff eco2-signoff eco3-signoff SIGNOFF_FLAGS=--record
	$(MAKE) patterns-signoff
	$(MAKE) -j 2 signoff-base-checks antenna-strict-eco2
	$(MAKE) eco2-checks
	$(MAKE) eco3-checks
	$(MAKE) patterns-timed

signoff-base-checks:
	$(MAKE) views-top views-check flat-timing peak-power shift-hold shift-hold-case
	$(MAKE) eco1-checks

# the project's checks on the final layouts and chains, and their bad-input cases
FINAL_CHECK_ENV = KIT_DIR=$(KIT_DIR) KIT_SRAM=$(KIT_SRAM) KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" CHECKS_WORK=$(BUILD)/final_checks \
	PART_DEF=$(PART_BUILD)/final.def TOP_DEF=$(TOP_BUILD)/final.def PART_LEF=$(CMAP_PART_LEF)

.PHONY: part-final-check top-final-check chains-check final-checks-cases
part-final-check: $(PART_BUILD)/final.def
	cd $(ROOT) && python3 scripts/check_final.py $< $(KIT_DIR)/lef/sg13g2_stdcell.lef $(KIT_DIR)/lef/$(KIT_SRAM).lef

top-final-check: $(TOP_BUILD)/final.def
	cd $(ROOT) && python3 scripts/check_final.py $< $(KIT_DIR)/lef/sg13g2_stdcell.lef $(CMAP_PART_LEF)

chains-check: $(PART_BUILD)/final.def $(TOP_BUILD)/final.def
	cd $(ROOT) && python3 scripts/check_chains.py --part-chains scan/cmap_part.chains --top-chains scan/cmap_top.chains \
		--part-def $(PART_BUILD)/final.def --top-def $(TOP_BUILD)/final.def --liberty $(KIT_SLOW_LIBS) \
		--lef $(KIT_DIR)/lef/$(KIT_SRAM).lef $(CMAP_PART_LEF)

final-checks-cases: $(PART_BUILD)/final.def $(TOP_BUILD)/final.def
	cd $(ROOT) && $(FINAL_CHECK_ENV) scripts/test_final_checks.sh all
