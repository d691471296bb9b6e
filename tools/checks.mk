# PROJECT'S OWN CHECKS
# Each check writes build/checks/NAME/result, one line 'CHECK NAME PASS|FAIL
# figure', and a report beside it. A missing or unreadable input is a FAIL.
# The inputs can be set on the make line, for example the placed netlist
# while no routed one exists. A metal-only ECO layout is checked with its own
# netlist, DEF and chain record, its netlist patch as CHECK_ECO and the
# design JSON of its patched sources as CHECK_DESIGN. Its synthesized
# netlist stays the base layout's.
CHECK_DIR ?= build/checks
CHECK_NETLIST ?= build/flow/final/ace_top.v
CHECK_DEF ?= build/flow/final/ace_top.def
CHECK_SYNTH ?= build/flow/synth/ace_top.v
CHECK_STITCH ?= build/flow/final/scan_chains.txt
CHECK_ECO ?=
CHECK_DESIGN ?= design.json
ECO_PATCH_ARGUMENT = $(if $(CHECK_ECO),--eco $(CHECK_ECO))
EXTRACTED = $(CHECK_DIR)/extract/ace_top.spef
CHECK_SPEF ?= $(EXTRACTED)
CHECK_THREADS ?= 4
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

OWN := scripts/own
CHECK_PYTHON := python3 -B
CHECK_NAMES := scan xprop mbist clock gating power utilization spares groups
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TYPICAL_LIBS := $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,$(CHECK_MACROS),$(KIT_SRAMS)/lib/$(macro)_typ_1p20V_25C.lib)
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(CHECK_MACROS),$(KIT_SRAMS)/lef/$(macro).lef)

# Runs a step, keeps its output in FILE.log and its exit code in FILE.status,
# and never stops the recipe. Arguments: file stem, command.
check_step = if ( $(2) ) > $(1).log 2>&1; then echo 0; else echo $$?; fi > $(1).status

# SIMULATOR
# Four states from an unknown start, with the kit's cell models and flop
# outputs delayed in a copy (sim_models.py).
NETLIST_SIM = poppy sim -nospecify +define+FUNCTIONAL -I$(OWN) -f $(CHECK_DIR)/models/models.f
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["clocks"][0]["period_ns"])')
TIMER = openroad -no_init -threads $(CHECK_THREADS) -exit

.PHONY: check-models
check-models:
	mkdir -p $(CHECK_DIR)/models
	$(CHECK_PYTHON) $(OWN)/sim_models.py $(CHECK_DIR)/models

# SCAN SHIFT
# SCAN_PLUSARGS is for the fault runs only.
SCAN_PLUSARGS ?=

.PHONY: check-scan
check-scan: check-models
	rm -rf $(CHECK_DIR)/scan
	mkdir -p $(CHECK_DIR)/scan
	lengths=$$($(CHECK_PYTHON) $(OWN)/check_scan.py plusargs --stitch $(CHECK_STITCH)) || lengths=; \
	$(call check_step,$(CHECK_DIR)/scan/sim,$(NETLIST_SIM) $(CHECK_NETLIST) $(OWN)/scan_shift_bench.v --top scan_shift_bench $$lengths $(SCAN_PLUSARGS))
	$(CHECK_PYTHON) $(OWN)/check_scan.py verdict --folder $(CHECK_DIR)/scan --netlist $(CHECK_NETLIST) \
	    --stitch $(CHECK_STITCH) --liberty $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ECO_PATCH_ARGUMENT)

# UNKNOWN CONTROL OUTPUTS
.PHONY: check-xprop
check-xprop: check-models
	rm -rf $(CHECK_DIR)/xprop
	mkdir -p $(CHECK_DIR)/xprop
	$(call check_step,$(CHECK_DIR)/xprop/sim,$(NETLIST_SIM) $(CHECK_NETLIST) $(OWN)/xprop_bench.v --top xprop_bench)
	$(CHECK_PYTHON) $(OWN)/check_xprop.py --folder $(CHECK_DIR)/xprop --netlist $(CHECK_NETLIST) \
	    --design $(CHECK_DESIGN)

