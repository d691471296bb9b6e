#!/usr/bin/env python3
import argparse
import collections
import functools
import re
import sys


class BreakdownError(Exception):
    pass


# UNITS BY NAME
# Synthesis flattens the units but keeps the hierarchy in the names of
# registers, macros and the cells of the SRAM wrappers. The first rule that
# matches a name gives its unit.
UNIT_RULES = [
    (r"\.u_collar\.", "mbist and collars"),
    (r"^g_lane\[(\d+)\]\.u_lane\.", "lane {0}"),
    (r"^g_lane\[\d+\]\.u_gate\.", "top-level glue"),
    (r"^u_ring\.", "ring"),
    (r"^u_rot\.", "rot"),
    (r"^u_score\.", "score"),
    (r"^u_seq\.", "seq"),
    (r"^u_fifo\.", "fifo"),
    (r"^u_regs\.", "regs"),
    (r"^u_tlib\.", "tlib"),
    (r"^u_mbist\.", "mbist and collars"),
    (r"^u_tap\.", "tap"),
    (r"^(u_gate_\w+|u_clk_reset|u_core_reset|u_mbist_sync|u_mbist_wake)\.", "top-level glue"),
    (r"^[a-z]\w*(\[\d+\])*\$_", "top-level glue"),
    (r"^ace_top\.", "top-level glue"),
]

# CELLS THAT THE LAYOUT ADDS
LAYOUT_RULES = [
    (r"^clkbuf_", "clock tree buffers"),
    (r"^sram_clock_delay\d+$", "clock tree buffers"),
    (r"^(clk|hclk|tck)_port_buffer\d+$", "clock tree buffers"),
    (r"^hold\d+$", "hold repair buffers"),
    (r"^(rebuffer|split|wire)\d+$", "setup repair buffers"),
    (r"^_\d+__\d+$", "setup repair buffers"),
    (r"^remap\d+$", "logic remapped by setup repair"),
    (r"^(fanout|load_slew|max_cap)\d+$", "slew, capacitance and fanout repair buffers"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^scan_(in_buffer|out_buffer|out_gate)_\d+$", "scan port cells"),
]

# Cells named as synthesis names its own logic. Their unit is found from the
# cells that they drive.
CONNECTED_RULES = [r"^_\d+_$", r"^clockgate\$_\d+$"]

UNITS = ["lane 0", "lane 1", "lane 2", "lane 3", "ring", "rot", "score", "seq", "fifo", "regs",
         "tlib", "mbist and collars", "tap", "top-level glue"]
LAYOUT = ["clock tree buffers", "hold repair buffers", "setup repair buffers",
          "logic remapped by setup repair", "slew, capacitance and fanout repair buffers",
          "port buffers", "scan port cells", "tie cells", "antenna diodes", "cells that drive nothing"]

# Scan pins join registers of different units, so they do not decide a unit.
SCAN_PINS = {"SCD", "SCE"}

FLOP = re.compile(r"^sg13g2_s?df")


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] in ("OUTPUT", "INOUT"):
                        masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    for name, master in masters.items():
        if master["size"] is None:
            raise BreakdownError(f"LEF macro {name} has no SIZE")
    return masters


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    def_names = {}
    nets = []
    section = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                components[unescape(words[1])] = words[2]
                def_names[unescape(words[1])] = words[1]
            elif section == "nets":
                if text.startswith("- "):
                    nets.append([])
                    collecting = True
                    text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
                if collecting:
                    head = text.split(" + ")[0]
                    if head.startswith("+"):
                        head = ""
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[-1].append((unescape(instance), pin))
                    if "+" in text.split() or text.endswith(";") or text.startswith("+"):
                        collecting = False
    if not components:
        raise BreakdownError(f"no COMPONENTS in {path}")
    if not nets:
        raise BreakdownError(f"no NETS in {path}")
    return components, def_names, nets


