#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from result import Check, read_status

SKEW_LIMIT_NS = 0.6
UNCERTAINTY_NS = 0.23 + 0.05

# In shift the tester drives clk and hclk as one clock, so their groups are
# timed as synchronous paths there
SYNCHRONOUS = {("shift", "clk", "hclk"), ("shift", "hclk", "clk")}

# The reset synchronizers sample rst_n in the modes that keep them; test
# modes bypass them and time rst_n as an input or hold it
RESET_GROUP = "rst_n"
RESET_MODES = {"func", "bist", "flow"}

# The bound from a reset pin of the block counts the pin's budget, which
# would take it past the crossing bound that sign-off allows, so it stands in
# the flow's constraints, which the mode flow reads
FLOW_MODE = "flow"


def design_groups(folder):
    """Width of every ace_sync_bus instance in the RTL, by instance name, and
    the reset synchronizers as the group rst_n."""
    groups = {}
    resets = 0
    for path in sorted(glob.glob(os.path.join(folder, "*.v"))):
        with open(path) as handle:
            text = handle.read()
        for width, name in re.findall(r"\bace_sync_bus\s*#\s*\(\s*\.WIDTH\((\d+)\)\s*\)\s*(\w+)\s*\(", text):
            groups[name] = int(width)
        resets += len(re.findall(r"^\s*ace_reset_sync\s+\w+\s*\(", text, flags=re.M))
    if resets:
        groups[RESET_GROUP] = resets
    return groups


def read_report(check, path, label):
    """Bounds, clock periods, first-stage lines, and the lines of the reset
    pins of the flops behind them and of the changes that resets launch
    through those pins, of one mode and corner."""
    bound = None
    reset_bound = None
    periods = {}
    bits = []
    sources = []
    changes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MODE" and len(words) == 3:
                continue
            if words[0] == "BOUND" and len(words) == 2:
                bound = float(words[1])
            elif words[0] == "RESETBOUND" and len(words) == 2:
                reset_bound = float(words[1])
            elif words[0] == "CLOCK" and len(words) == 3:
                periods[words[1]] = float(words[2])
            elif words[0] == "BIT" and len(words) >= 4:
                fields = dict(word.split("=", 1) for word in words[3:] if "=" in word)
                if len(fields) != len(words) - 3:
                    check.fault(f"{label}: unparsed line: {line.strip()}")
                    continue
                bits.append((words[1], words[2], fields))
            elif words[0] in ("SOURCE", "CHANGE") and len(words) >= 4:
                fields = dict(word.split("=", 1) for word in words[3:] if "=" in word)
                if len(fields) != len(words) - 3:
                    check.fault(f"{label}: unparsed line: {line.strip()}")
                    continue
                (sources if words[0] == "SOURCE" else changes).append((words[1], words[2], fields))
            else:
                check.fault(f"{label}: unparsed line: {line.strip()}")
    return bound, reset_bound, periods, bits, sources, changes