# MEMORY BIST THROUGH THE TAP
# One run with the kit's models, and two with a stuck-at cell planted in one
# SRAM's model: a lane (fail bit 7) and the target library (fail bit 10).
# The IDCODE that the TAP must return is read from the RTL of CHECK_DESIGN.
MBIST_RUNS ?= clean:-1:none lane2:7:g_lane[2] library:10:u_tlib

# A fourth run writes start low and high again during the run, which must
# queue a second run. Release 1.2 loses that start, and check-mbist-queue-fault
# shows the run failing on a netlist synthesized with its defects rebuilt.
# MBIST_QUEUE=0 leaves the run out, for release 1.2's own layout only.
MBIST_QUEUE ?= 1
MBIST_QUEUE_RUN := queued:10:u_tlib
mbist_field = $(word $(1),$(subst :, ,$(2)))

.PHONY: check-mbist
check-mbist: check-models
	rm -rf $(CHECK_DIR)/mbist
	mkdir -p $(CHECK_DIR)/mbist
	idcode=$$($(CHECK_PYTHON) $(OWN)/check_mbist.py idcode --design $(CHECK_DESIGN)) || idcode=; \
	$(foreach run,$(MBIST_RUNS) $(if $(filter 1,$(MBIST_QUEUE)),$(MBIST_QUEUE_RUN)),\
	    $(call check_step,$(CHECK_DIR)/mbist/$(call mbist_field,1,$(run)),\
	    $(NETLIST_SIM) $(CHECK_NETLIST) $(OWN)/mbist_bench.v --top mbist_bench $$idcode \
	    $(if $(filter $(run),$(MBIST_QUEUE_RUN)),+queue) \
	    +expect_fail=$(call mbist_field,2,$(run)) '+sram_fault=$(call mbist_field,3,$(run))');)
	$(CHECK_PYTHON) $(OWN)/check_mbist.py verdict --folder $(CHECK_DIR)/mbist --netlist $(CHECK_NETLIST) \
	    --design $(CHECK_DESIGN) \
	    $(foreach run,$(MBIST_RUNS),--run $(call mbist_field,1,$(run)):$(call mbist_field,2,$(run))) \
	    $(if $(filter 1,$(MBIST_QUEUE)),--queued $(call mbist_field,1,$(MBIST_QUEUE_RUN)):$(call mbist_field,2,$(MBIST_QUEUE_RUN)))

# PARASITICS
# Extracted from the routed DEF for the clock and power checks, again only
# when the DEF is newer. A check given other parasitics extracts nothing.
.PHONY: check-extract
check-extract:
	mkdir -p $(CHECK_DIR)/extract
	if [ "$(CHECK_SPEF)" = "$(EXTRACTED)" ] && [ -f $(CHECK_DEF) ] && [ ! $(EXTRACTED) -nt $(CHECK_DEF) ]; then \
	    rm -f $(EXTRACTED); \
	    $(call check_step,$(CHECK_DIR)/extract/extract,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(EXTRACTED) $(TIMER) $(OWN)/extract.tcl); \
	fi

# CLOCK TREE
.PHONY: check-clock
check-clock: check-extract
	rm -rf $(CHECK_DIR)/clock
	mkdir -p $(CHECK_DIR)/clock
	$(foreach corner,slow typ fast,mkdir -p $(CHECK_DIR)/clock/$(corner); \
	    $(call check_step,$(CHECK_DIR)/clock/$(corner)/timing,CHECK_CORNER=$(corner) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_OUT=$(CHECK_DIR)/clock/$(corner) $(TIMER) $(OWN)/clock_latency.tcl);)
	$(CHECK_PYTHON) $(OWN)/check_clock.py --folder $(CHECK_DIR)/clock --def $(CHECK_DEF) --spef $(CHECK_SPEF)

# CLOCK GATING
.PHONY: check-gating
check-gating:
	rm -rf $(CHECK_DIR)/gating
	$(CHECK_PYTHON) $(OWN)/check_gating.py --folder $(CHECK_DIR)/gating --netlist $(CHECK_NETLIST) \
	    $(addprefix --liberty ,$(TYPICAL_LIBS)) $(ECO_PATCH_ARGUMENT)

