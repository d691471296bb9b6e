#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

import netlist

# A dump of the netlist's own nets names no cell pin, and the timer annotates
# pins. Each pin is declared here as an alias of its net's signal, so the
# value changes are copied unchanged.


def split_connection(net):
    if net.startswith("{") and net.endswith("}"):
        return [part.strip() for part in net[1:-1].split(",")]
    return [net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the dump, e.g. ace_tb.dut")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    try:
        _ports, instances = netlist.read_netlist(arguments.netlist)
    except (netlist.ParseError, OSError, ValueError, IndexError) as error:
        print(f"vcd_pins: cannot read the netlist: {error}", file=sys.stderr)
        return 1
    wanted = arguments.scope.split(".")
    if not os.path.isfile(arguments.source):
        print(f"vcd_pins: missing dump {arguments.source}", file=sys.stderr)
        return 1

    # HEADER
    with open(arguments.source, "rb") as source, open(arguments.target, "wb") as target:
        header = []
        while True:
            line = source.readline()
            if not line:
                print("vcd_pins: no end of definitions", file=sys.stderr)
                return 1
            header.append(line.decode())
            if line.startswith(b"$enddefinitions"):
                break

        scopes = []
        codes = {}
        close_at = None
        for index, line in enumerate(header):
            words = line.split()
            if words[:2] == ["$scope", "module"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                if scopes == wanted and close_at is None:
                    close_at = index
                scopes.pop()
            elif words[:1] == ["$var"] and scopes == wanted and words[2] == "1" and len(words) == 6:
                codes[words[4]] = words[3]
        if close_at is None:
            print(f"vcd_pins: no scope {arguments.scope} in the dump", file=sys.stderr)
            return 1

        aliases = []
        declared = 0
        missing = 0
        for instance in instances:
            pins = []
            for pin, net in instance.pins.items():
                parts = split_connection(net)
                if len(parts) == 1:
                    if parts[0] in codes:
                        pins.append(f"$var wire 1 {codes[parts[0]]} {pin} $end\n")
                    elif not parts[0].startswith(("1'", "0'")) and parts[0]:
                        missing += 1
                    continue
                width = len(parts)
                for position, part in enumerate(parts):
                    if part in codes:
                        pins.append(f"$var wire 1 {codes[part]} {pin}[{width - 1 - position}] $end\n")
            if pins:
                aliases.append(f"$scope module {instance.name} $end\n")
                aliases.extend(pins)
                aliases.append("$upscope $end\n")
                declared += len(pins)

        target.write("".join(header[:close_at]).encode())
        target.write("".join(aliases).encode())
        target.write("".join(header[close_at:]).encode())

        # VALUE CHANGES
        shutil.copyfileobj(source, target, 1 << 24)

    print(f"vcd_pins: {declared} pins declared, {missing} single-net pins without a signal in the dump")
    return 0


if __name__ == "__main__":
    sys.exit(main())