def judge(check, label, mode, bound, periods, bits, expected):
    """Notes one mode and corner and returns its worst (span, period, group)."""
    worst = None
    found = {}
    for group, pin, fields in bits:
        found.setdefault(group, []).append((pin, fields))
    for name, width in sorted(expected.items()):
        matches = [group for group in found if group.split(".")[-1] == name]
        if len(matches) != 1:
            check.fault(f"{label}: group synchronizer {name} found {len(matches)} times in the layout")
            continue
        group = matches[0]
        stages = found[group]
        if group == RESET_GROUP and mode not in RESET_MODES:
            check.note(f"{label}: {group} bypasses its synchronizers in this mode")
            continue
        if len(stages) != width:
            check.fault(f"{label}: {group} has {len(stages)} first stages, the RTL gives {width}")
        try:
            receiving = {fields["receiving"] for pin, fields in stages}
            launching = {fields["launch"] for pin, fields in stages if fields["path"] != "none"}
            if len(receiving) != 1 or len(launching) != 1:
                check.fault(f"{label}: {group} has receiving clocks {sorted(receiving)} and launching clocks {sorted(launching)}")
                continue
            capture = receiving.pop()
            launch = launching.pop()
            period = periods[capture]
            synchronous = (mode, launch, capture) in SYNCHRONOUS
            high = low = None
            for pin, fields in stages:
                if fields["path"] == "none":
                    # A first stage that the mode's case analysis holds constant needs no bound
                    if fields.get("constant") in ("0", "1"):
                        check.note(f"{label}: {pin} is held at {fields['constant']} in this mode")
                    else:
                        check.fault(f"{label}: no timed path reaches {pin}")
                    continue
                if synchronous:
                    if fields["path"] != "check":
                        check.fault(f"{label}: {pin} should be timed as a synchronous path, found {fields['path']}")
                    continue
                if fields["path"] != "path_delay" or bound is None or float(fields["bound"]) > bound + 1e-4:
                    check.fault(f"{label}: {pin} is bounded by {fields['bound']} ns, not by the group bound {bound} ns")
                late = float(fields["arrival_max"]) + float(fields["setup"]) - float(fields["clock_min"])
                early = float(fields["arrival_min"]) - float(fields["clock_max"])
                high = late if high is None else max(high, late)
                low = early if low is None else min(low, early)
        except (KeyError, ValueError) as error:
            check.fault(f"{label}: {group}: unreadable field {error}")
            continue
        if synchronous:
            check.note(f"{label}: {group} {launch} to {capture} is timed as a synchronous path")
            continue
        if high is None:
            continue
        span = high - low
        check.note(f"{label}: {group} {launch} to {capture}: bits resolve within {span:.3f} ns "
                   f"(latest {high:.3f}, earliest {low:.3f} against the receiving clock pin), period {period:.3f} ns")
        if span + UNCERTAINTY_NS >= period:
            check.fault(f"{label}: {group} spans {span:.3f} ns, which with {UNCERTAINTY_NS:.2f} ns of clock uncertainty "
                        f"is not below the {capture} period of {period:.3f} ns")
        if bound is not None and bound + 2 * SKEW_LIMIT_NS + UNCERTAINTY_NS >= period:
            check.fault(f"{label}: the group bound {bound} ns with two skew limits of {SKEW_LIMIT_NS} ns "
                        f"is not below the {capture} period of {period:.3f} ns")
        if worst is None or span / period > worst[0] / worst[1]:
            worst = (span, period, group)
    return worst


