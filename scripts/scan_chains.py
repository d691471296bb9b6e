"""Traces the scan chains of a netlist from each scan output back to its scan input."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "own"))
import netlist  # noqa: E402

OUTPUTS = ("Q", "X", "Y")
CHAINS = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports, instances = netlist.read_netlist(arguments.netlist)
    drivers = {}
    for instance in instances:
        for pin, net in instance.pins.items():
            if pin in OUTPUTS and net:
                if net in drivers:
                    sys.exit(f"scan_chains: {net} has two drivers")
                drivers[net] = instance

    # BACKWARD WALK
    # Buffers, delay cells and the scan-enable gate at each output pass the
    # chain on their A input; a scan flop passes it on SCD.
    lines = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = 0
        seen = set()
        while net != f"scan_in[{chain}]":
            instance = drivers.get(net)
            if instance is None:
                sys.exit(f"scan_chains: chain {chain} stops at {net}, which nothing drives")
            if instance.name in seen:
                sys.exit(f"scan_chains: chain {chain} loops at {instance.name}")
            seen.add(instance.name)
            if "SCD" in instance.pins:
                flops += 1
                net = instance.pins["SCD"]
            elif "A" in instance.pins and re.match(r"sg13g2_(buf|dlygate|inv|and2)", instance.cell):
                net = instance.pins["A"]
            else:
                sys.exit(f"scan_chains: chain {chain} meets {instance.name} ({instance.cell}) at {net}")
        lines.append(f"scan: chain {chain} has {flops} flops")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
