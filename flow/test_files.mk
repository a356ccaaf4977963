# chain definitions from the final netlists and the TAP patterns, for the test engineer
TEST_TOP_NETLIST ?= $(TOP_BUILD)/orfs/results/ihp-sg13g2/cmap_top/base/6_final.v
TEST_PART_NETLIST ?= $(PART_BUILD)/orfs/results/ihp-sg13g2/cmap_part/base/6_final.v
TEST_FILES_BUILD ?= $(BUILD)/netsim/test_files
TEST_FILES_SCAN ?= $(ROOT)/scan/final
TEST_FILES_PATTERNS ?= $(ROOT)/patterns

TRACE_CHAINS = python3 $(ROOT)/scripts/trace_chains.py --top-netlist $(TEST_TOP_NETLIST) \
	--part-netlist $(TEST_PART_NETLIST) --liberty $(KIT_SLOW_LIBS) --lef $(KIT_DIR)/lef/$(KIT_SRAM).lef

CHECK_FINAL_CHAINS = python3 $(ROOT)/scripts/check_chains.py --exact-cells \
	--part-netlist $(TEST_PART_NETLIST) --top-netlist $(TEST_TOP_NETLIST) --top-def $(TOP_BUILD)/final.def \
	--liberty $(KIT_SLOW_LIBS) --lef $(KIT_DIR)/lef/$(KIT_SRAM).lef $(CMAP_PART_LEF)

# the netlists are read where they lie and never rebuilt from here
.PHONY: test-files test-files-check final-chains-check test-files-cases
test-files:
	test -f $(TEST_TOP_NETLIST) && test -f $(TEST_PART_NETLIST)
	cd $(ROOT) && $(TRACE_CHAINS) --top-chains scan/final/cmap_top.chains --part-chains scan/final/cmap_part.chains
	cd $(ROOT) && python3 scripts/tap_patterns.py patterns

test-files-check:
	test -f $(TEST_TOP_NETLIST) && test -f $(TEST_PART_NETLIST)
	rm -rf $(TEST_FILES_BUILD) && mkdir -p $(TEST_FILES_BUILD)/scan $(TEST_FILES_BUILD)/patterns
	cd $(ROOT) && $(TRACE_CHAINS) --top-chains $(TEST_FILES_BUILD)/scan/cmap_top.chains \
		--part-chains $(TEST_FILES_BUILD)/scan/cmap_part.chains
	cd $(ROOT) && python3 scripts/tap_patterns.py $(TEST_FILES_BUILD)/patterns
	diff -r $(TEST_FILES_SCAN) $(TEST_FILES_BUILD)/scan > $(TEST_FILES_BUILD)/diff.txt && \
		diff -r -x release_1.4 -x release_1.5 -x known_misses.txt $(TEST_FILES_PATTERNS) $(TEST_FILES_BUILD)/patterns >> $(TEST_FILES_BUILD)/diff.txt || \
		{ head -20 $(TEST_FILES_BUILD)/diff.txt; echo "FAIL test files differ from a fresh run, see make test-files"; exit 1; }
	echo "PASS test files equal a fresh run"

final-chains-check:
	cd $(ROOT) && $(CHECK_FINAL_CHAINS) --part-chains scan/final/cmap_part.chains --top-chains scan/final/cmap_top.chains

# each case must fail with its own message
test-files-cases:
	cd $(ROOT) && TEST_FILES_BUILD=$(TEST_FILES_BUILD)/cases CHECK_FINAL_CHAINS="$(CHECK_FINAL_CHAINS)" \
		scripts/test_file_cases.sh
