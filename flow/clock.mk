# CLOCK SINKS
# One line per clock sink of a routed layout with its arrivals, gates and leaf
# driver, and a breakdown of where the skew of clk comes from. CLOCK_NOMINAL=1
# adds the arrivals without the derates, in a timer session of their own.
CLOCK_DEF ?= build/flow/final/ace_top.def
CLOCK_SPEF ?= build/checks/extract/ace_top.spef
CLOCK_CORNER ?= slow
CLOCK_DIR ?= build/clock
CLOCK_NOMINAL ?= 1
CLOCK_TARGET ?= 0.45
CLOCK_SINKS = $(CLOCK_DIR)/sinks_$(CLOCK_CORNER).tsv
CLOCK_BRANCHES = $(CLOCK_DIR)/branches_$(CLOCK_CORNER).rst

.PHONY: clock-sinks clock-branches clock-branches-fault
clock-sinks:
	mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_SINKS)
	CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) CHECK_CORNER=$(CLOCK_CORNER) CLOCK_SINKS=$(CLOCK_SINKS) \
	    CLOCK_NOMINAL=$(CLOCK_NOMINAL) openroad -no_init -threads 4 -exit scripts/clock_sinks.tcl \
	    > $(CLOCK_DIR)/sinks_$(CLOCK_CORNER).log 2>&1 || { tail -20 $(CLOCK_DIR)/sinks_$(CLOCK_CORNER).log; exit 1; }
	grep -E '^clock sinks: ' $(CLOCK_DIR)/sinks_$(CLOCK_CORNER).log

clock-branches: clock-sinks
	python3 -B scripts/clock_branches.py $(CLOCK_SINKS) --out $(CLOCK_BRANCHES) --target $(CLOCK_TARGET)

# The breakdown must stop on a sink line that lost its last fields
clock-branches-fault:
	test -s $(CLOCK_SINKS)
	awk -F'\t' 'BEGIN { OFS = FS } /^g_lane/ && !done { NF = 9; done = 1 } { print }' $(CLOCK_SINKS) \
	    > $(CLOCK_DIR)/cut_short.tsv
	! python3 -B scripts/clock_branches.py $(CLOCK_DIR)/cut_short.tsv --out $(CLOCK_DIR)/cut_short.rst \
	    2> $(CLOCK_DIR)/cut_short.log
	grep -E '^clock_branches: ERROR .*cut_short.tsv line [0-9]+: 9 fields, [0-9]+ expected' $(CLOCK_DIR)/cut_short.log
	test ! -e $(CLOCK_DIR)/cut_short.rst
	@echo "the breakdown failed on the line cut short"

# THE TREE ON THE GLOBAL ROUTES
# The same breakdown from the layout and parasitics that the global route
# stage writes, at the slow corner, to judge a tree before detailed routing.
GRT_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/ace/base

.PHONY: clock-grt
clock-grt:
	$(MAKE) --no-print-directory clock-branches CLOCK_DEF=$(GRT_REPORTS)/global_route.def \
	    CLOCK_SPEF=$(GRT_REPORTS)/global_route_slow.spef CLOCK_DIR=$(BUILD)/clock_grt CLOCK_CORNER=slow
