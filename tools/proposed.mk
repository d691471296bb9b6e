# PROPOSED BENCH CASE
# The held bench with the checkers of tests/proposed added, in poppy on the RTL
# and on a copy in which the sequencer's forward-solve hold gate takes the
# inverted clock. poppy exits 1 on $error but 0 on a bench that only prints
# BENCH FAIL, so each verdict reads both the exit code and the bench's lines.
PROPOSED_DIR := build/proposed
PROPOSED_RUN ?= +test=zeros
PROPOSED_THREADS ?= 3
PROPOSED_FILES := tests/proposed/hold_f_phase_check.sv tests/proposed/gate_phase_check.sv
PROPOSED_MODELS = -v $(KIT_CELLS)/verilog/sg13g2_stdcell.v -v $(KIT_CELLS)/verilog/sg13g2_udp.v \
    $(KIT_SRAMS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_SRAMS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach macro,$(CHECK_MACROS),tb/sram/$(macro).v) tb/sram/sram_faults.v
PROPOSED_SIM = poppy sim --threads $(PROPOSED_THREADS) --build-threads $(PROPOSED_THREADS) -nospecify \
    $(PROPOSED_MODELS) $(1) $(BENCH_FILES) $(PROPOSED_FILES) --top ace_tb $(PROPOSED_RUN) +period_ns=$(BENCH_PERIOD)
PROPOSED_HOLD_MESSAGE := ^ERROR: tests/proposed/hold_f_phase_check\.sv:[0-9]+: hold_f changed while clk was low
PROPOSED_GATE_MESSAGE := ^ERROR: tests/proposed/gate_phase_check\.sv:[0-9]+: gated clock rose at [0-9.]+ ns with no rising edge

# Design: exit 0, the hold check saw a broadcast, and the bench's last line is its pass
.PHONY: proposed-case
proposed-case:
	rm -rf $(PROPOSED_DIR)/design
	mkdir -p $(PROPOSED_DIR)/design
	$(call check_step,$(PROPOSED_DIR)/design/sim,$(call PROPOSED_SIM,$(RTL_FILES)))
	test "$$(cat $(PROPOSED_DIR)/design/sim.status)" = 0
	grep -E '^INFO hold_f check: first forward-solve broadcast' $(PROPOSED_DIR)/design/sim.log
	! grep -E '^(ERROR|BENCH FAIL)' $(PROPOSED_DIR)/design/sim.log
	test "$$(tail -1 $(PROPOSED_DIR)/design/sim.log)" = "BENCH PASS"
	@echo "proposed case passed on the RTL"

# Mutant: the copy differs in that one pin, and the run fails with both checkers' messages
.PHONY: proposed-case-fault
proposed-case-fault:
	rm -rf $(PROPOSED_DIR)/fault
	mkdir -p $(PROPOSED_DIR)/fault/rtl
	sed '/ace_clock_gate u_gate_hold_f (/,/);/ s/\.clk(clk)/.clk(~clk)/' rtl/seq.v > $(PROPOSED_DIR)/fault/rtl/seq.v
	! diff rtl/seq.v $(PROPOSED_DIR)/fault/rtl/seq.v > $(PROPOSED_DIR)/fault/rtl/seq.diff
	test "$$(grep -cE '^[<>]' $(PROPOSED_DIR)/fault/rtl/seq.diff)" = 2
	grep -E '^> +\.clk\(~clk\),$$' $(PROPOSED_DIR)/fault/rtl/seq.diff
	$(call check_step,$(PROPOSED_DIR)/fault/sim,$(call PROPOSED_SIM,$(patsubst rtl/seq.v,$(PROPOSED_DIR)/fault/rtl/seq.v,$(RTL_FILES))))
	test "$$(cat $(PROPOSED_DIR)/fault/sim.status)" != 0
	grep -m 2 -E '$(PROPOSED_HOLD_MESSAGE)' $(PROPOSED_DIR)/fault/sim.log
	grep -m 2 -E '$(PROPOSED_GATE_MESSAGE)' $(PROPOSED_DIR)/fault/sim.log
	@echo "$$(grep -cE '$(PROPOSED_HOLD_MESSAGE)' $(PROPOSED_DIR)/fault/sim.log) hold changes and" \
	    "$$(grep -cE '$(PROPOSED_GATE_MESSAGE)' $(PROPOSED_DIR)/fault/sim.log) gated clock rises out of phase;" \
	    "proposed case failed on the mutant"
