#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import statistics
import sys

import cell_breakdown as breakdown

SETUP = re.compile(r"^(rebuffer|split|wire)\d+$")
SPANS = [(0, 50), (50, 200), (200, 500), (500, 1000), (1000, None)]
REASONS = ["fanout", "slew or capacitance", "slack", "none"]


class TableError(Exception):
    pass


def reason_of(reasons):
    # A tree that a limit asks for counts under that limit, whatever its slack
    if "fanout" in reasons:
        return "fanout"
    if "slew" in reasons or "capacitance" in reasons:
        return "slew or capacitance"
    if "slack" in reasons:
        return "slack"
    return "none"


def span_label(span):
    for low, high in SPANS:
        if high is None or span < high:
            return f"{low} um and more" if high is None else f"{low} to {high} um"
    raise TableError(f"span {span}")


def fanout_bound(fanout, limit):
    # Fewest buffers that bring a net of this many loads within the limit
    if fanout <= limit:
        return 0
    return -(-(fanout - limit) // (limit - 1))


# UNITS
class Units:
    def __init__(self, def_file, lefs):
        self.masters = breakdown.read_lef(lefs)
        self.components, _names, nets = breakdown.read_def(def_file)
        self.kinds = {name: breakdown.classify(name, master, self.masters[master]["class"])
                      for name, master in self.components.items()}
        self.assigned, _ties, _from_drivers = breakdown.assign_connected(
            self.components, self.kinds, self.masters, nets)
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.ports = {}
        for net in nets:
            outputs = self.masters
            sources = [instance for instance, pin in net
                       if instance != "PIN" and pin in outputs[self.components[instance]]["outputs"]]
            sinks = [instance for instance, pin in net
                     if instance != "PIN" and pin not in outputs[self.components[instance]]["outputs"]]
            if not sources:
                for instance, pin in net:
                    if instance == "PIN":
                        for sink in sinks:
                            self.ports[sink] = pin
            for source in sources:
                self.loads[source].extend(sinks)
                for sink in sinks:
                    self.drivers[sink].append(source)

    def own(self, name):
        kind, group = self.kinds[name]
        if kind == "named":
            return group
        if kind == "connected":
            return breakdown.unit_of(self.assigned[name] + ".")
        return None

    def of(self, name, upward):
        # Unit of a cell; a cell that the layout added takes the unit of the
        # first cells above it (a driver) or below it (a load).
        if name not in self.kinds:
            raise TableError(f"instance {name} is not in the DEF")
        unit = self.own(name)
        if unit is not None:
            return unit
        seen = {name}
        stack = [name]
        found = collections.Counter()
        while stack:
            current = stack.pop()
            if upward and current in self.ports:
                found[f"port {self.ports[current]}"] += 1
            for other in (self.drivers if upward else self.loads)[current]:
                if other in seen:
                    continue
                seen.add(other)
                unit = self.own(other)
                if unit is not None:
                    found[unit] += 1
                elif self.kinds[other][0] == "layout":
                    stack.append(other)
        if not found:
            return self.kinds[name][1]
        return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]


def pin_unit(units, pin, upward):
    if pin.startswith("port:"):
        return "ports"
    instance = pin.rsplit("/", 1)[0].replace("\\", "")
    return units.of(instance, upward)


