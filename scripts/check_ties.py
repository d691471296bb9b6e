#!/usr/bin/env python3
import argparse
import collections
import re
import sys


class TieError(Exception):
    pass


# RTL
def literal_bits(text):
    # Bits of a constant connection, most significant first, or None.
    text = text.strip()
    match = re.fullmatch(r"\{\s*(\d+)\s*\{\s*(.+?)\s*\}\s*\}", text)
    if match:
        inner = literal_bits(match.group(2))
        return None if inner is None else inner * int(match.group(1))
    match = re.fullmatch(r"(\d+)\s*'\s*([bhd])\s*([0-9a-fA-F_]+)", text)
    if not match:
        return None
    width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [(value >> bit) & 1 for bit in reversed(range(width))]


def read_constant_pins(paths):
    # Macro master -> {pin: value} for every pin that an RTL wrapper ties off.
    expected = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\b(RM_\w+)\s+(\w+)\s*\((.*?)\);", text, flags=re.S):
            master = match.group(1)
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                bits = literal_bits(connection)
                if bits is None:
                    continue
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            if master in expected and expected[master] != pins:
                raise TieError(f"{path}: {master} is tied off differently in two wrappers")
            expected[master] = pins
    if not expected:
        raise TieError("no SRAM macro instance in the RTL files")
    if not any(expected.values()):
        raise TieError("no constant pin on any SRAM macro in the RTL files")
    return expected


# LIBERTY
def read_tie_cells(path):
    # Tie cell -> (output pin, value), and the library's fanout limit.
    with open(path) as handle:
        text = handle.read()
    limit = re.search(r"default_max_fanout\s*:\s*([\d.]+)", text)
    if not limit:
        raise TieError(f"{path}: no default_max_fanout")
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    ties = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, flags=re.S):
            function = re.search(r"function\s*:\s*\"([01])\"", pin_body)
            if function and re.search(r"direction\s*:\s*\"?output", pin_body):
                pin_limit = re.search(r"max_fanout\s*:\s*([\d.]+)", pin_body)
                ties[name] = (pin, int(function.group(1)), float(pin_limit.group(1)) if pin_limit else None)
    if not ties:
        raise TieError(f"{path}: no tie cell")
    return ties, float(limit.group(1))


# DEF
def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"COMPONENTS \d+", text):
                section = "components"
                continue
            if re.match(r"NETS \d+", text):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            head = statement.split(" + ")[0]
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise TieError(f"{path}: unreadable {section} entry near '{' '.join(words[:4])}'")
            if section == "components":
                components[words[1]] = words[2]
            else:
                nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not components:
        raise TieError(f"{path}: no COMPONENTS section")
    if not nets:
        raise TieError(f"{path}: no NETS section")
    return components, nets


# CHECK
def check(expected, ties, limit, components, nets):
    failures = []
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    macros = [name for name, master in components.items() if master in expected and expected[master]]
    if not macros:
        raise TieError("the DEF holds no SRAM macro with constant pins")
    checked = 0
    used = collections.defaultdict(int)
    for macro in sorted(macros):
        for pin, value in sorted(expected[components[macro]].items()):
            checked += 1
            net = net_of.get((macro, pin))
            if net is None:
                failures.append(f"{macro}/{pin} is not connected")
                continue
            drivers = [(instance, name) for instance, name in nets[net]
                       if components.get(instance) in ties and ties[components[instance]][0] == name]
            others = [(instance, name) for instance, name in nets[net]
                      if (instance, name) not in drivers and components.get(instance) not in expected]
            if len(drivers) != 1 or others:
                failures.append(f"{macro}/{pin} is on net {net}, which is not driven by one tie cell alone")
                continue
            tie = drivers[0][0]
            tie_pin, tie_value, tie_limit = ties[components[tie]]
            if tie_value != value:
                failures.append(f"{macro}/{pin} must be {value} and is driven by {tie} ({components[tie]})")
            if tie in used:
                continue
            loads = len(nets[net]) - 1
            used[tie] = loads
            if loads > (tie_limit or limit):
                failures.append(f"{tie} drives {loads} pins, over the fanout limit of {tie_limit or limit:g}")
            if {instance for instance, name in nets[net] if instance != tie} != {macro}:
                failures.append(f"{tie} drives pins of more than one macro")
    return failures, checked, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        expected = read_constant_pins(arguments.rtl)
        ties, limit = read_tie_cells(arguments.liberty)
        components, nets = read_def(arguments.def_path)
        failures, checked, used = check(expected, ties, limit, components, nets)
    except (OSError, TieError) as error:
        print(f"check_ties: {error}")
        return 1
    all_ties = sum(1 for master in components.values() if master in ties)
    largest = max(used.values()) if used else 0
    print(f"{all_ties} tie cells in the DEF, {len(used)} of them on {checked} constant SRAM pins, "
          f"largest fanout {largest}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'PASS' if not failures else 'FAIL'} constant SRAM pins")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