# POWER
# Each power run of the bench is simulated twice on the netlist: once to learn
# its activity window, once to dump the nets over that window. The pins are
# then declared in the dump as aliases of their nets.
POWER_RUNS := workload half_rate idle
POWER_DIR = $(CHECK_DIR)/power
POWER_SIM = $(NETLIST_SIM) $(CHECK_NETLIST) $(BENCH_FILES) $(OWN)/activity_window.v --top ace_tb

.PHONY: check-power
check-power: check-models check-extract
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)/run
	$(foreach run,$(POWER_RUNS),\
	    $(call check_step,$(POWER_DIR)/run/$(run).window,$(POWER_SIM) +test=$(run) +period_ns=$(BENCH_PERIOD)); \
	    window=$$($(CHECK_PYTHON) $(OWN)/check_power.py window --log $(POWER_DIR)/run/$(run).window.log) || window=; \
	    $(call check_step,$(POWER_DIR)/run/$(run).activity,$(POWER_SIM) +test=$(run) +period_ns=$(BENCH_PERIOD) \
	        +activity_file=$(POWER_DIR)/run/$(run).nets.vcd $$window \
	        && $(CHECK_PYTHON) $(OWN)/vcd_pins.py --netlist $(CHECK_NETLIST) --scope ace_tb.dut \
	            $(POWER_DIR)/run/$(run).nets.vcd $(POWER_DIR)/run/$(run).vcd); \
	    rm -f $(POWER_DIR)/run/$(run).nets.vcd; \
	    $(call check_step,$(POWER_DIR)/run/$(run).power,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	        CHECK_ACTIVITY=$(POWER_DIR)/run/$(run).vcd CHECK_SCOPE=ace_tb/dut CHECK_RUN=$(run) \
	        CHECK_OUT=$(POWER_DIR)/run $(TIMER) $(OWN)/power.tcl); \
	    rm -f $(POWER_DIR)/run/$(run).vcd;)
	$(CHECK_PYTHON) $(OWN)/check_power.py verdict --folder $(POWER_DIR) --def $(CHECK_DEF) --spef $(CHECK_SPEF) \
	    --netlist $(CHECK_NETLIST)

# UTILIZATION
.PHONY: check-utilization
check-utilization:
	rm -rf $(CHECK_DIR)/utilization
	$(CHECK_PYTHON) $(OWN)/check_utilization.py --folder $(CHECK_DIR)/utilization --synth $(CHECK_SYNTH) \
	    --def $(CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS)) $(ECO_PATCH_ARGUMENT)

# SPARE CELLS
.PHONY: check-spares
check-spares:
	rm -rf $(CHECK_DIR)/spares
	$(CHECK_PYTHON) $(OWN)/check_spares.py --folder $(CHECK_DIR)/spares --def $(CHECK_DEF) \
	    --netlist $(CHECK_NETLIST) $(addprefix --lef ,$(CHECK_LEFS)) $(addprefix --liberty ,$(TYPICAL_LIBS)) \
	    $(ECO_PATCH_ARGUMENT)

# SYNCHRONIZER GROUPS
# The paths into the first stages of every group synchronizer, in each mode
# and corner, with the constraints read from CHECK_SDC_ROOT (the working
# tree by default). CHECK_SPEF=estimate times a placed layout with estimated
# wires and ideal clocks.
GROUP_RUNS ?= func:slow func:fast bist:slow bist:fast capture:slow capture:fast shift:slow shift:fast flow:slow
CHECK_SDC_ROOT ?=
group_spef = $(if $(filter estimate,$(CHECK_SPEF)),estimate,$(abspath $(CHECK_SPEF)))

