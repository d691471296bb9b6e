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
RESET_MODES = {"func", "bist"}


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
    """Bound, clock periods and first-stage lines of one mode and corner."""
    bound = None
    periods = {}
    bits = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MODE" and len(words) == 3:
                continue
            if words[0] == "BOUND" and len(words) == 2:
                bound = float(words[1])
            elif words[0] == "CLOCK" and len(words) == 3:
                periods[words[1]] = float(words[2])
            elif words[0] == "BIT" and len(words) >= 4:
                fields = dict(word.split("=", 1) for word in words[3:] if "=" in word)
                if len(fields) != len(words) - 3:
                    check.fault(f"{label}: unparsed line: {line.strip()}")
                    continue
                bits.append((words[1], words[2], fields))
            else:
                check.fault(f"{label}: unparsed line: {line.strip()}")
    return bound, periods, bits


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
        bound, periods, bits = read_report(check, stem + ".txt", label)
        if bound is None:
            check.fault(f"{label}: the constraints set no group bound")
        result = judge(check, label, mode, bound, periods, bits, expected)
        if result and (worst is None or result[0] / result[1] > worst[0] / worst[1]):
            worst = result + (label,)
    figure = "no span measured"
    if worst:
        figure = f"widest group {worst[2]} {worst[0]:.3f} ns of {worst[1]:.3f} ns ({worst[3]})"
    return check.finish(figure)


if __name__ == "__main__":
    sys.exit(main())
