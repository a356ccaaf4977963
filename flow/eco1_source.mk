ECO1_BUILD := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_PATCHES := $(ROOT)/eco/eco1.patch
ECO1_CASE := rounding

# the bench runs from the root, so the copy is named by its path from there
ECO1_PLACE := $(patsubst $(ROOT)/%,%,$(ECO1_SOURCE))

.PHONY: eco1-source eco1-case-fails
eco1-source: $(ECO1_SOURCE)/design.json

$(ECO1_BUILD)/source.inputs: $(ECO1_PATCHES) $(wildcard $(ROOT)/rtl/*) $(wildcard $(ROOT)/model/*.py) \
		$(wildcard $(ROOT)/tests/cases/faults/*) $(ROOT)/scripts/gen_cases.py $(ROOT)/scripts/relocate_design.py \
		$(ROOT)/design.json FORCE
	$(call content-stamp,$(ECO1_PLACE))

# patched copy of the RTL, model, cases and design
$(ECO1_SOURCE)/design.json: $(ECO1_BUILD)/source.inputs
	rm -rf $(ECO1_SOURCE) $(ECO1_SOURCE).new
	mkdir -p $(ECO1_SOURCE).new/scripts $(ECO1_SOURCE).new/tests/cases
	cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/design.json $(ECO1_SOURCE).new/
	rm -rf $(ECO1_SOURCE).new/model/__pycache__
	cp $(ROOT)/scripts/gen_cases.py $(ECO1_SOURCE).new/scripts/
	cp -r $(ROOT)/tests/cases/faults $(ECO1_SOURCE).new/tests/cases/
	test -n "$(ECO1_PATCHES)" || { echo "FAIL no patch in eco/"; exit 1; }
	for patch in $(ECO1_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE).new -i $$patch \
			|| { echo "FAIL $$patch does not apply to the copy"; exit 1; }; \
	done
	! find $(ECO1_SOURCE).new -name "*.rej" | grep .

	cd $(ECO1_SOURCE).new && python3 scripts/gen_cases.py tests/cases > gen_cases.log \
		|| { cat gen_cases.log; exit 1; }
	grep "^$(ECO1_CASE):" $(ECO1_SOURCE).new/gen_cases.log
	python3 $(ECO1_SOURCE).new/model/test_model.py

	mv $(ECO1_SOURCE).new/design.json $(ECO1_SOURCE).new/design.patched.json
	python3 $(ROOT)/scripts/relocate_design.py $(ECO1_SOURCE).new/design.patched.json $(ECO1_SOURCE).new/design.json \
		--source $(ECO1_PLACE) --cases $(ECO1_PLACE)/tests/cases
	mv $(ECO1_SOURCE).new $(ECO1_SOURCE)

# the new case alone on the unpatched RTL, which must fail on its output data
ECO1_CASE_FAILS := $(ECO1_BUILD)/case_fails

eco1-case-fails: $(ECO1_SOURCE)/design.json
	rm -rf $(ECO1_CASE_FAILS) && mkdir -p $(ECO1_CASE_FAILS)
	python3 $(ROOT)/scripts/relocate_design.py $(ECO1_SOURCE)/design.patched.json $(ECO1_CASE_FAILS)/design.json \
		--cases $(ECO1_PLACE)/tests/cases --only $(ECO1_CASE)
	cd $(ROOT) && signoff run signoff/cmap_top_eco1.toml -D design=$(patsubst $(ROOT)/%,%,$(ECO1_CASE_FAILS))/design.json \
		--only bench --out $(ECO1_CASE_FAILS)/signoff > $(ECO1_CASE_FAILS)/signoff.log 2>&1; \
		status=$$?; [ $$status -eq 1 ] || { cat $(ECO1_CASE_FAILS)/signoff.log; echo "FAIL expected exit 1, got $$status"; exit 1; }
	grep -E "^FAIL +bench" $(ECO1_CASE_FAILS)/signoff.log
	cat $(ECO1_CASE_FAILS)/signoff/bench/run.test=$(ECO1_CASE)*.log > $(ECO1_CASE_FAILS)/run.log
	grep -m 5 -E "^ERROR at .*: sweep [0-9]+ beat [0-9]+: data" $(ECO1_CASE_FAILS)/run.log
	! grep -E "^ERROR" $(ECO1_CASE_FAILS)/run.log | grep -vE ": sweep [0-9]+ beat [0-9]+: data|too many errors"
	grep -E "^BENCH FAIL" $(ECO1_CASE_FAILS)/run.log
