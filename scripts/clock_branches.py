#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys

ARRIVALS = ("rise_early", "rise_late", "fall_early", "fall_late")
NOMINAL = tuple(f"nominal_{name}" for name in ARRIVALS)
COLUMNS = ("pin", "clock", "kind", "x", "y") + ARRIVALS + ("gates", "buffers", "inverters", "leaf",
                                                          "leaf_input_rise_late")
CLOCK_LINE = re.compile(r"# clock (\S+) period ([0-9.]+) port (-?[0-9.]+) (-?[0-9.]+)$")
EDGES = ("rise", "fall")


class Sink:
    def __init__(self, fields):
        self.pin = fields["pin"]
        self.clock = fields["clock"]
        self.kind = fields["kind"]
        if self.kind not in ("flop", "sram"):
            raise ValueError(f"unknown kind {self.kind}")
        self.x = float(fields["x"])
        self.y = float(fields["y"])
        self.arrival = {name: float(fields[name]) for name in ARRIVALS}
        self.nominal = None
        if NOMINAL[0] in fields:
            self.nominal = {name: float(fields[f"nominal_{name}"]) for name in ARRIVALS}
        self.gates = [] if fields["gates"] == "-" else fields["gates"].split(",")
        self.buffers = int(fields["buffers"])
        self.inverters = int(fields["inverters"])
        self.leaf = fields["leaf"]
        self.leaf_arrival = None if fields["leaf_input_rise_late"] == "-" else float(fields["leaf_input_rise_late"])
        instance = self.pin.rsplit("/", 1)[0]
        self.unit = instance.split(".")[0] if "." in instance else "top"
        self.instance = instance

    def early(self, edges=EDGES, nominal=False):
        values = self.nominal if nominal else self.arrival
        return min(values[f"{edge}_early"] for edge in edges)

    def late(self, edges=EDGES, nominal=False):
        values = self.nominal if nominal else self.arrival
        return max(values[f"{edge}_late"] for edge in edges)


def read_sinks(path):
    ports = {}
    header = None
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path} line {number}"
            if line.startswith("#"):
                match = CLOCK_LINE.match(line)
                if not match:
                    raise ValueError(f"{where}: unparsed line: {line}")
                ports[match.group(1)] = (float(match.group(3)), float(match.group(4)))
                continue
            fields = line.split("\t")
            if header is None:
                missing = [name for name in COLUMNS if name not in fields]
                if missing:
                    raise ValueError(f"{where}: header lacks the columns {' '.join(missing)}")
                extra = [name for name in fields if name not in COLUMNS]
                if extra and sorted(extra) != sorted(NOMINAL):
                    raise ValueError(f"{where}: unknown or incomplete columns {' '.join(extra)}")
                header = fields
                continue
            if len(fields) != len(header):
                raise ValueError(f"{where}: {len(fields)} fields, {len(header)} expected: {line}")
            try:
                sink = Sink(dict(zip(header, fields)))
            except ValueError as error:
                raise ValueError(f"{where}: {error}: {line}") from None
            if sink.clock not in ports:
                raise ValueError(f"{where}: clock {sink.clock} has no port line")
            sinks.append(sink)
    if header is None:
        raise ValueError(f"{path}: no header line")
    if not sinks:
        raise ValueError(f"{path}: no sinks")
    return ports, sinks


def name(text):
    return f"``{text}``"


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def ns(value):
    return f"{value:.3f}"


def overall(sinks, clocks, with_nominal):
    headers = ["clock", "edge", "sinks", "earliest", "latest", "skew"]
    if with_nominal:
        headers += ["earliest, no derates", "latest, no derates", "skew, no derates", "derates' share"]
    rows = []
    for clock in clocks:
        members = [sink for sink in sinks if sink.clock == clock]
        for label, edges in (("rise", ("rise",)), ("fall", ("fall",)), ("both", EDGES)):
            early = min(sink.early(edges) for sink in members)
            late = max(sink.late(edges) for sink in members)
            row = [clock, label, str(len(members)), ns(early), ns(late), ns(late - early)]
            if with_nominal:
                nominal_early = min(sink.early(edges, True) for sink in members)
                nominal_late = max(sink.late(edges, True) for sink in members)
                nominal_skew = nominal_late - nominal_early
                row += [ns(nominal_early), ns(nominal_late), ns(nominal_skew), ns(late - early - nominal_skew)]
            rows.append(row)
    return table(headers, rows)


