export ACE_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = ace_top
export DESIGN_NICKNAME = ace
export PLATFORM = ihp-sg13g2

# SOURCES
# The netlist comes from synthesis, which the project's Makefile runs ahead of
# the flow and names in ACE_NETLIST.
export VERILOG_FILES = $(ACE_NETLIST)
export SDC_FILE = $(ACE_FLOW_DIR)ace.sdc

# SRAM MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LOAD_ADDITIONAL_FILES = 0

# CORNERS
# Setup is repaired at the slow corner and hold at both.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The outline was frozen with the RTL: 53% utilization of the synthesized
# cells and macros, a 3:2 core, and 30 um round the core for the ring.
export DIE_AREA = 0 0 2347.13 1584.83
export CORE_AREA = 30.24 30.24 2316.96 1553.58
export MAKE_TRACKS = $(ACE_FLOW_DIR)tracks.tcl
export FOOTPRINT_TCL = $(ACE_FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(ACE_FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ACE_FLOW_DIR)macros.tcl
# The keep-outs are the row cuts of rows.tcl. The macro placer would add soft
# blockages of its own halo, which would fill the register channels.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(ACE_FLOW_DIR)rows.tcl
export PDN_TCL = $(ACE_FLOW_DIR)grid.tcl

# PLACEMENT
# Spare cells are placed and fixed ahead of global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ACE_FLOW_DIR)spares.tcl
export PLACE_DENSITY = 0.60
# Timing-driven placement weights nets but keeps none of its own repair
# passes. Kept, the pass at 0.3 overflow buffered a half-spread placement and
# placement ended 0.22 ns short; left out, the repair after placement buffers
# for the limits alone and placement meets with 0.82 ns to spare.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(ACE_FLOW_DIR)scan_stitch.tcl
export PRE_RESIZE_TCL = $(ACE_FLOW_DIR)ties.tcl
export PRE_DETAIL_PLACE_TCL = $(ACE_FLOW_DIR)channels.tcl
export POST_DETAIL_PLACE_TCL = $(ACE_FLOW_DIR)place_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
# Sign-off reads the routed paths about 0.4 ns slower than the repair, so
# setup repair keeps 0.2 ns in hand.
export SETUP_SLACK_MARGIN = 0.2
# Routed wires load the FIFO SRAM's outputs up to 7% above the estimate of
# placement, over the macro's 64 fF limit at slow, so repair keeps 20% in hand.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(ACE_FLOW_DIR)routing.tcl
export POST_GLOBAL_ROUTE_TCL = $(ACE_FLOW_DIR)route_sizing.tcl
export PRE_DETAIL_ROUTE_TCL = $(ACE_FLOW_DIR)decap.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. With no spacing forced on
# the buffers and a slew aim of 0.16 ns at slow, the tree is 9 to 12 cells
# deep, not 24 to 33, which takes about 0.5 ns off the insertion delay and
# 0.05 ns of derate off the skew. Only the two largest buffers are used,
# since the smaller ones pass a rising edge up to 0.04 ns slower than a
# falling one and the skew is taken over both edges. The tight skew bound
# keeps the tree from spending skew on timing. The tree is evened out again
# on the global routes (route_sizing.tcl). The register channels' fences are
# lifted first, since they would push the tree's buffers out of the
# channels. The repair after the tree runs in cts_repair.tcl, after the
# constraints are read again.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.08 -max_sink_slew 0.2 -max_slew 0.16 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16}
export PRE_CTS_TCL = $(ACE_FLOW_DIR)lift_fences.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ACE_FLOW_DIR)cts_repair.tcl

# FILL
# Decap cells go in ahead of detailed routing (decap.tcl), where the router
# keeps its wires clear of their Metal1. The sites left after routing take
# plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
