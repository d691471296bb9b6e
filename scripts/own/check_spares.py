#!/usr/bin/env python3
import argparse
import collections
import itertools
import math
import re
import sys

import eco_patch
import netlist
from result import Check

REACH_UM = 150.0
TIE_FANOUT = 8
SPARE = re.compile(r"^spare_c(\d+)_([a-z]+\d+)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
ROTATED = ("E", "W", "FE", "FW")
LEVELS = {"TIELO": "low", "TIEHI": "high"}

# Parts that every cluster must hold, as function and count. A cell fills one
# part only.
MIX = [
    ("inverter", ("INV",), 2),
    ("buffer", ("BUF",), 2),
    ("two-input NAND", ("NAND2",), 1),
    ("two-input NOR", ("NOR2",), 1),
    ("AND2 or A21OI", ("AND2", "A21OI"), 1),
    ("OR2 or O21AI", ("OR2", "O21AI"), 1),
    ("two-input mux", ("MUX2",), 1),
    ("XOR2", ("XOR2",), 1),
    ("scan flop with reset", ("SDFRBPQ",), 2),
    ("clock gate", ("SLGCP",), 1),
]

# Reference functions, matched against the cell's inputs in every order
FUNCTIONS = [
    ("INV", 1, lambda a: not a),
    ("BUF", 1, lambda a: a),
    ("NAND2", 2, lambda a, b: not (a and b)),
    ("NOR2", 2, lambda a, b: not (a or b)),
    ("AND2", 2, lambda a, b: a and b),
    ("OR2", 2, lambda a, b: a or b),
    ("XOR2", 2, lambda a, b: a != b),
    ("A21OI", 3, lambda a, b, c: not ((a and b) or c)),
    ("O21AI", 3, lambda a, b, c: not ((a or b) and c)),
    ("MUX2", 3, lambda a, b, s: b if s else a),
]


class DefError(Exception):
    pass


# LIBERTY FUNCTIONS
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = both() or result
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = exclusive() and result
        return result

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = unary() != result
        return result

    def unary():
        if peek() == "!":
            take()
            return not unary()
        token = take()
        if token == "(":
            result = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression}")
        elif token in ("0", "1"):
            result = token == "1"
        elif token in values:
            result = values[token]
        else:
            raise ValueError(f"unknown term {token} in {expression}")
        while peek() == "'":
            take()
            result = not result
        return result

    result = either()
    if position != len(tokens):
        raise ValueError(f"unparsed function {expression}")
    return result


