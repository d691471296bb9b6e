# DIRECTED SIMULATIONS
# The benches of tb/directed run in poppy on the sources of a design JSON, with ace_sync
# taken from tb/directed/ace_sync.sv. Its plusarg +late=INSTANCE:BIT makes that bit of every
# matching synchronizer resolve one receiving edge late, +late2 in the same form two edges
# late, and +sync_delay=NS delays every synchronizer input by a transport delay. 'make
# directed' runs every test on the working tree. 'make directed-fault' runs them on release
# 1.3's sources, rebuilt from the working tree's by a committed patch, and passes only where
# every test fails with its expected line. A run passes on exit 0 with the bench's BENCH
# PASS line and no FAIL line.
DIRECTED_DIR := build/directed
DIRECTED_BASE ?= 2c7841d
DIRECTED_THREADS ?= 2
DIRECTED_TIMEOUT ?= 300
DIRECTED_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DIRECTED_MODELS := -v $(DIRECTED_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(DIRECTED_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(DIRECTED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(DIRECTED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    tb/sram/sram_faults.v
DIRECTED_BENCH := tb/ahb_master.sv tb/directed/regs_bench.sv tb/directed/top_bench.sv
DIRECTED_SIM := timeout $(DIRECTED_TIMEOUT) poppy sim -nospecify --seed 1 --threads $(DIRECTED_THREADS) \
    --build-threads $(DIRECTED_THREADS)

DIRECTED_TOP_OPTIONS :=

# RUNS
# test, run, bench, plusargs
define DIRECTED_RUNS
target_reset plain regs_bench +test=target_reset
target_reset core_up_late regs_bench +test=target_reset +late=u_sync_to_hclk:0
target_reset core_up_late_phase regs_bench +test=target_reset +late=u_sync_to_hclk:0 +clk_start=5.2
target_reset target_ack_late regs_bench +test=target_reset +late=u_sync_to_hclk:2
target_reset hold_plain top_bench +test=mbist_hold
target_reset hold_core_up_late top_bench +test=mbist_hold +late=u_sync_to_hclk:0
hclk_reset plain regs_bench +test=hclk_reset
hclk_reset hclk_up_late regs_bench +test=hclk_reset +late=u_sync_to_clk:0
hclk_reset hclk_up_late_phase regs_bench +test=hclk_reset +late=u_sync_to_clk:0 +clk_start=5.2
hclk_reset config_req_late regs_bench +test=hclk_reset +late=u_sync_to_clk:1
hclk_reset target_req_late regs_bench +test=hclk_reset +late=u_sync_to_clk:2
mbist_update plain top_bench +test=mbist_update +sram_fault1=u_tlib.:stuck:37:50:0
mbist_update enable_late top_bench +test=mbist_update +sram_fault1=u_tlib.:stuck:37:50:0 +late=u_mbist:0
mbist_update start_late top_bench +test=mbist_update +sram_fault1=u_tlib.:stuck:37:50:0 +late=u_mbist:1
stream_reset plain top_bench +test=stream_reset
stream_reset phase top_bench +test=stream_reset +clk_start=4.4 +hclk_start=9.0
endef
export DIRECTED_RUNS

# Expected lines on release 1.3: test, run, pattern. Every pattern must match its run's log.
define DIRECTED_EXPECTED
target_reset core_up_late ^FAIL target_reset: odd word waiting on a stalled library at rst_n .* answered OKAY with 0
target_reset hold_core_up_late ^FAIL mbist_hold: odd word with the MBIST enable written .* answered OKAY with 0
hclk_reset hclk_up_late ^FAIL hclk_reset: configuration taken [1-9][0-9]* times while hresetn was low
hclk_reset hclk_up_late ^FAIL hclk_reset: library written [1-9][0-9]* times while hresetn was low
hclk_reset hclk_up_late ^FAIL hclk_reset: CLAMP reads 0 after hresetn
mbist_update enable_late ^FAIL mbist_update: MBIST_STATUS 0x[0-9a-f]{4} after enable 1 to 0 with start 0 to 1
stream_reset plain ^FAIL stream_reset: .* stream output changes away from clk edges, first m_axis_tdata
endef
export DIRECTED_EXPECTED

DIRECTED_TESTS := target_reset hclk_reset mbist_update stream_reset

# Sources of a design JSON with the synchronizer model. Arguments: design JSON, source
# folder prefix, list file.
directed_sources = python3 -c 'import json, sys; \
    files = json.load(open(sys.argv[1]))["files"]; \
    assert "rtl/ace_sync.v" in files, "no rtl/ace_sync.v in the design"; \
    print("tb/directed/late_bits.sv"); \
    [print("tb/directed/ace_sync.sv" if name == "rtl/ace_sync.v" else sys.argv[2] + name) for name in files]' \
    $(1) '$(2)' > $(3) && printf '%s\n' $(DIRECTED_MODELS) $(DIRECTED_BENCH) >> $(3)

# Every run of a run list on one list of sources, a log and an exit code each. Arguments:
# source list file, folder, run list file.
define directed_run_all
	while read -r test run bench arguments; do \
	    [ -n "$$test" ] || continue; \
	    mkdir -p $(2)/$$test; \
	    log=$(2)/$$test/$$run.log; \
	    options=; [ "$$bench" = top_bench ] && options="$(DIRECTED_TOP_OPTIONS)"; \
	    status=0; \
	    $(DIRECTED_SIM) $$options -f $(1) --top $$bench $$arguments > $$log 2>&1 || status=$$?; \
	    echo $$status > $(2)/$$test/$$run.status; \
	    if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^FAIL ' $$log; then \
	        echo "run $$test/$$run: PASS"; \
	    else \
	        echo "run $$test/$$run: FAIL (exit $$status, $$log)"; \
	        grep -iE '^(FAIL|BENCH|ERROR)|error:' $$log | head -4 | sed 's/^/    /' || true; \
	    fi; \
	done < $(3) | tee $(2)/runs.txt
endef

.PHONY: directed directed-fault directed-figures directed-line-margin

directed:
	rm -rf $(DIRECTED_DIR)/design
	mkdir -p $(DIRECTED_DIR)/design
	$(call directed_sources,design.json,,$(DIRECTED_DIR)/design/sources.f)
	echo "$$DIRECTED_RUNS" > $(DIRECTED_DIR)/design/runs.list
	$(call directed_run_all,$(DIRECTED_DIR)/design/sources.f,$(DIRECTED_DIR)/design,$(DIRECTED_DIR)/design/runs.list)
	failed=0; \
	for test in $(DIRECTED_TESTS); do \
	    if grep -q "^run $$test/" $(DIRECTED_DIR)/design/runs.txt \
	        && ! grep -q "^run $$test/[^:]*: FAIL" $(DIRECTED_DIR)/design/runs.txt; then \
	        echo "DIRECTED $$test PASS"; \
	    else \
	        echo "DIRECTED $$test FAIL"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "directed: $$failed of $(words $(DIRECTED_TESTS)) tests failed on the working tree"; \
	test $$failed = 0

# Release 1.3's sources are the working tree's with DIRECTED_PATCH applied, so
# that the run needs no history. make directed-patch writes the patch again
# after a change of the RTL, from the commit DIRECTED_BASE.
DIRECTED_PATCH := tests/cases/release_1.3_sources.patch

.PHONY: directed-patch
directed-patch:
	git diff -R $(DIRECTED_BASE) -- design.json rtl > $(DIRECTED_PATCH)

# Release 1.3's own design JSON names its sources
directed-fault:
	rm -rf $(DIRECTED_DIR)/base
	mkdir -p $(DIRECTED_DIR)/base
	cp -r design.json rtl $(DIRECTED_DIR)/base/
	patch -p1 -s -f -d $(DIRECTED_DIR)/base < $(DIRECTED_PATCH)
	$(call directed_sources,$(DIRECTED_DIR)/base/design.json,$(DIRECTED_DIR)/base/,$(DIRECTED_DIR)/base/sources.f)
	echo "$$DIRECTED_RUNS" > $(DIRECTED_DIR)/base/runs.list
	$(call directed_run_all,$(DIRECTED_DIR)/base/sources.f,$(DIRECTED_DIR)/base,$(DIRECTED_DIR)/base/runs.list)
	missed=0; \
	for test in $(DIRECTED_TESTS); do \
	    expected=$$(echo "$$DIRECTED_EXPECTED" | awk -v test=$$test '$$1 == test' | wc -l); \
	    if [ $$expected = 0 ] || ! grep -q "^run $$test/[^:]*: FAIL" $(DIRECTED_DIR)/base/runs.txt; then \
	        echo "DIRECTED-FAULT $$test: did not fail on release 1.3"; missed=$$((missed + 1)); continue; \
	    fi; \
	    found=0; \
	    while read -r name run pattern; do \
	        [ "$$name" = $$test ] || continue; \
	        line=$$(grep -m1 -E "$$pattern" $(DIRECTED_DIR)/base/$$test/$$run.log || true); \
	        if [ -n "$$line" ]; then \
	            found=$$((found + 1)); echo "    $$run: $$line"; \
	        else \
	            echo "    $$run: no line matches '$$pattern'"; \
	        fi; \
	    done <<< "$$DIRECTED_EXPECTED"; \
	    if [ $$found = $$expected ]; then \
	        echo "DIRECTED-FAULT $$test: fails on release 1.3 as expected"; \
	    else \
	        echo "DIRECTED-FAULT $$test: fails on release 1.3 without its expected lines"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "directed-fault: $$missed of $(words $(DIRECTED_TESTS)) tests missed their expected failure on release 1.3"; \
	test $$missed = 0

# SKEW BETWEEN THE BITS OF A GROUP
# Runs on the working tree with one bit of a group two receiving edges late, which the
# group bound of the constraints rules out. Each must fail with exactly its expected lines,
# and its twin with +late in DIRECTED_RUNS must pass.
define DIRECTED_SKEW_RUNS
target_reset core_up_late2 regs_bench +test=target_reset +late2=u_sync_to_hclk:0
target_reset hold_core_up_late2 top_bench +test=mbist_hold +late2=u_sync_to_hclk:0
hclk_reset hclk_up_late2 regs_bench +test=hclk_reset +late2=u_sync_to_clk:0
hclk_reset hclk_up_late2_phase regs_bench +test=hclk_reset +late2=u_sync_to_clk:0 +clk_start=5.2
mbist_update enable_late2 top_bench +test=mbist_update +sram_fault1=u_tlib.:stuck:37:50:0 +late2=u_mbist:0
endef
export DIRECTED_SKEW_RUNS

# Expected lines: test, run, pattern. Every pattern must match its run's log, and every FAIL
# line of the run must match one of its patterns.
define DIRECTED_SKEW_EXPECTED
target_reset core_up_late2 ^FAIL target_reset: odd word waiting on a stalled library at rst_n .* answered OKAY with 0 library writes
target_reset core_up_late2 ^FAIL target_reset: odd word with rst_n .* answered OKAY with 0 library writes
target_reset hold_core_up_late2 ^FAIL mbist_hold: odd word with the MBIST enable written .* answered OKAY with 0 library writes
hclk_reset hclk_up_late2 ^FAIL hclk_reset: configuration taken 1 times while hresetn was low
hclk_reset hclk_up_late2 ^FAIL hclk_reset: library written 1 times while hresetn was low
hclk_reset hclk_up_late2 ^FAIL hclk_reset: CLAMP reads 0 after hresetn
hclk_reset hclk_up_late2 ^FAIL hclk_reset: PROTO reads 0 after hresetn
hclk_reset hclk_up_late2_phase ^FAIL hclk_reset: configuration taken 1 times while hresetn was low
hclk_reset hclk_up_late2_phase ^FAIL hclk_reset: library written 1 times while hresetn was low
hclk_reset hclk_up_late2_phase ^FAIL hclk_reset: CLAMP reads 0 after hresetn
hclk_reset hclk_up_late2_phase ^FAIL hclk_reset: PROTO reads 0 after hresetn
mbist_update enable_late2 ^FAIL mbist_update: MBIST_STATUS 0x[0-9a-f]{4} after enable 1 to 0 with start 0 to 1
mbist_update enable_late2 ^FAIL mbist_update: MBIST_STATUS 0x[0-9a-f]{4} a run's length later
endef
export DIRECTED_SKEW_EXPECTED

# Each skew run with its twin's name and arguments, or 'none'. Argument: output file.
directed_skew_twins = echo "$$DIRECTED_SKEW_RUNS" | while read -r test run bench arguments; do \
    [ -n "$$test" ] || continue; \
    single="$${arguments//+late2=/+late=}"; \
    twin=$$(echo "$$DIRECTED_RUNS" | awk -v test=$$test -v bench=$$bench -v single="$$single" \
        '$$1 == test && $$3 == bench { line = $$0; sub(/^[^ ]+ +[^ ]+ +[^ ]+ +/, "", line); if (line == single) { print $$2; exit } }'); \
    echo "$$test $$run $${twin:-none} $$bench $$single"; \
    done > $(1)

# Verdict on runs that must fail. A run counts only with a non-zero exit, a BENCH FAIL
# line, a line for each of its patterns and no FAIL line outside them. Arguments: run list
# file, folder.
define directed_skew_verdict
misses=0; runs=0; \
while read -r test run bench arguments; do \
    [ -n "$$test" ] || continue; \
    runs=$$((runs + 1)); \
    log=$(2)/$$test/$$run.log; \
    expected=$(2)/$$test/$$run.expected; \
    echo "$$DIRECTED_SKEW_EXPECTED" | awk -v test=$$test -v run=$$run \
        '$$1 == test && $$2 == run { sub(/^[^ ]+ +[^ ]+ +/, ""); print }' > $$expected; \
    status=$$(cat $(2)/$$test/$$run.status 2>/dev/null || echo none); \
    miss=; \
    if [ ! -s $$expected ]; then \
        miss="no expected lines"; \
    elif [ "$$status" = 0 ] || [ "$$status" = none ] || ! grep -q '^BENCH FAIL' $$log; then \
        miss="did not fail (exit $$status)"; \
    else \
        while read -r pattern; do \
            line=$$(grep -m1 -E -e "$$pattern" $$log || true); \
            if [ -n "$$line" ]; then \
                echo "    $$test/$$run: $$line"; \
            else \
                echo "    $$test/$$run: no line matches '$$pattern'"; miss="an expected line is missing"; \
            fi; \
        done < $$expected; \
        other=$$(grep '^FAIL ' $$log | grep -v -E -f $$expected | head -1 || true); \
        if [ -n "$$other" ]; then \
            echo "    $$test/$$run: not expected: $$other"; miss="$${miss:-a FAIL line outside its patterns}"; \
        fi; \
    fi; \
    if [ -z "$$miss" ]; then \
        echo "DIRECTED-SKEW $$test/$$run: fails as expected"; \
    else \
        echo "DIRECTED-SKEW $$test/$$run: missed, $$miss"; misses=$$((misses + 1)); \
    fi; \
done < $(1); \
echo "directed-skew: $$misses of $$runs runs missed their expected failure"; \
test $$runs -gt 0 && test $$misses = 0
endef

.PHONY: directed-skew directed-skew-fault

directed-skew:
	rm -rf $(DIRECTED_DIR)/skew
	mkdir -p $(DIRECTED_DIR)/skew
	$(call directed_sources,design.json,,$(DIRECTED_DIR)/skew/sources.f)
	echo "$$DIRECTED_SKEW_RUNS" > $(DIRECTED_DIR)/skew/runs.list
	$(call directed_skew_twins,$(DIRECTED_DIR)/skew/twins.list)
	$(call directed_run_all,$(DIRECTED_DIR)/skew/sources.f,$(DIRECTED_DIR)/skew,$(DIRECTED_DIR)/skew/runs.list)
	alone=0; \
	while read -r test run twin bench arguments; do \
	    if [ $$twin = none ]; then \
	        echo "DIRECTED-SKEW $$test/$$run: no twin with +late in DIRECTED_RUNS"; alone=$$((alone + 1)); \
	    else \
	        echo "DIRECTED-SKEW $$test/$$run: twin $$test/$$twin runs in make directed"; \
	    fi; \
	done < $(DIRECTED_DIR)/skew/twins.list; \
	verdict=0; ( $(call directed_skew_verdict,$(DIRECTED_DIR)/skew/runs.list,$(DIRECTED_DIR)/skew) ) || verdict=1; \
	test $$alone = 0 && test $$verdict = 0

# The verdict of directed-skew on two bad inputs, on which it must report every run as a
# miss: the twins, which pass, and each skew run under the name of a run of another test,
# which fails with lines other than that name's patterns.
directed-skew-fault:
	rm -rf $(DIRECTED_DIR)/skew_fault
	mkdir -p $(DIRECTED_DIR)/skew_fault/twins $(DIRECTED_DIR)/skew_fault/crossed
	$(call directed_sources,design.json,,$(DIRECTED_DIR)/skew_fault/sources.f)
	$(call directed_skew_twins,$(DIRECTED_DIR)/skew_fault/twins.list)
	awk '$$3 != "none" { $$3 = ""; print }' $(DIRECTED_DIR)/skew_fault/twins.list > $(DIRECTED_DIR)/skew_fault/twins/runs.list
	echo "$$DIRECTED_SKEW_RUNS" | awk 'NF { count++; test[count] = $$1; run[count] = $$2; $$1 = ""; $$2 = ""; rest[count] = $$0 } \
	    END { for (one = 1; one <= count; one++) for (other = 1; other <= count; other++) \
	        if (test[other] != test[one]) { print test[one], run[one], rest[other]; break } }' \
	    > $(DIRECTED_DIR)/skew_fault/crossed/runs.list
	$(call directed_run_all,$(DIRECTED_DIR)/skew_fault/sources.f,$(DIRECTED_DIR)/skew_fault/twins,$(DIRECTED_DIR)/skew_fault/twins/runs.list)
	$(call directed_run_all,$(DIRECTED_DIR)/skew_fault/sources.f,$(DIRECTED_DIR)/skew_fault/crossed,$(DIRECTED_DIR)/skew_fault/crossed/runs.list)
	skews=$$(echo "$$DIRECTED_SKEW_RUNS" | grep -c . || true); \
	failed=0; \
	for set in twins crossed; do \
	    folder=$(DIRECTED_DIR)/skew_fault/$$set; \
	    verdict=0; \
	    ( $(call directed_skew_verdict,$$folder/runs.list,$$folder) ) > $$folder/verdict.txt || verdict=$$?; \
	    cat $$folder/verdict.txt; \
	    reason='did not fail'; [ $$set = crossed ] && reason='(an expected line is missing|a FAIL line outside its patterns)'; \
	    runs=$$(grep -c . $$folder/runs.list || true); \
	    missed=$$(grep -cE "^DIRECTED-SKEW .*: missed, $$reason" $$folder/verdict.txt || true); \
	    if [ $$verdict != 0 ] && [ $$runs = $$skews ] && [ $$missed = $$runs ]; then \
	        echo "directed-skew-fault $$set: the verdict reports all $$runs runs as misses"; \
	    else \
	        echo "directed-skew-fault $$set: the verdict reports $$missed of $$runs runs as misses (exit $$verdict, $$skews skew runs)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed = 0

# FIGURES
# Target word waits and the delays after rst_n on the working tree, one run per phase of
# clk against hclk, with every synchronizer input delayed by DIRECTED_DELAY ns. The bench
# prints them on FIGURE lines, and the last lines give each figure's range over the phases.
# DIRECTED_PHASE_STEPS=N takes N phases evenly over one clk period instead of the list.
DIRECTED_PHASES ?= 0.3 1.3 2.3 3.3 4.3 5.3 6.3 7.3
DIRECTED_PHASE_STEPS ?=
DIRECTED_DELAY ?= 0
DIRECTED_CLK_PERIOD := 7.518

ifneq ($(DIRECTED_PHASE_STEPS),)
DIRECTED_PHASES := $(shell awk -v steps=$(DIRECTED_PHASE_STEPS) -v period=$(DIRECTED_CLK_PERIOD) \
    'BEGIN { for (step = 0; step < steps; step++) printf "%.3f ", 0.3 + step * period / steps }')
endif

DIRECTED_FIGURES := $(DIRECTED_DIR)/figures/delay_$(DIRECTED_DELAY)

directed-figures:
	rm -rf $(DIRECTED_FIGURES)
	mkdir -p $(DIRECTED_FIGURES)
	$(call directed_sources,design.json,,$(DIRECTED_FIGURES)/sources.f)
	for phase in $(DIRECTED_PHASES); do \
	    log=$(DIRECTED_FIGURES)/clk_start_$$phase.log; \
	    $(DIRECTED_SIM) $(DIRECTED_TOP_OPTIONS) -f $(DIRECTED_FIGURES)/sources.f --top top_bench \
	        +test=measure +clk_start=$$phase +sync_delay=$(DIRECTED_DELAY) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep -q '^BENCH PASS' $$log || { echo "no BENCH PASS in $$log"; exit 1; }; \
	    grep '^FIGURE' $$log | sed "s/^/clk start $$phase ns: /"; \
	done
	cat $(DIRECTED_FIGURES)/clk_start_*.log | awk -v runs=$(words $(DIRECTED_PHASES)) -v delay=$(DIRECTED_DELAY) \
	    '$$1 == "FIGURE" { \
	        if ($$0 !~ /: [0-9]+ to [0-9]+$$/) { print "unparsed line: " $$0; failed = 1; next } \
	        text = $$0; sub(/^FIGURE /, "", text); sub(/: [0-9]+ to [0-9]+$$/, "", text); \
	        if (!(text in seen)) { order[++kinds] = text; low[text] = $$(NF - 2) + 0; high[text] = $$NF + 0 } \
	        seen[text]++; \
	        if ($$(NF - 2) + 0 < low[text]) low[text] = $$(NF - 2) + 0; \
	        if ($$NF + 0 > high[text]) high[text] = $$NF + 0 } \
	    END { \
	        for (kind = 1; kind <= kinds; kind++) { \
	            text = order[kind]; \
	            if (seen[text] != runs) { print "figure in " seen[text] " of " runs " runs: " text; failed = 1 } \
	            printf "FIGURE %d phases, inputs delayed %s ns: %s: %d to %d\n", runs, delay, text, low[text], high[text] } \
	        if (kinds == 0) { print "no FIGURE lines"; failed = 1 } \
	        exit failed }'

# Configuration writes against a line start on the working tree, one run per clk start. Each
# run sweeps the first beat over clk edges at DIRECTED_MARGIN_STEPS phases offset by its clk
# start. The set 'late' repeats the runs with the request and acknowledge of the transfer
# resolving one edge late in their synchronizers. Every synchronizer input is delayed by
# DIRECTED_DELAY ns. The last line of a set takes its worst run.
DIRECTED_MARGIN_STEPS ?= 16
DIRECTED_MARGIN_LIMIT ?= 40000000
DIRECTED_MARGIN_LATE ?= u_sync_to_clk:1,u_sync_to_hclk:1
DIRECTED_MARGIN := $(DIRECTED_DIR)/line_margin/delay_$(DIRECTED_DELAY)

directed-line-margin:
	rm -rf $(DIRECTED_MARGIN)
	mkdir -p $(DIRECTED_MARGIN)/plain $(DIRECTED_MARGIN)/late
	$(call directed_sources,design.json,,$(DIRECTED_MARGIN)/sources.f)
	for set in plain late; do \
	    late=; [ $$set = late ] && late=+late=$(DIRECTED_MARGIN_LATE); \
	    for phase in $(DIRECTED_PHASES); do \
	        log=$(DIRECTED_MARGIN)/$$set/clk_start_$$phase.log; \
	        $(DIRECTED_SIM) $(DIRECTED_TOP_OPTIONS) -f $(DIRECTED_MARGIN)/sources.f --top top_bench \
	            +test=line_margin +clk_start=$$phase +margin_phases=$(DIRECTED_MARGIN_STEPS) \
	            +time_limit=$(DIRECTED_MARGIN_LIMIT) +sync_delay=$(DIRECTED_DELAY) $$late > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	        grep -q '^BENCH PASS' $$log || exit 1; \
	        grep '^FIGURE' $$log | sed "s/^/$$set, clk start $$phase ns: /"; \
	    done; \
	    cat $(DIRECTED_MARGIN)/$$set/clk_start_*.log | awk -v set=$$set -v delay=$(DIRECTED_DELAY) '$$1 == "MARGIN" { \
	        lines++; \
	        if ($$7 != "B" && (worst == "" || $$5 > worst)) worst = $$5; \
	        if ($$7 == "B") taken[lines] = $$5 } \
	        END { \
	        if (lines == 0 || worst == "") { print "line margin " set ": no lines on both sides of the change"; exit 1 } \
	        clear = ""; \
	        for (line in taken) if (taken[line] > worst && (clear == "" || taken[line] < clear)) clear = taken[line]; \
	        printf "FIGURE %s, inputs delayed %s ns, all runs, %d lines: largest gap with a state other than B %.3f ns (%.3f hclk cycles), every line takes B from %.3f ns (%.3f hclk cycles)\n", \
	            set, delay, lines, worst, worst / 20.0, clear, clear / 20.0 }' || exit 1; \
	done
