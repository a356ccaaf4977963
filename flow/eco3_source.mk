ECO3_BUILD := $(BUILD)/eco3
ECO3_SOURCE := $(ECO3_BUILD)/source
ECO3_PATCHES := $(ROOT)/eco/eco1.patch $(ROOT)/eco/eco2.patch $(ROOT)/eco/eco3.patch
ECO3_CASES := resetcopy statuscopy bistreset updateedge
ECO3_PLACE := $(patsubst $(ROOT)/%,%,$(ECO3_SOURCE))

.PHONY: eco3-source eco3-case-fails
eco3-source: $(ECO3_SOURCE)/design.json

$(ECO3_BUILD)/source.inputs: $(ECO3_PATCHES) $(wildcard $(ROOT)/rtl/*) $(wildcard $(ROOT)/model/*.py) \
		$(ROOT)/tb/cmap_tb_pkg.sv $(ROOT)/tb/cmap_tb.sv $(wildcard $(ROOT)/tests/cases/faults/*) \
		$(ROOT)/scripts/gen_cases.py $(ROOT)/scripts/tap_patterns.py $(ROOT)/scripts/relocate_design.py \
		$(ROOT)/design.json FORCE
	$(call content-stamp,$(ECO3_PLACE))

# copy with the three patches in order, and the TAP patterns from the copy's generator
$(ECO3_SOURCE)/design.json: $(ECO3_BUILD)/source.inputs
	rm -rf $(ECO3_SOURCE) $(ECO3_SOURCE).new
	mkdir -p $(ECO3_SOURCE).new/scripts $(ECO3_SOURCE).new/tests/cases $(ECO3_SOURCE).new/tb
	cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/design.json $(ECO3_SOURCE).new/
	rm -rf $(ECO3_SOURCE).new/model/__pycache__
	cp $(ROOT)/tb/cmap_tb_pkg.sv $(ROOT)/tb/cmap_tb.sv $(ECO3_SOURCE).new/tb/
	cp $(ROOT)/scripts/gen_cases.py $(ROOT)/scripts/tap_patterns.py $(ECO3_SOURCE).new/scripts/
	cp -r $(ROOT)/tests/cases/faults $(ECO3_SOURCE).new/tests/cases/
	for patch in $(ECO3_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO3_SOURCE).new -i $$patch \
			|| { echo "FAIL $$patch does not apply to the copy"; exit 1; }; \
	done
	! find $(ECO3_SOURCE).new -name "*.rej" | grep .

	cd $(ECO3_SOURCE).new && python3 scripts/gen_cases.py tests/cases > gen_cases.log \
		|| { cat gen_cases.log; exit 1; }
	for name in $(ECO3_CASES); do grep "^$$name:" $(ECO3_SOURCE).new/gen_cases.log || exit 1; done
	python3 $(ECO3_SOURCE).new/model/test_model.py

	python3 $(ECO3_SOURCE).new/scripts/tap_patterns.py $(ECO3_SOURCE).new/patterns

	mv $(ECO3_SOURCE).new/design.json $(ECO3_SOURCE).new/design.patched.json
	python3 $(ROOT)/scripts/relocate_design.py $(ECO3_SOURCE).new/design.patched.json $(ECO3_SOURCE).new/design.json \
		--source $(ECO3_PLACE) --bench $(ECO3_PLACE) --cases $(ECO3_PLACE)/tests/cases
	mv $(ECO3_SOURCE).new $(ECO3_SOURCE)


# ECO 3's bench on release 1.4's RTL: each new case runs alone and must fail on its own wrong value
ECO3_CASE_FAILS := $(ECO3_BUILD)/case_fails
ECO3_WRONG_resetcopy := map macro 0 word 0 is 0000000000000000, expected 0800f0000800f000
ECO3_WRONG_statuscopy := ring read of register 11 at the fourth ring_clk edge after the release gave 0001, expected 0002 or 0000
ECO3_WRONG_bistreset := BIST_STATUS done 1 fail 0000000000000000, expected done 1 fail 0000000001000000
ECO3_WRONG_updateedge := vin_ready still 1 at clk edge 400 after the falling edge of tck in Update-IR of BIST_RUN, expected 0 by edge 8

eco3-case-fails: $(ECO3_SOURCE)/design.json $(ECO2_SOURCE)/design.json
	rm -rf $(ECO3_CASE_FAILS) && mkdir -p $(ECO3_CASE_FAILS)
	python3 $(ROOT)/scripts/relocate_design.py $(ECO3_SOURCE)/design.patched.json $(ECO3_CASE_FAILS)/design.all.json \
		--source $(ECO2_PLACE) --bench $(ECO3_PLACE) --cases $(ECO3_PLACE)/tests/cases
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["bench"]["plusargs"] = [f"+test={name} +cases=$(ECO3_PLACE)/tests/cases" for name in sys.argv[3:]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' \
		$(ECO3_CASE_FAILS)/design.all.json $(ECO3_CASE_FAILS)/design.json $(ECO3_CASES)
	cd $(ROOT) && signoff run signoff/cmap_top_eco3.toml -j 4 -D design=$(patsubst $(ROOT)/%,%,$(ECO3_CASE_FAILS))/design.json \
		--only bench --out $(ECO3_CASE_FAILS)/signoff > $(ECO3_CASE_FAILS)/signoff.log 2>&1; \
		status=$$?; [ $$status -eq 1 ] || { cat $(ECO3_CASE_FAILS)/signoff.log; echo "FAIL expected exit 1, got $$status"; exit 1; }
	grep -E "^FAIL +bench" $(ECO3_CASE_FAILS)/signoff.log
	for name in $(ECO3_CASES); do \
		log=$$(ls $(ECO3_CASE_FAILS)/signoff/bench/run.test=$$name,*.log 2>/dev/null | head -1); \
		test -n "$$log" || { echo "FAIL no bench log for $$name"; exit 1; }; \
		grep -E "^BENCH FAIL" $$log > /dev/null || { echo "FAIL $$name passed on release 1.4"; exit 1; }; \
		case $$name in \
			resetcopy) wrong="$(ECO3_WRONG_resetcopy)";; statuscopy) wrong="$(ECO3_WRONG_statuscopy)";; \
			bistreset) wrong="$(ECO3_WRONG_bistreset)";; updateedge) wrong="$(ECO3_WRONG_updateedge)";; \
		esac; \
		grep -E "^ERROR at " $$log | grep -F -- "$$wrong" || { echo "FAIL $$name did not report: $$wrong"; exit 1; }; \
	done
