#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"damage: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# NETLIST
def statements(text, cell_pattern):
    for match in re.finditer(rf"^\s*({cell_pattern})\s+(\\\S+|\w+)\s*\(.*?\);", text, flags=re.M | re.S):
        yield match


def cut_chain(text):
    flops = [match for match in statements(text, r"sg13g2_sdfrbp\w*") if ".SCD(" in match.group(0)]
    if not flops:
        fail("no scan flop found")
    victim = flops[len(flops) // 2]
    body = re.sub(r"\.SCD\((.*?)\)(?=\s*[,)])", ".SCD(1'b0)", victim.group(0), count=1, flags=re.S)
    print(f"damage: scan input of {victim.group(2)} tied to 0")
    return text[:victim.start()] + body + text[victim.end():]


def drop_reset(text, prefix):
    count = 0

    def tie(match):
        nonlocal count
        if not match.group(2).lstrip("\\").startswith(prefix):
            return match.group(0)
        count += 1
        return re.sub(r"\.RESET_B\((.*?)\)(?=\s*[,)])", ".RESET_B(1'b1)", match.group(0), count=1, flags=re.S)

    text = re.sub(r"^\s*(sg13g2_s?dfrbp\w*)\s+(\\\S+|\w+)\s*\(.*?\);", tie, text, flags=re.M | re.S)
    if count == 0:
        fail(f"no flop under {prefix}")
    print(f"damage: reset of {count} flops under {prefix} tied inactive")
    return text


def plain_gates(text):
    count = 0

    def swap(match):
        nonlocal count
        if match.group(2).lstrip("\\").startswith("spare_"):
            return match.group(0)
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)(?=\s*[,)])", match.group(0), flags=re.S))
        if not {"GATE", "CLK", "GCLK"} <= set(pins):
            fail(f"clock gate {match.group(2)} has pins {sorted(pins)}")
        count += 1
        return f" sg13g2_and2_1 {match.group(2)} (.A({pins['GATE']}),\n    .B({pins['CLK']}),\n    .X({pins['GCLK']}));"

    text = re.sub(r"^\s*(sg13g2_slgcp_1)\s+(\\\S+\s|\w+)\s*\(.*?\);", swap, text, flags=re.M | re.S)
    if count == 0:
        fail("no clock gate found")
    print(f"damage: {count} clock gates replaced by AND gates")
    return text


# PARASITICS
def slow_pin(text, instance, pin, factor):
    match = re.search(r"^\*D_NET\s", text, flags=re.M)
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text[:match.start()] if match else "", flags=re.M))
    blocks = re.split(r"(?=^\*D_NET\s)", text, flags=re.M)
    count = 0
    for index, block in enumerate(blocks):
        if not block.startswith("*D_NET"):
            continue
        found = False
        for name, terminal in re.findall(r"^\*I\s+(\S+):(\S+)\s", block, flags=re.M):
            if terminal == pin and instance in names.get(name, name).replace("\\", ""):
                found = True
        if not found:
            continue
        lines = block.split("\n")
        section = None
        for position, line in enumerate(lines):
            words = line.split()
            if words[:1] in (["*CAP"], ["*RES"], ["*CONN"], ["*END"]):
                section = words[0]
            elif section == "*RES" and len(words) >= 4:
                words[-1] = f"{float(words[-1]) * factor:g}"
                lines[position] = " ".join(words)
                count += 1
        blocks[index] = "\n".join(lines)
    if count == 0:
        fail(f"no net reaching {instance} pin {pin} found")
    print(f"damage: {count} resistances of the net to {instance}/{pin} multiplied by {factor}")
    return "".join(blocks)


