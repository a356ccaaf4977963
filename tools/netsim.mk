# gate-level simulation of the final netlists of both levels together
NETSIM_BUILD ?= $(BUILD)/netsim
NETSIM_TOP_NETLIST ?= $(BUILD)/cmap_top/orfs/results/ihp-sg13g2/cmap_top/base/6_final.v
NETSIM_PART_NETLIST ?= $(BUILD)/cmap_part/orfs/results/ihp-sg13g2/cmap_part/base/6_final.v
NETSIM_CHAINS ?= $(ROOT)/scan/final
NETSIM_PATTERNS ?= $(ROOT)/patterns
NETSIM_PATTERN_GENERATOR ?= $(ROOT)/scripts/tap_patterns.py
NETSIM_FAULT ?= 6:1c3:52
NETSIM_FAULT_VALUE ?= 0
NETSIM_FAULT_WORDS = $(subst :, ,$(NETSIM_FAULT))
NETSIM_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETSIM_THREADS ?= 3
NETSIM_CPUS ?=
NETSIM_TIMEOUT ?= 3600

# four states from X, kit cell models without their specify blocks
NETSIM_RUN = $(if $(NETSIM_CPUS),taskset -c $(NETSIM_CPUS) )timeout $(NETSIM_TIMEOUT) \
	$(POPPY) sim -nospecify --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS)

# the netlists are copied first, because the layout flow may rewrite them during a run
define netsim-prepare
	rm -rf $(NETSIM_BUILD)/$(1)
	mkdir -p $(NETSIM_BUILD)/$(1)
	cp -p $(NETSIM_TOP_NETLIST) $(NETSIM_BUILD)/$(1)/cmap_top.v
	cp -p $(NETSIM_PART_NETLIST) $(NETSIM_BUILD)/$(1)/cmap_part.v
	cd $(NETSIM_BUILD)/$(1) && { echo "commit $$(git -C $(ROOT) rev-parse --short HEAD)"; \
		stat -c '%y %n' $(NETSIM_TOP_NETLIST) $(NETSIM_PART_NETLIST); sha256sum cmap_top.v cmap_part.v; } > netlists.txt
	cd $(NETSIM_BUILD)/$(1) && printf '%s\n' $(ROOT)/tb/cmap_tb_pkg.sv $(ROOT)/tb/cmap_sram_model.sv \
		$(NETSIM_CELLS)/sg13g2_udp.v $(NETSIM_CELLS)/sg13g2_stdcell.v $(abspath $(NETSIM_BUILD)/$(1))/cmap_part.v \
		$(abspath $(NETSIM_BUILD)/$(1))/cmap_top.v +incdir+$(ROOT)/tb/netlist +incdir+$(abspath $(NETSIM_BUILD)/$(1)) \
		$(ROOT)/tb/netlist/$(2).sv > files.f
endef

# only exit 0 with BENCH PASS as the last line passes
define netsim-run
	cd $(NETSIM_BUILD)/$(1) && start=$$(date +%s%N); \
	$(NETSIM_RUN) -f files.f --top $(2) $(3) > sim.log 2>&1; status=$$?; \
	echo "$(1): $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status" | tee -a netlists.txt; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 sim.log)" != "BENCH PASS" ]; then \
		grep -E "^(FIGURE|ERROR|BENCH)" sim.log | head -40 | grep . || tail -n 20 sim.log; \
		echo "$(1): FAIL, log in $(NETSIM_BUILD)/$(1)/sim.log"; exit 1; fi; \
	grep -E "^(FIGURE|BENCH)" sim.log; echo "$(1): PASS"
endef

.PHONY: netlist-sim netlist-shift netlist-bist netlist-xcheck netlist-xcheck-scan netlist-chains-test
netlist-sim: netlist-shift netlist-bist netlist-xcheck netlist-xcheck-scan

netlist-shift:
	$(call netsim-prepare,$@,netlist_shift_tb)
	cp $(NETSIM_CHAINS)/cmap_top.chains $(NETSIM_CHAINS)/cmap_part.chains $(NETSIM_BUILD)/$@/
	cd $(NETSIM_BUILD)/$@ && python3 $(ROOT)/tb/netlist/scan_chains.py cmap_top.chains cmap_part.chains \
		--top-netlist cmap_top.v --part-netlist cmap_part.v --exact-cells --include scan_chains.svh > chains.log; \
		status=$$?; grep -v "^chain " chains.log; exit $$status
	$(call netsim-run,$@,netlist_shift_tb,+seed=1 +patterns=$(NETSIM_PATTERNS))

# the run with a stuck-at cell replays a pattern that expects exactly that failure
netlist-bist:
	$(call netsim-prepare,$@,netlist_bist_tb)
	python3 $(NETSIM_PATTERN_GENERATOR) $(NETSIM_BUILD)/$@ --fault $(NETSIM_FAULT)
	$(call netsim-run,$@,netlist_bist_tb,+patterns=$(NETSIM_PATTERNS) +fault_pattern=bist_fault.pat \
		+fault_macro=$(word 1,$(NETSIM_FAULT_WORDS)) +fault_address=$(word 2,$(NETSIM_FAULT_WORDS)) \
		+fault_bit=$(word 3,$(NETSIM_FAULT_WORDS)) +fault_value=$(NETSIM_FAULT_VALUE))

netlist-xcheck:
	$(call netsim-prepare,$@,netlist_xcheck_tb)
	$(call netsim-run,$@,netlist_xcheck_tb,+patterns=$(NETSIM_PATTERNS))

# the same bench with its resets pulsed under SCAN_MODE while clk and ring_clk are stopped
netlist-xcheck-scan:
	$(call netsim-prepare,$@,netlist_xcheck_tb)
	$(call netsim-run,$@,netlist_xcheck_tb,+patterns=$(NETSIM_PATTERNS) +test_mode_reset)

netlist-chains-test:
	python3 $(ROOT)/tb/netlist/test_scan_chains.py
