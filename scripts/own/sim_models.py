#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELL_DIR = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MACROS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]
SRAM_CORES = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]

# Flop and latch outputs get this delay in ns. In an event simulator a
# zero-delay flop behind a deeper branch of the clock tree would otherwise
# take its neighbour's new value, and a shift would skip bits.
OUTPUT_DELAY = "0.1"


def fail(message):
    print(f"sim_models: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# CELLS
def delay_sequential_outputs(text):
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    changed = 0
    for index, module in enumerate(modules):
        if not re.search(r"^\s*ihp_(dff|latch)\w*\s*\(", module, flags=re.M):
            continue
        delayed, count = re.subn(r"^(\s*)buf\s*\((Q|Q_N),", rf"\1buf #({OUTPUT_DELAY}) (\2,", module, flags=re.M)
        if count == 0 and not re.search(r"^module\s+sg13g2_\w*lgcp", module, flags=re.M):
            name = re.match(r"module\s+(\w+)", module).group(1)
            fail(f"no Q buffer found in sequential cell {name}")
        modules[index] = delayed
        changed += count
    if changed == 0:
        fail("no sequential cell found in the kit's cell models")
    return "".join(modules)


# SRAMS
# A stuck-at-1 cell is planted at bit 0 of one word, on the read side of
# every port, in the core whose instance path contains the plusarg
# +sram_fault=TEXT. Without the plusarg the models are the kit's.
FAULT_ADDRESS = 5

FAULT_SETUP = """
// PLANTED FAULT
reg planted_fault;

initial begin : plant
    string wanted;
    string here;
    integer position;
    planted_fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", wanted)) begin
        $sformat(here, "%m");
        for (position = 0; position + wanted.len() <= here.len(); position = position + 1) begin
            if (here.substr(position, position + wanted.len() - 1) == wanted) begin
                planted_fault = 1'b1;
            end
        end
        if (planted_fault) begin
            $display("PLANTED FAULT stuck-at-1 bit 0 word %0d in %s", FAULT_ADDRESS, here);
        end
    end
end
"""

FAULT_PORT = """
reg [P_ADDR_WIDTH-1:0] planted_{port}address;

always @(posedge {port}CLK_MUX) begin
    if ({port}MEN_MUX == 1'b1 && {port}REN_MUX == 1'b1) begin
        planted_{port}address <= {port}ADDR_MUX;
    end
end

assign {output} = {register} | {{{{(P_DATA_WIDTH-1){{1'b0}}}}, planted_fault && planted_{port}address == FAULT_ADDRESS}};
"""


def plant_fault(text, name):
    setup = f"\nlocalparam FAULT_ADDRESS = {FAULT_ADDRESS};\n" + FAULT_SETUP
    outputs = re.findall(r"^\s*assign\s+(\w*DOUT)\s*=\s*(\w+)\s*;", text, flags=re.M)
    if not outputs:
        fail(f"no read data assignment in {name}")
    first = True
    for output, register in outputs:
        port = output[: -len("DOUT")]
        if f"{port}ADDR_MUX" not in text and len(outputs) == 1:
            port = ""
        if not re.search(rf"\b{port}ADDR_MUX\b", text) or not re.search(rf"\b{port}CLK_MUX\b", text):
            fail(f"no {port}ADDR_MUX or {port}CLK_MUX in {name}")
        text = re.sub(
            rf"^\s*assign\s+{output}\s*=\s*{register}\s*;",
            lambda match: (setup if first else "") + FAULT_PORT.format(port=port, output=output, register=register),
            text,
            flags=re.M,
        )
        first = False
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="folder for the models")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    os.makedirs(arguments.output, exist_ok=True)
    written = []

    cells = delay_sequential_outputs(read(os.path.join(pdk, CELL_DIR, "sg13g2_stdcell.v")))
    primitives = read(os.path.join(pdk, CELL_DIR, "sg13g2_udp.v"))
    for name, text in (("cells.v", cells), ("primitives.v", primitives)):
        with open(os.path.join(arguments.output, name), "w") as handle:
            handle.write(text)
        written.append(name)

    for core in SRAM_CORES:
        text = plant_fault(read(os.path.join(pdk, SRAM_DIR, core + ".v")), core)
        with open(os.path.join(arguments.output, core + ".v"), "w") as handle:
            handle.write(text)
        written.append(core + ".v")
    for macro in SRAM_MACROS:
        text = read(os.path.join(pdk, SRAM_DIR, macro + ".v"))
        with open(os.path.join(arguments.output, macro + ".v"), "w") as handle:
            handle.write(text)
        written.append(macro + ".v")

    with open(os.path.join(arguments.output, "models.f"), "w") as handle:
        for name in written:
            handle.write(os.path.join(os.path.abspath(arguments.output), name) + "\n")


if __name__ == "__main__":
    main()