# FLOORPLAN
def lose_rows(text):
    rows = [match for match in re.finditer(r"^ROW\s.*$", text, flags=re.M)]
    if not rows:
        fail("no rows found")
    heights = sorted({int(match.group(0).split()[4]) for match in rows})
    limit = heights[len(heights) // 2]
    kept = [line for line in text.split("\n") if not (line.startswith("ROW ") and int(line.split()[4]) >= limit)]
    print(f"damage: rows from y = {limit} up dropped")
    return "\n".join(kept)


def grow_die(text):
    match = re.search(r"^DIEAREA\s.*$", text, flags=re.M)
    if not match:
        fail("no die area found")
    numbers = [int(value) for value in re.findall(r"-?\d+", match.group(0))]
    numbers[2] += 1000
    print(f"damage: die widened by 1000 database units")
    line = f"DIEAREA ( {numbers[0]} {numbers[1]} ) ( {numbers[2]} {numbers[3]} ) ;"
    return text[:match.start()] + line + text[match.end():]


# SPARES
def is_def(text):
    return re.search(r"^COMPONENTS\s+\d+\s*;", text, flags=re.M) is not None


def drop_statements(text, section, prefix):
    match = re.search(rf"^{section}\s+(\d+)\s*;\n(.*?)^END {section}$", text, flags=re.M | re.S)
    if not match:
        fail(f"no {section} section")
    body, count = re.subn(rf"^[ \t]*- {prefix}\w+ [^;]*;\n", "", match.group(2), flags=re.M)
    head = f"{section} {int(match.group(1)) - count} ;\n"
    return text[:match.start()] + head + body + text[match.end(2):], count


def drop_cluster(text, cluster):
    prefix = f"spare_c{cluster:02d}_"
    if is_def(text):
        text, components = drop_statements(text, "COMPONENTS", prefix)
        text, nets = drop_statements(text, "NETS", prefix)
        if components == 0:
            fail(f"no component named {prefix}*")
        print(f"damage: {components} components and {nets} nets of spare_c{cluster:02d} dropped")
        return text
    cells = [match for match in statements(text, r"sg13g2_\w+") if match.group(2).startswith(prefix)]
    if not cells:
        fail(f"no instance named {prefix}*")
    for match in reversed(cells):
        text = text[:match.start()] + text[match.end():]
    text, wires = re.subn(rf"^[ \t]*wire {prefix}\w+;\n", "", text, flags=re.M)
    print(f"damage: {len(cells)} instances and {wires} wires of spare_c{cluster:02d} dropped")
    return text


def float_pin(text, instance, pin):
    if is_def(text):
        start = text.index("\nNETS ")
        found = [match for match in re.finditer(rf" \( {re.escape(instance)} {re.escape(pin)} \)", text[start:])]
        if len(found) != 1:
            fail(f"{len(found)} connections of {instance} {pin} in NETS")
        match = found[0]
        print(f"damage: {instance} {pin} taken off its net in the DEF")
        return text[:start + match.start()] + text[start + match.end():]
    cells = [match for match in statements(text, r"sg13g2_\w+") if match.group(2) == instance]
    if len(cells) != 1:
        fail(f"{len(cells)} instances named {instance}")
    body, count = re.subn(rf"\.{pin}\((.*?)\)(?=\s*[,)])", f".{pin}()", cells[0].group(0), count=1, flags=re.S)
    if count == 0:
        fail(f"{instance} has no connected pin {pin}")
    print(f"damage: {instance} {pin} taken off its net in the netlist")
    return text[:cells[0].start()] + body + text[cells[0].end():]


# Moves the pin of the patch's first connect line to the net of a later line,
# as a layout whose used spare is off the patch
def stray_pin(text, patch):
    lines = []
    with open(patch) as handle:
        for line in handle:
            fields = re.sub(r"(^|\s)#.*$", "", line).split()
            if len(fields) == 4 and fields[0] in ("connect", "move"):
                lines.append(fields)
    joined = [fields for fields in lines if fields[0] == "connect"]
    if not joined:
        fail(f"no connect line in {patch}")
    _operation, instance, pin, net = joined[0]
    others = [fields[3] for fields in lines[lines.index(joined[0]) + 1:] if fields[3] != net]
    if not others:
        fail(f"no other net in {patch}")
    target = others[0]
    if is_def(text):
        start = text.index("\nNETS ")
        found = list(re.finditer(rf" \( {re.escape(instance)} {re.escape(pin)} \)", text[start:]))
        if len(found) != 1:
            fail(f"{len(found)} connections of {instance} {pin} in NETS")
        text = text[:start + found[0].start()] + text[start + found[0].end():]
        head = re.compile(rf"^\s*- {re.escape(target)}(?=\s)", flags=re.M).search(text, start)
        if not head:
            fail(f"no net {target} in NETS")
        text = text[:head.end()] + f" ( {instance} {pin} )" + text[head.end():]
        print(f"damage: {instance} {pin} moved from {net} to {target} in the DEF")
        return text
    cells = [match for match in statements(text, r"sg13g2_\w+") if match.group(2) == instance]
    if len(cells) != 1:
        fail(f"{len(cells)} instances named {instance}")
    plain = target.replace("\\", "")
    name = plain if re.match(r"^[A-Za-z_]\w*$", plain) else f"\\{plain} "
    body, count = re.subn(rf"\.{pin}\((.*?)\)(?=\s*[,)])", lambda _match: f".{pin}({name})", cells[0].group(0),
                          count=1, flags=re.S)
    if count == 0:
        fail(f"{instance} has no connected pin {pin}")
    print(f"damage: {instance} {pin} moved from {net} to {target} in the netlist")
    return text[:cells[0].start()] + body + text[cells[0].end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cut-chain", "drop-reset", "plain-gates", "slow-pin", "lose-rows", "grow-die",
                                         "drop-cluster", "float-pin", "stray-pin"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--prefix", default="u_regs.")
    parser.add_argument("--instance", default="u_tlib")
    parser.add_argument("--pin", default="A_CLK")
    parser.add_argument("--factor", type=float, default=10000.0)
    parser.add_argument("--cluster", type=int, default=0)
    parser.add_argument("--patch", help="netlist patch of an ECO")
    arguments = parser.parse_args()

    text = read(arguments.source)
    if arguments.kind == "cut-chain":
        text = cut_chain(text)
    elif arguments.kind == "drop-reset":
        text = drop_reset(text, arguments.prefix)
    elif arguments.kind == "plain-gates":
        text = plain_gates(text)
    elif arguments.kind == "slow-pin":
        text = slow_pin(text, arguments.instance, arguments.pin, arguments.factor)
    elif arguments.kind == "lose-rows":
        text = lose_rows(text)
    elif arguments.kind == "drop-cluster":
        text = drop_cluster(text, arguments.cluster)
    elif arguments.kind == "float-pin":
        text = float_pin(text, arguments.instance, arguments.pin)
    elif arguments.kind == "stray-pin":
        if not arguments.patch:
            fail("stray-pin needs --patch")
        text = stray_pin(text, arguments.patch)
    else:
        text = grow_die(text)
    write(arguments.target, text)


if __name__ == "__main__":
    main()
