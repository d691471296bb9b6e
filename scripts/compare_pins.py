#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation, ROUND_HALF_UP

MACRO = "ace_top"
GRID = Decimal("0.001")
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"}
DIRECTIONS = {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
SHAPES = {"ABUTMENT", "RING", "FEEDTHRU"}
ANTENNA = {
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
    "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
    "ANTENNAMAXCUTCAR",
}


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, path, lines, first_line):
        self.path = path
        self.items = []
        for number, line in enumerate(lines, start=first_line):
            for word in re.findall(r"[^\s;]+|;", line.split("#", 1)[0]):
                self.items.append((word, number))
        self.position = 0

    def error(self, message, line=None):
        if line is None:
            line = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        raise ParseError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.items):
            self.error(f"file ends inside MACRO {MACRO}")
        word, line = self.items[self.position]
        self.position += 1
        return word, line

    def statement(self):
        # Words up to the closing semicolon
        words = []
        while True:
            word, line = self.next()
            if word == ";":
                return words
            words.append(word)


def micrometres(tokens, word, line):
    try:
        value = Decimal(word)
    except InvalidOperation:
        tokens.error(f"not a number: {word}", line)
    if not value.is_finite():
        tokens.error(f"not a number: {word}", line)
    return int((value / GRID).quantize(Decimal(1), rounding=ROUND_HALF_UP))


def text(value):
    sign = "-" if value < 0 else ""
    whole, part = divmod(abs(value), 1000)
    return f"{sign}{whole}.{part:03d}".rstrip("0").rstrip(".")


def shape_text(shape):
    return f"{shape[0]} " + " ".join(text(value) for value in shape[1])


# PORT
def parse_port(tokens, pin):
    layers = {}
    layer = None
    while True:
        word, line = tokens.next()
        if word == "END":
            if not layers:
                tokens.error(f"pin {pin} has a PORT without shapes", line)
            return layers
        words = tokens.statement()
        if word == "LAYER":
            if len(words) != 1:
                tokens.error(f"pin {pin}: LAYER with options is not handled: {' '.join(words)}", line)
            layer = words[0]
            layers.setdefault(layer, set())
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.error(f"pin {pin}: {word} before any LAYER", line)
            values = [micrometres(tokens, value, line) for value in words]
            if word == "RECT":
                if len(values) != 4:
                    tokens.error(f"pin {pin}: RECT needs 4 numbers: {' '.join(words)}", line)
                x1, y1, x2, y2 = values
                values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            elif len(values) < 6 or len(values) % 2:
                tokens.error(f"pin {pin}: POLYGON needs 3 or more points: {' '.join(words)}", line)
            layers[layer].add((word, tuple(values)))
        else:
            tokens.error(f"pin {pin}: unknown statement in PORT: {word}", line)


# PIN
def parse_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": 0, "layers": {}}
    while True:
        word, line = tokens.next()
        if word == "END":
            closing, line = tokens.next()
            if closing != name:
                tokens.error(f"pin {name} closed by END {closing}", line)
            break
        if word == "PORT":
            pin["ports"] += 1
            for layer, shapes in parse_port(tokens, name).items():
                pin["layers"].setdefault(layer, set()).update(shapes)
            continue
        words = tokens.statement()
        value = " ".join(words)
        if word == "DIRECTION" and value in DIRECTIONS:
            pin["DIRECTION"] = value
        elif word == "USE" and value in USES:
            pin["USE"] = value
        elif word == "SHAPE" and value in SHAPES:
            pin["SHAPE"] = value
        elif word == "ANTENNAMODEL" and re.fullmatch(r"OXIDE\d", value):
            pass
        elif word in ANTENNA and len(words) in (1, 3) and (len(words) == 1 or words[1] == "LAYER"):
            micrometres(tokens, words[0], line)
        else:
            tokens.error(f"pin {name}: cannot parse {word} {value}", line)
    if pin["ports"] == 0:
        tokens.error(f"pin {name} has no PORT", line)
    if pin["DIRECTION"] is None or pin["USE"] is None:
        tokens.error(f"pin {name} lacks DIRECTION or USE", line)
    return pin


