# RELEASE 1.2'S DEFECTS
# Release 1.2's two defects, the target-library race and the lost MBIST
# start, are rebuilt on a copy of the sources with the mbist.v and regs.v
# changes of release 1.2.1 taken back. The copy keeps this checkout's bench,
# run list and IDCODE. On it the bench must fail exactly the runs that
# tests/cases/release_1.2_defects.txt lists, each with its own failure, while
# every run passes on the checkout, and the own MBIST check's queued run
# must fail on a netlist synthesized from it.
DEFECTS_DIR := build/defects
DEFECTS_SOURCE := $(DEFECTS_DIR)/source
DEFECTS_SYNTH := $(DEFECTS_DIR)/synth
DEFECTS_PATCH := tests/cases/release_1.2_defects.patch
DEFECTS_CASES := tests/cases/release_1.2_defects.txt
INPUTS_defects_source := $(wildcard rtl/*.v tb/*.sv tb/sram/*) design.json scripts/eco_source.py $(DEFECTS_PATCH)
INPUTS_defects_synth := tools/synth.tcl flow/ace.sdc

.PHONY: defects-source defects-synth defects-cases defects-cases-fault defects-patch
defects-source: $(DEFECTS_SOURCE)/design.json
defects-synth: $(DEFECTS_SYNTH)/ace_top.v

$(DEFECTS_SOURCE)/design.json: $(HASH_DIR)/defects_source.sha256
	python3 -B scripts/eco_source.py --patch $(DEFECTS_PATCH) --out $(DEFECTS_SOURCE)

$(DEFECTS_SYNTH)/ace_top.v: $(DEFECTS_SOURCE)/design.json $(HASH_DIR)/defects_synth.sha256
	rm -rf $(DEFECTS_SYNTH).new
	mkdir -p $(DEFECTS_SYNTH).new
	$(call SYNTHESIZE,$(DEFECTS_SYNTH).new) flow/ace.sdc \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(DEFECTS_SOURCE)/design.json"))["files"]))') \
	    > $(DEFECTS_SYNTH).new/synth.log 2>&1 || (grep -E '^(ERROR|Error)' $(DEFECTS_SYNTH).new/synth.log; tail -5 $(DEFECTS_SYNTH).new/synth.log; exit 1)
	! grep -E '^Warning: \[SDC-' $(DEFECTS_SYNTH).new/synth.log
	rm -rf $(DEFECTS_SYNTH)
	mv $(DEFECTS_SYNTH).new $(DEFECTS_SYNTH)

DEFECTS_THREADS ?= 8

defects-cases: $(DEFECTS_SOURCE)/design.json
	rm -rf $(DEFECTS_DIR)/cases
	signoff run signoff/ace.toml --only design,bench -j $(DEFECTS_THREADS) --out $(DEFECTS_DIR)/cases/checkout \
	    > $(DEFECTS_DIR)/cases.checkout.log 2>&1 || true
	signoff run signoff/ace.toml --only design,bench -j $(DEFECTS_THREADS) -D design_file=$(DEFECTS_SOURCE)/design.json \
	    --out $(DEFECTS_DIR)/cases/defects > $(DEFECTS_DIR)/cases.defects.log 2>&1 || true
	tail -n 1 $(DEFECTS_DIR)/cases.checkout.log $(DEFECTS_DIR)/cases.defects.log
	python3 -B scripts/eco_cases.py --cases $(DEFECTS_CASES) \
	    --patched $(DEFECTS_DIR)/cases/checkout/report.json --frozen $(DEFECTS_DIR)/cases/defects/report.json

# The judgement must fail when the run on the defects is given in place of
# the checkout's.
defects-cases-fault: defects-cases
	! python3 -B scripts/eco_cases.py --cases $(DEFECTS_CASES) \
	    --patched $(DEFECTS_DIR)/cases/defects/report.json --frozen $(DEFECTS_DIR)/cases/defects/report.json \
	    > $(DEFECTS_DIR)/cases.fault.log 2>&1
	grep -E '^FAIL patched RTL: run test=swap,tlib_race=writeback\S* does not pass' $(DEFECTS_DIR)/cases.fault.log

# Writes the patch from the two commits: the fold-in of release 1.2.1 and
# the last commit of release 1.2.1's records.
DEFECTS_FROM := 1c5edc3
DEFECTS_TO := 42311a2

defects-patch:
	{ echo "Release 1.2's MBIST start and target-library write, taken back from the RTL."; \
	  echo "Written by make defects-patch (git diff $(DEFECTS_FROM) $(DEFECTS_TO) of rtl/mbist.v and rtl/regs.v)."; \
	  echo; \
	  git diff --no-color $(DEFECTS_FROM) $(DEFECTS_TO) -- rtl/mbist.v rtl/regs.v; } > $(DEFECTS_PATCH)
