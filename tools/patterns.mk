# replay of the production test patterns on the final netlists, and fault injection
PATTERNS_DIR ?= $(BUILD)/patterns
REPLAY_BUILD ?= $(PATTERNS_DIR)/replay
PATTERNS_DESIGN ?= cmap_top
PATTERNS_TOP_NETLIST ?= $(BUILD)/eco2/orfs/results/ihp-sg13g2/cmap_top/eco2/6_final.v
PATTERNS_PART_NETLIST ?= $(NETSIM_PART_NETLIST)
PATTERNS_CHAINS ?= $(ROOT)/scan/final
PATTERNS_TAP ?= $(ROOT)/patterns/release_1.4/scan_entry.pat
PATTERNS_STUCK ?= $(PATTERNS_DIR)/stuck.patterns
PATTERNS_TRANSITION ?= $(PATTERNS_DIR)/transition.patterns
PATTERNS_STUCK_FAULTS ?= $(PATTERNS_DIR)/stuck.faults
PATTERNS_TRANSITION_FAULTS ?= $(PATTERNS_DIR)/transition.faults
PATTERNS_STUCK_CYCLES ?=
PATTERNS_TRANSITION_CYCLES ?=
PATTERNS_SERIAL_FIRST ?= 16
PATTERNS_SERIAL_SAMPLE ?= 16
PATTERNS_INJECT ?= 500

# A fault that only the chain test detects needs a shifted load and unload with the fault held,
# which took over 17 minutes a fault on the top, so the sample is drawn from the capture patterns.
PATTERNS_INJECT_EXCLUDE ?= --exclude-pattern 0

# The direct load goes through the scan inputs with scan enable high, so a fault held on a scan
# enable or scan data pin breaks the load itself and says nothing of the capture.
PATTERNS_REDUNDANT_EXCLUDE ?= --exclude-pin SCE --exclude-pin SCD
PATTERNS_REDUNDANT ?= 6
PATTERNS_SEED ?= 1
PATTERNS_THREADS ?= 3
PATTERNS_LANES ?= 1
PATTERNS_TIMEOUT ?= 7200
PATTERNS_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

PATTERNS_TB = $(ROOT)/tb/patterns
PATTERNS_CASES = $(ROOT)/tests/cases/patterns
PATTERNS_TAP_ARG = $(if $(filter cmap_top,$(PATTERNS_DESIGN)),+tap=$(PATTERNS_TAP))
PATTERNS_CPUS ?=
PATTERNS_SIM = $(if $(PATTERNS_CPUS),taskset -c $(PATTERNS_CPUS) )timeout $(PATTERNS_TIMEOUT) \
	$(POPPY) sim -nospecify --threads $(PATTERNS_THREADS) --build-threads $(PATTERNS_THREADS)

# the bench's include and its own copies of the netlists, optionally with a fault sample
define patterns-prepare
	rm -rf $(REPLAY_BUILD)/$(1)
	mkdir -p $(REPLAY_BUILD)/$(1)
	cd $(REPLAY_BUILD)/$(1) && { echo "commit $$(git -C $(ROOT) rev-parse --short HEAD)"; \
		stat -c '%y %n' $(PATTERNS_PART_NETLIST) $(if $(filter cmap_top,$(PATTERNS_DESIGN)),$(PATTERNS_TOP_NETLIST)); } > netlists.txt
	sha256sum $(PATTERNS_PART_NETLIST) $(if $(filter cmap_top,$(PATTERNS_DESIGN)),$(PATTERNS_TOP_NETLIST)) $(3) \
		>> $(REPLAY_BUILD)/$(1)/netlists.txt
	python3 $(PATTERNS_TB)/replay_design.py --design $(PATTERNS_DESIGN) --out $(REPLAY_BUILD)/$(1) \
		--part-chains $(PATTERNS_CHAINS)/cmap_part.chains --part-netlist $(PATTERNS_PART_NETLIST) \
		$(if $(filter cmap_top,$(PATTERNS_DESIGN)),--top-chains $(PATTERNS_CHAINS)/cmap_top.chains --top-netlist $(PATTERNS_TOP_NETLIST)) \
		--cells $(PATTERNS_CELLS)/sg13g2_stdcell.v $(2)
	cd $(REPLAY_BUILD)/$(1) && printf '%s\n' $(ROOT)/tb/cmap_tb_pkg.sv $(ROOT)/tb/cmap_sram_model.sv \
		$(PATTERNS_CELLS)/sg13g2_udp.v $(PATTERNS_CELLS)/sg13g2_stdcell.v $$PWD/cmap_part.v \
		$(if $(filter cmap_top,$(PATTERNS_DESIGN)),$$PWD/cmap_top.v) +incdir+$$PWD > files.f
endef

