#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import eco_patch
import netlist
from result import Check

# The outline was frozen at 53% with release 1.0, and the chip reserves it.
# Recovery may only lower the utilization of that outline.
DIE_UM = (2347.13, 1584.83)
DIE_TOLERANCE_UM = 0.005
LIMIT_PCT = 53.5


def read_lef_sizes(paths):
    macros = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                elif words[:1] == ["SIZE"] and name is not None and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    (macros if kind == "MACRO" else sites)[name] = size
                elif words[:1] == ["END"] and len(words) >= 2 and words[1] == name:
                    name = None
    return macros, sites


def read_def_core(path, sites):
    units = None
    die = None
    box = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("ROW "):
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
                if not match:
                    raise netlist.ParseError(f"unparsed row: {line.strip()}")
                site, x, y, across, up, step_x, step_y = match.groups()
                if site not in sites:
                    raise netlist.ParseError(f"row site {site} is in no LEF")
                width, height = sites[site]
                x0 = float(x) / units
                y0 = float(y) / units
                x1 = x0 + (int(across) - 1) * float(step_x) / units + width
                y1 = y0 + (int(up) - 1) * float(step_y) / units + height
                if box is None:
                    box = [x0, y0, x1, y1]
                else:
                    box = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None or box is None:
        raise netlist.ParseError(f"no units, die area or rows in {path}")
    return [value / units for value in die], box


# Spare cells are placed by the flow, not by synthesis, and count on top of
# the synthesized cells. Spares used by an ECO stay in this count, since the
# ECO takes them from the base layers.
def read_def_spares(path):
    spares = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return spares
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise netlist.ParseError(f"unparsed component: {line.strip()}")
                if words[1].startswith("spare_"):
                    spares[words[1].replace("\\", "")] = words[2]
    raise netlist.ParseError(f"no COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the floorplan or later")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco", help="netlist patch of a metal-only ECO")
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    check = Check("utilization", arguments.folder)
    inputs_present = check.require_file(arguments.synth, "synthesized netlist")
    inputs_present = check.require_file(arguments.def_file, "floorplan DEF") and inputs_present
    if arguments.eco:
        inputs_present = check.require_file(arguments.eco, "ECO patch") and inputs_present
    for path in arguments.lef:
        inputs_present = check.require_file(path, "LEF") and inputs_present
    if not inputs_present:
        return check.finish("no figure")

    try:
        sizes, sites = read_lef_sizes(arguments.lef)
        die, core = read_def_core(arguments.def_file, sites)
        _ports, instances = netlist.read_netlist(arguments.synth)
        placed_spares = read_def_spares(arguments.def_file)
        used = eco_patch.read_patch(arguments.eco).used if arguments.eco else set()
    except (netlist.ParseError, eco_patch.PatchError, OSError, ValueError, IndexError) as error:
        check.fault(f"cannot read the inputs: {error}")
        return check.finish("no figure")

    # AREA
    cell_area = 0.0
    macro_area = 0.0
    macros = collections.Counter()
    missing = collections.Counter()
    for instance in instances:
        if instance.cell not in sizes:
            missing[instance.cell] += 1
            continue
        width, height = sizes[instance.cell]
        if instance.cell.startswith("RM_"):
            macro_area += width * height
            macros[instance.cell] += 1
        else:
            cell_area += width * height
    for name, count in missing.items():
        check.fault(f"cell {name} ({count} instances) is in no LEF")
    if not instances:
        check.fault("the synthesized netlist has no instance")

    spares = collections.Counter(placed_spares.values())
    spare_area = 0.0
    for name, count in spares.items():
        if name not in sizes:
            check.fault(f"spare cell {name} ({count} instances) is in no LEF")
            continue
        spare_area += count * sizes[name][0] * sizes[name][1]

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + spare_area + macro_area) / core_area

    # RESULT
    check.note(f"synthesized netlist {arguments.synth}: {len(instances)} instances")
    check.note(f"floorplan {arguments.def_file}")
    check.note("")
    check.note("| item | value |")
    check.note("|---|---|")
    check.note(f"| standard cells (um2) | {cell_area:.0f} |")
    check.note(f"| spare cells (um2) | {spare_area:.0f} ({sum(spares.values())} instances) |")
    if arguments.eco:
        used_area = sum(sizes[placed_spares[name]][0] * sizes[placed_spares[name]][1]
                        for name in used if placed_spares.get(name) in sizes)
        check.note(f"| spare cells used by the ECO, of the above (um2) | {used_area:.0f} "
                   f"({len(used & set(placed_spares))} instances) |")
    check.note(f"| macros (um2) | {macro_area:.0f} ({sum(macros.values())} instances) |")
    check.note(f"| die (um) | {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} |")
    check.note(f"| core (um) | {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} |")
    check.note(f"| utilization | {utilization:.2f}% |")
    check.note("")
    check.note(f"limits: die {DIE_UM[0]:.2f} x {DIE_UM[1]:.2f} um, utilization at most {LIMIT_PCT}%")
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width - DIE_UM[0]) > DIE_TOLERANCE_UM or abs(height - DIE_UM[1]) > DIE_TOLERANCE_UM:
        check.fault(f"die {width:.3f} x {height:.3f} um is not the frozen outline {DIE_UM[0]:.2f} x {DIE_UM[1]:.2f} um")
    if utilization > LIMIT_PCT:
        check.fault(f"utilization {utilization:.2f}% is over {LIMIT_PCT}% of the frozen outline")
    return check.finish(f"utilization_pct {utilization:.2f}")


if __name__ == "__main__":
    sys.exit(main())
