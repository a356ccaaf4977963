# timed gate-level runs of ECO 2's netlist with the partition's
TIMED_BUILD ?= $(BUILD)/timed
TIMED_TOP_NETLIST ?= $(SDF_TOP_RUN)/layout/final.v
TIMED_PART_NETLIST ?= $(SDF_PART_RUN)/layout/final.v
TIMED_SDF_slow ?= $(SDF_BUILD)/cmap_top_slow.sdf
TIMED_SDF_fast ?= $(SDF_BUILD)/cmap_top_fast.sdf
TIMED_PATTERNS ?= $(ROOT)/patterns/release_1.4
TIMED_PATTERN_GENERATOR ?= $(ECO2_SOURCE)/scripts/tap_patterns.py
TIMED_EXCEPTIONS ?= $(ROOT)/constraints/timing_check_exceptions.txt
TIMED_CPUS ?=
TIMED_TIMEOUT ?= 10800
TIMED_OPTIONS ?=
TIMED_CORNERS := slow fast

# the slow corner's latest delays, the fast corner's earliest
TIMED_MTM_slow := max
TIMED_MTM_fast := min

# The simulator spreads a timed run over its threads poorly, so each run takes one thread and
# runs go side by side. Timing checks only report by default, so a violation does not turn
# the flip-flop's state unknown and is judged from the report instead. The wires from the
# output buffers to the ports are annotated too (-sdf_port_wires).
TIMED_RUN = $(if $(TIMED_CPUS),taskset -c $(TIMED_CPUS) )timeout $(TIMED_TIMEOUT) \
	$(POPPY) sim --threads 1 --build-threads 1 -sdf_macro $(KIT_SRAM) -sdf_port_wires

TIMED_RUNS := $(foreach corner,$(TIMED_CORNERS),timed-shift-$(corner) timed-bist-$(corner))
TIMED_REPLAY_RUNS := $(foreach corner,$(TIMED_CORNERS),timed-replay-stuck-$(corner) timed-replay-transition-$(corner))

timed_corner = $(lastword $(subst -, ,$(1)))

# $(1) run, $(2) bench, $(3) plusargs, $(4) preparation, $(5) the bench's folder if not tb/netlist;
# the netlists are copied first
define timed-run
	rm -rf $(TIMED_BUILD)/$(1) && mkdir -p $(TIMED_BUILD)/$(1)
	cp -p $(TIMED_TOP_NETLIST) $(TIMED_BUILD)/$(1)/cmap_top.v
	cp -p $(TIMED_PART_NETLIST) $(TIMED_BUILD)/$(1)/cmap_part.v
	cd $(TIMED_BUILD)/$(1) && { echo "commit $$(git -C $(ROOT) rev-parse --short HEAD)"; \
		stat -c '%y %n' $(TIMED_TOP_NETLIST) $(TIMED_PART_NETLIST) $(TIMED_SDF_$(call timed_corner,$(1))); \
		sha256sum cmap_top.v cmap_part.v $(TIMED_SDF_$(call timed_corner,$(1))); } > inputs.txt
	cd $(TIMED_BUILD)/$(1) && printf '%s\n' $(ROOT)/tb/cmap_tb_pkg.sv $(ROOT)/tb/cmap_sram_model.sv \
		$(NETSIM_CELLS)/sg13g2_udp.v $(NETSIM_CELLS)/sg13g2_stdcell.v $(abspath $(TIMED_BUILD)/$(1))/cmap_part.v \
		$(abspath $(TIMED_BUILD)/$(1))/cmap_top.v +incdir+$(ROOT)/tb/netlist +incdir+$(abspath $(TIMED_BUILD)/$(1)) \
		$(if $(5),$(5),$(ROOT)/tb/netlist)/$(2).sv > files.f
	$(4)
	cd $(TIMED_BUILD)/$(1) && start=$$(date +%s); \
	$(TIMED_RUN) -f files.f --top $(2) -sdf_mtm $(TIMED_MTM_$(call timed_corner,$(1))) \
		-sdf $(TIMED_MTM_$(call timed_corner,$(1))):$(2).dut=$(TIMED_SDF_$(call timed_corner,$(1))) \
		-tchk_report violations.txt $(TIMED_OPTIONS) $(3) > sim.log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a inputs.txt; \
	$(call timed-judge,$(1),$$status)
