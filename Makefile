SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PROJECT := $(abspath .)
BUILD := build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc) flow/ace.sdc

include tools/tools.mk
include tools/checks.mk
include tools/timing.mk
include tools/directed.mk

# CONTENT HASHES
# Each stage reads a hash of its own inputs. The hash file is written only
# when the content changes, so a new date alone redoes nothing.
HASH_DIR := build/hash
.PHONY: always
always:

$(HASH_DIR)/%.sha256: always
	@mkdir -p $(HASH_DIR)
	@sha256sum $(sort $(INPUTS_$*)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/ace_top.v
INPUTS_synth := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl design.json

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(HASH_DIR)/synth.sha256
	rm -rf $(SYNTH_DIR).new
	mkdir -p $(SYNTH_DIR).new
	$(call SYNTHESIZE,$(SYNTH_DIR).new) flow/ace.sdc $(RTL_FILES) > $(SYNTH_DIR).new/synth.log 2>&1 || (grep -E '^(ERROR|Error)' $(SYNTH_DIR).new/synth.log; tail -5 $(SYNTH_DIR).new/synth.log; exit 1)
	! grep -E '^Warning: \[SDC-' $(SYNTH_DIR).new/synth.log
	grep -E 'FLOW-040' $(SYNTH_DIR).new/synth.log
	rm -rf $(SYNTH_DIR)
	mv $(SYNTH_DIR).new $(SYNTH_DIR)

# LAYOUT STAGES
# The stock flow's steps run with the project's hooks. Each stage restarts
# from the database that the stage before it saved.
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/ace/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
    WORK_HOME=$(PROJECT)/$(ORFS_WORK) ACE_NETLIST=$(PROJECT)/$(NETLIST) $(FLOW_TOOL) \
    -o $(PROJECT)/$(RESULTS)/1_2_yosys.v -o $(PROJECT)/$(RESULTS)/1_2_yosys.sdc
LAYOUT_SETTINGS := flow/config.mk tools/tools.mk
INPUTS_floorplan := $(LAYOUT_SETTINGS) flow/ace.sdc flow/tracks.tcl flow/pins.tcl flow/scan_swap.tcl \
    flow/macros.tcl flow/rows.tcl flow/grid.tcl
INPUTS_place := $(LAYOUT_SETTINGS) flow/spares.tcl flow/unloaded.tcl flow/scan_stitch.tcl flow/channels.tcl flow/place_repair.tcl flow/ties.tcl
INPUTS_cts := $(LAYOUT_SETTINGS) flow/ace.sdc flow/lift_fences.tcl flow/cts_repair.tcl
INPUTS_route := $(LAYOUT_SETTINGS) flow/routing.tcl flow/decap.tcl flow/route_sizing.tcl

.PHONY: floorplan place cts route gds
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp flow/ace.sdc $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(HASH_DIR)/floorplan.sha256
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(HASH_DIR)/place.sha256
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(HASH_DIR)/cts.sha256
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(HASH_DIR)/route.sha256
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(ORFS) finish

# FINAL VIEWS
# The files that sign-off and the project's own checks read.
FINAL := $(BUILD)/final

.PHONY: final
final: $(FINAL)/ace_top.gds

$(FINAL)/ace_top.gds: $(RESULTS)/6_final.gds
	rm -rf $(FINAL)
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/ace_top.def
	cp $(RESULTS)/6_final.v $(FINAL)/ace_top.v
	cp $(RESULTS)/6_final.sdc $(FINAL)/ace_top.sdc
	grep -E '^scan: chain [0-9]+ has [0-9]+ flops' $(ORFS_WORK)/logs/ihp-sg13g2/ace/base/3_3_place_gp.log > $(FINAL)/scan_chains.txt
	cp $(RESULTS)/6_final.gds $(FINAL)/ace_top.gds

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
# wrong edge, a cut chain, a spare flop on a chain, the score unit's
# registers out of their place and a TAP clock gate on scan_en.
.PHONY: check-floorplan-fault
check-floorplan-fault: $(RESULTS)/3_place.odb
	PLACED_ODB=$(RESULTS)/3_place.odb FAULT_ODB=$(BUILD)/fault.odb $(PNR) scripts/fault_floorplan.tcl > $(BUILD)/fault.log 2>&1
	! PLACED_ODB=$(BUILD)/fault.odb $(PNR) scripts/check_floorplan.tcl > $(BUILD)/check_fault.log 2>&1
	grep -E '^FAIL .* is in R90' $(BUILD)/check_fault.log
	grep -E '^FAIL hsel is on the north edge' $(BUILD)/check_fault.log
	grep -E '^FAIL chain [0-9] runs from' $(BUILD)/check_fault.log
	grep -E "^FAIL [0-9]+% of the score unit's" $(BUILD)/check_fault.log
	grep -E '^FAIL spare flop spare_c40_flop0 is on a chain' $(BUILD)/check_fault.log
	grep -E '^FAIL 1 clock gates on tck take scan_en as their test enable' $(BUILD)/check_fault.log

# SRAM TIE CELLS
# Every pin that an SRAM wrapper ties off must sit on the net of one tie cell
# of its value, shared only with pins of the same macro and within the
# library's fanout limit. TIES_DEF=$(PLACED)/ace_top.def checks the placement.
TIES_DEF ?= $(FINAL)/ace_top.def
TIES_DIR := $(BUILD)/ties
TIES_ARGUMENTS = --liberty $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --rtl $(RTL_FILES)

.PHONY: check-ties
check-ties:
	python3 -B scripts/check_ties.py --def $(TIES_DEF) $(TIES_ARGUMENTS)

# The check must fail on a copy with one pin taken off its tie, one with a
# ninth pin on a tie, and one with a tie cell of the wrong value.
.PHONY: check-ties-fault
check-ties-fault:
	mkdir -p $(TIES_DIR)
	for damage in open overload polarity; do \
	    python3 -B scripts/fault_ties.py $$damage $(TIES_DEF) $(TIES_DIR)/$$damage.def || exit 1; \
	    ! python3 -B scripts/check_ties.py --def $(TIES_DIR)/$$damage.def $(TIES_ARGUMENTS) > $(TIES_DIR)/$$damage.log 2>&1 || exit 1; \
	done
	grep -E '^FAIL .* is not connected' $(TIES_DIR)/open.log
	grep -E '^FAIL .* drives 9 pins, over the fanout limit of 8' $(TIES_DIR)/overload.log
	grep -E '^FAIL .* must be 1 and is driven by .*sg13g2_tielo' $(TIES_DIR)/polarity.log
	rm $(TIES_DIR)/*.def

# CELL BREAKDOWN
# Cells, flops and area of each unit and of the cells that the layout adds,
# from the final DEF. CELLS_EXPECT, when given, is the placed count that they
# must add up to.
CELLS_DIR := $(BUILD)/cells
CELLS_EXPECT ?=
CELLS_LEFS := $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(foreach macro,$(CHECK_MACROS),$(KIT_SRAMS)/lef/$(macro).lef)
CELLS_ARGUMENTS = $(addprefix --lef ,$(CELLS_LEFS)) --synth $(NETLIST)

.PHONY: cells
cells: $(FINAL)/ace_top.gds
	mkdir -p $(CELLS_DIR)
	python3 -B scripts/cell_breakdown.py --def $(FINAL)/ace_top.def $(CELLS_ARGUMENTS) \
	    $(if $(CELLS_EXPECT),--expect $(CELLS_EXPECT)) --groups $(CELLS_DIR)/groups.txt | tee $(CELLS_DIR)/breakdown.txt

# The breakdown must stop on a register whose name has no unit.
.PHONY: cells-fault
cells-fault: $(FINAL)/ace_top.gds
	mkdir -p $(CELLS_DIR)
	sed 's/u_rot\.chain_floor/u_rotor.chain_floor/g' $(FINAL)/ace_top.def > $(CELLS_DIR)/damaged.def
	! python3 -B scripts/cell_breakdown.py --def $(CELLS_DIR)/damaged.def $(CELLS_ARGUMENTS) > $(CELLS_DIR)/fault.log 2>&1
	grep -E '^ERROR instance u_rotor\.chain_floor.* matches no unit' $(CELLS_DIR)/fault.log
	rm $(CELLS_DIR)/damaged.def

# BREAKDOWN AGAINST RELEASE 1.0
# The breakdown of this layout beside that of a base layout, such as release
# 1.0's: CELLS_BASE names the build/flow folder of a clean checkout of the
# base commit after 'make final' (it reads final/ace_top.def and
# synth/ace_top.v there). Writes doc/cell_breakdown.rst.
CELLS_BASE ?=
CELLS_BASE_NAME ?= 1.0
CELLS_CURRENT_NAME ?= 1.1
CELLS_RUN ?=

.PHONY: cells-compare
cells-compare: cells
	test -n "$(CELLS_BASE)" || (echo "cells-compare: give CELLS_BASE, the build/flow folder of the base commit"; exit 1)
	test -n "$(CELLS_RUN)" || (echo "cells-compare: give CELLS_RUN, naming the run and commit of this layout"; exit 1)
	python3 -B scripts/cell_breakdown.py --def $(CELLS_BASE)/final/ace_top.def $(addprefix --lef ,$(CELLS_LEFS)) \
	    --synth $(CELLS_BASE)/synth/ace_top.v > $(CELLS_DIR)/base.txt
	python3 -B scripts/cells_compare.py --base $(CELLS_DIR)/base.txt --current $(CELLS_DIR)/breakdown.txt \
	    --base-name $(CELLS_BASE_NAME) --current-name $(CELLS_CURRENT_NAME) \
	    --title "Cell breakdown of releases $(CELLS_BASE_NAME) and $(CELLS_CURRENT_NAME)" \
	    --note "$(CELLS_RUN)" --out doc/cell_breakdown.rst

# REPAIR BUFFERS
# The buffer trees that repair added, each taken out again in a copy to see
# what the net of its source then breaks: fanout, slew or capacitance with the
# flow's margins, or setup slack at placement estimates. REPAIR_DEF and
# REPAIR_SDC name another layout, such as an earlier release's.
REPAIR_DIR := $(BUILD)/repair
REPAIR_DEF ?= $(FINAL)/ace_top.def
REPAIR_SDC ?= $(FINAL)/ace_top.sdc

.PHONY: repair-buffers
repair-buffers:
	mkdir -p $(REPAIR_DIR)
	LAYOUT_DEF=$(REPAIR_DEF) LAYOUT_SDC=$(REPAIR_SDC) REPORT_FILE=$(REPAIR_DIR)/trees.tsv \
	    $(PNR) scripts/repair_buffers.tcl > $(REPAIR_DIR)/trees.log 2>&1 || (tail -5 $(REPAIR_DIR)/trees.log; exit 1)
	tail -1 $(REPAIR_DIR)/trees.log
	python3 -B scripts/repair_table.py --def $(REPAIR_DEF) $(addprefix --lef ,$(CELLS_LEFS)) \
	    --trees $(REPAIR_DIR)/trees.tsv | tee $(REPAIR_DIR)/table.rst

# LAYOUT PICTURES
# The spare clusters have a colour of their own in both pictures, and the
# second picture colours the standard cells by unit. Highlights need the
# viewer's window, drawn off screen. The time-out stops
# a window that fails to close. The colours are reduced to keep the file
# small.
.PHONY: picture
picture: $(FINAL)/ace_top.gds cells
	rm -f doc/layout.png
	LAYOUT_DEF=$(FINAL)/ace_top.def LAYOUT_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
	    timeout 600 openroad -gui -no_init -exit -threads 4 scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || (grep -v GUI-0001 $(BUILD)/picture.log | tail -5; exit 1)
	test -s doc/layout.png
	rm -f $(BUILD)/layout_units.png
	LAYOUT_DEF=$(FINAL)/ace_top.def LAYOUT_GROUPS=$(CELLS_DIR)/groups.txt LAYOUT_PNG=$(BUILD)/layout_units.png \
	    QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -exit -threads 4 scripts/layout_units.tcl \
	    > $(BUILD)/picture_units.log 2>&1 || (grep -v GUI-0001 $(BUILD)/picture_units.log | tail -5; exit 1)
	convert $(BUILD)/layout_units.png -colors 32 PNG8:doc/layout_units.png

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

# SIGN-OFF
# From a clean checkout: the layout to GDS and its hand-off views, then the
# sign-off command with every check in all four modes at all corners, and the
# project's own checks on the layout. RECORD=1 writes the run's figures to
# runs/signoff.csv. RELEASE=1 holds the run to the release bars, where nothing
# may be open, and compares its figures with that record, so the two are
# never given together.
SIGNOFF_THREADS ?= 12
SIGNOFF_OUT ?= build/signoff/ace
RECORD ?= 0
RELEASE ?= 0
SIGNOFF_FLAGS = -j $(SIGNOFF_THREADS) $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)

.PHONY: signoff signoff-base
signoff: final views
	$(MAKE) --no-print-directory signoff-base

signoff-base:
	status=0; checks=0; \
	signoff run signoff/ace.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(BUILD)/signoff.log 2>&1 || status=$$?; \
	$(MAKE) --no-print-directory checks > $(BUILD)/checks.log 2>&1 || checks=$$?; \
	tail -n 1 $(BUILD)/signoff.log; \
	tail -n 12 $(BUILD)/checks.log; \
	exit $$(( status != 0 || checks != 0 ))

# INTEGRATION TABLES
# The pin, clock, supply and power tables of the integration notes, from the
# final DEF, the constraints, a sign-off output and the own checks. SIGNOFF_OUT
# may name several partial runs of one layout. RUN_NAME names the run in the
# tables.
TABLES_DEF ?= $(FINAL)/ace_top.def
TABLES_DIR := $(BUILD)/tables
TABLES_ARGUMENTS = --constraints constraints --limits signoff/ace.limits.toml --checks $(CHECK_DIR) \
    --run "$(RUN_NAME)"

.PHONY: integration-tables
integration-tables:
	test -n "$(RUN_NAME)" || (echo "integration-tables: give RUN_NAME, such as RUN_NAME='run 06'"; exit 1)
	python3 -B scripts/integration_tables.py $(TABLES_ARGUMENTS) --def $(TABLES_DEF) \
	    $(addprefix --signoff ,$(SIGNOFF_OUT)) --out doc/integration_tables.rst

# The tables must stop on a DEF without its PINS section and on an IR current
# file with one line cut out.
.PHONY: integration-tables-fault
integration-tables-fault: RUN_NAME = damaged copy
integration-tables-fault:
	rm -rf $(TABLES_DIR)
	mkdir -p $(TABLES_DIR)
	sed '/^PINS /,/^END PINS/d' $(TABLES_DEF) > $(TABLES_DIR)/no_pins.def
	! python3 -B scripts/integration_tables.py $(TABLES_ARGUMENTS) --def $(TABLES_DIR)/no_pins.def \
	    $(addprefix --signoff ,$(SIGNOFF_OUT)) --out $(TABLES_DIR)/no_pins.rst > $(TABLES_DIR)/no_pins.log 2>&1
	grep -E '^integration_tables: .*no PINS section' $(TABLES_DIR)/no_pins.log
	folders=; index=0; \
	for folder in $(SIGNOFF_OUT); do \
	    index=$$((index + 1)); copy=$(TABLES_DIR)/signoff_$$index; mkdir -p $$copy; \
	    ln -s $$(realpath $$folder)/* $$copy/; \
	    if [ -f $$folder/ir/VDD.current.csv ]; then \
	        rm $$copy/ir; mkdir $$copy/ir; ln -s $$(realpath $$folder)/ir/* $$copy/ir/; \
	        rm $$copy/ir/VDD.current.csv; sed '1000d' $$folder/ir/VDD.current.csv > $$copy/ir/VDD.current.csv; \
	    fi; \
	    folders="$$folders --signoff $$copy"; \
	done; \
	! python3 -B scripts/integration_tables.py $(TABLES_ARGUMENTS) --def $(TABLES_DEF) $$folders \
	    --out $(TABLES_DIR)/cut_line.rst > $(TABLES_DIR)/cut_line.log 2>&1
	grep -E '^integration_tables: .*VDD.current.csv: [0-9]+ segments, the log counts' $(TABLES_DIR)/cut_line.log
	rm -rf $(TABLES_DIR)/no_pins.def $(TABLES_DIR)/signoff_*

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash .ci/run

include flow/views.mk
include flow/eco.mk
include flow/defects.mk
include flow/pins.mk
include flow/clock.mk
