# DIRECTED SIMULATIONS
# The benches of tb/directed run in poppy on the sources of a design JSON, with ace_sync
# taken from tb/directed/ace_sync.sv. Its plusarg +late=INSTANCE:BIT makes that bit of every
# matching synchronizer resolve one receiving edge late. 'make directed' runs every test on
# the working tree. 'make directed-fault' runs them on release 1.3's sources, rebuilt from
# the working tree's by a committed patch, and passes only where every test fails with its
# expected line. A run passes on exit 0 with the bench's BENCH PASS line and no FAIL line.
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

# Every run on one list of sources, a log and an exit code each. Arguments: list file, folder.
define directed_run_all
	echo "$$DIRECTED_RUNS" | while read -r test run bench arguments; do \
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
	done | tee $(2)/runs.txt
endef

.PHONY: directed directed-fault directed-figures directed-line-margin

directed:
	rm -rf $(DIRECTED_DIR)/design
	mkdir -p $(DIRECTED_DIR)/design
	$(call directed_sources,design.json,,$(DIRECTED_DIR)/design/sources.f)
	$(call directed_run_all,$(DIRECTED_DIR)/design/sources.f,$(DIRECTED_DIR)/design)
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
	$(call directed_run_all,$(DIRECTED_DIR)/base/sources.f,$(DIRECTED_DIR)/base)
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

# FIGURES
# Target word waits and the delays after rst_n on the working tree, one run per phase of
# clk against hclk. The bench prints them on FIGURE lines.
DIRECTED_PHASES ?= 0.3 1.3 2.3 3.3 4.3 5.3 6.3 7.3

directed-figures:
	rm -rf $(DIRECTED_DIR)/figures
	mkdir -p $(DIRECTED_DIR)/figures
	$(call directed_sources,design.json,,$(DIRECTED_DIR)/figures/sources.f)
	for phase in $(DIRECTED_PHASES); do \
	    log=$(DIRECTED_DIR)/figures/clk_start_$$phase.log; \
	    $(DIRECTED_SIM) $(DIRECTED_TOP_OPTIONS) -f $(DIRECTED_DIR)/figures/sources.f --top top_bench \
	        +test=measure +clk_start=$$phase > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep -q '^BENCH PASS' $$log || { echo "no BENCH PASS in $$log"; exit 1; }; \
	    grep '^FIGURE' $$log | sed "s/^/clk start $$phase ns: /"; \
	done

# Configuration writes against a line start on the working tree, one run per clk start. Each
# run sweeps the first beat over clk edges at DIRECTED_MARGIN_STEPS phases offset by its clk
# start. The set 'late' repeats the runs with the request and acknowledge of the transfer
# resolving one edge late in their synchronizers. The last line of a set takes its worst run.
DIRECTED_MARGIN_STEPS ?= 16
DIRECTED_MARGIN_LIMIT ?= 40000000
DIRECTED_MARGIN_LATE ?= u_sync_to_clk:1,u_sync_to_hclk:1

directed-line-margin:
	rm -rf $(DIRECTED_DIR)/line_margin
	mkdir -p $(DIRECTED_DIR)/line_margin/plain $(DIRECTED_DIR)/line_margin/late
	$(call directed_sources,design.json,,$(DIRECTED_DIR)/line_margin/sources.f)
	for set in plain late; do \
	    late=; [ $$set = late ] && late=+late=$(DIRECTED_MARGIN_LATE); \
	    for phase in $(DIRECTED_PHASES); do \
	        log=$(DIRECTED_DIR)/line_margin/$$set/clk_start_$$phase.log; \
	        $(DIRECTED_SIM) $(DIRECTED_TOP_OPTIONS) -f $(DIRECTED_DIR)/line_margin/sources.f --top top_bench \
	            +test=line_margin +clk_start=$$phase +margin_phases=$(DIRECTED_MARGIN_STEPS) \
	            +time_limit=$(DIRECTED_MARGIN_LIMIT) $$late > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	        grep -q '^BENCH PASS' $$log || exit 1; \
	        grep '^FIGURE' $$log | sed "s/^/$$set, clk start $$phase ns: /"; \
	    done; \
	    cat $(DIRECTED_DIR)/line_margin/$$set/clk_start_*.log | awk -v set=$$set '$$1 == "MARGIN" { \
	        lines++; \
	        if ($$7 != "B" && (worst == "" || $$5 > worst)) worst = $$5; \
	        if ($$7 == "B") taken[lines] = $$5 } \
	        END { \
	        if (lines == 0 || worst == "") { print "line margin " set ": no lines on both sides of the change"; exit 1 } \
	        clear = ""; \
	        for (line in taken) if (taken[line] > worst && (clear == "" || taken[line] < clear)) clear = taken[line]; \
	        printf "FIGURE %s, all runs, %d lines: largest gap with a state other than B %.3f ns (%.3f hclk cycles), every line takes B from %.3f ns (%.3f hclk cycles)\n", \
	            set, lines, worst, worst / 20.0, clear, clear / 20.0 }' || exit 1; \
	done