endef

# Only exit 0 with BENCH PASS as the bench's last line passes, every cell of the SDF must be
# matched, and the violations are judged against the exceptions.
define timed-judge
	grep -E "^(FIGURE|ERROR|BENCH)" sim.log | head -40; \
	grep "^\[sdf\]" sim.log | tee sdf.txt; \
	verdict=PASS; \
	if [ $(2) -ne 0 ] || [ "$$(grep -v '^\[' sim.log | tail -n 1)" != "BENCH PASS" ]; then \
		echo "$(1): bench failed"; verdict=FAIL; fi; \
	if ! grep -qE "cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); \
INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\)" sdf.txt \
		|| ! grep -qE "parse errors 0; .* 0 infeasible; macro shells: 16/16 matched" sdf.txt; then \
		echo "$(1): SDF not matched in full"; verdict=FAIL; fi; \
	rows=$$(sed -nE 's/^\[tchk\] timing checks \(report-only, unit 1ps\): ([0-9]+) violation.*/\1/p' sim.log); \
	python3 $(ROOT)/scripts/check_timing_checks.py violations.txt --rows "$$rows" --unit-ps 1 \
		--exceptions $(TIMED_EXCEPTIONS) --run $(1) > violations.check; checked=$$?; \
	cat violations.check; [ $$checked -eq 0 ] || verdict=FAIL; \
	echo "$(1): $$verdict, log in $(TIMED_BUILD)/$(1)/sim.log"; [ $$verdict = PASS ]
endef

.PHONY: timed-sim timed-replay
timed-sim: $(TIMED_RUNS)

timed-replay: $(TIMED_REPLAY_RUNS)

timed-shift-%: $(SDF_BUILD)/cmap_top_%.sdf
	$(call timed-run,$@,netlist_shift_tb,+seed=1 +patterns=$(TIMED_PATTERNS),\
		cp $(NETSIM_CHAINS)/cmap_top.chains $(NETSIM_CHAINS)/cmap_part.chains $(TIMED_BUILD)/$@/ && \
		cd $(TIMED_BUILD)/$@ && python3 $(ROOT)/tb/netlist/scan_chains.py cmap_top.chains cmap_part.chains \
		--top-netlist cmap_top.v --part-netlist cmap_part.v --exact-cells --include scan_chains.svh > chains.log \
		|| { cat chains.log; exit 1; })

timed-bist-%: $(SDF_BUILD)/cmap_top_%.sdf
	$(call timed-run,$@,netlist_bist_tb,+patterns=$(TIMED_PATTERNS) +fault_pattern=bist_fault.pat \
		+fault_macro=$(word 1,$(NETSIM_FAULT_WORDS)) +fault_address=$(word 2,$(NETSIM_FAULT_WORDS)) \
		+fault_bit=$(word 3,$(NETSIM_FAULT_WORDS)) +fault_value=$(NETSIM_FAULT_VALUE),\
		python3 $(TIMED_PATTERN_GENERATOR) $(TIMED_BUILD)/$@ --fault $(NETSIM_FAULT))

# The resets pulsed under SCAN_MODE with both clocks stopped, then the functional sweep. The
# bench strobes the outputs 1 ns into the pulse, before a reset can reach them through the
# tree, so this run fails with delays and stays out of timed-sim.
timed-xcheck-scan-%: $(SDF_BUILD)/cmap_top_%.sdf
	$(call timed-run,$@,netlist_xcheck_tb,+patterns=$(TIMED_PATTERNS) +test_mode_reset,true)

