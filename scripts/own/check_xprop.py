#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_mbist import read_idcode
from result import Check, read_status

OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "hreadyout", "hresp"] + \
    [f"scan_out[{index}]" for index in range(8)] + ["tdo"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True, help="design JSON of the sources the netlist was built from")
    arguments = parser.parse_args()

    check = Check("xprop", arguments.folder)
    log = os.path.join(arguments.folder, "sim.log")
    present = check.require_file(arguments.netlist, "final netlist")
    present = check.require_file(log, "simulation log") and present
    present = check.require_file(arguments.design, "design JSON") and present
    if not present:
        return check.finish("no figure")
    try:
        _tap, wanted_idcode = read_idcode(arguments.design)
    except (OSError, ValueError, KeyError, TypeError) as error:
        check.fault(f"cannot read the IDCODE of the TAP from {arguments.design}: {error}")
        return check.finish("no figure")

    status = read_status(os.path.join(arguments.folder, "sim.status"))
    if status != 0:
        check.fault(f"the simulation ended with status {status}")

    # SIMULATION
    seen = {}
    done = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"XPROP output (\S+) samples (\d+) unknown (\d+) first_ns (-?[0-9.]+)", line)
            if match:
                seen[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
            match = re.match(r"XPROP DONE idcode (\S+) records (\d+) line_ends (\d+) ahb_errors (\d+) tap_errors (\d+) failed (\d+)", line)
            if match:
                done = match.groups()
            if line.startswith("XPROP TIMEOUT"):
                check.fault(f"the run did not finish: {line.strip()}")

    check.note(f"netlist {arguments.netlist}, four-state simulation from an unknown state")
    check.note("resets, configuration and library over AHB, one line of two pixels, IDCODE through the TAP")
    check.note("")
    check.note("| output | samples after reset | unknown | first unknown (ns) |")
    check.note("|---|---|---|---|")
    unknown_total = 0
    for name in OUTPUTS:
        if name not in seen:
            check.fault(f"no result for {name}")
            continue
        samples, unknown, first = seen[name]
        check.note(f"| {name} | {samples} | {unknown} | {first if unknown else '-'} |")
        unknown_total += unknown
        if unknown:
            check.fault(f"{name} is unknown in {unknown} of {samples} samples")
        if samples == 0:
            check.fault(f"{name} was never sampled")

    if done is None:
        if not check.faults:
            check.fault("the simulation printed no result")
    else:
        idcode, records, line_ends, ahb_errors, tap_errors, _failed = done
        check.note("")
        check.note(f"IDCODE {idcode}, records {records}, line ends {line_ends}, AHB errors {ahb_errors}, TAP errors {tap_errors}")
        if idcode.lower() != wanted_idcode:
            check.fault(f"IDCODE read {idcode}, expected {wanted_idcode}")
        if int(line_ends) < 1:
            check.fault("the line's end record did not come out")
        if int(ahb_errors) or int(tap_errors):
            check.fault(f"{ahb_errors} AHB errors, {tap_errors} TAP errors")

    return check.finish(f"unknown_samples {unknown_total} outputs {len(OUTPUTS)}")


if __name__ == "__main__":
    sys.exit(main())