def function_of(cell):
    if cell.flop:
        return "SDFRBPQ" if re.match(r"sg13g2_sdfrbpq_\d+$", cell.name) else "other flop"
    if cell.clock_gate:
        return "SLGCP" if re.match(r"sg13g2_slgcp_\d+$", cell.name) else "other clock gate"
    if cell.latch:
        return "latch"
    inputs = sorted(pin for pin, direction in cell.pins.items() if direction == "input")
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(outputs) != 1 or outputs[0] not in cell.functions:
        return "other"
    expression = cell.functions[outputs[0]]
    if not inputs:
        return {"0": "TIELO", "1": "TIEHI"}.get(expression.strip(), "other")
    table = [evaluate(expression, dict(zip(inputs, bits)))
             for bits in itertools.product((False, True), repeat=len(inputs))]
    for name, arity, reference in FUNCTIONS:
        if arity != len(inputs):
            continue
        for order in itertools.permutations(range(arity)):
            expected = []
            for bits in itertools.product((False, True), repeat=arity):
                expected.append(bool(reference(*[bits[index] for index in order])))
            if expected == table:
                return name
    return "other"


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
                    masters[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    for name, master in masters.items():
        if master["size"] is None:
            raise DefError(f"LEF macro {name} has no SIZE")
    if not masters:
        raise DefError("no macro in the LEF files")
    return masters


# DEF
class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class View:
    # Connections of the DEF or of the netlist
    def __init__(self, label):
        self.label = label
        self.masters = {}
        self.pins = collections.defaultdict(dict)
        self.members = collections.defaultdict(list)
        self.port_nets = set()

    def connect(self, net, instance, pin):
        self.pins[instance][pin] = net
        self.members[net].append((instance, pin))


def unescape(name):
    return name.replace("\\", "")


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+;]+?)*)\s*;$")
PLACEMENT = re.compile(r"^(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)$")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    units = None
    components = {}
    view = View("DEF")
    declared = {}
    section = None
    statement = ""
    state = None
    nets = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;$", text):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                    state = None
                continue
            if text == f"END {section}":
                if statement or state == "connections" or state == "routing":
                    raise DefError(f"line {number}: {section} ends inside a statement")
                section = None
                continue
            if not text:
                continue

            if section == "COMPONENTS":
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match or not statement.startswith("- "):
                    raise DefError(f"line {number}: unparsed component: {statement}")
                name, master, options = unescape(match.group(1)), match.group(2), match.group(3)
                status, x, y, orient = "UNPLACED", None, None, None
                for option in re.split(r"\s*\+\s+", options.strip())[1:]:
                    option = option.strip()
                    placement = PLACEMENT.match(option)
                    if placement:
                        status = placement.group(1)
                        x, y = int(placement.group(2)), int(placement.group(3))
                        orient = placement.group(4)
                    elif option == "UNPLACED" or re.match(r"^(SOURCE|WEIGHT|REGION)\s+\S+$", option):
                        continue
                    else:
                        raise DefError(f"line {number}: unparsed component option: {option}")
                if name in components:
                    raise DefError(f"line {number}: component {name} appears twice")
                components[name] = Component(name, master, status, x, y, orient)
                view.masters[name] = master
                statement = ""
                continue

            # NETS, connections only
            if state == "routing":
                if text.endswith(";"):
                    state = None
                continue
            if text.startswith("- "):
                if state == "connections":
                    raise DefError(f"line {number}: net {net} has no ';'")
                words = text.split(None, 2)
                if len(words) < 2:
                    raise DefError(f"line {number}: unparsed net: {text}")
                net = unescape(words[1])
                rest = words[2] if len(words) > 2 else ""
                nets += 1
                state = "connections"
            elif state == "connections":
                rest = text
            else:
                raise DefError(f"line {number}: unparsed line in NETS: {text}")
            while True:
                match = CONNECTION.match(rest)
                if not match:
                    break
                instance, pin = unescape(match.group(1)), unescape(match.group(2))
                if instance == "PIN":
                    view.port_nets.add(net)
                else:
                    view.connect(net, instance, pin)
                rest = rest[match.end():]
            rest = rest.strip()
            if rest == ";":
                state = None
            elif rest.startswith("+"):
                state = None if rest.endswith(";") else "routing"
            elif rest:
                raise DefError(f"line {number}: unparsed connection in net {net}: {rest}")
    if section is not None:
        raise DefError(f"the DEF ends inside {section}")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    for name, count in (("COMPONENTS", len(components)), ("NETS", nets)):
        if name not in declared:
            raise DefError(f"no {name} section")
        if declared[name] != count:
            raise DefError(f"{name} declares {declared[name]} statements but holds {count}")
    return units, components, view