# serial replay of a few scan patterns as tester cycles, expanded from the STIL files: the first
# pattern of each capture kind in the set, or the list in TIMED_SAMPLE_stuck or TIMED_SAMPLE_transition
# (pattern numbers and ranges, comma-separated)
TIMED_REPLAY_BENCH ?= $(ROOT)/tb/patterns
TIMED_CYCLE_EXPANDER ?= $(ROOT)/scripts/stil_cycles.py
TIMED_STIL_stuck ?= $(PATTERNS_BUILD)/stuck.stil
TIMED_STIL_transition ?= $(PATTERNS_BUILD)/transition.stil
TIMED_SET_stuck ?= $(PATTERNS_BUILD)/stuck.patterns
TIMED_SET_transition ?= $(PATTERNS_BUILD)/transition.patterns
TIMED_KINDS_stuck := clk ring_clk reset
TIMED_KINDS_transition := clk ring_clk
timed_comma := ,

# The include generator also rewrites both netlists in the run folder, with a zero-delay load
# multiplexer before every scan input, whose enable the bench must hold low.
define timed-replay
	$(call timed-run,$(1),cycle_replay_tb,+cycles=sample.cycles,\
		cd $(TIMED_BUILD)/$(1) && sample=$(if $(TIMED_SAMPLE_$(2)),$(TIMED_SAMPLE_$(2)),$$(for kind in $(TIMED_KINDS_$(2)); do \
		grep -m 1 -E "^pattern [0-9]+ $$kind$$" $(TIMED_SET_$(2)) | cut -d " " -f 2; done | paste -s -d "$(timed_comma)")) && \
		test -n "$$sample" && echo "patterns $$sample" && \
		python3 $(TIMED_CYCLE_EXPANDER) $(TIMED_STIL_$(2)) -o sample.cycles --patterns $$sample && \
		python3 $(TIMED_REPLAY_BENCH)/replay_design.py --top-chains $(NETSIM_CHAINS)/cmap_top.chains \
		--part-chains $(NETSIM_CHAINS)/cmap_part.chains --top-netlist cmap_top.v --part-netlist cmap_part.v --out .,\
		$(TIMED_REPLAY_BENCH))
endef

timed-replay-stuck-%: $(SDF_BUILD)/cmap_top_%.sdf
	$(call timed-replay,$@,stuck)

timed-replay-transition-%: $(SDF_BUILD)/cmap_top_%.sdf
	$(call timed-replay,$@,transition)

# The whole serial sample with delays: the patterns that make patterns-cycles chose for each set
# (the first 16, the first of each capture kind and the seeded draw), dealt in order into
# TIMED_SAMPLE_CHUNKS runs a set and corner, which go side by side, one thread each.
TIMED_SAMPLE_CHUNKS ?= 5
TIMED_SAMPLE_BUILD ?= $(TIMED_BUILD)/sample
TIMED_CYCLES_stuck ?= $(PATTERNS_BUILD)/stuck.cycles
TIMED_CYCLES_transition ?= $(PATTERNS_BUILD)/transition.cycles
TIMED_SAMPLE_RUNS := $(foreach set,stuck transition,$(foreach chunk,$(shell seq 1 $(TIMED_SAMPLE_CHUNKS)),\
	$(foreach corner,$(TIMED_CORNERS),timed-sample-$(set)-$(chunk)-$(corner))))

.PHONY: timed-sample $(TIMED_SAMPLE_RUNS)
timed-sample: $(TIMED_SAMPLE_RUNS)

# $(1) set, $(2) chunk, $(3) corner
define timed-sample-rule
timed-sample-$(1)-$(2)-$(3): $(SDF_BUILD)/cmap_top_$(3).sdf
	list=$$$$(python3 $(ROOT)/scripts/cycles_chunk.py $(TIMED_CYCLES_$(1)) --chunk $(2) --chunks $(TIMED_SAMPLE_CHUNKS)) \
		&& echo "timed-sample-$(1)-$(2)-$(3): patterns $$$$list" \
		&& $(MAKE) --no-print-directory timed-replay-$(1)-$(3) TIMED_BUILD=$(TIMED_SAMPLE_BUILD)/$(1)-$(2) \
		TIMED_SAMPLE_$(1)=$$$$list
endef
$(foreach set,stuck transition,$(foreach chunk,$(shell seq 1 $(TIMED_SAMPLE_CHUNKS)),$(foreach corner,$(TIMED_CORNERS),\
	$(eval $(call timed-sample-rule,$(set),$(chunk),$(corner))))))