.PHONY: check-groups
check-groups: check-extract
	rm -rf $(CHECK_DIR)/groups
	mkdir -p $(CHECK_DIR)/groups
	$(foreach run,$(GROUP_RUNS),\
	    $(call check_step,$(CHECK_DIR)/groups/$(subst :,_,$(run)),CHECK_MODE=$(call mbist_field,1,$(run)) \
	        CHECK_CORNER=$(call mbist_field,2,$(run)) CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_SPEF=$(group_spef) \
	        CHECK_SDC_ROOT=$(CHECK_SDC_ROOT) CHECK_OUT=$(abspath $(CHECK_DIR)/groups/$(subst :,_,$(run)).txt) \
	        $(TIMER) $(OWN)/sync_groups.tcl);)
	$(CHECK_PYTHON) $(OWN)/check_groups.py --folder $(CHECK_DIR)/groups $(addprefix --run ,$(GROUP_RUNS))

# ALL CHECKS
.PHONY: checks
checks:
	mkdir -p $(CHECK_DIR)
	$(foreach name,$(CHECK_NAMES),$(CHECK_MAKE) check-$(name) > $(CHECK_DIR)/$(name).make.log 2>&1 || true;)
	$(CHECK_PYTHON) $(OWN)/summary.py $(CHECK_DIR) $(CHECK_NAMES)

# CHECKS ON DAMAGED INPUTS
# Each check must fail on a damaged copy of its input: a cut scan chain,
# a scan output strobed in the cycle in which scan_en falls,
# control flops without reset, a faulty SRAM taken for a good one, a slow
# wire to one SRAM clock pin, plain AND gates in place of clock gates, an idle run with the
# workload's activity, a floorplan with half its rows, a die wider than the frozen outline,
# a layout without the spare cluster in the north-west corner, a spare input taken off its tie,
# constraints without the group bound and a slow wire into a group synchronizer's first stage.
# On an ECO layout a used spare's pin is also moved off the net that the patch gives it, and
# with MBIST_QUEUE=1 the queued run is shown failing with release 1.2's defects.
FAULT_DIR = $(CHECK_DIR)/faults

.PHONY: check-faults
check-faults: check-extract
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	$(CHECK_PYTHON) $(OWN)/damage.py cut-chain $(CHECK_NETLIST) $(FAULT_DIR)/cut_chain.v
	! $(CHECK_MAKE) check-scan CHECK_DIR=$(FAULT_DIR)/scan CHECK_NETLIST=$(FAULT_DIR)/cut_chain.v > $(FAULT_DIR)/scan.log 2>&1
	grep -E '^FAULT chain [0-9]: [0-9]+ bits differ' $(FAULT_DIR)/scan/scan/report.txt
	$(CHECK_PYTHON) $(OWN)/damage.py drop-reset $(CHECK_NETLIST) $(FAULT_DIR)/no_reset.v --prefix u_regs.
	! $(CHECK_MAKE) check-xprop CHECK_DIR=$(FAULT_DIR)/xprop CHECK_NETLIST=$(FAULT_DIR)/no_reset.v > $(FAULT_DIR)/xprop.log 2>&1
	grep -E '^FAULT hreadyout is unknown' $(FAULT_DIR)/xprop/xprop/report.txt
	! $(CHECK_MAKE) check-mbist CHECK_DIR=$(FAULT_DIR)/mbist MBIST_RUNS='clean:-1:g_bank[3] lane2:7:g_lane[2]' > $(FAULT_DIR)/mbist.log 2>&1
	grep -E '^FAULT run clean: failing SRAMs' $(FAULT_DIR)/mbist/mbist/report.txt
	$(CHECK_PYTHON) $(OWN)/damage.py slow-pin $(CHECK_SPEF) $(FAULT_DIR)/slow_clock.spef --instance u_tlib --pin A_CLK
	! $(CHECK_MAKE) check-clock CHECK_DIR=$(FAULT_DIR)/clock CHECK_SPEF=$(FAULT_DIR)/slow_clock.spef > $(FAULT_DIR)/clock.log 2>&1
	grep -E '^FAULT SRAM clock pin u_tlib\S*/A_CLK insertion delay' $(FAULT_DIR)/clock/clock/report.txt
	$(CHECK_PYTHON) $(OWN)/damage.py plain-gates $(CHECK_NETLIST) $(FAULT_DIR)/plain_gates.v
	! $(CHECK_MAKE) check-gating CHECK_DIR=$(FAULT_DIR)/gating CHECK_NETLIST=$(FAULT_DIR)/plain_gates.v > $(FAULT_DIR)/gating.log 2>&1
	grep -E '^FAULT .* of flops behind a clock gate' $(FAULT_DIR)/gating/gating/report.txt
	$(CHECK_PYTHON) $(OWN)/check_power.py swap --folder $(POWER_DIR) --copy $(FAULT_DIR)/power --from workload --to idle
	! $(CHECK_PYTHON) $(OWN)/check_power.py verdict --folder $(FAULT_DIR)/power --def $(CHECK_DEF) --spef $(CHECK_SPEF) \
	    --netlist $(CHECK_NETLIST) > $(FAULT_DIR)/power.log 2>&1
	grep -E '^FAULT idle standard-cell power' $(FAULT_DIR)/power/report.txt
	$(CHECK_PYTHON) $(OWN)/damage.py lose-rows $(CHECK_DEF) $(FAULT_DIR)/half_rows.def
	! $(CHECK_MAKE) check-utilization CHECK_DIR=$(FAULT_DIR)/utilization CHECK_DEF=$(FAULT_DIR)/half_rows.def > $(FAULT_DIR)/utilization.log 2>&1
	grep -E '^FAULT utilization' $(FAULT_DIR)/utilization/utilization/report.txt
	$(CHECK_PYTHON) $(OWN)/damage.py grow-die $(CHECK_DEF) $(FAULT_DIR)/wide_die.def
	! $(CHECK_MAKE) check-utilization CHECK_DIR=$(FAULT_DIR)/outline CHECK_DEF=$(FAULT_DIR)/wide_die.def > $(FAULT_DIR)/outline.log 2>&1
	grep -E '^FAULT die .* is not the frozen outline' $(FAULT_DIR)/outline/utilization/report.txt
	$(CHECK_MAKE) check-spares-fault FAULT_DIR=$(FAULT_DIR)
	$(CHECK_MAKE) check-scan-fault FAULT_DIR=$(FAULT_DIR)
	$(CHECK_MAKE) check-groups-fault FAULT_DIR=$(FAULT_DIR)
	$(if $(filter 1,$(MBIST_QUEUE)),$(CHECK_MAKE) check-mbist-queue-fault FAULT_DIR=$(FAULT_DIR))
	@echo "every check failed on its damaged input"