# MACRO
def parse_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    starts = [index for index, line in enumerate(lines) if re.fullmatch(rf"\s*MACRO\s+{MACRO}\s*", line)]
    if len(starts) != 1:
        raise ParseError(f"{path}: {len(starts)} MACRO {MACRO} statements, expected 1")
    tokens = Tokens(path, lines[starts[0] + 1:], starts[0] + 2)
    macro = {"CLASS": None, "FOREIGN": None, "ORIGIN": "0 0", "SIZE": None, "pins": {}, "obstructions": 0}
    while True:
        word, line = tokens.next()
        if word == "END":
            closing, line = tokens.next()
            if closing != MACRO:
                tokens.error(f"MACRO {MACRO} closed by END {closing}", line)
            break
        if word == "PIN":
            name, line = tokens.next()
            if name in macro["pins"]:
                tokens.error(f"pin {name} appears twice", line)
            macro["pins"][name] = parse_pin(tokens, name)
        elif word == "OBS":
            while True:
                word, line = tokens.next()
                if word == "END":
                    break
                if word in ("RECT", "POLYGON"):
                    macro["obstructions"] += 1
                tokens.statement()
        elif word in MACRO_STATEMENTS:
            words = tokens.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    tokens.error(f"cannot parse SIZE {' '.join(words)}", line)
                words = [text(micrometres(tokens, words[0], line)), "BY", text(micrometres(tokens, words[2], line))]
            elif word == "ORIGIN":
                if len(words) != 2:
                    tokens.error(f"cannot parse ORIGIN {' '.join(words)}", line)
                words = [text(micrometres(tokens, value, line)) for value in words]
            if word in macro:
                macro[word] = " ".join(words)
        else:
            tokens.error(f"unknown statement in MACRO {MACRO}: {word}", line)
    if macro["SIZE"] is None or macro["CLASS"] is None:
        tokens.error(f"MACRO {MACRO} lacks SIZE or CLASS", line)
    if not macro["pins"]:
        tokens.error(f"MACRO {MACRO} has no pins", line)
    return macro


# COMPARISON
def compare_shapes(name, layer, base, new):
    lines = []
    base_only = sorted(base - new)
    new_only = sorted(new - base)
    for base_shape, new_shape in zip(base_only, new_only):
        lines.append(f"FAIL pin {name} layer {layer}: base {shape_text(base_shape)}, new {shape_text(new_shape)}")
    for shape in base_only[len(new_only):]:
        lines.append(f"FAIL pin {name} layer {layer}: base {shape_text(shape)} is not in the new abstract")
    for shape in new_only[len(base_only):]:
        lines.append(f"FAIL pin {name} layer {layer}: new {shape_text(shape)} is not in the base")
    return lines


def compare_pin(name, base, new):
    lines = []
    for key in ("DIRECTION", "USE", "SHAPE"):
        if base[key] != new[key]:
            lines.append(f"FAIL pin {name}: {key} {base[key]} in the base, {new[key]} in the new abstract")
    if base["ports"] != new["ports"]:
        lines.append(f"FAIL pin {name}: {base['ports']} PORTs in the base, {new['ports']} in the new abstract")
    base_layers = sorted(base["layers"])
    new_layers = sorted(new["layers"])
    if base_layers != new_layers:
        lines.append(f"FAIL pin {name}: layers {' '.join(base_layers)} in the base, "
                     f"{' '.join(new_layers)} in the new abstract")
    for layer in sorted(set(base_layers) | set(new_layers)):
        lines.extend(compare_shapes(name, layer, base["layers"].get(layer, set()), new["layers"].get(layer, set())))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    try:
        base = parse_lef(arguments.base)
        new = parse_lef(arguments.lef)
    except ParseError as error:
        print(f"FAIL {error}")
        print("FAIL pins: an abstract cannot be parsed")
        return 1

    outline = []
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        if base[key] != new[key]:
            outline.append(f"FAIL outline: {key} {base[key]} in the base, {new[key]} in the new abstract")

    missing = sorted(set(base["pins"]) - set(new["pins"]))
    added = sorted(set(new["pins"]) - set(base["pins"]))
    changed = []
    lines = list(outline)
    lines += [f"FAIL pin {name} is missing in the new abstract" for name in missing]
    lines += [f"FAIL pin {name} is not in the base" for name in added]
    for name in sorted(set(base["pins"]) & set(new["pins"])):
        pin_lines = compare_pin(name, base["pins"][name], new["pins"][name])
        if pin_lines:
            changed.append(name)
            lines += pin_lines

    for line in lines:
        print(line)
    print(f"OBS is not compared ({base['obstructions']} shapes in the base, {new['obstructions']} in the new "
          "abstract), nor are the antenna figures")

    if not lines:
        print(f"PASS pins: {len(base['pins'])} pins and the outline equal to the base")
        return 0
    faults = ["the outline differs"] if outline else []
    total = len(base["pins"])
    for label, names in ((f"of {total} pins missing", missing), ("pins not in the base", added),
                         (f"of {total} pins changed", changed)):
        if names:
            shown = " ".join(names[:8]) + (" ..." if len(names) > 8 else "")
            faults.append(f"{len(names)} {label} ({shown})")
    print(f"FAIL pins: {', '.join(faults)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
