#!/usr/bin/env python3
import argparse
import os
import re
import sys

from result import Check, read_status

INSERTION_LIMIT_NS = 3.0
SKEW_LIMIT_NS = 0.6
CLOCKS = ("clk", "hclk", "tck")
SRAM_CLOCK_PINS = 30
CORNERS = ("slow", "typ", "fast")


def read_latency(path):
    edges = {}
    edge = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(rise|fall) -> (rise|fall)", line)
            if match:
                edge = f"{match.group(1)}->{match.group(2)}"
                continue
            match = re.match(r"\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$", line)
            if match and edge:
                edges[edge] = (float(match.group(1)), float(match.group(2)))
    return edges


def measure(check, folder, corner):
    """Notes the latency tables of one corner and returns clk's insertion and skew."""
    status = read_status(os.path.join(folder, "timing.status"))
    if status != 0:
        check.fault(f"the timing step ended with status {status} (log {folder}/timing.log) at the {corner} corner")
        return None

    # SINKS
    sinks = {}
    sram_pins = []
    try:
        with open(os.path.join(folder, "latency.txt")) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["SINKS"]:
                    sinks[words[1]] = int(words[2])
                elif words[:1] == ["MACRO_PIN"]:
                    sram_pins.append((words[1], float(words[2]), float(words[3])))
                elif words:
                    raise ValueError(f"unparsed line: {line.strip()}")
    except (OSError, ValueError, IndexError) as error:
        check.fault(f"cannot read latency.txt: {error} at the {corner} corner")
        return None
    if len(sram_pins) != SRAM_CLOCK_PINS:
        check.fault(f"{len(sram_pins)} SRAM clock pins found, {SRAM_CLOCK_PINS} expected at the {corner} corner")

    # PARASITICS
    annotation = os.path.join(folder, "annotation.txt")
    if check.require_file(annotation, f"{corner} annotation report"):
        with open(annotation) as handle:
            text = handle.read()
        match = re.search(r"Found (\d+) unannotated drivers", text)
        if not match:
            check.fault(f"unparsed annotation report at the {corner} corner")
        else:
            check.note(f"parasitics: {match.group(0).strip()} (ties and unloaded outputs)")

    # LATENCY
    check.note(f"{corner} corner, functional constraints with their derates, propagated clocks; min is early, max is late")
    check.note("")
    check.note("| clock | sinks | min latency (ns) | max latency (ns) | skew (ns) |")
    check.note("|---|---|---|---|---|")
    result = None
    for clock in CLOCKS:
        path = os.path.join(folder, f"latency_{clock}.txt")
        if not check.require_file(path, f"{corner} latency report of {clock}"):
            continue
        edges = read_latency(path)
        if not edges:
            check.fault(f"unparsed latency report of {clock} at the {corner} corner")
            continue
        low = min(value[0] for value in edges.values())
        high = max(value[1] for value in edges.values())
        if clock == "clk":
            for _name, early, late in sram_pins:
                low = min(low, early)
                high = max(high, late)
        skew = high - low
        check.note(f"| {clock} | {sinks.get(clock, 0)} | {low:.3f} | {high:.3f} | {skew:.3f} |")
        if sinks.get(clock, 0) == 0:
            check.fault(f"clock {clock} reaches no register at the {corner} corner")
        if high > INSERTION_LIMIT_NS:
            check.fault(f"{clock} insertion delay {high:.3f} ns is above {INSERTION_LIMIT_NS} ns at the {corner} corner")
        if skew > SKEW_LIMIT_NS:
            check.fault(f"{clock} skew {skew:.3f} ns is above {SKEW_LIMIT_NS} ns at the {corner} corner")
        if clock == "clk":
            result = (high, skew)

    # WITHOUT DERATES
    check.note("")
    check.note(f"{corner} corner without the derates, for reference (no verdict):")
    check.note("")
    check.note("| clock | min latency (ns) | max latency (ns) | skew (ns) |")
    check.note("|---|---|---|---|")
    for clock in CLOCKS:
        path = os.path.join(folder, f"nominal_{clock}.txt")
        if not check.require_file(path, f"{corner} latency report of {clock} without derates"):
            continue
        edges = read_latency(path)
        if not edges:
            check.fault(f"unparsed latency report of {clock} without derates at the {corner} corner")
            continue
        low = min(value[0] for value in edges.values())
        high = max(value[1] for value in edges.values())
        check.note(f"| {clock} | {low:.3f} | {high:.3f} | {high - low:.3f} |")

    check.note("")
    check.note(f"| SRAM clock pin ({corner}) | min latency (ns) | max latency (ns) |")
    check.note("|---|---|---|")
    for name, early, late in sram_pins:
        check.note(f"| {name} | {early:.3f} | {late:.3f} |")
    for name, early, late in sram_pins:
        if late > INSERTION_LIMIT_NS:
            check.fault(f"SRAM clock pin {name} insertion delay {late:.3f} ns is above {INSERTION_LIMIT_NS} ns at the {corner} corner")
    check.note("")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    arguments = parser.parse_args()

    check = Check("clock", arguments.folder)
    present = check.require_file(arguments.def_file, "routed DEF")
    present = check.require_file(arguments.spef, "extracted parasitics") and present
    if not present:
        return check.finish("no figure")
    check.note(f"layout {arguments.def_file}, parasitics {arguments.spef}")
    check.note(f"limits: insertion at most {INSERTION_LIMIT_NS} ns, skew at most {SKEW_LIMIT_NS} ns, at every corner")
    check.note("")
    figures = {}
    for corner in CORNERS:
        figures[corner] = measure(check, os.path.join(arguments.folder, corner), corner)
    if any(value is None for value in figures.values()):
        return check.finish("no figure")
    slow = figures["slow"]
    typical = figures["typ"]
    fast = figures["fast"]
    return check.finish(f"clk_insertion_ns {slow[0]:.3f} clk_skew_ns {slow[1]:.3f} "
                        f"typ_insertion_ns {typical[0]:.3f} typ_skew_ns {typical[1]:.3f} "
                        f"fast_insertion_ns {fast[0]:.3f} fast_skew_ns {fast[1]:.3f}")


if __name__ == "__main__":
    sys.exit(main())