def read_synth_count(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*sg13g2_\w+\s+\S+\s*\(", line):
                count += 1
    return count


# CLASSIFICATION
def classify(name, master, kind):
    if kind.startswith("CORE SPACER"):
        return "fill", "fill"
    if kind.startswith("CORE WELLTAP"):
        return "tap", "tap cells"
    if kind.startswith("BLOCK"):
        return "macro", "macros"
    if name.startswith("spare_"):
        return "spare", "spare cells"
    if kind.startswith("CORE ANTENNACELL"):
        return "layout", "antenna diodes"
    if re.match(r"^sg13g2_tie(hi|lo)", master):
        return "layout", "tie cells"
    for pattern, group in LAYOUT_RULES:
        if re.match(pattern, name):
            return "layout", group
    for pattern in CONNECTED_RULES:
        if re.match(pattern, name):
            return "connected", None
    return "named", unit_of(name)


def module_path(name):
    # The module instance that holds a named cell, for the detailed counts.
    return name.rsplit(".", 1)[0] if "." in name else "ace_top"


@functools.lru_cache(maxsize=None)
def unit_of(name):
    for pattern, unit in UNIT_RULES:
        match = re.search(pattern, name)
        if match:
            return unit.format(*match.groups())
    raise BreakdownError(f"instance {name} matches no unit or layout rule")


def assign_connected(components, kinds, masters, nets):
    # Each cell is given the unit that the cells it drives belong to, each
    # load counting once, looking through unnamed logic and added buffers up
    # to the first named cell.
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    driving = set()
    for net in nets:
        for instance, _pin in net:
            if instance != "PIN" and instance not in components:
                raise BreakdownError(f"net names instance {instance}, which is not a component")
        sources = [instance for instance, pin in net
                   if instance != "PIN" and pin in masters[components[instance]]["outputs"]]
        sinks = [(instance, pin) for instance, pin in net
                 if instance != "PIN" and pin not in masters[components[instance]]["outputs"]]
        for source in sources:
            if sinks:
                driving.add(source)
            for sink, pin in sinks:
                if pin not in SCAN_PINS:
                    loads[source].append(sink)
                drivers[sink].append(source)

    votes = {}
    for name, (kind, _unit) in kinds.items():
        if kind in ("named", "macro"):
            votes[name] = {module_path(name): 1.0}

    def forward(start):
        stack = [(start, iter(loads[start]))]
        active = {start}
        while stack:
            name, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                active.discard(name)
                total = collections.Counter()
                sinks = [sink for sink in loads[name] if votes.get(sink)]
                for sink in sinks:
                    for unit, weight in votes[sink].items():
                        total[unit] += weight / len(sinks)
                votes[name] = dict(total)
                continue
            if child in votes or child in active:
                continue
            if kinds[child][0] in ("fill", "tap"):
                continue
            active.add(child)
            stack.append((child, iter(loads[child])))

    assigned = {}
    ties = 0
    backward = []
    for name, (kind, _unit) in kinds.items():
        if kind != "connected":
            continue
        if name not in votes:
            forward(name)
        if votes[name]:
            units = collections.Counter()
            for path, weight in votes[name].items():
                units[unit_of(path + ".")] += weight
            best = max(units.values())
            winners = sorted(unit for unit, weight in units.items() if weight >= best - 1e-9)
            ties += len(winners) > 1
            paths = [(-weight, path) for path, weight in votes[name].items()
                     if unit_of(path + ".") == winners[0]]
            assigned[name] = sorted(paths)[0][1]
        else:
            backward.append(name)

    # Cells that drive only ports or scan pins take the unit of their drivers,
    # looking up through the cells that the layout added (a remapped gate can
    # drive such a cone).
    def sources_of(name):
        found = []
        stack = list(drivers[name])
        seen = set(stack)
        while stack:
            source = stack.pop()
            if kinds[source][0] == "layout":
                for upper in drivers[source]:
                    if upper not in seen:
                        seen.add(upper)
                        stack.append(upper)
            else:
                found.append(source)
        return found

    # Cells whose outputs reach no pin at all, as repair can leave behind, are
    # counted apart.
    unloaded = {name for name in backward if name not in driving}
    backward = [name for name in backward if name not in unloaded]

    from_drivers = 0
    changed = True
    while backward and changed:
        changed = False
        for name in list(backward):
            units = collections.Counter()
            for source in sources_of(name):
                if source in assigned:
                    units[assigned[source]] += 1
                elif kinds[source][0] == "named":
                    units[module_path(source)] += 1
            if units:
                assigned[name] = sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]
                backward.remove(name)
                from_drivers += 1
                changed = True
    if backward:
        raise BreakdownError(f"{len(backward)} cells reach no unit through their loads or drivers, "
                             f"such as {backward[0]}")
    return assigned, ties, from_drivers, unloaded


# TABLE
def table(rows, title_width):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {title_width} 14 12 16", ""]
    lines += ["   * - unit or source", "     - cells", "     - flops", "     - area (um2)"]
    for label, cells, flops, area in rows:
        lines.append(f"   * - {label}")
        lines.append(f"     - {cells:,}")
        lines.append(f"     - {flops:,}" if flops is not None else "     -")
        lines.append(f"     - {area:,.0f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synth", help="synthesized netlist, for the count of synthesized cells")
    parser.add_argument("--expect", type=int, help="placed cell count that the units must add up to")
    parser.add_argument("--groups", help="file for the picture: each instance's DEF name and group")
    parser.add_argument("--detail", action="store_true", help="cells of each module instance as well")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        components, def_names, nets = read_def(arguments.def_file)
        missing = sorted({master for master in components.values() if master not in masters})
        if missing:
            raise BreakdownError(f"cells in no LEF: {' '.join(missing)}")
        kinds = {name: classify(name, master, masters[master]["class"])
                 for name, master in components.items()}
        assigned, ties, from_drivers, unloaded = assign_connected(components, kinds, masters, nets)
    except (BreakdownError, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1

    # COUNTS
    cells = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    group_of = {}
    paths = collections.Counter()
    for name, master in components.items():
        kind, group = kinds[name]
        if name in unloaded:
            group = "cells that drive nothing"
        elif kind == "connected":
            group = unit_of(assigned[name] + ".")
            paths[re.sub(r"\[\d+\]", "[*]", assigned[name])] += 1
        elif kind == "named":
            paths[re.sub(r"\[\d+\]", "[*]", module_path(name))] += 1
        group_of[name] = group
        width, height = masters[master]["size"]
        cells[group] += 1
        area[group] += width * height
        if FLOP.match(master):
            flops[group] += 1

    unknown = set(cells) - set(UNITS) - set(LAYOUT) - {"fill", "tap cells", "macros", "spare cells"}
    if unknown:
        print(f"ERROR groups outside the table: {' '.join(sorted(unknown))}", file=sys.stderr)
        return 1

    unit_cells = sum(cells[unit] for unit in UNITS)
    layout_cells = sum(cells[group] for group in LAYOUT)
    placed = sum(1 for name in components if kinds[name][0] not in ("fill", "tap", "macro", "spare"))
    if unit_cells + layout_cells != placed:
        print(f"ERROR units {unit_cells} and layout cells {layout_cells} do not add up to {placed}",
              file=sys.stderr)
        return 1

    rows = []
    for unit in UNITS:
        rows.append((unit, cells[unit], flops[unit], area[unit]))
    rows.append(("**units**", unit_cells, sum(flops[unit] for unit in UNITS),
                 sum(area[unit] for unit in UNITS)))
    for group in LAYOUT:
        rows.append((group, cells[group], flops[group], area[group]))
    rows.append(("**added by the layout**", layout_cells, sum(flops[group] for group in LAYOUT),
                 sum(area[group] for group in LAYOUT)))
    rows.append(("**placed**", placed, sum(flops[group] for group in UNITS + LAYOUT),
                 sum(area[group] for group in UNITS + LAYOUT)))
    rows.append(("spare cells (not counted)", cells["spare cells"], flops["spare cells"], area["spare cells"]))
    rows.append(("fill cells (not counted)", cells["fill"], None, area["fill"]))
    rows.append(("well tap cells (not counted)", cells["tap cells"], None, area["tap cells"]))
    rows.append(("SRAM macros (not counted)", cells["macros"], None, area["macros"]))
    print(table(rows, 58))
    print()

    flop_types = collections.Counter(master for master in components.values() if FLOP.match(master))
    print("flops by cell: " + ", ".join(f"{master} {count}" for master, count in sorted(flop_types.items())))
    connected = sum(1 for kind, _unit in kinds.values() if kind == "connected")
    print(f"cells given a unit by their loads: {connected}, of them {ties} on a tie and "
          f"{from_drivers} by their drivers")
    if arguments.synth:
        # The layout names each cell it adds, so the units hold only cells of
        # synthesis.
        synthesized = read_synth_count(arguments.synth)
        kept = unit_cells
        print(f"synthesized cells: {synthesized}, kept in the layout: {kept}, "
              f"removed by the layout: {synthesized - kept}")
    print(f"placed cells: {placed}")

    if arguments.detail:
        print()
        for path, count in sorted(paths.items()):
            print(f"{count:8d}  {path}")

    if arguments.expect is not None and placed != arguments.expect:
        print(f"ERROR placed cells {placed}, expected {arguments.expect}", file=sys.stderr)
        return 1
    if arguments.groups:
        with open(arguments.groups, "w") as handle:
            for name in sorted(group_of):
                if kinds[name][0] not in ("fill", "tap"):
                    handle.write(f"{def_names[name]}\t{group_of[name]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
