#!/usr/bin/env python3
import argparse
import os
import re
import sys

from result import Check, read_status

SRAMS = ["ring bank 0", "ring bank 1", "ring bank 2", "ring bank 3", "ring bank 4",
         "lane 0", "lane 1", "lane 2", "lane 3", "fifo", "target library"]


def read_run(check, folder, run, expected):
    log = os.path.join(folder, f"{run}.log")
    if not check.require_file(log, f"log of run {run}"):
        return None
    status = read_status(os.path.join(folder, f"{run}.status"))
    if status != 0:
        check.fault(f"run {run}: the simulation ended with status {status}")
    done = None
    planted = []
    idcode = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"MBIST DONE done (\S+) any_fail (\S+) fail ([01xzXZ]+) expected ([01]+) tap_errors (\d+)", line)
            if match:
                done = match.groups()
            match = re.match(r"MBIST idcode (\S+) polls (\d+)", line)
            if match:
                idcode = match.group(1)
            if line.startswith("PLANTED FAULT"):
                planted.append(line.strip())
            if line.startswith("MBIST ERROR"):
                check.fault(f"run {run}: {line.strip()}")
    if done is None:
        check.fault(f"run {run}: the simulation printed no result")
        return None
    finished, any_fail, fail, wanted, tap_errors = done
    if len(fail) != len(SRAMS) or len(wanted) != len(SRAMS):
        check.fault(f"run {run}: unparsed fail bits {fail}")
        return None
    failing = [SRAMS[len(SRAMS) - 1 - index] for index, bit in enumerate(fail) if bit != "0"]
    expected_failing = [SRAMS[expected]] if expected >= 0 else []
    if idcode is None or idcode.lower() != "1ace0001":
        check.fault(f"run {run}: IDCODE read {idcode}")
    if finished != "1":
        check.fault(f"run {run}: the BIST did not report done")
    if int(tap_errors):
        check.fault(f"run {run}: {tap_errors} TAP errors")
    if any_fail != ("1" if expected_failing else "0"):
        check.fault(f"run {run}: any-fail bit {any_fail}")
    if failing != expected_failing:
        check.fault(f"run {run}: failing SRAMs {failing or 'none'}, expected {expected_failing or 'none'}")
    if expected >= 0 and len(planted) != 1:
        check.fault(f"run {run}: {len(planted)} faults were planted, one expected")
    return failing, planted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", action="append", required=True, help="NAME:EXPECTED, -1 for none")
    arguments = parser.parse_args()

    check = Check("mbist", arguments.folder)
    if not check.require_file(arguments.netlist, "final netlist"):
        return check.finish("no figure")

    check.note(f"netlist {arguments.netlist}, March C- over all SRAMs, started and read through the TAP")
    check.note("")
    check.note("| run | planted fault | SRAMs reported failing |")
    check.note("|---|---|---|")
    passed_clean = None
    clean_passing = 0
    caught = 0
    planted_runs = 0
    for entry in arguments.run:
        run, expected = entry.split(":")
        expected = int(expected)
        before = len(check.faults)
        outcome = read_run(check, arguments.folder, run, expected)
        if outcome is None:
            continue
        failing, planted = outcome
        where = SRAMS[expected] if expected >= 0 else "none"
        check.note(f"| {run} | {where} | {', '.join(failing) or 'none'} |")
        for line in planted:
            check.note(f"  {line}")
        ok = len(check.faults) == before
        if expected < 0:
            passed_clean = ok
            clean_passing = len(SRAMS) - len(failing)
        else:
            planted_runs += 1
            caught += 1 if ok else 0

    if passed_clean is None:
        check.fault("no run without a planted fault")
    if planted_runs == 0:
        check.fault("no run with a planted fault")
    figure = f"srams_passing {clean_passing} of {len(SRAMS)}, planted_faults_reported {caught} of {planted_runs}"
    return check.finish(figure)


if __name__ == "__main__":
    sys.exit(main())
