include = "signoff/ace.limits.toml"
design = "$design_file"

# A copy of the sources, such as release 1.2's defects rebuilt, is judged
# with -D design_file=FOLDER/design.json
[vars]
design_file = "design.json"

[files]
synth = "build/flow/synth/ace_top.v"
def = "build/flow/final/ace_top.def"
gds = "build/flow/final/ace_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/ace_top.lef"
built = "build/flow/views/ace_top.lef"

[[rebuilt]]
committed = "views/ace_top_slow.lib"
built = "build/flow/views/ace_top_slow.lib"

[[rebuilt]]
committed = "views/ace_top_typ.lib"
built = "build/flow/views/ace_top_typ.lib"

[[rebuilt]]
committed = "views/ace_top_fast.lib"
built = "build/flow/views/ace_top_fast.lib"

[[rebuilt]]
committed = "views/ace_top_func.sdc"
built = "build/flow/views/ace_top_func.sdc"

[[rebuilt]]
committed = "views/ace_top_shift.sdc"
built = "build/flow/views/ace_top_shift.sdc"

[[rebuilt]]
committed = "views/ace_top_capture.sdc"
built = "build/flow/views/ace_top_capture.sdc"

[[rebuilt]]
committed = "views/ace_top_bist.sdc"
built = "build/flow/views/ace_top_bist.sdc"

[[rebuilt]]
committed = "views/ace_top_spares.csv"
built = "build/flow/views/ace_top_spares.csv"

[[rebuilt]]
committed = "views/checksums.txt"
built = "build/flow/views/checksums.txt"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "tb/sram/sram_faults.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/sram/sram_faults.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v", "tb/sram/sram_faults.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v", "tb/sram/sram_faults.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan, stitches the chains after the first global placement and gates each scan output with scan_en"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hrdata[24]", "hrdata[25]", "hrdata[28]", "hrdata[30]"]
reason = "these bits are 0 in the ID value 0xACE00100 and lie above every field of the other registers, so every read returns 0 there"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "the slave answers word accesses only, and the size check uses hsize, so the byte lanes of the address are not decoded"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, as are IDLE and BUSY, so only htrans[1] is decoded"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_regs.active_lib_q", "u_regs.cfg_valid", "u_regs.clamp_sticky", "u_regs.config_ack", "u_regs.config_req", "u_regs.core_down_seen", "u_regs.core_up", "u_regs.hclk_down_seen", "u_regs.hclk_up", "u_regs.proto_sticky", "u_regs.target_ack", "u_regs.target_req", "u_tap.control"]
reason = "levels and toggles that cross between clk, hclk and tck through two-flop synchronizers; a group that one event changes passes a filter that waits for two equal samples"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the reset synchronizers sample the core reset pin for assertion and release, and it clears the two stream handshake outputs through a gate; test modes bypass the synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot"]
reason = "the configuration snapshot is held while its request toggle crosses to clk, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.target_hold"]
to = ["u_regs.tlib_waddr", "u_regs.tlib_wdata"]
reason = "a target-library word is held in hclk until its request toggle is synchronized into clk, which loads the address and data registers"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_tap.fail_held"]
reason = "the fail bits are stable while done is 1, and the TAP captures them on the synchronized rising edge of done"