# NETLIST
def netlist_view(path):
    ports, instances = netlist.read_netlist(path)
    view = View("netlist")
    for instance in instances:
        if instance.name in view.masters:
            raise netlist.ParseError(f"instance {instance.name} appears twice")
        view.masters[instance.name] = instance.cell
        for pin, net in instance.pins.items():
            if not net or re.match(r"^\d*'[bhd]", net):
                continue
            view.connect(net, instance.name, pin)
            if re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip()) in ports:
                view.port_nets.add(net)
    return view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--eco", help="netlist patch of a metal-only ECO")
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    check = Check("spares", arguments.folder)
    present = check.require_file(arguments.def_file, "final DEF")
    if arguments.eco:
        present = check.require_file(arguments.eco, "ECO patch") and present
    present = check.require_file(arguments.netlist, "final netlist") and present
    for path in arguments.lef:
        present = check.require_file(path, "LEF") and present
    for path in arguments.liberty:
        present = check.require_file(path, "Liberty") and present
    if not present:
        return check.finish("no figure")

    try:
        cells = {}
        for path in arguments.liberty:
            cells.update(netlist.read_liberty(path))
        masters = read_lef(arguments.lef)
        units, components, layout = read_def(arguments.def_file)
        logical = netlist_view(arguments.netlist)
        patch = eco_patch.read_patch(arguments.eco) if arguments.eco else None
    except (DefError, netlist.ParseError, eco_patch.PatchError, OSError, ValueError, IndexError) as error:
        check.fault(f"cannot read the inputs: {error}")
        return check.finish("no figure")

    def direction(master, pin):
        if master in cells and pin in cells[master].pins:
            return cells[master].pins[pin]
        return masters.get(master, {"pins": {}})["pins"].get(pin)

    # COMPONENTS
    unknown = sorted({component.master for component in components.values() if component.master not in masters})
    for master in unknown:
        check.fault(f"cell {master} of the DEF is in no LEF")
    strangers = sorted({instance for instance in layout.pins if instance not in components})
    for instance in strangers[:20]:
        check.fault(f"a net of the DEF names {instance}, which is not a component")
    if unknown or strangers:
        return check.finish("no figure")

    spares = {}
    logic = []
    macros = 0
    physical = 0
    for name, component in components.items():
        kind = masters[component.master]["class"]
        match = SPARE.match(name)
        if match:
            spares[name] = (int(match.group(1)), match.group(2))
        elif name.startswith("spare_"):
            check.fault(f"component {name} is named as a spare but not as spare_cNN_ROLE")
        elif kind.startswith("BLOCK"):
            macros += 1
        elif kind.startswith(PHYSICAL_CLASSES):
            physical += 1
        else:
            logic.append(component)
    for component in logic + [components[name] for name in spares]:
        if component.status not in ("PLACED", "FIXED"):
            check.fault(f"component {component.name} is not placed")
    if not spares:
        check.fault("no spare cell in the DEF")

    def box(component):
        width, height = masters[component.master]["size"]
        if component.orient in ROTATED:
            width, height = height, width
        west, south = component.x / units, component.y / units
        return west, south, west + width, south + height

    check.note(f"DEF {arguments.def_file}")
    check.note(f"netlist {arguments.netlist}")
    check.note(f"components: {len(components)}, logic cells {len(logic)}, spares {len(spares)}, "
               f"macros {macros}, physical-only cells {physical}")
    check.note("")

    # ECO PATCH
    # A spare that the patch uses is logic of the ECO, but it still belongs to
    # its cluster in the base layers and is listed here apart.
    used = set()
    if patch:
        for (instance, pin), (net, operation, number) in sorted(patch.pins.items()):
            if instance not in components:
                check.fault(f"patch line {number}: {instance} is not a component")
        used = patch.used & set(spares)
        check.note(f"ECO patch {arguments.eco}: {len(patch.pins)} pins changed, "
                   f"{len(patch.nets)} nets added, {len(used)} spares used")
        check.note("| used spare | cell | pin | net |")
        check.note("|---|---|---|---|")
        for name in sorted(used):
            for pin, net in sorted(patch.spare_pins(name).items()):
                check.note(f"| {name} | {components[name].master} | {pin} | {net} |")
        check.note("")

    # CELLS THAT DRIVE NOTHING
    # Outside the spares every output must reach a load, since the flow
    # removes cells that drive nothing.
    unloaded = []
    missing = collections.Counter()
    for component in logic:
        cell = cells.get(component.master)
        if cell is None:
            missing[component.master] += 1
            continue
        outputs = [pin for pin, pin_direction in cell.pins.items() if pin_direction == "output"]
        if not outputs:
            continue
        loaded = False
        for pin in outputs:
            net = layout.pins[component.name].get(pin)
            if net is None:
                continue
            if net in layout.port_nets or any(
                    direction(layout.masters.get(other), other_pin) in ("input", "inout")
                    for other, other_pin in layout.members[net] if other != component.name):
                loaded = True
                break
        if not loaded:
            unloaded.append(component)
    for master, count in sorted(missing.items()):
        check.fault(f"logic cell {master} ({count} instances) is in no Liberty file")
    for component in unloaded:
        check.fault(f"logic cell {component.name} ({component.master}) drives nothing")
    check.note(f"logic cells that drive nothing: {len(unloaded)}")
    check.note("")

    if not spares:
        return check.finish("clusters 0 spares 0 worst none")

    # TYPES
    functions = {}
    for master in sorted({components[name].master for name in spares}):
        if master not in cells:
            check.fault(f"spare cell {master} is in no Liberty file")
            functions[master] = "unknown"
            continue
        try:
            functions[master] = function_of(cells[master])
        except ValueError as error:
            check.fault(f"cell {master}: {error}")
            functions[master] = "unknown"
    types = collections.Counter(components[name].master for name in spares)
    check.note("| cell | function | spares |")
    check.note("|---|---|---|")
    for master, count in sorted(types.items()):
        check.note(f"| {master} | {functions[master]} | {count} |")
    check.note("")

    # CLUSTERS
    members = collections.defaultdict(list)
    for name, (cluster, _role) in spares.items():
        members[cluster].append(name)
    full = {}
    check.note(f"clusters: {len(members)}")
    check.note("| cluster | cells | centre x (um) | centre y (um) | mix |")
    check.note("|---|---|---|---|---|")
    for cluster in sorted(members):
        placed = [components[name] for name in members[cluster] if components[name].x is not None]
        label = f"spare_c{cluster:02d}"
        if not placed:
            check.fault(f"cluster {label} has no placed cell")
            continue
        edges = [box(component) for component in placed]
        x = (min(edge[0] for edge in edges) + max(edge[2] for edge in edges)) / 2.0
        y = (min(edge[1] for edge in edges) + max(edge[3] for edge in edges)) / 2.0
        held = collections.Counter(functions[components[name].master] for name in members[cluster])
        missing = []
        for part, accepted, count in MIX:
            found = sum(held[function] for function in accepted)
            if found < count:
                missing.append(f"{part} ({found} of {count})")
        if missing:
            check.fault(f"cluster {label} lacks: {', '.join(missing)}")
        else:
            full[cluster] = (x, y)
        state = "full" if not missing else "incomplete"
        taken = sum(1 for name in members[cluster] if name in used)
        if taken:
            state += f", {taken} used"
        check.note(f"| {label} | {len(members[cluster])} | {x:.2f} | {y:.2f} | {state} |")
    gaps = sorted(set(range(max(members) + 1)) - set(members))
    if gaps:
        check.fault(f"cluster numbers missing below spare_c{max(members):02d}: "
                    f"{' '.join(f'spare_c{cluster:02d}' for cluster in gaps)}")
    check.note("")

    # DISTANCE
    # The bar holds the base layers, which an ECO leaves as they are, so it is
    # taken over every full cluster as placed. On an ECO layout the reach of
    # the clusters that no patch has touched is a figure for the next ECO.
    def reach(centres):
        worst = None
        for component in logic:
            if component.x is None:
                continue
            west, south, east, north = box(component)
            x, y = (west + east) / 2.0, (south + north) / 2.0
            best = min(((cx - x) ** 2 + (cy - y) ** 2, cluster) for cluster, (cx, cy) in centres)
            if worst is None or best[0] > worst[0]:
                worst = (best[0], best[1], component, x, y)
        return worst

    worst = None
    if not full:
        check.fault("no full cluster, so no logic cell has a spare within reach")
    elif not any(component.x is not None for component in logic):
        check.fault("no placed logic cell in the DEF")
    else:
        worst = reach(sorted(full.items()))
        distance = math.sqrt(worst[0])
        check.note(f"logic cells: {len(logic)}, full clusters: {len(full)}")
        check.note(f"worst cell {worst[2].name} ({worst[2].master}) at {worst[3]:.2f} {worst[4]:.2f} um, "
                   f"{distance:.1f} um from spare_c{worst[1]:02d}")
        check.note(f"limit: every logic cell within {REACH_UM:.0f} um of a full cluster's centre"
                   f"{', clusters as placed in the base layers' if patch else ''}")
        if distance > REACH_UM:
            check.fault(f"logic cell {worst[2].name} is {distance:.1f} um from the nearest full cluster "
                        f"spare_c{worst[1]:02d}, over {REACH_UM:.0f} um")
    free = None
    free_worst = None
    if patch and full:
        touched = {spares[name][0] for name in used}
        free = sorted((cluster, centre) for cluster, centre in full.items() if cluster not in touched)
        free_worst = reach(free) if free else None
        check.note("")
        check.note(f"clusters with a used spare: {' '.join(f'spare_c{cluster:02d}' for cluster in sorted(touched))}")
        check.note(f"full clusters left free for the next ECO, with no spare used: {len(free)}")
        if free_worst:
            check.note(f"worst cell {free_worst[2].name} ({free_worst[2].master}) is "
                       f"{math.sqrt(free_worst[0]):.1f} um from the nearest free cluster "
                       f"spare_c{free_worst[1]:02d}, a figure without a limit")
    check.note("")

    # FIXED
    loose = sorted(name for name in spares if components[name].status != "FIXED")
    for name in loose:
        check.fault(f"spare {name} is {components[name].status}, not FIXED")
    check.note(f"spares not FIXED: {len(loose)}")

    # BOTH SOURCES
    in_netlist = {name for name in logical.masters if SPARE.match(name)}
    for name in sorted(set(spares) - in_netlist):
        check.fault(f"spare {name} is in the DEF but not in the netlist")
    for name in sorted(in_netlist - set(spares)):
        check.fault(f"spare {name} is in the netlist but not in the DEF")
    for name in sorted(set(spares) & in_netlist):
        if logical.masters[name] != components[name].master:
            check.fault(f"spare {name} is {components[name].master} in the DEF "
                        f"but {logical.masters[name]} in the netlist")

    # CONNECTIONS
    def driving(view, net):
        found = [f"{other}/{other_pin}" for other, other_pin in view.members[net]
                 if direction(view.masters.get(other), other_pin) in ("output", "inout")]
        return found + (["a port"] if net in view.port_nets else [])

    def loading(view, net, instance):
        return net in view.port_nets or any(
            direction(view.masters.get(other), other_pin) in ("input", "inout")
            for other, other_pin in view.members[net] if other != instance)

    for view in (layout, logical):
        tie_loads = collections.Counter()
        shared = set()
        floating = 0
        for name in sorted(set(spares) & set(view.masters)):
            cluster, _role = spares[name]
            master = view.masters[name]
            cell = cells.get(master)
            if cell is None:
                continue
            tie = functions.get(master) in ("TIELO", "TIEHI")
            patched = patch.spare_pins(name) if patch else {}
            for pin in sorted(set(patched) - set(cell.pins)):
                check.fault(f"{view.label}: the patch joins {name}/{pin}, a pin that {master} has not")
            for pin, net in view.pins[name].items():
                if pin in patched:
                    continue
                if net in view.port_nets:
                    shared.add((net, "a port"))
                for other, _other_pin in view.members[net]:
                    if other not in spares:
                        shared.add((net, other))
            if tie:
                for net in set(view.pins[name].values()):
                    tie_loads[(name, net)] = sum(1 for other, other_pin in view.members[net]
                                                 if direction(view.masters.get(other), other_pin) == "input")
                continue
            for pin, pin_direction in sorted(cell.pins.items()):
                net = view.pins[name].get(pin)
                if pin in patched:
                    if net is None or eco_patch.unescape(net) != patched[pin]:
                        check.fault(f"{view.label}: used spare pin {name}/{pin} is on {net or 'no net'}, "
                                    f"not on {patched[pin]} as the patch says")
                        continue
                    drivers = driving(view, net)
                    if len(drivers) != 1:
                        found = " ".join(drivers) or "nothing"
                        check.fault(f"{view.label}: net {net} of used spare pin {name}/{pin} is driven by {found}")
                    if pin_direction == "output" and not loading(view, net, name):
                        check.fault(f"{view.label}: used spare output {name}/{pin} on net {net} drives nothing")
                    continue
                if pin_direction == "output":
                    if net is not None and (len(view.members[net]) > 1 or net in view.port_nets):
                        check.fault(f"{view.label}: spare output {name}/{pin} is on net {net} with other pins")
                    continue
                if pin_direction != "input":
                    continue
                if net is None:
                    check.fault(f"{view.label}: spare input {name}/{pin} is on no net")
                    floating += 1
                    continue
                drivers = [(other, other_pin) for other, other_pin in view.members[net]
                           if direction(view.masters.get(other), other_pin) in ("output", "inout")]
                if net in view.port_nets:
                    drivers.append(("a port", ""))
                if len(drivers) != 1 or drivers[0][0] not in spares \
                        or spares[drivers[0][0]][0] != cluster \
                        or functions.get(view.masters[drivers[0][0]]) not in ("TIELO", "TIEHI"):
                    found = " ".join(f"{other}/{other_pin}" for other, other_pin in drivers) or "nothing"
                    check.fault(f"{view.label}: spare input {name}/{pin} on net {net} is driven by {found}, "
                                f"not by one tie cell of its cluster")
                    continue
                level = functions[view.masters[drivers[0][0]]]
                wanted = None
                if pin == "RESET_B" and cell.flop:
                    wanted = "TIEHI"
                elif pin in cell.clock_pins or (cell.flop and pin in ("SCD", "SCE")):
                    wanted = "TIELO"
                if wanted is not None and level != wanted:
                    check.fault(f"{view.label}: spare input {name}/{pin} is tied {LEVELS[level]}, "
                                f"not {LEVELS[wanted]}")
        for net, other in sorted(shared):
            check.fault(f"{view.label}: spare net {net} reaches {other}, which is not a spare")
        for (name, net), count in sorted(tie_loads.items()):
            if count > TIE_FANOUT:
                check.fault(f"{view.label}: tie net {net} of {name} has {count} loads, over {TIE_FANOUT}")
        loaded_ties = sum(1 for count in tie_loads.values() if count)
        check.note(f"{view.label}: spare inputs on no net {floating}, spare nets reaching other cells or ports "
                   f"{len(shared)}, tie nets {loaded_ties}, most loads on one tie net "
                   f"{max(tie_loads.values(), default=0)}")

        # Loads that the patch moves
        if patch:
            moved = [(instance, pin, net, number) for (instance, pin), (net, operation, number)
                     in sorted(patch.pins.items()) if operation == "move" and instance not in spares]
            for instance, pin, net, number in moved:
                found = view.pins.get(instance, {}).get(pin)
                if found is None or eco_patch.unescape(found) != net:
                    check.fault(f"{view.label}: pin {instance}/{pin} is on {found or 'no net'}, "
                                f"not on {net} as patch line {number} says")
            check.note(f"{view.label}: loads moved by the patch {len(moved)}")

    figure = f"clusters {len(full)} spares {len(spares)}"
    figure += f" worst {math.sqrt(worst[0]):.1f} um" if worst else " worst none"
    if patch:
        figure += f" used {len(used)} free_clusters {len(free or [])}"
        figure += f" free_worst {math.sqrt(free_worst[0]):.1f} um" if free_worst else " free_worst none"
    return check.finish(figure)


if __name__ == "__main__":
    sys.exit(main())