def extreme_pair(sinks, with_nominal):
    lines = []
    for label, nominal in (("with derates", False), ("without derates", True)):
        if nominal and not with_nominal:
            continue
        first = min(sinks, key=lambda sink: sink.early(nominal=nominal))
        last = max(sinks, key=lambda sink: sink.late(nominal=nominal))
        rows = []
        for role, sink, value in (("earliest", first, first.early(nominal=nominal)),
                                  ("latest", last, last.late(nominal=nominal))):
            values = sink.nominal if nominal else sink.arrival
            if role == "earliest":
                edge = min(EDGES, key=lambda edge: values[f"{edge}_early"])
            else:
                edge = max(EDGES, key=lambda edge: values[f"{edge}_late"])
            rows.append([role, name(sink.pin), edge, ns(value), sink.unit, str(len(sink.gates)),
                         f"{sink.buffers} / {sink.inverters}", name(sink.leaf)])
        lines.append(f"Skew {label}: {ns(last.late(nominal=nominal) - first.early(nominal=nominal))} ns.")
        lines.append("")
        lines += table(["end", "sink", "edge", "arrival", "unit", "gates", "buffers / inverters", "leaf driver"],
                       rows)
    return lines


def spread(groups, with_nominal, order=None):
    headers = ["group", "sinks", "earliest", "latest", "spread"]
    if with_nominal:
        headers.append("spread, no derates")
    headers += ["earliest sink", "latest sink"]
    rows = []
    for key in order or sorted(groups):
        members = groups[key]
        first = min(members, key=lambda sink: sink.early())
        last = max(members, key=lambda sink: sink.late())
        row = [str(key), str(len(members)), ns(first.early()), ns(last.late()), ns(last.late() - first.early())]
        if with_nominal:
            nominal_spread = max(sink.late(nominal=True) for sink in members) - \
                min(sink.early(nominal=True) for sink in members)
            row.append(ns(nominal_spread))
        row += [name(first.pin), name(last.pin)]
        rows.append(row)
    return table(headers, rows)


def group(sinks, key):
    groups = collections.defaultdict(list)
    for sink in sinks:
        groups[key(sink)].append(sink)
    return groups


def last_stage(sinks):
    driven = [sink for sink in sinks if sink.leaf_arrival is not None]
    if not driven:
        return ["No sink has a leaf driver, so the last stage is not reported.", ""]
    stage = [sink.arrival["rise_late"] - sink.leaf_arrival for sink in driven]
    leaf_low = min(sink.leaf_arrival for sink in driven)
    leaf_high = max(sink.leaf_arrival for sink in driven)
    sink_low = min(sink.arrival["rise_late"] for sink in driven)
    sink_high = max(sink.arrival["rise_late"] for sink in driven)
    return [f"Rising edge, late, with derates: the leaf drivers' clock inputs are reached from {ns(leaf_low)} "
            f"to {ns(leaf_high)} ns (spread {ns(leaf_high - leaf_low)}), the sinks from {ns(sink_low)} to "
            f"{ns(sink_high)} ns (spread {ns(sink_high - sink_low)}). The last stage (leaf driver and its wire) "
            f"takes {ns(min(stage))} to {ns(max(stage))} ns, median {ns(statistics.median(stage))}, "
            f"over {len(driven)} sinks.", ""]


def against_bounds(sinks, early_bound, late_bound):
    rows = []
    for unit, members in sorted(group(sinks, lambda sink: sink.unit).items()):
        early = [sink for sink in members if sink.early() < early_bound]
        late = [sink for sink in members if sink.late() > late_bound]
        if not early and not late:
            continue
        rows.append([unit, str(len(members)), str(len(early)),
                     ns(early_bound - min(sink.early() for sink in early)) if early else "",
                     str(len(late)), ns(max(sink.late() for sink in late) - late_bound) if late else ""])
    return table(["unit", "sinks", "early sinks", "move later by", "late sinks", "move earlier by"], rows)