# The group check on a copy of the constraints without the group bound, on
# parasitics with a slow wire into one first stage, on a copy of the
# constraints and the flow's constraints without the reset bound (release
# 1.4.1's), and on parasitics with a slow reset wire into one flop behind a
# first stage. CHECK_SPEF=estimate leaves the slow wires out.
GROUP_FAULT_RUNS ?= func:slow
GROUP_FAULT_PIN := u_regs.u_sync_to_clk.u_sync.meta[0]
GROUP_RESET_FAULT_FLOP := u_regs.config_req

.PHONY: check-groups-fault
check-groups-fault: check-extract
	rm -rf $(FAULT_DIR)/unbound $(FAULT_DIR)/slow_group $(FAULT_DIR)/reset_unbound $(FAULT_DIR)/slow_reset
	mkdir -p $(FAULT_DIR)/unbound
	cp -r constraints $(FAULT_DIR)/unbound/
	sed -i '/set_max_delay $$group_bound/d' $(FAULT_DIR)/unbound/constraints/ace.sdc
	! grep -q 'set_max_delay $$group_bound' $(FAULT_DIR)/unbound/constraints/ace.sdc
	! $(CHECK_MAKE) check-groups CHECK_DIR=$(FAULT_DIR)/unbound CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC_ROOT=$(abspath $(FAULT_DIR)/unbound) \
	    GROUP_RUNS='$(GROUP_FAULT_RUNS)' > $(FAULT_DIR)/unbound.log 2>&1
	grep -E '^FAULT func slow: u_regs\.u_sync_to_clk\.u_sync\.meta\S+/D is bounded by 7\.5000 ns, not by the group bound 1\.5 ns' \
	    $(FAULT_DIR)/unbound/groups/report.txt
