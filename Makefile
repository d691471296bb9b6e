SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PROJECT := $(abspath .)
BUILD := build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc) flow/ace.sdc

include tools/tools.mk

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/ace_top.v

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	rm -rf $(SYNTH_DIR).new
	mkdir -p $(SYNTH_DIR).new
	$(call SYNTHESIZE,$(SYNTH_DIR).new) flow/ace.sdc $(RTL_FILES) > $(SYNTH_DIR).new/synth.log 2>&1 || (grep -E '^(ERROR|Error)' $(SYNTH_DIR).new/synth.log; tail -5 $(SYNTH_DIR).new/synth.log; exit 1)
	! grep -E '^Warning: \[SDC-' $(SYNTH_DIR).new/synth.log
	grep -E 'FLOW-040' $(SYNTH_DIR).new/synth.log
	rm -rf $(SYNTH_DIR)
	mv $(SYNTH_DIR).new $(SYNTH_DIR)

# FLOW THROUGH GLOBAL PLACEMENT
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/ace/base
FLOW_SCRIPTS := $(wildcard flow/*.tcl) flow/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
    WORK_HOME=$(PROJECT)/$(ORFS_WORK) ACE_NETLIST=$(PROJECT)/$(NETLIST) $(FLOW_TOOL) \
    -o $(PROJECT)/$(RESULTS)/1_2_yosys.v -o $(PROJECT)/$(RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

$(RESULTS)/1_2_yosys.v: $(NETLIST) flow/ace.sdc
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp flow/ace.sdc $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(FLOW_SCRIPTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(FLOW_SCRIPTS)
	rm -f $(RESULTS)/3_*
	$(ORFS) place

# PLACED DESIGN
# Timing at the slow corner, a global route, and the DEF and netlist that the
# checks read.
PLACED := $(BUILD)/placed

.PHONY: placed
placed: $(PLACED)/timing.txt

$(PLACED)/timing.txt: $(RESULTS)/3_place.odb flow/place_report.tcl flow/routing.tcl
	mkdir -p $(PLACED)
	PLACED_ODB=$(RESULTS)/3_place.odb REPORT_DIR=$(PLACED) ACE_FLOW_DIR=flow/ $(PNR) flow/place_report.tcl > $(PLACED)/place_report.log 2>&1 || (tail -20 $(PLACED)/place_report.log; exit 1)
	cat $(PLACED)/timing.txt

# CHECKS
.PHONY: check-floorplan
check-floorplan: $(RESULTS)/3_place.odb
	PLACED_ODB=$(RESULTS)/3_place.odb $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep -v '^PASS'

# The floorplan check must fail on a damaged copy: a turned SRAM, a pin on the
# wrong edge and a cut chain.
.PHONY: check-floorplan-fault
check-floorplan-fault: $(RESULTS)/3_place.odb
	PLACED_ODB=$(RESULTS)/3_place.odb FAULT_ODB=$(BUILD)/fault.odb $(PNR) scripts/fault_floorplan.tcl > $(BUILD)/fault.log 2>&1
	! PLACED_ODB=$(BUILD)/fault.odb $(PNR) scripts/check_floorplan.tcl > $(BUILD)/check_fault.log 2>&1
	grep -E '^FAIL .* is in R90' $(BUILD)/check_fault.log
	grep -E '^FAIL hsel is on the north edge' $(BUILD)/check_fault.log
	grep -E '^FAIL chain [0-9] runs from' $(BUILD)/check_fault.log

# CLOCK TREE, ROUTING AND GDS
.PHONY: cts route gds
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(FLOW_SCRIPTS) $(SDC_FILES)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) finish

# EQUIVALENCE
# The flow's last netlist against the RTL, with scan held off, by way of the
# synthesized netlist.
EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equiv

.PHONY: equiv
equiv: $(PLACED)/timing.txt
	$(call equivalence,$(EQUIV_DIR),$(addprefix $(PROJECT)/,$(RTL_FILES)),$(NETLIST),$(SYNTH_DIR)/hints,$(PLACED)/ace_top.v)

# EARLY SIGN-OFF
# Constraints of every mode on the placed DEF.
.PHONY: early
early: $(PLACED)/timing.txt
	signoff run signoff/ace.toml --early $(PLACED)/ace_top.def

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash .ci/run