# only exit 0 with BENCH PASS as the last line passes
define patterns-run
	cd $(REPLAY_BUILD)/$(1) && start=$$(date +%s); \
	$(PATTERNS_SIM) -f files.f $(PATTERNS_TB)/$(2).sv --top $(2) $(3) > $(4) 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a netlists.txt; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(4))" != "BENCH PASS" ]; then \
		grep -E "^(FIGURE|ERROR|MISMATCH|BENCH)" $(4) | head -60 | grep . || tail -n 20 $(4); \
		echo "$(1): FAIL, log in $(REPLAY_BUILD)/$(1)/$(4)"; exit 1; fi; \
	grep -E "^(FIGURE|BENCH)" $(4); echo "$(1): PASS"
endef

.PHONY: patterns-replay-stuck patterns-replay-transition patterns-replay-flip patterns-serial \
	patterns-serial-stuck patterns-serial-transition patterns-inject patterns-inject-transition \
	patterns-redundant patterns-chain-test patterns-replay

patterns-replay: patterns-replay-stuck patterns-replay-transition patterns-replay-flip patterns-serial \
	patterns-inject patterns-redundant

patterns-replay-stuck:
	$(call patterns-prepare,$@,,$(PATTERNS_STUCK))
	$(call patterns-run,$@,pattern_replay_tb,+patterns=$(PATTERNS_STUCK) +places=places.txt $(PATTERNS_TAP_ARG),sim.log)

patterns-replay-transition:
	$(call patterns-prepare,$@,,$(PATTERNS_TRANSITION))
	$(call patterns-run,$@,pattern_replay_tb,+patterns=$(PATTERNS_TRANSITION) +places=places.txt $(PATTERNS_TAP_ARG),sim.log)

# one inverted unload bit must fail both benches, and name exactly that bit in the parallel one
PATTERNS_FLIP_SOURCE ?= $(PATTERNS_STUCK)
patterns-replay-flip:
	$(call patterns-prepare,$@)
	python3 $(PATTERNS_TB)/flip_bit.py $(PATTERNS_FLIP_SOURCE) $(REPLAY_BUILD)/$@/flip.patterns \
		--seed $(PATTERNS_SEED) --below $(PATTERNS_SERIAL_FIRST) --expect $(REPLAY_BUILD)/$@/expected.txt
	python3 $(PATTERNS_CASES)/pattern_cycles.py $(REPLAY_BUILD)/$@/flip.patterns $(REPLAY_BUILD)/$@/flip.cycles \
		$(if $(filter cmap_top,$(PATTERNS_DESIGN)),--tap $(PATTERNS_TAP)) --first $(PATTERNS_SERIAL_FIRST) --sample 0
	! ( $(call patterns-run,$@,pattern_replay_tb,+patterns=flip.patterns +places=places.txt $(PATTERNS_TAP_ARG),parallel.log) )
	grep -F -f $(REPLAY_BUILD)/$@/expected.txt $(REPLAY_BUILD)/$@/parallel.log
	grep -E "^FIGURE mismatches 1$$" $(REPLAY_BUILD)/$@/parallel.log
	! ( $(call patterns-run,$@,cycle_replay_tb,+cycles=flip.cycles,serial.log) )
	grep -E "^FIGURE mismatches 1$$" $(REPLAY_BUILD)/$@/serial.log
	@echo "$@: PASS, the inverted bit failed both replays"

# tester cycles of the first patterns and a seeded sample of the rest, from the STIL files where given
define patterns-serial-set
	$(call patterns-prepare,$@)
	$(if $(2),cp $(2) $(REPLAY_BUILD)/$@/set.cycles,python3 $(PATTERNS_CASES)/pattern_cycles.py $(1) $(REPLAY_BUILD)/$@/set.cycles \
		$(if $(filter cmap_top,$(PATTERNS_DESIGN)),--tap $(PATTERNS_TAP)) --first $(PATTERNS_SERIAL_FIRST) \
		--sample $(PATTERNS_SERIAL_SAMPLE) --seed $(PATTERNS_SEED))
	$(call patterns-run,$@,cycle_replay_tb,+cycles=set.cycles,sim.log)
endef

patterns-serial: patterns-serial-stuck patterns-serial-transition

patterns-serial-stuck:
	$(call patterns-serial-set,$(PATTERNS_STUCK),$(PATTERNS_STUCK_CYCLES))

patterns-serial-transition:
	$(call patterns-serial-set,$(PATTERNS_TRANSITION),$(PATTERNS_TRANSITION_CYCLES))

# a seeded sample of detected faults, dealt to lanes that run side by side so each gets its share of chain tests
PATTERNS_LANE_SIM = $(POPPY) sim -nospecify --threads $$(( $(PATTERNS_THREADS) / $(PATTERNS_LANES) )) \
	--build-threads $$(( $(PATTERNS_THREADS) / $(PATTERNS_LANES) ))