# TABLES
def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--trees", required=True, help="table of repair_buffers.tcl")
    parser.add_argument("--pairs", type=int, default=12, help="unit pairs to list")
    arguments = parser.parse_args()

    try:
        units = Units(arguments.def_file, arguments.lef)
        # A tree of a high-fanout net lists thousands of loads in one field
        csv.field_size_limit(1 << 28)
        with open(arguments.trees) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            raise TableError(f"{arguments.trees} holds no rows")
        trees = []
        remaps = []
        for row in rows:
            members = row["members"].split(",")
            loads = [pin for pin in row["load_pins"].split(",") if pin]
            source = pin_unit(units, row["source"], True) if not row["source"].startswith("port:") else "ports"
            sinks = collections.Counter(pin_unit(units, pin, False) for pin in loads)
            sink = "none"
            if sinks:
                sink, count = sorted(sinks.items(), key=lambda item: (-item[1], item[0]))[0]
                if count < sum(sinks.values()) / 2:
                    sink = "several units"
            entry = {"pair": f"{source} to {sink}", "span": float(row["span_um"]), "row": row}
            if row["tree"] == "remap":
                entry["slack"] = float(row["slack_before"])
                remaps.append(entry)
                continue
            entry["setup"] = sum(1 for name in members if SETUP.match(name))
            entry["other"] = len(members) - entry["setup"]
            entry["reason"] = reason_of(row["reason"].split(","))
            # A net whose driver has no fanout limit needs no buffer for fanout
            limit = int(row["fanout_limit"]) if row["fanout_limit"] else None
            entry["bound"] = fanout_bound(int(row["fanout"]), limit) if limit else 0
            trees.append(entry)
    except (TableError, breakdown.BreakdownError, OSError, ValueError, KeyError, csv.Error) as error:
        print(f"repair_table: {error}", file=sys.stderr)
        return 1

    setup_total = sum(tree["setup"] for tree in trees)
    other_total = sum(tree["other"] for tree in trees)
    print(f"trees {len(trees)}, setup repair buffers {setup_total}, other repair buffers {other_total}, "
          f"remapped gates {len(remaps)}")
    print()

    # By reason
    by_reason = collections.defaultdict(lambda: collections.Counter())
    for tree in trees:
        counts = by_reason[tree["reason"]]
        counts["trees"] += 1
        counts["setup"] += tree["setup"]
        counts["other"] += tree["other"]
        counts["bound"] += tree["bound"]
    table = [[reason, f"{by_reason[reason]['trees']:,}", f"{by_reason[reason]['setup']:,}",
              f"{by_reason[reason]['other']:,}", f"{by_reason[reason]['bound']:,}"] for reason in REASONS]
    table.append(["all", f"{len(trees):,}", f"{setup_total:,}", f"{other_total:,}",
                  f"{sum(tree['bound'] for tree in trees):,}"])
    print(rst_table(["what the tree repairs", "trees", "setup repair buffers", "limit repair buffers",
                     "fewest buffers for fanout"], table))
    print()

    # By span of the net
    by_span = collections.defaultdict(lambda: collections.Counter())
    for tree in trees:
        counts = by_span[span_label(tree["span"])]
        counts["trees"] += 1
        counts["setup"] += tree["setup"]
        counts[tree["reason"]] += tree["setup"]
    table = []
    for low, high in SPANS:
        label = span_label(low)
        counts = by_span[label]
        table.append([label, f"{counts['trees']:,}", f"{counts['setup']:,}"]
                     + [f"{counts[reason]:,}" for reason in REASONS])
    print(rst_table(["span of the net", "trees", "setup repair buffers"]
                    + [f"of them {reason}" for reason in REASONS], table))
    print()

    # By unit pair
    by_pair = collections.defaultdict(list)
    for tree in trees:
        by_pair[tree["pair"]].append(tree)
    ranked = sorted(by_pair.items(), key=lambda item: -sum(tree["setup"] for tree in item[1]))
    table = []
    for pair, members in ranked[:arguments.pairs]:
        counts = collections.Counter()
        for tree in members:
            counts[tree["reason"]] += tree["setup"]
        table.append([pair, f"{len(members):,}", f"{sum(tree['setup'] for tree in members):,}",
                      f"{statistics.median(tree['span'] for tree in members):,.0f}"]
                     + [f"{counts[reason]:,}" for reason in REASONS])
    rest = ranked[arguments.pairs:]
    if rest:
        counts = collections.Counter()
        spans = []
        for _pair, members in rest:
            for tree in members:
                counts[tree["reason"]] += tree["setup"]
                counts["trees"] += 1
                counts["setup"] += tree["setup"]
                spans.append(tree["span"])
        table.append([f"{len(rest)} other pairs", f"{counts['trees']:,}", f"{counts['setup']:,}",
                      f"{statistics.median(spans):,.0f}"] + [f"{counts[reason]:,}" for reason in REASONS])
    print(rst_table(["driver unit to load unit", "trees", "setup repair buffers", "median span (um)"]
                    + REASONS, table))
    print()

    # Remapped gates
    by_pair = collections.defaultdict(list)
    for remap in remaps:
        by_pair[remap["pair"]].append(remap)
    ranked = sorted(by_pair.items(), key=lambda item: -len(item[1]))
    table = []
    for pair, members in ranked[:arguments.pairs]:
        slacks = [remap["slack"] for remap in members]
        table.append([pair, f"{len(members):,}", f"{statistics.median(remap['span'] for remap in members):,.0f}",
                      f"{min(slacks):+.3f}", f"{sum(1 for slack in slacks if slack < 0.5):,}"])
    rest = [remap for _pair, members in ranked[arguments.pairs:] for remap in members]
    if rest:
        slacks = [remap["slack"] for remap in rest]
        table.append([f"{len(ranked) - arguments.pairs} other pairs", f"{len(rest):,}",
                      f"{statistics.median(remap['span'] for remap in rest):,.0f}",
                      f"{min(slacks):+.3f}", f"{sum(1 for slack in slacks if slack < 0.5):,}"])
    if table:
        print(rst_table(["driver unit to load unit", "remapped gates", "median span (um)",
                         "worst slack (ns)", "under 0.5 ns of slack"], table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
