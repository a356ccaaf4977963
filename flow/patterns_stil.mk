# scan patterns as STIL for the tester
PATTERNS_BUILD ?= $(BUILD)/patterns
PATTERNS_RELEASE ?= $(ROOT)/patterns/release_1.5
PATTERNS_SETS = stuck transition

# the set-up reads ECO 2's IDCODE, so it comes from release 1.4's TAP patterns and not from the base's
STIL_SETUP ?= $(ROOT)/patterns/release_1.4/scan_entry.pat
STIL_CHAINS = $(ROOT)/scan/final/cmap_top.chains $(ROOT)/scan/final/cmap_part.chains

.PHONY: patterns patterns-stil patterns-excerpt patterns-cycles patterns-check stil-test
patterns: patterns-stil

patterns-stil: $(PATTERNS_SETS:%=$(PATTERNS_BUILD)/%.stil)
	@cd $(PATTERNS_BUILD) && for name in $(PATTERNS_SETS:%=%.stil); do \
		echo "$$name $$(stat -c %s $$name) bytes sha256 $$(sha256sum $$name | cut -d ' ' -f 1)"; done

$(PATTERNS_BUILD)/%.stil: $(PATTERNS_BUILD)/%.patterns $(ROOT)/scripts/stil_write.py $(STIL_CHAINS) $(STIL_SETUP)
	python3 $(ROOT)/scripts/stil_write.py $< --top-chains $(word 1,$(STIL_CHAINS)) \
		--part-chains $(word 2,$(STIL_CHAINS)) --setup $(STIL_SETUP) -o $@

# the release keeps an excerpt of each file and the size and hash of the full one
patterns-excerpt: $(PATTERNS_SETS:%=$(PATTERNS_BUILD)/%.stil)
	mkdir -p $(PATTERNS_RELEASE)
	python3 $(ROOT)/scripts/stil_excerpt.py $^ --folder $(PATTERNS_RELEASE)

# tester cycles of the first patterns, the first of each capture kind after them and a seeded
# sample of the rest, for the serial replay, each checked on ideal chains against its pattern file
PATTERNS_CYCLES_FIRST ?= 0-15
PATTERNS_CYCLES_SELECT ?= --sample 16 --seed 1
patterns-cycles: $(PATTERNS_SETS:%=$(PATTERNS_BUILD)/%.stil)
	for name in $(PATTERNS_SETS); do \
		kinds=$$(for kind in clk ring_clk reset; do grep -m 1 -E "^pattern [0-9]+ $$kind$$" \
			$(PATTERNS_BUILD)/$$name.patterns | cut -d " " -f 2; done | awk '$$1 > 15' | paste -s -d ,); \
		python3 $(ROOT)/scripts/stil_cycles.py $(PATTERNS_BUILD)/$$name.stil -o $(PATTERNS_BUILD)/$$name.cycles \
			--patterns $(PATTERNS_CYCLES_FIRST)$${kinds:+,$$kinds} $(PATTERNS_CYCLES_SELECT) && \
		python3 $(ROOT)/scripts/check_cycles.py $(PATTERNS_BUILD)/$$name.cycles $(PATTERNS_BUILD)/$$name.patterns \
			|| exit 1; done

# every pattern of both files the same way, deleting the cycles after a pass because they are large
patterns-check: $(PATTERNS_SETS:%=$(PATTERNS_BUILD)/%.stil)
	for name in $(PATTERNS_SETS); do \
		python3 $(ROOT)/scripts/stil_cycles.py $(PATTERNS_BUILD)/$$name.stil -o $(PATTERNS_BUILD)/$$name.all.cycles && \
		python3 $(ROOT)/scripts/check_cycles.py $(PATTERNS_BUILD)/$$name.all.cycles $(PATTERNS_BUILD)/$$name.patterns \
			|| exit 1; rm -f $(PATTERNS_BUILD)/$$name.all.cycles; done

stil-test:
	STIL_TEST_BUILD=$(BUILD)/stil_test $(ROOT)/scripts/test_stil.sh