define patterns-inject-set
	$(call patterns-prepare,$@,--faults $(REPLAY_BUILD)/$@.sample,$(1) $(4))
	mv $(REPLAY_BUILD)/$@.sample $(REPLAY_BUILD)/$@/sample.txt
	cd $(REPLAY_BUILD)/$@ && count=$$(grep -c -v '^#' sample.txt); start=$$(date +%s); \
	for lane in $$(seq 0 $$(( $(PATTERNS_LANES) - 1 ))); do \
		mkdir -p lane$$lane; \
		$(if $(PATTERNS_CPUS),taskset -c $(PATTERNS_CPUS) )timeout $(PATTERNS_TIMEOUT) $(PATTERNS_LANE_SIM) -f files.f \
			$(PATTERNS_TB)/pattern_replay_tb.sv --top pattern_replay_tb +patterns=$(1) +places=places.txt $(PATTERNS_TAP_ARG) \
			+mode=$(2) $(3) +fault_first=$$lane +fault_step=$(PATTERNS_LANES) +fault_last=$$(( count - 1 )) \
			> lane$$lane/stdout 2>&1 & \
	done; wait; echo "$@: $$(( $$(date +%s) - start )) s" | tee -a netlists.txt
	cd $(REPLAY_BUILD)/$@ && python3 $(PATTERNS_TB)/inject_summary.py . $(PATTERNS_LANES)
endef

patterns-inject:
	mkdir -p $(REPLAY_BUILD)
	python3 $(PATTERNS_TB)/fault_sample.py $(PATTERNS_STUCK_FAULTS) $(REPLAY_BUILD)/$@.sample \
		--code DT --count $(PATTERNS_INJECT) --minimum $(PATTERNS_INJECT) --seed $(PATTERNS_SEED) $(PATTERNS_INJECT_EXCLUDE)
	$(call patterns-inject-set,$(PATTERNS_STUCK),detect,,$(PATTERNS_STUCK_FAULTS))

patterns-inject-transition:
	mkdir -p $(REPLAY_BUILD)
	python3 $(PATTERNS_TB)/fault_sample.py $(PATTERNS_TRANSITION_FAULTS) $(REPLAY_BUILD)/$@.sample \
		--code DT --count $(PATTERNS_INJECT) --minimum $(PATTERNS_INJECT) --seed $(PATTERNS_SEED)
	$(call patterns-inject-set,$(PATTERNS_TRANSITION),detect,,$(PATTERNS_TRANSITION_FAULTS))

# each sampled redundant fault is held through the whole set, which must still pass
patterns-redundant:
	mkdir -p $(REPLAY_BUILD)
	python3 $(PATTERNS_TB)/fault_sample.py $(PATTERNS_STUCK_FAULTS) $(REPLAY_BUILD)/$@.sample \
		--code RE --count $(PATTERNS_REDUNDANT) --seed $(PATTERNS_SEED) $(PATTERNS_REDUNDANT_EXCLUDE)
	$(MAKE) --no-print-directory patterns-redundant-run PATTERNS_LANES=$$(grep -c -v '^#' $(REPLAY_BUILD)/$@.sample) \
		PATTERNS_THREADS=$$(grep -c -v '^#' $(REPLAY_BUILD)/$@.sample)

patterns-redundant-run:
	mv $(REPLAY_BUILD)/patterns-redundant.sample $(REPLAY_BUILD)/$@.sample
	$(call patterns-inject-set,$(PATTERNS_STUCK),redundant,,$(PATTERNS_STUCK_FAULTS))

# chain-test patterns of this project's own, for the replay machinery before any generated set exists
patterns-chain-test:
	$(call patterns-prepare,$@)
	python3 $(PATTERNS_TB)/chain_patterns.py --design $(PATTERNS_DESIGN) --count 4 --seed $(PATTERNS_SEED) \
		--output $(REPLAY_BUILD)/$@/chain.patterns --part-chains $(PATTERNS_CHAINS)/cmap_part.chains \
		--part-netlist $(PATTERNS_PART_NETLIST) \
		$(if $(filter cmap_top,$(PATTERNS_DESIGN)),--top-chains $(PATTERNS_CHAINS)/cmap_top.chains --top-netlist $(PATTERNS_TOP_NETLIST))
	python3 $(PATTERNS_CASES)/pattern_cycles.py $(REPLAY_BUILD)/$@/chain.patterns $(REPLAY_BUILD)/$@/chain.cycles \
		$(if $(filter cmap_top,$(PATTERNS_DESIGN)),--tap $(PATTERNS_TAP))
	$(call patterns-run,$@,pattern_replay_tb,+patterns=chain.patterns +places=places.txt $(PATTERNS_TAP_ARG),parallel.log)
	$(call patterns-run,$@,cycle_replay_tb,+cycles=chain.cycles,serial.log)
	$(MAKE) --no-print-directory patterns-replay-flip PATTERNS_FLIP_SOURCE=$(REPLAY_BUILD)/$@/chain.patterns \
		REPLAY_BUILD=$(REPLAY_BUILD)/$@

# the bad-input cases, on the partition alone
patterns-cases:
	$(MAKE) --no-print-directory patterns-chain-test PATTERNS_DESIGN=cmap_part
	PATTERNS_SIM="$(PATTERNS_SIM)" BASE=$(REPLAY_BUILD)/patterns-chain-test WORK=$(REPLAY_BUILD)/patterns-cases \
		CHAINS=$(PATTERNS_CHAINS) PART_NETLIST=$(PATTERNS_PART_NETLIST) CELLS=$(PATTERNS_CELLS) \
		$(ROOT)/scripts/pattern_cases.sh
