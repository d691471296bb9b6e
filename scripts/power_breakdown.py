#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import cell_breakdown as breakdown

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
MULTIPLIER = re.compile(r"\.(u_multiplier|multiplier_[12])$")

UNITS = ["lane 0", "lane 1", "lane 2", "lane 3", "rot", "score", "ring", "seq", "fifo", "regs",
         "tlib", "mbist and collars", "tap", "top-level glue"]
CLASSES = ["flops in multipliers", "other flops", "clock gates", "clock tree buffers",
           "setup repair buffers (rebuffer)", "other layout cells", "multiplier logic", "other logic"]
SHORT = ["mult flops", "flops", "gates", "tree", "rebuffer", "layout", "mult logic", "logic"]


# INPUTS
def read_table(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise breakdown.BreakdownError(f"unparsed line in {path}: {line[:80]}")
            activities = {}
            for item in fields[6].split(","):
                if item:
                    pin, value = item.split("=")
                    density, duty = value.split("/")
                    activities[pin] = (float(density), float(duty))
            rows[fields[0]] = {"master": fields[1], "internal": float(fields[2]),
                               "switching": float(fields[3]), "leakage": float(fields[4]),
                               "total": float(fields[5]), "pins": activities}
    return rows


def word_of(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w+$", "", name))


def register_group(name):
    return re.sub(r"(\[\*\])+$", "", re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+$", "", name)))


# WORD LOADS
# Counts the time steps of the dump in which any bit of a word changes. Flop
# outputs all move at one step after their clock edge, so this is the number
# of cycles in which the word took a new value, a lower bound for its loads.
def word_changes(path, flops):
    words_of_code = collections.defaultdict(set)
    clock = None
    scopes = []
    with open(path, "rb") as handle:
        for raw in handle:
            words = raw.decode().split()
            if words[:1] == ["$enddefinitions"]:
                break
            if words[:2] == ["$scope", "module"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$var"] and len(scopes) == 2 and words[4] == "clk":
                clock = words[3].encode()
            elif words[:1] == ["$var"] and len(scopes) == 3 and words[4] == "Q" and scopes[2] in flops:
                words_of_code[words[3].encode()].add(word_of(scopes[2]))
        codes = {code: tuple(words) for code, words in words_of_code.items()}
        counts = collections.Counter()
        changed = set()
        cycles = 0
        for raw in handle:
            if raw[:1] == b"#":
                counts.update(changed)
                changed = set()
            elif raw[:1] in (b"0", b"1", b"x", b"z"):
                code = raw[1:].rstrip()
                if code == clock and raw[:1] == b"1":
                    cycles += 1
                words = codes.get(code)
                if words:
                    changed.update(words)
        counts.update(changed)
    if not codes or not cycles:
        raise breakdown.BreakdownError(f"no flop output or no clk edge found in {path}")
    return counts, cycles


# CLOCK PATHS
# A clock pin is followed back through buffers and inverters to the root, and
# the gates on the way are listed, nearest first.
def clock_climber(components, masters, nets):
    driver = {}
    net_of = {}
    for index, net in enumerate(nets):
        for instance, pin in net:
            if instance == "PIN":
                continue
            net_of[(instance, pin)] = index
            if pin in masters[components[instance]]["outputs"]:
                driver[index] = instance

    def climb(instance, pin):
        gates = []
        for _step in range(200):
            index = net_of.get((instance, pin))
            if index is None or index not in driver:
                return gates
            instance = driver[index]
            if CLOCK_GATE.match(components[instance]):
                gates.append(instance)
                pin = "CLK"
            elif BUFFER.match(components[instance]):
                pin = "A"
            else:
                return gates
        raise breakdown.BreakdownError(f"clock path through {instance} does not end")

    return climb


def table(title, header, rows):
    print(f"\n{title}\n")
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    for row in rows:
        print("| " + " | ".join(str(cell) for cell in row) + " |")


def mw(value):
    return f"{1e3 * value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--instances", required=True, help="instances.tsv of power_detail.tcl")
    parser.add_argument("--clock-only", required=True, help="flops_clock_only.tsv of power_detail.tcl")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--dump", help="the run's pin dump, for the cycles in which each word changes")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    arguments = parser.parse_args()

    try:
        masters = breakdown.read_lef(arguments.lef)
        components, _def_names, nets = breakdown.read_def(arguments.def_file)
        power = read_table(arguments.instances)
        clock_only = read_table(arguments.clock_only)
        kinds = {name: breakdown.classify(name, master, masters[master]["class"])
                 for name, master in components.items()}
        # Cells that the layout adds take the unit of their loads as well.
        # Port, scan port and tie cells stay with the top level.
        layout_group = {}
        for name, (kind, group) in list(kinds.items()):
            if kind != "layout":
                continue
            layout_group[name] = group
            if group in ("port buffers", "scan port cells", "tie cells"):
                kinds[name] = ("named", "top-level glue")
            elif group != "antenna diodes":
                kinds[name] = ("connected", None)
        assigned, _ties, _from_drivers = breakdown.assign_connected(components, kinds, masters, nets)
    except (breakdown.BreakdownError, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    missing = [name for name in power if name not in components]
    if missing:
        print(f"ERROR {len(missing)} instances of the power table are not in the DEF, such as {missing[0]}",
              file=sys.stderr)
        return 1

    frequency = 1e9 / arguments.period
    path_of = {}
    unit_of = {}
    class_of = {}
    for name, row in power.items():
        kind, _group = kinds[name]
        path = assigned[name] if kind == "connected" else breakdown.module_path(name)
        path_of[name] = path
        unit_of[name] = breakdown.unit_of(path + ".")
        in_multiplier = bool(MULTIPLIER.search(path))
        if kind == "macro":
            class_of[name] = "SRAM macros"
        elif FLOP.match(row["master"]):
            class_of[name] = "flops in multipliers" if in_multiplier else "other flops"
        elif CLOCK_GATE.match(row["master"]):
            class_of[name] = "clock gates"
        elif layout_group.get(name) == "clock tree buffers":
            class_of[name] = "clock tree buffers"
        elif name.startswith("rebuffer"):
            class_of[name] = "setup repair buffers (rebuffer)"
        elif name in layout_group:
            class_of[name] = "other layout cells"
        else:
            class_of[name] = "multiplier logic" if in_multiplier else "other logic"
    cells = [name for name in power if class_of[name] != "SRAM macros"]
    cells_total = sum(power[name]["total"] for name in cells)
    macro_total = sum(power[name]["total"] for name in power if class_of[name] == "SRAM macros")
    print(f"standard cells {mw(cells_total)} mW in {len(cells)} cells, SRAM macros {mw(macro_total)} mW")

    # BY UNIT AND CLASS
    sums = collections.defaultdict(float)
    counts = collections.Counter()
    for name in cells:
        sums[(unit_of[name], class_of[name])] += power[name]["total"]
        counts[unit_of[name]] += 1
    rows = []
    for unit in UNITS:
        rows.append([unit, counts[unit], mw(sum(sums[(unit, kind)] for kind in CLASSES))]
                    + [mw(sums[(unit, kind)]) for kind in CLASSES])
    rows.append(["all", len(cells), mw(cells_total)]
                + [mw(sum(sums[(unit, kind)] for unit in UNITS)) for kind in CLASSES])
    table("Standard-cell power by unit and class (mW)", ["unit", "cells", "total"] + SHORT, rows)

    rows = []
    for kind in CLASSES:
        members = [power[name] for name in cells if class_of[name] == kind]
        rows.append([kind, len(members)] + [mw(sum(row[part] for row in members))
                                            for part in ("internal", "switching", "leakage", "total")])
    table("Standard-cell power by class (mW)", ["class", "cells", "internal", "switching", "leakage", "total"],
          rows)

    # MULTIPLIERS
    rows = []
    for path in sorted({path_of[name] for name in cells if MULTIPLIER.search(path_of[name])}):
        members = [name for name in cells if path_of[name] == path]
        flops = [name for name in members if FLOP.match(power[name]["master"])]
        logic = [name for name in members if class_of[name] == "multiplier logic"]
        added = [name for name in members if name in layout_group and class_of[name] != "clock tree buffers"]
        pin = sum(clock_only[name]["total"] for name in flops)
        rows.append([path, len(flops), mw(pin), mw(sum(power[name]["total"] for name in flops) - pin),
                     len(logic), mw(sum(power[name]["total"] for name in logic)),
                     len(added), mw(sum(power[name]["total"] for name in added))])
    table("Multipliers", ["instance", "flops", "clock pin (mW)", "flop data (mW)", "logic cells", "logic (mW)",
                          "layout cells", "layout cells (mW)"], rows)

    # FLOPS: CLOCK PIN AGAINST DATA
    flops = [name for name in cells if FLOP.match(power[name]["master"])]
    clocked = {name: power[name]["pins"].get("CLK", (0.0, 0.0))[0] / 2 / frequency for name in flops}
    pin_total = sum(clock_only[name]["total"] for name in flops)
    flop_total = sum(power[name]["total"] for name in flops)
    print(f"\nflops {len(flops)}: {mw(flop_total)} mW, of it clock pins at their gate's activity "
          f"{mw(pin_total)} mW, data {mw(flop_total - pin_total)} mW")
    rows = []
    for low, high in [(0.0, 0.05), (0.05, 0.25), (0.25, 0.5), (0.5, 0.95), (0.95, 1.01)]:
        members = [name for name in flops if low <= clocked[name] < high]
        rows.append([f"{low:.2f} to {min(high, 1.0):.2f}", len(members),
                     mw(sum(clock_only[name]["total"] for name in members)),
                     mw(sum(power[name]["total"] - clock_only[name]["total"] for name in members))])
    table("Flops by share of cycles clocked", ["clocked", "flops", "clock pin (mW)", "data (mW)"], rows)

    # CLOCK GATES AND THEIR TREES
    climb = clock_climber(components, masters, nets)
    nearest = {name: (climb(name, "CLK") or ["(none)"])[0] for name in flops}
    tree_power = collections.defaultdict(float)
    tree_count = collections.Counter()
    leaf_power = 0.0
    for name in cells:
        if class_of[name] == "clock tree buffers":
            gate = (climb(name, "A") or ["(none)"])[0]
            tree_power[gate] += power[name]["total"]
            tree_count[gate] += 1
            if name.startswith("clkbuf_leaf"):
                leaf_power += power[name]["total"]
    below = collections.defaultdict(list)
    for name in flops:
        below[nearest[name]].append(name)
    rows = []
    for gate, members in sorted(below.items(), key=lambda item: -sum(clock_only[n]["total"] for n in item[1])):
        pin = sum(clock_only[name]["total"] for name in members)
        if pin < 1e-5:
            continue
        pulse = power[gate]["pins"]["GCLK"][0] / 2 / frequency if gate in power else 1.0
        gate_power = power[gate]["total"] if gate in power else 0.0
        groups = collections.Counter(register_group(name) for name in members)
        rows.append([gate, len(members), f"{pulse:.3f}", tree_count[gate], mw(tree_power[gate] + gate_power),
                     mw(pin), mw(sum(power[name]["total"] for name in members) - pin),
                     ", ".join(f"{group} {count}" for group, count in groups.most_common(3))])
    table("Flops by nearest clock gate (gates whose flops draw 0.01 mW or more)",
          ["gate", "flops", "clocked", "tree buffers", "gate and its tree (mW)", "clock pin (mW)", "data (mW)",
           "main registers"], rows)

    # REGISTER GROUPS
    # The estimate gates each word of four bits or more on its own changes: its
    # clock pins and its share of the leaf buffers go with the cycles it is
    # not loaded, and a new gate costs what a unit gate costs at full rate.
    leaf_per_flop = leaf_power / sum(clocked.values())
    full_gates = [power[gate]["total"] for gate in power if CLOCK_GATE.match(power[gate]["master"])
                  and power[gate]["pins"]["GCLK"][0] / 2 / frequency > 0.95]
    gate_cost = sum(full_gates) / len(full_gates) if full_gates else 0.0
    changes = None
    if arguments.dump:
        try:
            changes, cycles = word_changes(arguments.dump, set(flops))
        except (breakdown.BreakdownError, OSError) as error:
            print(f"ERROR {error}", file=sys.stderr)
            return 1
    print(f"\nleaf clock buffers per flop clocked every cycle: {1e6 * leaf_per_flop:.2f} uW; "
          f"clock gate at full rate: {1e6 * gate_cost:.2f} uW")
    bits = collections.defaultdict(list)
    for name in flops:
        bits[word_of(name)].append(name)
    groups = collections.defaultdict(lambda: collections.defaultdict(float))
    for word, members in bits.items():
        group = groups[register_group(members[0])]
        share = sum(clocked[name] for name in members) / len(members)
        pin = sum(clock_only[name]["total"] for name in members)
        group["flops"] += len(members)
        group["words"] += 1
        group["clocked"] += share * len(members)
        group["pin"] += pin
        group["data"] += sum(power[name]["total"] for name in members) - pin
        group["leaf"] += leaf_per_flop * share * len(members)
        if changes is not None:
            rate = changes[word] / cycles
            group["changes"] += rate * len(members)
            if share > 0.2 and len(members) >= 4:
                saving = (pin + leaf_per_flop * share * len(members)) * (1 - min(rate, share) / share) - gate_cost * share
                if saving > 0:
                    group["saving"] += saving
                    group["gates"] += 1
    order = sorted(groups, key=lambda group: -(groups[group]["saving"] if changes else groups[group]["pin"]))
    rows = []
    for name in order[:arguments.groups]:
        group = groups[name]
        row = [name, int(group["flops"]), int(group["words"]), f"{group['clocked'] / group['flops']:.2f}"]
        if changes is not None:
            row.append(f"{group['changes'] / group['flops']:.3f}")
        row += [mw(group["pin"]), mw(group["data"]), mw(group["leaf"])]
        if changes is not None:
            row += [int(group["gates"]), mw(group["saving"])]
        rows.append(row)
    header = ["register", "flops", "words", "clocked"] + (["word changes per cycle"] if changes else []) \
        + ["clock pin (mW)", "data (mW)", "leaf tree (mW)"] + (["gates", "saving (mW)"] if changes else [])
    table("Register groups", header, rows)
    if changes is not None:
        for count in (5, 10, 20, 40):
            chosen = order[:count]
            print(f"first {count} groups: {mw(sum(groups[g]['saving'] for g in chosen))} mW, "
                  f"{int(sum(groups[g]['flops'] for g in chosen))} flops, {int(sum(groups[g]['gates'] for g in chosen))} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
