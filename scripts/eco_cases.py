"""Judges an ECO's new bench cases from two sign-off bench runs: on the patched RTL and on the frozen RTL."""

import argparse
import json
import re
import sys
from pathlib import Path


def read_cases(path):
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 1)
        if len(fields) != 2:
            sys.exit(f"eco_cases: {path} line {number}: give a run and its failure")
        cases.append((fields[0], fields[1]))
    if not cases:
        sys.exit(f"eco_cases: {path} names no case")
    return cases


def bench_runs(path):
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("bench")
    if check is None:
        sys.exit(f"eco_cases: {path} has no bench check")
    runs = {item["name"][4:]: item for item in check["items"] if item["name"].startswith("run/")}
    if not runs:
        sys.exit(f"eco_cases: {path} has no bench run")
    return runs


def log_of(item):
    match = re.search(r"see (\S+\.log)$", item.get("text", ""))
    return Path(match.group(1)).read_text(errors="replace") if match else item.get("text", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--patched", required=True, help="report.json of the bench on the patched RTL")
    parser.add_argument("--frozen", required=True, help="report.json of the patched bench on the frozen RTL")
    arguments = parser.parse_args()

    cases = read_cases(arguments.cases)
    faults = []
    for name, item in bench_runs(arguments.patched).items():
        if item["status"] != "pass":
            faults.append(f"patched RTL: run {name} does not pass: {item.get('text', '')[:200]}")

    frozen = bench_runs(arguments.frozen)
    matched = set()
    for run, failure in cases:
        names = [name for name in frozen if name.startswith(run)]
        if len(names) != 1:
            faults.append(f"frozen RTL: {len(names)} runs start with {run}, not one")
            continue
        name = names[0]
        matched.add(name)
        item = frozen[name]
        if item["status"] != "fail":
            faults.append(f"frozen RTL: run {name} passes, so its case does not show the defect")
        elif failure not in log_of(item):
            faults.append(f"frozen RTL: run {name} fails without '{failure}': {item.get('text', '')[:200]}")
        else:
            print(f"frozen RTL: run {name} fails with '{failure}'")
    for name, item in frozen.items():
        if name not in matched and item["status"] != "pass":
            faults.append(f"frozen RTL: run {name}, which holds no new case, fails: {item.get('text', '')[:200]}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {len(cases)} cases fail on the frozen RTL and every run passes on the patched RTL")


if __name__ == "__main__":
    main()
