# production test patterns from the project's own ATPG program, on ECO 2's final top with the partition's final netlist
ATPG_BUILD ?= $(BUILD)/atpg
ATPG_OUT ?= $(BUILD)/patterns
ATPG_PART_OUT ?= $(BUILD)/patterns_part
ATPG_TOP_NETLIST ?= $(BUILD)/eco2/orfs/results/ihp-sg13g2/cmap_top/eco2/6_final.v
ATPG_PART_NETLIST ?= $(BUILD)/cmap_part/orfs/results/ihp-sg13g2/cmap_part/base/6_final.v
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_LIBERTY = --liberty $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --macro-liberty $(KIT_DIR)/lib/$(KIT_SRAM)_slow_1p08V_125C.lib
ATPG_RUN = $(ATPG_BUILD)/atpg --seed $(ATPG_SEED) --threads $(ATPG_THREADS) $(ATPG_LIBERTY)

.PHONY: atpg-build atpg-patterns atpg-patterns-part atpg-test
atpg-build:
	$(MAKE) -C $(ROOT)/atpg BUILD=$(abspath $(ATPG_BUILD))

atpg-patterns: atpg-build
	mkdir -p $(ATPG_OUT)
	for set in stuck-at transition; do \
		$(ATPG_RUN) --design cmap_top --netlist $(ATPG_TOP_NETLIST) --netlist $(ATPG_PART_NETLIST) \
			--chains $(ROOT)/scan/final/cmap_top.chains --chains $(ROOT)/scan/final/cmap_part.chains \
			--constraints $(ROOT)/scan/capture.constraints --set $$set --output $(ATPG_OUT)/$${set%-at} \
			> $(ATPG_OUT)/$${set%-at}.log 2>&1 || { tail -n 5 $(ATPG_OUT)/$${set%-at}.log; exit 1; }; \
		grep -E '^(test_coverage|patterns|run_seconds) ' $(ATPG_OUT)/$${set%-at}.summary; \
	done

atpg-patterns-part: atpg-build
	mkdir -p $(ATPG_PART_OUT)
	for set in stuck-at transition; do \
		$(ATPG_RUN) --design cmap_part --netlist $(ATPG_PART_NETLIST) --chains $(ROOT)/scan/final/cmap_part.chains \
			--constraints $(ROOT)/scan/capture_part.constraints --reset rst_n --set $$set --output $(ATPG_PART_OUT)/$${set%-at} \
			> $(ATPG_PART_OUT)/$${set%-at}.log 2>&1 || { tail -n 5 $(ATPG_PART_OUT)/$${set%-at}.log; exit 1; }; \
		grep -E '^(test_coverage|patterns|run_seconds) ' $(ATPG_PART_OUT)/$${set%-at}.summary; \
	done

atpg-test:
	scripts/test_atpg.sh

# coverage against the specification's bars, with the committed known misses
ATPG_MISSES ?= $(ROOT)/patterns/known_misses.txt
COVERAGE_CASES := $(ROOT)/tests/cases/coverage

.PHONY: atpg-coverage atpg-coverage-part coverage-cases
atpg-coverage:
	python3 $(ROOT)/scripts/check_coverage.py $(ATPG_OUT)/stuck.summary $(ATPG_OUT)/transition.summary --misses $(ATPG_MISSES)

atpg-coverage-part:
	python3 $(ROOT)/scripts/check_coverage.py $(ATPG_PART_OUT)/stuck.summary $(ATPG_PART_OUT)/transition.summary --misses $(ATPG_MISSES)

coverage-cases:
	python3 $(ROOT)/scripts/check_coverage.py $(COVERAGE_CASES)/good.summary --misses $(COVERAGE_CASES)/none.misses
	python3 $(ROOT)/scripts/check_coverage.py $(COVERAGE_CASES)/under_bar.summary --misses $(COVERAGE_CASES)/listed.misses
	for case in under_bar:none broken:listed missing_key:none unparsed:none good:bad; do \
		if python3 $(ROOT)/scripts/check_coverage.py $(COVERAGE_CASES)/$${case%:*}.summary \
			--misses $(COVERAGE_CASES)/$${case#*:}.misses; then echo "$$case: passed, must fail"; exit 1; fi; done
	@echo "COVERAGE CASES PASS"

# the pattern work of make signoff: generation, coverage, the parallel, flipped-bit and serial replays,
# the STIL files checked cycle by cycle, and the fault-injection samples, on ECO 2's final netlist
.PHONY: patterns-signoff patterns-timed
# make signoff runs this beside the whole runs under -j, whose job slots a sub-make would share and so
# start a line's targets together: each line runs its targets one after another (-j 1), in the order given
patterns-signoff:
	$(MAKE) -j 1 atpg-patterns atpg-coverage
	$(MAKE) -j 1 patterns-replay-stuck patterns-replay-transition patterns-replay-flip
	$(MAKE) -j 1 patterns patterns-cycles
	$(MAKE) -j 1 patterns-serial PATTERNS_STUCK_CYCLES=$(ATPG_OUT)/stuck.cycles PATTERNS_TRANSITION_CYCLES=$(ATPG_OUT)/transition.cycles
	$(MAKE) -j 1 patterns-inject patterns-inject-transition patterns-redundant patterns-check

# timed runs after sign-off has written its netlists and parasitics, one thread each: BIST and shift,
# and the whole serial sample of both sets in chunks (which holds the first pattern of each capture kind)
patterns-timed:
	$(MAKE) -j 12 timed-sim timed-sample