def judge_resets(check, label, mode, reset_bound, periods, bits, sources, changes):
    """Notes the resets that change group bits through reset pins, in one mode
    and corner, and returns the widest change as (span, period, group, root)."""
    receiving = {}
    launching = {}
    for group, pin, fields in bits:
        receiving.setdefault(group, set()).add(fields.get("receiving"))
        if fields.get("path") not in (None, "none"):
            launching.setdefault(group, set()).add(fields.get("launch"))
    roots = {}
    worst = None
    for group, pin, fields in sources:
        try:
            if fields.get("flop") == "none":
                # A block pin straight into a first stage changes it at no reset pin
                continue
            capture = next(iter(receiving.get(group, {None})))
            launch = next(iter(launching.get(group, {None})))
            if (mode, launch, capture) in SYNCHRONOUS:
                continue
            if fields["path"] == "none":
                if fields.get("constant") in ("0", "1"):
                    check.note(f"{label}: {fields['pin']} is held at {fields['constant']} in this mode")
                else:
                    check.fault(f"{label}: no timed path reaches {fields['pin']}")
                continue
            root = fields["root"]
            roots.setdefault(group, set()).add(root)
            if reset_bound is not None and float(fields["delay"]) > reset_bound + 1e-4:
                check.fault(f"{label}: {fields['pin']} is reached {float(fields['delay']):.3f} ns after {root} starts, "
                            f"beyond the reset bound {reset_bound} ns")
            block_pin = "/" not in root
            if block_pin and mode != FLOW_MODE:
                if fields["path"] == "path_delay":
                    check.fault(f"{label}: {fields['pin']} has a bound from the block pin {root}, which belongs in the flow's constraints")
                else:
                    check.note(f"{label}: {fields['pin']} takes the bound from {root} in the flow's constraints")
            elif fields["path"] != "path_delay" or reset_bound is None or float(fields["bound"]) > reset_bound + 1e-4:
                check.fault(f"{label}: {fields['pin']} is bounded from {root} by {fields['bound']} ns "
                            f"({fields['path']}), not by the reset bound {reset_bound} ns")
            if float(fields["slack"]) < 0:
                check.fault(f"{label}: {fields['pin']} misses its bound from {fields['root']} by {-float(fields['slack']):.3f} ns")
        except (KeyError, ValueError) as error:
            check.fault(f"{label}: {group}: unreadable field {error}")
    spans = {}
    for group, pin, fields in changes:
        try:
            capture = next(iter(receiving.get(group, {None})))
            launch = next(iter(launching.get(group, {None})))
            if (mode, launch, capture) in SYNCHRONOUS:
                continue
            root = fields["root"]
            if root not in roots.get(group, set()):
                check.fault(f"{label}: {root} changes {pin} through {fields['through']}, whose path from it has no reset bound")
            # The change reaches a bit no earlier than it starts, so the
            # earliest is taken at its start
            late = float(fields["delay"]) + float(fields["setup"]) - float(fields["clock_min"])
            early = -float(fields["clock_max"])
            high, low = spans.get((group, root), (late, early))
            spans[(group, root)] = (max(high, late), min(low, early))
        except (KeyError, ValueError) as error:
            check.fault(f"{label}: {group}: unreadable field {error}")
    for (group, root), (high, low) in sorted(spans.items()):
        capture = next(iter(receiving.get(group, {None})))
        if capture not in periods:
            check.fault(f"{label}: {group} has no known receiving period")
            continue
        period = periods[capture]
        span = high - low
        check.note(f"{label}: {group} reset {root}: bits resolve within {span:.3f} ns of its start, period {period:.3f} ns")
        if span + UNCERTAINTY_NS >= period:
            check.fault(f"{label}: {group} reset {root} spans {span:.3f} ns, which with {UNCERTAINTY_NS:.2f} ns of clock "
                        f"uncertainty is not below the {capture} period of {period:.3f} ns")
        if worst is None or span / period > worst[0] / worst[1]:
            worst = (span, period, group, root)
    for group, names in sorted(roots.items()):
        for root in sorted(names):
            if (group, root) not in spans:
                check.fault(f"{label}: {root} reaches reset pins behind {group} but no change of it was traced to the first stages")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--run", action="append", default=[], help="MODE:CORNER")
    arguments = parser.parse_args()

    check = Check("groups", arguments.folder)
    expected = design_groups(arguments.rtl)
    if not expected:
        check.fault(f"no ace_sync_bus instance found in {arguments.rtl}")
    if not arguments.run:
        check.fault("no mode and corner given")
    worst = None
    worst_reset = None
    for run in arguments.run:
        mode, corner = run.split(":")
        label = f"{mode} {corner}"
        stem = os.path.join(arguments.folder, f"{mode}_{corner}")
        status = read_status(stem + ".status")
        if status != 0:
            check.fault(f"{label}: the timing step ended with status {status} (log {stem}.log)")
            continue
        if not check.require_file(stem + ".txt", f"{label} report"):
            continue
        bound, reset_bound, periods, bits, sources, changes = read_report(check, stem + ".txt", label)
        if bound is None:
            check.fault(f"{label}: the constraints set no group bound")
        if reset_bound is None:
            check.fault(f"{label}: the constraints set no reset bound")
        if not sources:
            check.fault(f"{label}: no flop behind a first stage was listed")
        result = judge(check, label, mode, bound, periods, bits, expected)
        if result and (worst is None or result[0] / result[1] > worst[0] / worst[1]):
            worst = result + (label,)
        result = judge_resets(check, label, mode, reset_bound, periods, bits, sources, changes)
        if result and (worst_reset is None or result[0] / result[1] > worst_reset[0] / worst_reset[1]):
            worst_reset = result + (label,)
    figure = "no span measured"
    if worst:
        figure = f"widest group {worst[2]} {worst[0]:.3f} ns of {worst[1]:.3f} ns ({worst[3]})"
    if worst_reset:
        figure += (f"; widest reset change {worst_reset[3]} into {worst_reset[2]} "
                   f"{worst_reset[0]:.3f} ns of {worst_reset[1]:.3f} ns ({worst_reset[4]})")
    else:
        check.fault("no change launched by a reset was traced")
    return check.finish(figure)


if __name__ == "__main__":
    sys.exit(main())
