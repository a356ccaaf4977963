# equivalence of a layout netlist with the RTL, four threads beside a sign-off run
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 3600
EQUIV_RUN = $(ROOT)/tools/equivalence.sh threads=$(EQUIV_THREADS) budget=$(EQUIV_BUDGET)

# the top is proved with each partition as a box compared at its pins, since every partition
# has a proof of its own. Stitching rewires the partitions' scan inputs, which carry nothing
# while scan_en is low, so the netlist copy ties them low and scan_in is held low on both sides.
TOP_EQUIV_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json)
TOP_EQUIV_HOLD = scan_en=0 $(foreach bit,$(shell seq 0 23),scan_in[$(bit)]=0)
TOP_EQUIV_WORDS = top=cmap_top files="$(TOP_EQUIV_RTL)" parameters="LANES=$(TOP_LANES)" \
	liberty="$(KIT_SLOW_LIBS)" blackbox=cmap_part tie=cmap_part.scan_in stages=$(TOP_BUILD)/synth/stages \
	remove=scan_out hold="$(TOP_EQUIV_HOLD)" clock="clk ring_clk tck" control=off

.PHONY: top-equiv top-equiv-fault
top-equiv: $(BUILD)/cmap_top/final.def
	cd $(ROOT) && $(EQUIV_RUN) $(TOP_EQUIV_WORDS) netlist=$(TOP_RESULTS)/6_final.v folder=$(TOP_BUILD)/equiv

# the same proof on a copy with one gate changed, which must end unequal (exit 1)
top-equiv-fault: $(BUILD)/cmap_top/final.def
	sed -f $(ROOT)/tests/cases/final_checks/equiv_fault.sed $(TOP_RESULTS)/6_final.v > $(TOP_BUILD)/equiv_fault.v
	! cmp -s $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/equiv_fault.v
	cd $(ROOT) && $(EQUIV_RUN) $(TOP_EQUIV_WORDS) netlist=$(TOP_BUILD)/equiv_fault.v folder=$(TOP_BUILD)/equiv_fault; \
		status=$$?; [ $$status -eq 1 ] || { echo "expected exit 1, got $$status"; exit 1; }

# ECO 3's netlist against the RTL of its patched copy, with the patched synthesis's stages as hints
ECO3_EQUIV_WORDS = top=cmap_top files="$(ECO3_RTL)" parameters="LANES=$(TOP_LANES)" \
	liberty="$(KIT_SLOW_LIBS)" blackbox=cmap_part tie=cmap_part.scan_in stages=$(ECO3_BUILD)/synth/stages \
	remove=scan_out hold="$(TOP_EQUIV_HOLD)" clock="clk ring_clk tck" control=off

.PHONY: eco3-equiv
eco3-equiv:
	cd $(ROOT) && $(EQUIV_RUN) $(ECO3_EQUIV_WORDS) netlist=$(ECO3_NETLIST) folder=$(ECO3_BUILD)/equiv
