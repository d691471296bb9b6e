#!/usr/bin/env python3
import argparse
import os
import re
import sys

import eco_patch
import netlist
from result import Check, read_status

CHAINS = 8
MIN_COMPARED = 256
# Spare flops are on no chain and are counted apart, but for those that an
# ECO patch uses, which join a chain.
SPARE_PREFIX = "spare_"


def read_stitch(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"scan: chain (\d+) has (\d+) flops", line)
            if match:
                chain = int(match.group(1))
                if chain in lengths:
                    raise ValueError(f"chain {chain} is reported twice")
                lengths[chain] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"the report names chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def plusargs(arguments):
    try:
        lengths = read_stitch(arguments.stitch)
    except (OSError, ValueError) as error:
        print(f"check_scan: {error}", file=sys.stderr)
        return 1
    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)))
    return 0


def verdict(arguments):
    check = Check("scan", arguments.folder)
    present = check.require_file(arguments.netlist, "final netlist")
    present = check.require_file(arguments.stitch, "stitch report") and present
    present = check.require_file(arguments.liberty, "Liberty") and present
    if arguments.eco:
        present = check.require_file(arguments.eco, "ECO patch") and present
    log = os.path.join(arguments.folder, "sim.log")
    present = check.require_file(log, "simulation log") and present
    if not present:
        return check.finish("no figure")

    try:
        lengths = read_stitch(arguments.stitch)
    except (OSError, ValueError) as error:
        check.fault(f"unparsed stitch report: {error}")
        return check.finish("no figure")

    # SIMULATION
    status = read_status(os.path.join(arguments.folder, "sim.status"))
    if status != 0:
        check.fault(f"the simulation ended with status {status}")
    seen = {}
    done = None
    pause = None
    strobes = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first_miss (-?\d+)", line)
            if match:
                seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            match = re.match(r"SCAN PAUSE cycles (\d+) compared (\d+) nonzero (\d+)", line)
            if match:
                pause = [int(value) for value in match.groups()]
            match = re.match(r"SCAN STROBES checked (\d+) after_change (\d+)", line)
            if match:
                strobes = [int(value) for value in match.groups()]
            match = re.match(r"SCAN DONE chains (\d+) failed (\d+)", line)
            if match:
                done = (int(match.group(1)), int(match.group(2)))
            if line.startswith("SCAN ERROR"):
                check.fault(line.strip())
    if done is None:
        check.fault("the simulation printed no result")

    check.note(f"netlist {arguments.netlist}, stitch report {arguments.stitch}")
    check.note("shift with test_mode = 1 and scan_en = 1, 40 ns clock, from an unknown state, one sequence per chain, "
               "with scan_en low for a few cycles halfway through and the clocks stopped meanwhile")
    check.note("")
    check.note("| chain | length | bits compared | mismatches | unknown | first mismatch (cycle) |")
    check.note("|---|---|---|---|---|---|")
    for chain in range(CHAINS):
        if chain not in seen:
            check.fault(f"no result for chain {chain}")
            continue
        length, compared, mismatches, unknown, first = seen[chain]
        check.note(f"| {chain} | {length} | {compared} | {mismatches} | {unknown} | {first if first >= 0 else '-'} |")
        if length != lengths[chain]:
            check.fault(f"chain {chain} was simulated with length {length}, the report says {lengths[chain]}")
        if mismatches or unknown:
            check.fault(f"chain {chain}: {mismatches} bits differ, {unknown} unknown, first at cycle {first}")
        if compared < MIN_COMPARED:
            check.fault(f"chain {chain}: only {compared} bits compared")

    # SCAN ENABLE
    # The shift constraints give scan_en two cycles to scan_out on the strobe
    # rule that these counts hold.
    check.note("")
    if pause is None:
        check.fault("the simulation printed no result for the pause with scan_en low")
    else:
        cycles, compared, nonzero = pause
        check.note(f"scan_en low for {cycles} cycles: {compared} scan output bits strobed, {nonzero} not 0")
        if compared < (cycles - 1) * CHAINS:
            check.fault(f"only {compared} scan output bits strobed while scan_en was low")
        if nonzero:
            check.fault(f"{nonzero} scan output bits were not 0 while scan_en was low")
    if strobes is None:
        check.fault("the simulation printed no strobe count")
    else:
        checked, after_change = strobes
        check.note(f"strobes checked against the rule {checked}, in the cycle in which scan_en changed {after_change}")
        if checked < MIN_COMPARED:
            check.fault(f"only {checked} strobes checked against the rule")
        if after_change:
            check.fault(f"{after_change} of {checked} strobes of scan_out came in the cycle in which scan_en changed")

    # EVERY SCAN FLOP IN A CHAIN
    try:
        cells = netlist.read_liberty(arguments.liberty)
        _ports, instances = netlist.read_netlist(arguments.netlist)
        used = eco_patch.read_patch(arguments.eco).used if arguments.eco else set()
    except (netlist.ParseError, eco_patch.PatchError, OSError, ValueError, IndexError) as error:
        check.fault(f"cannot read the netlist or the ECO patch: {error}")
        return check.finish("no figure")
    scan_flops = 0
    spares = 0
    used_flops = []
    for instance in instances:
        if instance.cell in cells and cells[instance.cell].flop and "SCD" in cells[instance.cell].pins:
            name = instance.name.lstrip("\\")
            if name in used:
                used_flops.append(name)
                scan_flops += 1
            elif name.startswith(SPARE_PREFIX):
                spares += 1
            else:
                scan_flops += 1
    total = sum(lengths.values())
    check.note("")
    check.note(f"scan flops in the netlist {scan_flops}, flops in the chains {total}, spare flops on no chain {spares}")
    if arguments.eco:
        check.note(f"spare flops used by the ECO patch {arguments.eco}, counted as chain flops: "
                   f"{' '.join(sorted(used_flops)) or 'none'}")
    if scan_flops != total:
        check.fault(f"the netlist holds {scan_flops} scan flops, the chains {total}")

    return check.finish(f"chains {CHAINS} flops {total} longest {max(lengths.values())}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lengths = commands.add_parser("plusargs")
    lengths.add_argument("--stitch", required=True)
    result = commands.add_parser("verdict")
    result.add_argument("--folder", required=True)
    result.add_argument("--netlist", required=True)
    result.add_argument("--stitch", required=True)
    result.add_argument("--liberty", required=True)
    result.add_argument("--eco", help="netlist patch of a metal-only ECO")
    arguments = parser.parse_args()
    if arguments.command == "plusargs":
        return plusargs(arguments)
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
