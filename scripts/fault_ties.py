#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"fault_ties: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, flags=re.M)
    end = re.search(rf"^END {name}", text, flags=re.M)
    if not start or not end:
        fail(f"no {name} section")
    return start.end(), end.start()


def tie_nets(text, tie_master, tie_pin):
    # Nets of the SRAM tie cells: (start, end, tie, pins) of each statement head.
    begin, end = section(text, "COMPONENTS")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", text[begin:end], flags=re.M))
    begin, end = section(text, "NETS")
    found = []
    for match in re.finditer(r"^\s*- \S+((?:\s*\(\s*\S+\s+\S+\s*\))+)", text[begin:end], flags=re.M):
        pins = PIN.findall(match.group(1))
        ties = [instance for instance, pin in pins if masters.get(instance) == tie_master and pin == tie_pin]
        loads = [(instance, pin) for instance, pin in pins if masters.get(instance, "").startswith("RM_")]
        if len(ties) == 1 and loads:
            found.append((begin + match.start(1), begin + match.end(1), ties[0], pins))
    if not found:
        fail(f"no net of a {tie_master} on SRAM pins")
    return found


def pin_text(pins):
    return " " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=["open", "overload", "polarity"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--tie", default="sg13g2_tiehi:L_HI")
    parser.add_argument("--opposite", default="sg13g2_tielo:L_LO")
    arguments = parser.parse_args()
    tie_master, tie_pin = arguments.tie.split(":")
    with open(arguments.source) as handle:
        text = handle.read()
    nets = tie_nets(text, tie_master, tie_pin)

    if arguments.damage == "open":
        start, end, tie, pins = next((net for net in nets if len(net[3]) > 2), nets[0])
        print(f"fault_ties: {pins[-1][0]}/{pins[-1][1]} taken off the net of {tie}")
        text = text[:start] + pin_text(pins[:-1]) + text[end:]

    elif arguments.damage == "overload":
        full = [net for net in nets if len(net[3]) - 1 == 8]
        if not full:
            fail("no tie cell with eight loads")
        start, end, tie, pins = full[0]
        donor = next((net for net in nets if net is not full[0] and len(net[3]) > 2), None)
        if donor is None:
            fail("no second shared tie cell")
        moved = donor[3][-1]
        print(f"fault_ties: {moved[0]}/{moved[1]} moved onto {tie}, which then drives 9 pins")
        edits = sorted([(start, end, pin_text(pins + [moved])), (donor[0], donor[1], pin_text(donor[3][:-1]))],
                       reverse=True)
        for edit_start, edit_end, replacement in edits:
            text = text[:edit_start] + replacement + text[edit_end:]

    else:
        opposite_master, opposite_pin = arguments.opposite.split(":")
        start, end, tie, pins = nets[0]
        print(f"fault_ties: {tie} turned into {opposite_master}")
        swapped = [(instance, opposite_pin if instance == tie else pin) for instance, pin in pins]
        text = text[:start] + pin_text(swapped) + text[end:]
        component = re.compile(rf"^(\s*- {re.escape(tie)} ){re.escape(tie_master)}\b", flags=re.M)
        text, count = component.subn(rf"\g<1>{opposite_master}", text, count=1)
        if count != 1:
            fail(f"no component {tie}")

    with open(arguments.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