ifneq ($(CHECK_SPEF),estimate)
	mkdir -p $(FAULT_DIR)/slow_group
	$(CHECK_PYTHON) $(OWN)/damage.py slow-pin $(CHECK_SPEF) $(FAULT_DIR)/slow_group/ace_top.spef \
	    --instance '$(GROUP_FAULT_PIN)' --pin D --factor 100000
	! $(CHECK_MAKE) check-groups CHECK_DIR=$(FAULT_DIR)/slow_group CHECK_SPEF=$(FAULT_DIR)/slow_group/ace_top.spef \
	    GROUP_RUNS='$(GROUP_FAULT_RUNS)' > $(FAULT_DIR)/slow_group.log 2>&1
	grep -E '^FAULT func slow: u_regs\.u_sync_to_clk spans [0-9.]+ ns' $(FAULT_DIR)/slow_group/groups/report.txt
endif
	mkdir -p $(FAULT_DIR)/reset_unbound/flow
	cp -r constraints $(FAULT_DIR)/reset_unbound/
	cp flow/ace.sdc $(FAULT_DIR)/reset_unbound/flow/
	sed -i '/^# RESETS INTO GROUPS/,/^# VARIATION/{/^# VARIATION/!d}' $(FAULT_DIR)/reset_unbound/constraints/ace.sdc
	sed -i '/^# The reset pins of the block take/,$$d' $(FAULT_DIR)/reset_unbound/flow/ace.sdc
	! grep -q 'reset_group_bound' $(FAULT_DIR)/reset_unbound/constraints/ace.sdc $(FAULT_DIR)/reset_unbound/flow/ace.sdc
	! $(CHECK_MAKE) check-groups CHECK_DIR=$(FAULT_DIR)/reset_unbound CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC_ROOT=$(abspath $(FAULT_DIR)/reset_unbound) \
	    GROUP_RUNS='$(GROUP_FAULT_RUNS) flow:slow' > $(FAULT_DIR)/reset_unbound.log 2>&1
	grep -E '^FAULT func slow: u_regs\.core_up\S*/RESET_B is bounded from u_core_reset\S* by none ns \(check\), not by the reset bound' \
	    $(FAULT_DIR)/reset_unbound/groups/report.txt
	grep -E '^FAULT flow slow: u_regs\.config_req\S*/RESET_B is bounded from hresetn by none ns \(check\), not by the reset bound' \
	    $(FAULT_DIR)/reset_unbound/groups/report.txt
ifneq ($(CHECK_SPEF),estimate)
	mkdir -p $(FAULT_DIR)/slow_reset
	$(CHECK_PYTHON) $(OWN)/damage.py slow-pin $(CHECK_SPEF) $(FAULT_DIR)/slow_reset/ace_top.spef \
	    --instance '$(GROUP_RESET_FAULT_FLOP)' --pin RESET_B --factor 100000
	! $(CHECK_MAKE) check-groups CHECK_DIR=$(FAULT_DIR)/slow_reset CHECK_SPEF=$(FAULT_DIR)/slow_reset/ace_top.spef \
	    GROUP_RUNS='$(GROUP_FAULT_RUNS)' > $(FAULT_DIR)/slow_reset.log 2>&1
	grep -E '^FAULT func slow: u_regs\.config_req\S*/RESET_B is reached [0-9.]+ ns after hresetn starts, beyond the reset bound 4\.0 ns' \
	    $(FAULT_DIR)/slow_reset/groups/report.txt
	grep -E '^FAULT func slow: u_regs\.u_sync_to_clk reset hresetn spans [0-9.]+ ns' $(FAULT_DIR)/slow_reset/groups/report.txt
endif

# The queued run on a netlist synthesized with release 1.2's defects, which
# loses the second start
MBIST_QUEUE_NETLIST ?= build/defects/synth/ace_top.v
MBIST_QUEUE_DESIGN ?= build/defects/source/design.json

