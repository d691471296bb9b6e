# ECO
# A metal-only change to the final layout. flow/eco.tcl applies the netlist
# patch eco/NAME/netlist.eco to the final database and routes the nets that it
# touches again. The flow's own finish then writes the DEF, netlist and GDS
# from the result, as a variant of its own in build/eco/NAME/.
# Run as make eco ECO=NAME, and make eco-views ECO=NAME for the hand-off views.
ECO ?=
ECO_DIR := build/eco/$(ECO)
ECO_WORK := $(ECO_DIR)/orfs
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/ace/eco
ECO_FINAL := $(ECO_DIR)/final
ECO_VIEWS := $(ECO_DIR)/views
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
    WORK_HOME=$(PROJECT)/$(ECO_WORK) FLOW_VARIANT=eco ACE_NETLIST=$(PROJECT)/$(NETLIST) $(FLOW_TOOL)
INPUTS_eco_$(ECO) := $(LAYOUT_SETTINGS) flow/eco.tcl flow/routing.tcl eco/$(ECO)/netlist.eco scripts/scan_chains.py

ifneq ($(filter eco eco-views,$(MAKECMDGOALS)),)
ifeq ($(wildcard eco/$(ECO)/netlist.eco),)
$(error give ECO, the name of a folder in eco/ that holds a netlist.eco)
endif
endif

.PHONY: eco eco-views
eco: $(ECO_FINAL)/ace_top.gds
eco-views: $(ECO_VIEWS)/checksums.txt

# The routed database goes in as the flow's 6_1_fill.odb, so that the finish
# reads it as it reads a filled layout. The patch adds no fill.
$(ECO_FINAL)/ace_top.gds: $(FINAL)/ace_top.gds $(HASH_DIR)/eco_$(ECO).sha256
	rm -rf $(ECO_WORK) $(ECO_FINAL) $(ECO_VIEWS) $(ECO_DIR)/reports
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	ECO_ODB=$(RESULTS)/6_final.odb ECO_SDC=$(RESULTS)/6_final.sdc ECO_PATCH=eco/$(ECO)/netlist.eco \
	    ECO_RESULT=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORTS=$(ECO_DIR)/reports ACE_FLOW_DIR=flow/ \
	    $(PNR) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || (grep -E '^(Error|ERROR)' $(ECO_DIR)/eco.log; tail -5 $(ECO_DIR)/eco.log; exit 1)
	grep -E '^eco: ' $(ECO_DIR)/eco.log
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/ace_top.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/ace_top.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/ace_top.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/ace_top.sdc
	python3 -B scripts/scan_chains.py --netlist $(ECO_FINAL)/ace_top.v --out $(ECO_FINAL)/scan_chains.txt
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/ace_top.gds

