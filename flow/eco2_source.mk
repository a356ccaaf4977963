ECO2_BUILD := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_PATCHES := $(ROOT)/eco/eco1.patch $(ROOT)/eco/eco2.patch
ECO2_CASE := idcode
ECO2_PLACE := $(patsubst $(ROOT)/%,%,$(ECO2_SOURCE))

.PHONY: eco2-source eco2-case-fails
eco2-source: $(ECO2_SOURCE)/design.json

$(ECO2_BUILD)/source.inputs: $(ECO2_PATCHES) $(wildcard $(ROOT)/rtl/*) $(wildcard $(ROOT)/model/*.py) \
		$(ROOT)/tb/cmap_tb_pkg.sv $(ROOT)/tb/cmap_tb.sv $(wildcard $(ROOT)/tests/cases/faults/*) \
		$(ROOT)/scripts/gen_cases.py $(ROOT)/scripts/tap_patterns.py $(ROOT)/scripts/relocate_design.py \
		$(ROOT)/design.json FORCE
	$(call content-stamp,$(ECO2_PLACE))

# copy with ECO 1's patch and then ECO 2's, and release 1.4's TAP patterns from its generator; the bench
# comes along because it holds the expected IDCODE
$(ECO2_SOURCE)/design.json: $(ECO2_BUILD)/source.inputs
	rm -rf $(ECO2_SOURCE) $(ECO2_SOURCE).new
	mkdir -p $(ECO2_SOURCE).new/scripts $(ECO2_SOURCE).new/tests/cases $(ECO2_SOURCE).new/tb
	cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/design.json $(ECO2_SOURCE).new/
	rm -rf $(ECO2_SOURCE).new/model/__pycache__
	cp $(ROOT)/tb/cmap_tb_pkg.sv $(ROOT)/tb/cmap_tb.sv $(ECO2_SOURCE).new/tb/
	cp $(ROOT)/scripts/gen_cases.py $(ROOT)/scripts/tap_patterns.py $(ECO2_SOURCE).new/scripts/
	cp -r $(ROOT)/tests/cases/faults $(ECO2_SOURCE).new/tests/cases/
	for patch in $(ECO2_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SOURCE).new -i $$patch \
			|| { echo "FAIL $$patch does not apply to the copy"; exit 1; }; \
	done
	! find $(ECO2_SOURCE).new -name "*.rej" | grep .

	cd $(ECO2_SOURCE).new && python3 scripts/gen_cases.py tests/cases > gen_cases.log \
		|| { cat gen_cases.log; exit 1; }
	grep "^$(ECO2_CASE):" $(ECO2_SOURCE).new/gen_cases.log
	python3 $(ECO2_SOURCE).new/model/test_model.py

	python3 $(ECO2_SOURCE).new/scripts/tap_patterns.py $(ECO2_SOURCE).new/patterns

	mv $(ECO2_SOURCE).new/design.json $(ECO2_SOURCE).new/design.patched.json
	python3 $(ROOT)/scripts/relocate_design.py $(ECO2_SOURCE).new/design.patched.json $(ECO2_SOURCE).new/design.json \
		--source $(ECO2_PLACE) --bench $(ECO2_PLACE) --cases $(ECO2_PLACE)/tests/cases
	mv $(ECO2_SOURCE).new $(ECO2_SOURCE)

# the new case with ECO 2's bench on ECO 1's RTL, which must fail on the IDCODE reads alone
ECO2_CASE_FAILS := $(ECO2_BUILD)/case_fails
ECO2_IDCODE_WRONG := IDCODE (through Pause-DR )?read 1c3a0001, expected 2c3a0001

eco2-case-fails: $(ECO2_SOURCE)/design.json $(ECO1_SOURCE)/design.json
	rm -rf $(ECO2_CASE_FAILS) && mkdir -p $(ECO2_CASE_FAILS)
	python3 $(ROOT)/scripts/relocate_design.py $(ECO2_SOURCE)/design.patched.json $(ECO2_CASE_FAILS)/design.json \
		--source $(ECO1_PLACE) --bench $(ECO2_PLACE) --cases $(ECO2_PLACE)/tests/cases --only $(ECO2_CASE)
	cd $(ROOT) && signoff run signoff/cmap_top_eco2.toml -D design=$(patsubst $(ROOT)/%,%,$(ECO2_CASE_FAILS))/design.json \
		--only bench --out $(ECO2_CASE_FAILS)/signoff > $(ECO2_CASE_FAILS)/signoff.log 2>&1; \
		status=$$?; [ $$status -eq 1 ] || { cat $(ECO2_CASE_FAILS)/signoff.log; echo "FAIL expected exit 1, got $$status"; exit 1; }
	grep -E "^FAIL +bench" $(ECO2_CASE_FAILS)/signoff.log
	cat $(ECO2_CASE_FAILS)/signoff/bench/run.test=$(ECO2_CASE)*.log > $(ECO2_CASE_FAILS)/run.log
	grep -E "^ERROR at .*: $(ECO2_IDCODE_WRONG)$$" $(ECO2_CASE_FAILS)/run.log
	! grep -E "^ERROR" $(ECO2_CASE_FAILS)/run.log | grep -vE ": $(ECO2_IDCODE_WRONG)$$"
	grep -E "^BENCH FAIL" $(ECO2_CASE_FAILS)/run.log

# IDCODE of a top netlist through the TAP: the shift run replays the copy's scan_entry and scan_exit
# patterns, which read it, beside release 1.2's partition
ECO2_NETLIST ?= $(ECO2_BUILD)/orfs/results/ihp-sg13g2/cmap_top/eco2/6_final.v
ECO2_NETSIM := $(ECO2_BUILD)/netsim

.PHONY: eco2-netlist-idcode eco2-netlist-idcode-fails
eco2-netlist-idcode: $(ECO2_SOURCE)/design.json
	test -f $(ECO2_NETLIST) || { echo "FAIL no netlist $(ECO2_NETLIST)"; exit 1; }
	$(MAKE) netlist-shift NETSIM_BUILD=$(ECO2_NETSIM) NETSIM_TOP_NETLIST=$(ECO2_NETLIST) \
		NETSIM_PATTERNS=$(ECO2_SOURCE)/patterns

# on ECO 1's netlist the replay must fail at exactly the tdo lines where ECO 2's patterns differ
# from fresh unpatched ones, which are the changed IDCODE bits
ECO2_NETLIST_FAILS := $(ECO2_BUILD)/netsim_fails

eco2-netlist-idcode-fails: $(ECO2_SOURCE)/design.json
	rm -rf $(ECO2_NETLIST_FAILS) && mkdir -p $(ECO2_NETLIST_FAILS)
	python3 $(ROOT)/scripts/tap_patterns.py $(ECO2_NETLIST_FAILS)/unpatched > /dev/null
	for name in scan_entry scan_exit; do \
		awk -v path=$(ECO2_SOURCE)/patterns/$$name.pat 'NR == FNR { line[FNR] = $$0; next } line[FNR] != $$0 { print path ":" FNR }' \
			$(ECO2_NETLIST_FAILS)/unpatched/$$name.pat $(ECO2_SOURCE)/patterns/$$name.pat; \
	done > $(ECO2_NETLIST_FAILS)/expected.txt
	test -s $(ECO2_NETLIST_FAILS)/expected.txt
	! $(MAKE) eco2-netlist-idcode ECO2_NETLIST=$(ECO1_NETLIST) ECO2_NETSIM=$(ECO2_NETLIST_FAILS) \
		> $(ECO2_NETLIST_FAILS)/make.log 2>&1 || { cat $(ECO2_NETLIST_FAILS)/make.log; echo "FAIL the replay passed"; exit 1; }
	grep -E "^ERROR at " $(ECO2_NETLIST_FAILS)/netlist-shift/sim.log > $(ECO2_NETLIST_FAILS)/errors.txt \
		|| { tail -20 $(ECO2_NETLIST_FAILS)/make.log; echo "FAIL the run printed no error"; exit 1; }
	sed -E 's/^ERROR at [0-9]+: (.*\.pat:[0-9]+): tdo [01], expected [HL] in Shift-DR$$/\1/' \
		$(ECO2_NETLIST_FAILS)/errors.txt > $(ECO2_NETLIST_FAILS)/failed.txt
	diff $(ECO2_NETLIST_FAILS)/expected.txt $(ECO2_NETLIST_FAILS)/failed.txt
	cat $(ECO2_NETLIST_FAILS)/errors.txt
	grep -E "^BENCH FAIL" $(ECO2_NETLIST_FAILS)/netlist-shift/sim.log

# release 1.4's TAP patterns, as the copy's generator writes them, kept for the test engineer
.PHONY: eco2-patterns eco2-patterns-check
eco2-patterns: $(ECO2_SOURCE)/design.json
	mkdir -p $(ROOT)/patterns/release_1.4
	cp $(ECO2_SOURCE)/patterns/*.pat $(ROOT)/patterns/release_1.4/

eco2-patterns-check: $(ECO2_SOURCE)/design.json
	diff -r $(ECO2_SOURCE)/patterns $(ROOT)/patterns/release_1.4 \
		|| { echo "FAIL patterns/release_1.4 is not what ECO 2's generator writes"; exit 1; }
