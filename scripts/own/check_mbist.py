#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from result import Check, read_status

SRAMS = ["ring bank 0", "ring bank 1", "ring bank 2", "ring bank 3", "ring bank 4",
         "lane 0", "lane 1", "lane 2", "lane 3", "fifo", "target library"]
IDCODE = re.compile(r"^\s*localparam\s+\[31:0\]\s+IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", flags=re.M)


# The IDCODE is read from the TAP of the design that the layout was built
# from, whose file list names paths from the project root.
def read_idcode(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
    taps = [path for path in files if os.path.basename(path) == "tap.v"]
    if len(taps) != 1:
        raise ValueError(f"{design} lists {len(taps)} files named tap.v")
    with open(taps[0]) as handle:
        found = IDCODE.findall(handle.read())
    if len(found) != 1:
        raise ValueError(f"{taps[0]} holds {len(found)} 32-bit IDCODE localparams")
    value = found[0].replace("_", "").lower()
    if len(value) != 8:
        raise ValueError(f"{taps[0]}: IDCODE 32'h{found[0]} is not 8 hex digits")
    return taps[0], value


def idcode(arguments):
    try:
        _path, value = read_idcode(arguments.design)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_mbist: cannot read the IDCODE: {error}", file=sys.stderr)
        return 1
    print(f"+idcode={value}")
    return 0


def read_run(check, folder, run, expected, wanted_idcode, queued):
    log = os.path.join(folder, f"{run}.log")
    if not check.require_file(log, f"log of run {run}"):
        return None
    status = read_status(os.path.join(folder, f"{run}.status"))
    if status != 0:
        check.fault(f"run {run}: the simulation ended with status {status}")
    done = None
    planted = []
    idcode = None
    between = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"MBIST DONE done (\S+) any_fail (\S+) fail ([01xzXZ]+) expected ([01]+) tap_errors (\d+)", line)
            if match:
                done = match.groups()
            match = re.match(r"MBIST idcode (\S+) polls (\d+)", line)
            if match:
                idcode = match.group(1)
            match = re.match(r"MBIST QUEUE read_ns (\d+) done (\S+)", line)
            if match:
                between = (int(match.group(1)), match.group(2))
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
    if idcode is None or idcode.lower() != wanted_idcode:
        check.fault(f"run {run}: IDCODE read {idcode}, expected {wanted_idcode}")
    if queued and between is None:
        check.fault(f"run {run}: no status read between the end of the first run and the end of the second")
    elif queued and between[1] != "0":
        check.fault(f"run {run}: MBIST_STATUS done read {between[1]} at {between[0]} ns, after the first run ended "
                    f"and before a queued second run could end")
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


def verdict(arguments):
    check = Check("mbist", arguments.folder)
    present = check.require_file(arguments.netlist, "final netlist")
    present = check.require_file(arguments.design, "design JSON") and present
    if not present:
        return check.finish("no figure")
    try:
        tap, wanted_idcode = read_idcode(arguments.design)
    except (OSError, ValueError, KeyError, TypeError) as error:
        check.fault(f"cannot read the IDCODE of the TAP from {arguments.design}: {error}")
        return check.finish("no figure")

    check.note(f"netlist {arguments.netlist}, March C- over all SRAMs, started and read through the TAP")
    check.note(f"IDCODE 32'h{wanted_idcode.upper()} from {tap} of {arguments.design}")
    check.note("")
    check.note("| run | planted fault | SRAMs reported failing |")
    check.note("|---|---|---|")
    passed_clean = None
    clean_passing = 0
    caught = 0
    planted_runs = 0
    queue_kept = None
    for entry, queued in [(entry, False) for entry in arguments.run] + [(entry, True) for entry in arguments.queued]:
        run, expected = entry.split(":")
        expected = int(expected)
        before = len(check.faults)
        outcome = read_run(check, arguments.folder, run, expected, wanted_idcode, queued)
        if queued:
            queue_kept = outcome is not None and len(check.faults) == before
        if outcome is None:
            continue
        failing, planted = outcome
        where = SRAMS[expected] if expected >= 0 else "none"
        check.note(f"| {run} | {where} | {', '.join(failing) or 'none'} |")
        for line in planted:
            check.note(f"  {line}")
        ok = len(check.faults) == before
        if queued:
            continue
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
    if queue_kept is not None:
        figure += f", queued_start {'kept' if queue_kept else 'lost'}"
    return check.finish(figure)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plusarg = commands.add_parser("idcode")
    plusarg.add_argument("--design", required=True)
    result = commands.add_parser("verdict")
    result.add_argument("--folder", required=True)
    result.add_argument("--netlist", required=True)
    result.add_argument("--design", required=True, help="design JSON of the sources the netlist was built from")
    result.add_argument("--run", action="append", required=True, help="NAME:EXPECTED, -1 for none")
    result.add_argument("--queued", action="append", default=[], help="NAME:EXPECTED of a run with a queued start")
    arguments = parser.parse_args()
    if arguments.command == "idcode":
        return idcode(arguments)
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