# HAND-OFF VIEWS OF THE ECO
# The same scripts and corners as the views of the final layout, one router
# session each.
$(ECO_VIEWS)/checksums.txt: $(ECO_FINAL)/ace_top.gds flow/views.tcl flow/mode_sdc.tcl $(SDC_FILES) scripts/view_checksums.py \
    scripts/spare_table.py
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	    VIEWS_CORNER=$$corner VIEWS_DIR=$(ECO_VIEWS) VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_SDC=constraints/func.sdc \
	        $(PNR) flow/views.tcl > $(ECO_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(ECO_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEWS_MODE=$$mode VIEWS_DIR=$(ECO_VIEWS) VIEWS_ODB=$(ECO_RESULTS)/6_final.odb \
	        $(PNR) flow/mode_sdc.tcl > $(ECO_VIEWS)/mode_$$mode.log 2>&1 || { tail -20 $(ECO_VIEWS)/mode_$$mode.log; exit 1; }; \
	done
	$(call STRIP_TOOL_HEADER,$(ECO_VIEWS)/ace_top.lef $(VIEW_CORNERS:%=$(ECO_VIEWS)/ace_top_%.lib) $(VIEW_MODES:%=$(ECO_VIEWS)/ace_top_%.sdc))
	cp $(ECO_FINAL)/ace_top.gds $(ECO_VIEWS)/ace_top.gds
	$(SPARE_TABLE) --def $(ECO_FINAL)/ace_top.def --eco eco/$(ECO)/netlist.eco --out $(ECO_VIEWS)/ace_top_spares.csv
	python3 -B scripts/view_checksums.py --out $@ $(addprefix $(ECO_VIEWS)/,$(notdir $(CHECKSUM_VIEWS)))

# PATCHED SOURCES
# An ECO that changes the function carries its RTL and bench changes as
# patches. They are applied to a copy in build/eco/NAME/source, whose design
# file the ECO's sign-off configuration names, and the patched RTL is
# synthesized on its own as the reference for equivalence.
ECO_SOURCE := $(ECO_DIR)/source
ECO_SYNTH := $(ECO_DIR)/synth
INPUTS_eco_source_$(ECO) := $(wildcard rtl/*.v tb/*.sv tb/sram/*) design.json scripts/eco_source.py \
    $(wildcard eco/$(ECO)/*.patch)
INPUTS_eco_synth_$(ECO) := tools/synth.tcl flow/ace.sdc

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_SYNTH)/ace_top.v

$(ECO_SOURCE)/design.json: $(HASH_DIR)/eco_source_$(ECO).sha256
	python3 -B scripts/eco_source.py --eco eco/$(ECO) --out $(ECO_SOURCE)

$(ECO_SYNTH)/ace_top.v: $(ECO_SOURCE)/design.json $(HASH_DIR)/eco_synth_$(ECO).sha256
	rm -rf $(ECO_SYNTH).new
	mkdir -p $(ECO_SYNTH).new
	$(call SYNTHESIZE,$(ECO_SYNTH).new) flow/ace.sdc \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))') \
	    > $(ECO_SYNTH).new/synth.log 2>&1 || (grep -E '^(ERROR|Error)' $(ECO_SYNTH).new/synth.log; tail -5 $(ECO_SYNTH).new/synth.log; exit 1)
	! grep -E '^Warning: \[SDC-' $(ECO_SYNTH).new/synth.log
	rm -rf $(ECO_SYNTH)
	mv $(ECO_SYNTH).new $(ECO_SYNTH)

# Copies the ECO's rebuilt hand-off views into its folder for a commit
.PHONY: eco-update-views
eco-update-views: $(ECO_VIEWS)/checksums.txt
	mkdir -p eco/$(ECO)/views
	cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) eco/$(ECO)/views/

# OWN CHECKS AND SIGN-OFF OF AN ECO
# The project's checks read the ECO's layout, its patched design and bench,
# its chain lengths and its patch, and add the queued MBIST run.
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_CHECKS = CHECK_DIR=$(ECO_CHECK_DIR) CHECK_NETLIST=$(ECO_FINAL)/ace_top.v CHECK_DEF=$(ECO_FINAL)/ace_top.def \
    CHECK_STITCH=$(ECO_FINAL)/scan_chains.txt CHECK_ECO=eco/$(ECO)/netlist.eco \
    CHECK_DESIGN=$(ECO_SOURCE)/design.json MBIST_QUEUE=1
ECO_SIGNOFF_OUT ?= build/signoff/eco_$(ECO)

.PHONY: eco-release eco-checks eco-check-faults signoff-eco
eco-release: $(ECO_FINAL)/ace_top.gds $(ECO_VIEWS)/checksums.txt $(ECO_SOURCE)/design.json $(ECO_SYNTH)/ace_top.v

eco-checks: eco-release
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

eco-check-faults: eco-release
	$(MAKE) --no-print-directory check-faults $(ECO_CHECKS)

signoff-eco: eco-release
	status=0; checks=0; \
	signoff run eco/$(ECO)/signoff.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > $(ECO_DIR)/signoff.log 2>&1 || status=$$?; \
	$(MAKE) --no-print-directory checks $(ECO_CHECKS) > $(ECO_DIR)/checks.log 2>&1 || checks=$$?; \
	tail -n 12 $(ECO_DIR)/checks.log; \
	exit $$(( status != 0 || checks != 0 ))

# NEW BENCH CASES
# The patched bench on the patched RTL, where every run must pass, and on the
# frozen RTL with the frozen IDCODE, where exactly the runs that eco/NAME/cases.txt
# lists must fail, each with its own failure.
ECO_FROZEN_SOURCE := $(ECO_DIR)/frozen_source
ECO_CASES_DIR := $(ECO_DIR)/cases

.PHONY: eco-cases eco-cases-fault
$(ECO_FROZEN_SOURCE)/design.json: $(HASH_DIR)/eco_source_$(ECO).sha256
	python3 -B scripts/eco_source.py --eco eco/$(ECO) --out $(ECO_FROZEN_SOURCE) --bench-only

eco-cases: $(ECO_SOURCE)/design.json $(ECO_FROZEN_SOURCE)/design.json
	rm -rf $(ECO_CASES_DIR)
	signoff run eco/$(ECO)/signoff.toml --only design,bench -j $(SIGNOFF_THREADS) --out $(ECO_CASES_DIR)/patched \
	    > $(ECO_CASES_DIR).patched.log 2>&1 || true
	signoff run eco/$(ECO)/signoff.toml --only design,bench -j $(SIGNOFF_THREADS) -D source=frozen_source \
	    --out $(ECO_CASES_DIR)/frozen > $(ECO_CASES_DIR).frozen.log 2>&1 || true
	tail -n 1 $(ECO_CASES_DIR).patched.log $(ECO_CASES_DIR).frozen.log
	python3 -B scripts/eco_cases.py --cases eco/$(ECO)/cases.txt \
	    --patched $(ECO_CASES_DIR)/patched/report.json --frozen $(ECO_CASES_DIR)/frozen/report.json

# The judgement must fail when the frozen run is given in place of the
# patched one.
eco-cases-fault: eco-cases
	! python3 -B scripts/eco_cases.py --cases eco/$(ECO)/cases.txt \
	    --patched $(ECO_CASES_DIR)/frozen/report.json --frozen $(ECO_CASES_DIR)/frozen/report.json \
	    > $(ECO_CASES_DIR).fault.log 2>&1
	grep -E '^FAIL patched RTL: run test=swap,tlib_race=writeback\S* does not pass' $(ECO_CASES_DIR).fault.log

# ECO PICTURE
# The region of the patch with its nets and used spares highlighted, drawn
# off screen from the ECO's DEF into eco/NAME/layout.png.
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/ace_top.gds
	rm -f $(ECO_DIR)/layout.png eco/$(ECO)/layout.png
	LAYOUT_DEF=$(ECO_FINAL)/ace_top.def ECO_PATCH=eco/$(ECO)/netlist.eco LAYOUT_PNG=$(ECO_DIR)/layout.png \
	    QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -exit -threads 4 scripts/eco_picture.tcl \
	    > $(ECO_DIR)/picture.log 2>&1 || (grep -v GUI-0001 $(ECO_DIR)/picture.log | tail -5; exit 1)
	grep -E '^highlighted [0-9]+ nets and [0-9]+ spares' $(ECO_DIR)/picture.log
	convert $(ECO_DIR)/layout.png -colors 32 PNG8:eco/$(ECO)/layout.png