.PHONY: check-mbist-queue-fault
check-mbist-queue-fault: $(MBIST_QUEUE_NETLIST) $(MBIST_QUEUE_DESIGN)
	mkdir -p $(FAULT_DIR)
	! $(CHECK_MAKE) check-mbist CHECK_DIR=$(FAULT_DIR)/queue CHECK_NETLIST=$(MBIST_QUEUE_NETLIST) \
	    CHECK_DESIGN=$(MBIST_QUEUE_DESIGN) MBIST_QUEUE=1 > $(FAULT_DIR)/queue.log 2>&1
	grep -E '^FAULT run queued: MBIST_STATUS done read 1 at [0-9]+ ns, after the first run ended' \
	    $(FAULT_DIR)/queue/mbist/report.txt

# The scan check alone on a run of its bench that strobes scan_out in the
# cycle in which scan_en falls, against the rule that the shift constraints
# of scan_en rest on
.PHONY: check-scan-fault
check-scan-fault:
	mkdir -p $(FAULT_DIR)
	! $(CHECK_MAKE) check-scan CHECK_DIR=$(FAULT_DIR)/strobe SCAN_PLUSARGS=+early_strobe > $(FAULT_DIR)/strobe.log 2>&1
	grep -E '^FAULT [0-9]+ of [0-9]+ strobes of scan_out came in the cycle in which scan_en changed' \
	    $(FAULT_DIR)/strobe/scan/report.txt

# The spare check alone on its damaged inputs, which need no extraction
.PHONY: check-spares-fault
check-spares-fault:
	mkdir -p $(FAULT_DIR)
	$(CHECK_PYTHON) $(OWN)/damage.py drop-cluster $(CHECK_DEF) $(FAULT_DIR)/no_cluster.def --cluster 0
	$(CHECK_PYTHON) $(OWN)/damage.py drop-cluster $(CHECK_NETLIST) $(FAULT_DIR)/no_cluster.v --cluster 0
	! $(CHECK_MAKE) check-spares CHECK_DIR=$(FAULT_DIR)/spares CHECK_DEF=$(FAULT_DIR)/no_cluster.def \
	    CHECK_NETLIST=$(FAULT_DIR)/no_cluster.v > $(FAULT_DIR)/spares.log 2>&1
	grep -E '^FAULT logic cell \S+ is [0-9.]+ um from the nearest full cluster spare_c[0-9]+, over 150 um' \
	    $(FAULT_DIR)/spares/spares/report.txt
	$(CHECK_PYTHON) $(OWN)/damage.py float-pin $(CHECK_DEF) $(FAULT_DIR)/floating.def --instance spare_c40_nand0 --pin B
	$(CHECK_PYTHON) $(OWN)/damage.py float-pin $(CHECK_NETLIST) $(FAULT_DIR)/floating.v --instance spare_c40_nand0 --pin B
	! $(CHECK_MAKE) check-spares CHECK_DIR=$(FAULT_DIR)/floating CHECK_DEF=$(FAULT_DIR)/floating.def \
	    CHECK_NETLIST=$(FAULT_DIR)/floating.v > $(FAULT_DIR)/floating.log 2>&1
	grep -E '^FAULT DEF: spare input spare_c40_nand0/B is on no net' $(FAULT_DIR)/floating/spares/report.txt
	grep -E '^FAULT netlist: spare input spare_c40_nand0/B is on no net' $(FAULT_DIR)/floating/spares/report.txt
ifneq ($(CHECK_ECO),)
	$(CHECK_PYTHON) $(OWN)/damage.py stray-pin $(CHECK_DEF) $(FAULT_DIR)/stray.def --patch $(CHECK_ECO)
	$(CHECK_PYTHON) $(OWN)/damage.py stray-pin $(CHECK_NETLIST) $(FAULT_DIR)/stray.v --patch $(CHECK_ECO)
	! $(CHECK_MAKE) check-spares CHECK_DIR=$(FAULT_DIR)/stray CHECK_DEF=$(FAULT_DIR)/stray.def \
	    CHECK_NETLIST=$(FAULT_DIR)/stray.v > $(FAULT_DIR)/stray.log 2>&1
	grep -E '^FAULT DEF: used spare pin \S+ is on \S+, not on \S+ as the patch says' $(FAULT_DIR)/stray/spares/report.txt
	grep -E '^FAULT netlist: used spare pin \S+ is on \S+, not on \S+ as the patch says' $(FAULT_DIR)/stray/spares/report.txt
endif
