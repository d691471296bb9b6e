# SYNTHESIS
# gatesyn runs tools/synth.tcl: output folder, SDC, then the RTL files.
SYNTH_THREADS ?= 8
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(1)/run.json tools/synth.tcl $(1)

# PLACE AND ROUTE
# laypnr takes OpenROAD's command line and Tcl, and runs the stock flow's
# steps and the project's hooks.
PNR_EXE := $(shell command -v laypnr)
PNR_THREADS ?= 8
PNR_AIM ?= 1
FLOW_TOOL = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) PNR_AIM=$(PNR_AIM)
PNR = $(PNR_EXE) -threads $(PNR_THREADS) -exit

# laypnr heads each LEF, Liberty and SDC file that it writes with its name and
# version. The committed hand-off views leave that first line out, and
# README.rst records the version.
STRIP_TOOL_HEADER = sed -i '1{/^\(\#\|\/\*\) generated-by: laypnr /d}' $(1)

# EQUIVALENCE
# eqcheck proves the flow's netlist against a reference that gatesyn writes
# from the RTL. It refuses paths through links, so it runs in the real folder.
EQUIV_REFERENCE = gatesyn ref
EQUIV = eqcheck
EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
comma := ,
empty :=
space := $(empty) $(empty)

# Two proofs: the RTL against the synthesized netlist, guided by synthesis'
# hints, with registers free to move or merge; then the synthesized netlist
# against the flow's, register by register. Where the reference holds an x
# (a read past the end of an array) or an undriven net, the netlist may take
# any value there.
# Arguments: folder, RTL files, synthesized netlist, synthesis hints, flow netlist
define equivalence
	rm -rf $(1)
	mkdir -p $(1)/rtl/in $(1)/flow/in
	$(EQUIV_REFERENCE) --top ace_top $(EQUIV_LIBS:%=--lib %) --remove-port scan_out \
	    -o $(1)/rtl/in/ref.v --findings $(1)/rtl/in/ref.findings $(2) > $(1)/ref.log 2>&1 || (cat $(1)/ref.log; exit 1)
	tclsh tools/equiv_netlist.tcl $(3) $(1)/rtl/in/net.v
	cp $(1)/rtl/in/net.v $(1)/flow/in/synth.v
	tclsh tools/equiv_netlist.tcl $(5) $(1)/flow/in/net.v
	cp -r $(4) $(1)/rtl/in/hints
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/rtl/in/ref.findings && echo dont_care || echo free); \
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'ace_top'" \
	    "verilog_design2_top: 'ace_top'" \
	    "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))']" \
	    "mode: replace" \
	    "golden_x: $$golden_x" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'hclk', 'tck']" \
	    "control_rule: off" \
	    "clock_gates: as_enables" \
	    "constants: {scan_en: 0}" \
	    "reset: {rst_n: 0, hresetn: 0, trst_n: 0}" \
	    "reset_cycles: 4" \
	    "hints: ['in/hints']" \
	    "budget_wall_s: 1200" \
	    "threads: $(PNR_THREADS)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(1)/rtl/job.yaml
	printf '%s\n' \
	    "input_paths: ['in/synth.v', 'in/net.v']" \
	    "verilog_design1_top: 'ace_top'" \
	    "verilog_design2_top: 'ace_top'" \
	    "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))']" \
	    "registers: paired" \
	    "clock: ['clk', 'hclk', 'tck']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "budget_wall_s: 1200" \
	    "threads: $(PNR_THREADS)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(1)/flow/job.yaml
	cd $(1)/rtl && $(EQUIV) --config job.yaml > run.log 2>&1 || (tail -8 run.log; exit 1)
	grep -m1 'Verdict: EQUIVALENT' $(1)/rtl/run.log
	cd $(1)/flow && $(EQUIV) --config job.yaml > run.log 2>&1 || (tail -8 run.log; exit 1)
	grep -m1 'Verdict: EQUIVALENT' $(1)/flow/run.log
endef
