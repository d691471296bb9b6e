#!/usr/bin/env python3
import argparse
import collections
import sys

import eco_patch
import netlist
from result import Check

LIMIT_PCT = 90.0
# Spare flops sit on a tie and are counted apart. Those that an ECO patch
# uses are design flops and are listed by name.
SPARE_PREFIX = "spare_"


def single_input(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function.replace("(", "").replace(")", "") in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
        return inputs[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--eco", help="netlist patch of a metal-only ECO")
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    check = Check("gating", arguments.folder)
    inputs_present = check.require_file(arguments.netlist, "final netlist")
    if arguments.eco:
        inputs_present = check.require_file(arguments.eco, "ECO patch") and inputs_present
    for path in arguments.liberty:
        inputs_present = check.require_file(path, "Liberty") and inputs_present
    if not inputs_present:
        return check.finish("no figure")

    try:
        cells = {}
        for path in arguments.liberty:
            cells.update(netlist.read_liberty(path))
        ports, instances = netlist.read_netlist(arguments.netlist)
        used = eco_patch.read_patch(arguments.eco).used if arguments.eco else set()
    except (netlist.ParseError, eco_patch.PatchError, OSError, ValueError, IndexError) as error:
        check.fault(f"cannot read the inputs: {error}")
        return check.finish("no figure")

    # DRIVERS
    drivers = {}
    unknown = collections.Counter()
    physical = 0
    for instance in instances:
        cell = cells.get(instance.cell)
        if cell is None and not instance.pins:
            physical += 1
            continue
        if cell is None:
            unknown[instance.cell] += 1
            continue
        for pin, net in instance.pins.items():
            if cell.pins.get(pin) == "output" and net:
                drivers[net] = (instance, cell, pin)
    for name, count in unknown.items():
        check.fault(f"cell {name} ({count} instances) is in no Liberty file")

    # TRACE
    # Each flop's clock is followed back through buffers and inverters to a
    # clock gate, a port or another cell.
    flops = 0
    spares = 0
    gated = 0
    ungated_by_root = collections.Counter()
    ungated_by_unit = collections.Counter()
    gates_used = set()
    used_flops = {}
    for instance in instances:
        cell = cells.get(instance.cell)
        if cell is None or not cell.flop:
            continue
        spare = instance.name.lstrip("\\") in used
        if instance.name.lstrip("\\").startswith(SPARE_PREFIX) and not spare:
            spares += 1
            continue
        flops += 1
        if len(cell.clock_pins) != 1 or cell.clock_pins[0] not in instance.pins:
            check.fault(f"flop {instance.name} has no single connected clock pin")
            continue
        net = instance.pins[cell.clock_pins[0]]
        root = None
        for _ in range(200):
            if net in ports or net.lstrip("\\").strip() in ports:
                root = f"port {net}"
                break
            if net not in drivers:
                root = f"undriven net {net}"
                break
            driver, driver_cell, _pin = drivers[net]
            if driver_cell.clock_gate:
                root = "gate"
                gates_used.add(driver.name)
                break
            through = single_input(driver_cell)
            if through is None:
                root = f"cell {driver_cell.name}"
                break
            net = driver.pins.get(through, "")
        else:
            root = "a loop of buffers"
        if spare:
            used_flops[instance.name.lstrip("\\")] = f"behind clock gate {driver.name}" if root == "gate" else \
                f"not behind a clock gate, clock from {root}"
        if root == "gate":
            gated += 1
        else:
            ungated_by_root[root] += 1
            unit = instance.name.split(".")[0]
            ungated_by_unit[unit] += 1

    if flops == 0:
        check.fault("no flop found in the netlist")
        return check.finish("no figure")

    # RESULT
    percent = 100.0 * gated / flops
    check.note(f"netlist {arguments.netlist} ({physical} cells without connections left out)")
    check.note(f"flops {flops}, behind a clock gate {gated} ({percent:.1f}%), clock gates feeding flops {len(gates_used)}")
    check.note(f"spare flops, counted apart: {spares}")
    if arguments.eco:
        check.note(f"spare flops used by the ECO patch {arguments.eco}, counted as design flops: {len(used_flops)}")
        for name, where in sorted(used_flops.items()):
            check.note(f"  {name} {where}")
    check.note(f"limit: at least {LIMIT_PCT:.0f}% of flops behind a clock gate")
    check.note("")
    check.note("ungated flops by clock source")
    for root, count in ungated_by_root.most_common():
        check.note(f"  {count:6d}  {root}")
    check.note("ungated flops by unit")
    for unit, count in ungated_by_unit.most_common():
        check.note(f"  {count:6d}  {unit}")
    if percent < LIMIT_PCT:
        check.fault(f"{percent:.1f}% of flops behind a clock gate, below {LIMIT_PCT:.0f}%")
    return check.finish(f"gated_pct {percent:.1f} ({gated} of {flops} flops)")


if __name__ == "__main__":
    sys.exit(main())
