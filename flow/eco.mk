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
$(ECO_VIEWS)/checksums.txt: $(ECO_FINAL)/ace_top.gds flow/views.tcl flow/mode_sdc.tcl $(SDC_FILES) scripts/view_checksums.py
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
