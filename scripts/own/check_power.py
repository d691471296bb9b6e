#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

from result import Check, read_status

RUNS = ("workload", "half_rate", "idle")
IDLE_LIMIT = 0.15
HALF_RATE_LIMIT = 0.60
ANNOTATED_MIN = 0.99


def read_figures(path):
    figures = {}
    passed = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) (-?[0-9.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            if line.strip() == "BENCH PASS":
                passed = True
    return figures, passed


def window(arguments):
    try:
        figures, _passed = read_figures(arguments.log)
        start = figures["activity_from_ns"]
        end = figures["activity_to_ns"]
    except (OSError, KeyError) as error:
        print(f"check_power: no activity window in {arguments.log}: {error}", file=sys.stderr)
        return 1
    print(f"+activity_from_ns={start:.3f} +activity_to_ns={end:.3f}")
    return 0


def swap(arguments):
    shutil.rmtree(arguments.copy, ignore_errors=True)
    shutil.copytree(arguments.folder, arguments.copy, ignore=shutil.ignore_patterns("*.vcd", "sim"))
    run_folder = os.path.join(arguments.copy, "run")
    pattern = re.compile(rf"^(|power_|annotation_){arguments.from_run}([._].*)$")
    for name in sorted(os.listdir(run_folder)):
        match = pattern.match(name)
        if match:
            shutil.copy(os.path.join(run_folder, name),
                        os.path.join(run_folder, match.group(1) + arguments.to_run + match.group(2)))
    print(f"check_power: {arguments.from_run} stands in for {arguments.to_run} in {arguments.copy}")
    return 0


def read_run(check, folder, run):
    base = os.path.join(folder, "run")
    for step in ("window", "activity", "power"):
        status = read_status(os.path.join(base, f"{run}.{step}.status"))
        if status != 0:
            check.fault(f"run {run}: the {step} step ended with status {status}")
    log = os.path.join(base, f"{run}.window.log")
    if check.require_file(log, f"log of run {run}"):
        figures, passed = read_figures(log)
        if not passed:
            check.fault(f"run {run}: the bench did not pass on the netlist")
        if "activity_from_ns" not in figures or "activity_to_ns" not in figures:
            check.fault(f"run {run}: the bench printed no activity window")
    log = os.path.join(base, f"{run}.activity.log")
    if check.require_file(log, f"activity log of run {run}"):
        with open(log) as handle:
            text = handle.read()
        start = re.search(r"ACTIVITY START ([0-9.]+)", text)
        end = re.search(r"ACTIVITY END ([0-9.]+)", text)
        if not start or not end:
            check.fault(f"run {run}: the activity window was not recorded")
        else:
            check.note(f"run {run}: activity from {float(start.group(1)):.0f} ns to {float(end.group(1)):.0f} ns")

    annotation = os.path.join(base, f"annotation_{run}.txt")
    if check.require_file(annotation, f"annotation report of run {run}"):
        with open(annotation) as handle:
            text = handle.read()
        annotated = re.search(r"^vcd\s+(\d+)", text, flags=re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", text, flags=re.M)
        if not annotated or not unannotated:
            check.fault(f"run {run}: unparsed annotation report")
        else:
            share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
            check.note(f"run {run}: {100 * share:.2f}% of pins annotated from the simulation")
            if share < ANNOTATED_MIN:
                check.fault(f"run {run}: only {100 * share:.2f}% of pins annotated")

    report = os.path.join(base, f"power_{run}.json")
    if not check.require_file(report, f"power report of run {run}"):
        return None
    try:
        with open(report) as handle:
            groups = json.load(handle)
        total = float(groups["Total"]["total"])
        macro = float(groups["Macro"]["total"])
        pad = float(groups["Pad"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        check.fault(f"run {run}: unparsed power report: {error}")
        return None
    if total <= 0:
        check.fault(f"run {run}: total power {total}")
        return None
    return {"total": total, "macro": macro, "cells": total - macro - pad}


def verdict(arguments):
    check = Check("power", arguments.folder)
    present = check.require_file(arguments.netlist, "final netlist")
    present = check.require_file(arguments.def_file, "routed DEF") and present
    present = check.require_file(arguments.spef, "extracted parasitics") and present
    if not present:
        return check.finish("no figure")

    check.note(f"netlist {arguments.netlist}, layout {arguments.def_file}, parasitics {arguments.spef}")
    check.note("typical corner; activity of each bench run over its own window, simulated on the netlist")
    powers = {}
    for run in RUNS:
        result = read_run(check, arguments.folder, run)
        if result is not None:
            powers[run] = result
    check.note("")
    check.note("| run | total (mW) | SRAMs (mW) | standard cells (mW) |")
    check.note("|---|---|---|---|")
    for run, power in powers.items():
        check.note(f"| {run} | {1e3 * power['total']:.3f} | {1e3 * power['macro']:.3f} | {1e3 * power['cells']:.3f} |")
    if len(powers) != len(RUNS):
        return check.finish("no figure")

    idle_ratio = powers["idle"]["cells"] / powers["workload"]["cells"]
    half_ratio = powers["half_rate"]["total"] / powers["workload"]["total"]
    check.note("")
    check.note(f"idle standard-cell power over full load: {100 * idle_ratio:.1f}% (limit {100 * IDLE_LIMIT:.0f}%)")
    check.note(f"half-rate total power over full load: {100 * half_ratio:.1f}% (limit {100 * HALF_RATE_LIMIT:.0f}%)")
    if idle_ratio > IDLE_LIMIT:
        check.fault(f"idle standard-cell power is {100 * idle_ratio:.1f}% of full load, above {100 * IDLE_LIMIT:.0f}%")
    if half_ratio > HALF_RATE_LIMIT:
        check.fault(f"half-rate total power is {100 * half_ratio:.1f}% of full load, above {100 * HALF_RATE_LIMIT:.0f}%")
    figure = (f"full_mw {1e3 * powers['workload']['total']:.2f} idle_cells_pct {100 * idle_ratio:.1f} "
              f"half_rate_pct {100 * half_ratio:.1f}")
    return check.finish(figure)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_parser = commands.add_parser("window")
    window_parser.add_argument("--log", required=True)
    swap_parser = commands.add_parser("swap")
    swap_parser.add_argument("--folder", required=True)
    swap_parser.add_argument("--copy", required=True)
    swap_parser.add_argument("--from", dest="from_run", required=True)
    swap_parser.add_argument("--to", dest="to_run", required=True)
    verdict_parser = commands.add_parser("verdict")
    verdict_parser.add_argument("--folder", required=True)
    verdict_parser.add_argument("--def", dest="def_file", required=True)
    verdict_parser.add_argument("--spef", required=True)
    verdict_parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    if arguments.command == "window":
        return window(arguments)
    if arguments.command == "swap":
        return swap(arguments)
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
