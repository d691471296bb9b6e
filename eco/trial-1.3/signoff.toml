include = "signoff/ace.limits.toml"
name = "ace_eco_trial_1.3"
design = "design.json"

[files]
synth = "build/flow/synth/ace_top.v"
def = "build/eco/trial-1.3/final/ace_top.def"
gds = "build/eco/trial-1.3/final/ace_top.gds"

# FROZEN LAYOUT
# The trial drives one register output of release 1.3 again through a pair of
# spare inverters, so the logic may differ by that pair alone. Wires and vias
# may change on Metal1 to Metal5, and the layers listed here, above the signal
# routing, must not.
[frozen]
start = "build/flow/final/ace_top.def"
keep = ["logic", "base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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
reason = "levels and toggles that cross between clk, hclk and tck through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset pin is asserted asynchronously and released through the reset synchronizers; test modes bypass them"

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
