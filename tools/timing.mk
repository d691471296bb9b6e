# LINE TIMING CASE
# The swap run in poppy on the RTL and on a copy in which the sequencer's
# last_go_fresh register is stuck at 1, so that every line start behind a line
# waits for idle lanes. poppy exits 1 on $error but 0 on a bench that only
# prints BENCH FAIL, so each verdict reads both the exit code and the bench's lines.
TIMING_DIR := build/timing
TIMING_RUN ?= +test=swap
TIMING_THREADS ?= 2
TIMING_MODELS = -v $(KIT_CELLS)/verilog/sg13g2_stdcell.v -v $(KIT_CELLS)/verilog/sg13g2_udp.v \
    $(KIT_SRAMS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_SRAMS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach macro,$(CHECK_MACROS),tb/sram/$(macro).v) tb/sram/sram_faults.v
TIMING_SIM = poppy sim --threads $(TIMING_THREADS) --build-threads $(TIMING_THREADS) -nospecify \
    $(TIMING_MODELS) $(1) $(BENCH_FILES) --top ace_tb $(TIMING_RUN) +period_ns=$(BENCH_PERIOD)
TIMING_START := line [0-9]+ start after the last pixel of line [0-9]+: [0-9]+ cycles, expected [0-9]+

# Design: exit 0, at least one line start timed, and the bench's last line is its pass
.PHONY: timing-case
timing-case:
	rm -rf $(TIMING_DIR)/design
	mkdir -p $(TIMING_DIR)/design
	$(call check_step,$(TIMING_DIR)/design/sim,$(call TIMING_SIM,$(RTL_FILES)))
	test "$$(cat $(TIMING_DIR)/design/sim.status)" = 0
	grep -E '^INFO $(TIMING_START)$$' $(TIMING_DIR)/design/sim.log
	! grep -E '^(ERROR|BENCH FAIL)' $(TIMING_DIR)/design/sim.log
	test "$$(tail -1 $(TIMING_DIR)/design/sim.log)" = "BENCH PASS"
	@echo "timing case passed on the RTL"

# Mutant: the copy differs in the register's reset and its two assignments, and the run
# fails on a line start
.PHONY: timing-case-fault
timing-case-fault:
	rm -rf $(TIMING_DIR)/fault
	mkdir -p $(TIMING_DIR)/fault/rtl
	sed "s/last_go_fresh <= [^;]*;/last_go_fresh <= 1'b1;/" rtl/seq.v > $(TIMING_DIR)/fault/rtl/seq.v
	! diff rtl/seq.v $(TIMING_DIR)/fault/rtl/seq.v > $(TIMING_DIR)/fault/rtl/seq.diff
	test "$$(grep -cE '^[<>]' $(TIMING_DIR)/fault/rtl/seq.diff)" = 6
	test "$$(grep -cE "^> +last_go_fresh <= 1'b1;$$" $(TIMING_DIR)/fault/rtl/seq.diff)" = 3
	$(call check_step,$(TIMING_DIR)/fault/sim,$(call TIMING_SIM,$(patsubst rtl/seq.v,$(TIMING_DIR)/fault/rtl/seq.v,$(RTL_FILES))))
	grep -E '^BENCH FAIL: $(TIMING_START) \(at ' $(TIMING_DIR)/fault/sim.log
	test "$$(cat $(TIMING_DIR)/fault/sim.status)" != 0 || grep -E '^BENCH FAIL: [0-9]+ errors' $(TIMING_DIR)/fault/sim.log
	@echo "timing case failed on the mutant"