def against_target(sinks, target):
    first = min(sink.early() for sink in sinks)
    last = max(sink.late() for sink in sinks)
    margin = (last - first - target) / 2
    lines = [f"Sinks earlier than the latest sink less {target:.3f} ns ({ns(last - target)}), with how far the "
             f"earliest of each unit must move later, and sinks later than the earliest sink plus {target:.3f} ns "
             f"({ns(first + target)}), with how far the latest must move earlier:", ""]
    lines += against_bounds(sinks, last - target, first + target)
    if margin > 0:
        lines += [f"The same for a window of {target:.3f} ns that takes {ns(margin)} ns off each end "
                  f"({ns(first + margin)} to {ns(last - margin)}):", ""]
        lines += against_bounds(sinks, first + margin, last - margin)
    return lines


def edge_imbalance(sinks, nominal):
    if nominal:
        label = "without derates"
        difference = [sink.nominal["fall_late"] - sink.nominal["rise_late"] for sink in sinks]
    else:
        label = "late, with derates"
        difference = [sink.arrival["fall_late"] - sink.arrival["rise_late"] for sink in sinks]
    return [f"Falling less rising edge at the same sink ({label}): {ns(min(difference))} to "
            f"{ns(max(difference))} ns, median {ns(statistics.median(difference))}.", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--bin", type=float, default=250.0, help="distance bin (um)")
    parser.add_argument("--target", type=float, default=0.45, help="skew to compare with (ns)")
    arguments = parser.parse_args()

    try:
        ports, sinks = read_sinks(arguments.sinks)
    except (OSError, ValueError) as error:
        print(f"clock_branches: ERROR {error}", file=sys.stderr)
        return 1
    members = [sink for sink in sinks if sink.clock == arguments.clock]
    if not members:
        print(f"clock_branches: ERROR no sinks of clock {arguments.clock} in {arguments.sinks}", file=sys.stderr)
        return 1
    with_nominal = sinks[0].nominal is not None
    port_x, port_y = ports[arguments.clock]
    clocks = [clock for clock in ports if any(sink.clock == clock for sink in sinks)]

    lines = [f"Clock sinks from {arguments.sinks}: earliest is the early arrival and latest the late arrival "
             "over both edges unless an edge is named, the falling edge less its edge time, in ns.", ""]

    # OVERALL
    lines += ["Overall", "-------", ""]
    lines += overall(sinks, clocks, with_nominal)
    lines += extreme_pair(members, with_nominal)
    lines += last_stage(members)
    lines += edge_imbalance(members, with_nominal)

    # GROUPS OF THE CLOCK
    bins = group(members, lambda sink: int((abs(sink.x - port_x) + abs(sink.y - port_y)) // arguments.bin))
    distance = {f"{index * arguments.bin:.0f} to {(index + 1) * arguments.bin:.0f} um": bins[index]
                for index in sorted(bins)}
    srams = [sink for sink in members if sink.kind == "sram"]
    sections = [
        ("By clock gates on the path", group(members, lambda sink: f"{len(sink.gates)} gates"), None),
        ("By unit", group(members, lambda sink: sink.unit), None),
        (f"By distance from the {arguments.clock} port", distance, list(distance)),
        ("By kind", group(members, lambda sink: sink.kind), None),
        ("SRAM clock pins by macro", group(srams, lambda sink: sink.instance), None),
    ]
    for title, groups, order in sections:
        if not groups:
            continue
        lines += [title, "-" * len(title), ""]
        lines += spread(groups, with_nominal, order)

    # AGAINST THE TARGET
    title = f"Skew of {arguments.target:.3f} ns"
    lines += [title, "-" * len(title), ""]
    lines += against_target(members, arguments.target)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    first = min(members, key=lambda sink: sink.early())
    last = max(members, key=lambda sink: sink.late())
    print(f"clock_branches: {arguments.clock} {len(members)} sinks, {ns(first.early())} to {ns(last.late())} ns, "
          f"skew {ns(last.late() - first.early())}, report {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
