#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

# USAGE
# python3 scripts/integration_tables.py --def build/flow/final/ace_top.def \
#     --signoff build/signoff/ace --checks build/checks --run "run 06" \
#     --out doc/integration_tables.rst
# --signoff may be given more than once when partial runs hold the figures.

MODES = ("func", "shift", "capture", "bist")
CLOCKS = ("clk", "hclk", "tck")
OWN_CORNERS = ("slow", "typ", "fast")
CORNER_ROLES = (("slow", "slow"), ("typ", "typical"), ("fast", "fast"))
POWER_RUNS = (("workload", "full load"), ("half_rate", "half rate"), ("idle", "idle"))
EDGE_ORDER = ("west", "south", "east", "north")

# A tap's current is taken over the edge of a square of this half width around
# its point. Any size up to half the strap pitch gives the same figure, because
# all current at the edge flows away from the source.
TAP_RADIUS_UM = 10.0
# The five taps of a rail must carry the total supply current within this
# share. The log gives the power to three digits and each segment current to
# four.
CURRENT_TOLERANCE = 0.005
# The worst drop of the voltage file must match the log's to its three digits
DROP_TOLERANCE_V = 6e-6


class LoopContinue(Exception):
    """A continue command inside a foreach body."""


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        fail(f"empty {what}: {path}")
    return text


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value):
    """A figure with thousands separators and two or three decimals."""
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


def figure(value):
    """A budget or period with at least one decimal."""
    text = f"{value:g}"
    return text if "." in text else text + ".0"


def significant(value, digits=3):
    return f"{value:.{digits}g}" if abs(value) >= 1e-3 or value == 0 else f"{value:.1g}"


# DEF PINS
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def parse_point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or len(tokens) < index + 4 or tokens[index + 3] != ")":
        fail(f"{where}: expected ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    try:
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except ValueError:
        fail(f"{where}: unparsed point '{' '.join(tokens[index:index + 4])}'")


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{where}: a pin statement must begin with '- NAME'")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            fail(f"{where}: unparsed '{tokens[index]}' in pin {pin['name']}")
        key = tokens[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            port = {"rects": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"rects": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = parse_point(tokens, index, where)
            high, index = parse_point(tokens, index, where)
            port["rects"].append((layer, low, high))
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"rects": [], "place": None}
                pin["ports"].append(port)
            point, index = parse_point(tokens, index, where)
            orientation = tokens[index]
            index += 1
            if orientation not in ORIENTATIONS:
                fail(f"{where}: unknown orientation {orientation} of pin {pin['name']}")
            port["place"] = (point, orientation)
        else:
            fail(f"{where}: pin {pin['name']} has '+ {key}', which this script does not read")
    return pin


def read_def(path):
    """Returns the die box in DEF units, the units per micron and the signal pins."""
    if not os.path.isfile(path):
        fail(f"missing DEF: {path}")
    units = None
    die = None
    declared = None
    pins = None
    statement = []
    start = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if pins is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        fail(f"{path}:{line_number}: the die area must be a rectangle of two points")
                    die = tuple(int(value) for point in points for value in point)
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    pins = []
                elif words[:1] == ["NETS"]:
                    break
                continue
            if words == ["END", "PINS"]:
                break
            for word in words:
                if not statement:
                    start = line_number
                if word == ";":
                    pins.append(parse_pin(statement, f"{path}:{start}"))
                    statement = []
                elif word.endswith(";"):
                    statement.append(word[:-1])
                    pins.append(parse_pin(statement, f"{path}:{start}"))
                    statement = []
                else:
                    statement.append(word)
        else:
            if pins is not None:
                fail(f"{path}: the PINS section has no END PINS")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA line")
    if pins is None:
        fail(f"{path}: no PINS section")
    if statement:
        fail(f"{path}:{start}: a pin statement without its ';'")
    if len(pins) != declared:
        fail(f"{path}: PINS declares {declared} pins and holds {len(pins)}")

    signals = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        where = f"{path}: pin {pin['name']}"
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            fail(f"{where} has no direction")
        if len(pin["ports"]) != 1 or len(pin["ports"][0]["rects"]) != 1 or pin["ports"][0]["place"] is None:
            fail(f"{where} is not one placed shape, which the table takes")
        (layer, low, high), = pin["ports"][0]["rects"]
        (origin_x, origin_y), orientation = pin["ports"][0]["place"]
        corners = [ORIENTATIONS[orientation](*low), ORIENTATIONS[orientation](*high)]
        xs = [origin_x + corner[0] for corner in corners]
        ys = [origin_y + corner[1] for corner in corners]
        box = (min(xs), min(ys), max(xs), max(ys))
        edges = [name for name, touches in (("west", box[0] <= die[0]), ("south", box[1] <= die[1]),
                                            ("east", box[2] >= die[2]), ("north", box[3] >= die[3])) if touches]
        if len(edges) != 1:
            fail(f"{where} touches {len(edges)} die edges, one expected")
        edge = edges[0]
        along = (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2
        signals.append({"name": pin["name"], "direction": pin["direction"], "layer": layer, "edge": edge,
                        "position": along / units,
                        "size": ((box[2] - box[0]) / units, (box[3] - box[1]) / units)})
    if not signals:
        fail(f"{path}: the PINS section holds no signal pin")
    return {"units": units, "die": tuple(value / units for value in die), "pins": signals}


# TCL SUBSET
# The constraints are Tcl. This reads the commands that they use, follows
# their source lines, and stops at any other command.
class MeanArrival:

    def __init__(self, clock):
        self.clock = clock


class Objects:

    def __init__(self, kind, names):
        self.kind = kind
        self.names = names


def split_conjunction(text):
    """Splits a condition at each && outside brackets, braces and quotes."""
    terms, depth, quoted, start, index = [], 0, False, 0, 0
    while index < len(text):
        character = text[index]
        if character == '"':
            quoted = not quoted
        elif not quoted and character in "[{":
            depth += 1
        elif not quoted and character in "]}":
            depth -= 1
        elif not quoted and depth == 0 and text.startswith("&&", index):
            terms.append(text[start:index])
            start = index + 2
            index += 1
        index += 1
    terms.append(text[start:])
    return terms


def split_list(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                fail(f"unbalanced braces in list '{text}'")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def matching(text, position, opening, closing, origin):
    depth = 0
    cursor = position
    while cursor < len(text):
        char = text[cursor]
        if char == "\\":
            cursor += 2
            continue
        if char == opening:
            depth += 1
        elif char == closing:
            depth -= 1
            if depth == 0:
                return cursor
        cursor += 1
    fail(f"{origin}: unbalanced '{opening}'")


def parse_substitutions(text, origin):
    """Splits a word's text into literal, variable and command parts."""
    parts = []
    literal = ""
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\" and position + 1 < len(text):
            literal += text[position + 1]
            position += 2
        elif char == "$":
            match = re.match(r"\$(?:\{([^}]*)\}|([A-Za-z_0-9:]+))", text[position:])
            if not match:
                fail(f"{origin}: unparsed '$' in '{text}'")
            if literal:
                parts.append(("text", literal))
                literal = ""
            parts.append(("variable", match.group(1) or match.group(2)))
            position += match.end()
        elif char == "[":
            end = matching(text, position, "[", "]", origin)
            if literal:
                parts.append(("text", literal))
                literal = ""
            parts.append(("command", text[position + 1:end]))
            position = end + 1
        else:
            literal += char
            position += 1
    if literal or not parts:
        parts.append(("text", literal))
    return parts


def split_commands(text, origin):
    """Returns (words, line, comment) for each command, where comment is the
    comment block right above it."""
    commands = []
    comment = []
    blank = True
    position = 0
    line = 1
    while position < len(text):
        char = text[position]
        if char == "\n":
            if blank:
                comment = []
            blank = True
            line += 1
            position += 1
            continue
        if char in " \t\r;":
            position += 1
            continue
        if char == "#":
            end = text.find("\n", position)
            end = len(text) if end < 0 else end
            comment.append(text[position + 1:end].strip())
            position = end
            blank = False
            continue
        start_line = line
        words = []
        while position < len(text) and text[position] not in "\n;":
            char = text[position]
            if char in " \t\r":
                position += 1
                continue
            if text.startswith("\\\n", position):
                position += 2
                line += 1
                continue
            expand = False
            if text.startswith("{*}", position) and position + 3 < len(text) and not text[position + 3].isspace():
                expand = True
                position += 3
            if text[position] == "{":
                end = matching(text, position, "{", "}", f"{origin}:{line}")
                body = text[position + 1:end]
                words.append((expand, "brace", body))
            elif text[position] == '"':
                end = position + 1
                while end < len(text) and text[end] != '"':
                    end += 2 if text[end] == "\\" else 1
                if end >= len(text):
                    fail(f"{origin}:{line}: unbalanced quote")
                body = text[position + 1:end]
                words.append((expand, "parts", parse_substitutions(body, f"{origin}:{line}")))
            else:
                end = position
                while end < len(text) and text[end] not in " \t\r\n;":
                    if text[end] == "[":
                        end = matching(text, end, "[", "]", f"{origin}:{line}")
                    elif text[end] == "\\":
                        end += 1
                    end += 1
                body = text[position:end]
                words.append((expand, "parts", parse_substitutions(body, f"{origin}:{line}")))
                end -= 1
            line += body.count("\n")
            position = end + 1
        commands.append((words, start_line, " ".join(comment)))
        comment = []
        blank = False
    return commands


class Constraints:
    """The port budgets of one mode."""

    def __init__(self, root, ports, mode):
        self.root = root
        self.ports = ports
        self.mode = mode
        self.variables = {}
        self.helpers = set()
        self.clocks = {}
        self.cases = {}
        self.delays = {}
        self.false_paths = {}
        self.bounds = {}
        self.multicycles = {}
        self.internal_cases = []
        self.derates = {}

    # EVALUATION
    def run_file(self, path):
        full = os.path.join(self.root, path) if not os.path.isabs(path) else path
        text = read_text(full, f"constraints of mode {self.mode}")
        return self.run_script(text, path)

    def run_script(self, text, origin):
        result = ""
        for words, line, comment in split_commands(text, origin):
            values = []
            for expand, kind, payload in words:
                value = payload if kind == "brace" else self.substitute(payload, f"{origin}:{line}")
                if expand:
                    values.extend(value if isinstance(value, list) else split_list(self.text(value, origin)))
                else:
                    values.append(value)
            result = self.command(values, f"{origin}:{line}", comment)
        return result

    def substitute(self, parts, where):
        values = []
        for kind, payload in parts:
            if kind == "text":
                values.append(payload)
            elif kind == "variable":
                if payload not in self.variables:
                    fail(f"{where}: variable {payload} is not set")
                values.append(self.variables[payload])
            else:
                values.append(self.run_script(payload, where))
        if len(values) == 1:
            return values[0]
        return "".join(self.text(value, where) for value in values)

    def text(self, value, where):
        if isinstance(value, str):
            return value
        if isinstance(value, list) and all(isinstance(item, str) for item in value):
            return " ".join(value)
        fail(f"{where}: an object is used as text")

    def condition(self, text, where):
        terms = split_conjunction(text)
        if len(terms) > 1:
            return all(self.condition(term, where) for term in terms)
        membership = re.fullmatch(r'\s*"([^"]*)"\s+(ni|in)\s+(\[.*\])\s*', text, flags=re.S)
        if membership:
            items = self.substitute(parse_substitutions(membership.group(3), where), where)
            if not isinstance(items, list):
                items = split_list(self.text(items, where))
            found = membership.group(1) in [self.text(item, where) for item in items]
            return found if membership.group(2) == "in" else not found
        value = self.text(self.substitute(parse_substitutions(text, where), where), where).strip()
        match = re.fullmatch(r"(!*)\s*(-?\d+)", value)
        if not match:
            fail(f"{where}: unparsed condition '{text}'")
        return (int(match.group(2)) != 0) ^ (len(match.group(1)) % 2 == 1)

    def objects(self, value, kinds, where):
        if isinstance(value, Objects) and value.kind in kinds:
            return value
        fail(f"{where}: expected {' or '.join(kinds)}, found '{value}'")

    def match_ports(self, patterns, where):
        found = []
        for pattern in split_list(self.text(patterns, where)):
            expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + r"\Z")
            names = [name for name in self.ports if expression.match(name)]
            if not names:
                fail(f"{where}: get_ports {pattern} matches no pin of the DEF")
            found.extend(name for name in names if name not in found)
        return Objects("ports", found)

    def options(self, arguments, flags, valued, where):
        found = {}
        rest = []
        index = 0
        while index < len(arguments):
            argument = arguments[index]
            if isinstance(argument, str) and argument in flags:
                found[argument] = True
                index += 1
            elif isinstance(argument, str) and argument in valued:
                if index + 1 >= len(arguments):
                    fail(f"{where}: {argument} without a value")
                found[argument] = arguments[index + 1]
                index += 2
            elif isinstance(argument, str) and re.match(r"-[a-z_]+$", argument):
                fail(f"{where}: option {argument} is not read by this script")
            else:
                rest.append(argument)
                index += 1
        return found, rest

    # COMMANDS
    def command(self, words, where, comment):
        name, arguments = words[0], words[1:]
        if not isinstance(name, str):
            fail(f"{where}: a command name must be text")
        if name == "set":
            if len(arguments) == 1:
                if arguments[0] not in self.variables:
                    fail(f"{where}: variable {arguments[0]} is not set")
                return self.variables[arguments[0]]
            if len(arguments) != 2:
                fail(f"{where}: set takes a name and a value")
            self.variables[arguments[0]] = arguments[1]
            return arguments[1]
        if name == "if":
            return self.command_if(arguments, where)
        if name == "info" and len(arguments) == 2 and arguments[0] == "exists":
            return "1" if arguments[1] in self.variables else "0"
        if name == "foreach" and len(arguments) == 3:
            names = split_list(arguments[0])
            items = arguments[1] if isinstance(arguments[1], list) else split_list(self.text(arguments[1], where))
            if not names or len(items) % len(names):
                fail(f"{where}: foreach over {len(items)} items with {len(names)} names")
            for start in range(0, len(items), len(names)):
                for offset, variable in enumerate(names):
                    self.variables[variable] = items[start + offset]
                try:
                    self.run_script(arguments[2], where)
                except LoopContinue:
                    pass
            return ""
        if name == "continue" and not arguments:
            raise LoopContinue()
        if name == "list":
            return [self.text(argument, where) for argument in arguments]
        if name == "source" and len(arguments) == 1:
            return self.command_source(self.text(arguments[0], where), where)
        if name == "at_mean_arrival" and "at_mean_arrival" in self.helpers and len(arguments) == 1:
            return ["-clock", arguments[0], "-reference_pin", MeanArrival(arguments[0])]
        if name == "get_ports" and len(arguments) == 1:
            return self.match_ports(arguments[0], where)
        if name == "get_pins" and len(arguments) == 1:
            return Objects("pins", split_list(self.text(arguments[0], where)))
        if name == "get_clocks" and len(arguments) == 1:
            return Objects("clocks", split_list(self.text(arguments[0], where)))
        if name == "all_clocks" and not arguments:
            return Objects("clocks", list(self.clocks))
        if name == "all_inputs":
            clock_ports = {clock["port"] for clock in self.clocks.values()}
            if arguments not in ([], ["-no_clocks"]):
                fail(f"{where}: all_inputs takes only -no_clocks here")
            return Objects("ports", [port for port, direction in self.ports.items() if direction == "INPUT"
                                     and not (arguments and port in clock_ports)])
        if name == "all_outputs" and not arguments:
            return Objects("ports", [port for port, direction in self.ports.items() if direction == "OUTPUT"])
        if name == "create_clock":
            return self.command_clock(arguments, where)
        if name in ("set_clock_uncertainty", "set_driving_cell", "set_load"):
            return ""
        if name == "set_timing_derate":
            options, rest = self.options(arguments, ("-early", "-late"), (), where)
            if len(rest) != 1 or len(options) != 1:
                fail(f"{where}: set_timing_derate needs one of -early and -late and a value")
            self.derates[next(iter(options))[1:]] = float(rest[0])
            return ""
        if name == "set_case_analysis" and len(arguments) == 2:
            target = self.objects(arguments[1], ("ports", "pins"), where)
            if target.kind == "pins":
                self.internal_cases.append((arguments[0], target.names))
            for port in target.names if target.kind == "ports" else []:
                self.cases[port] = (self.text(arguments[0], where), comment)
            return ""
        if name in ("set_input_delay", "set_output_delay"):
            return self.command_delay("in" if name == "set_input_delay" else "out", arguments, where)
        if name == "set_false_path":
            return self.command_false_path(arguments, where, comment)
        if name in ("set_max_delay", "set_min_delay"):
            return self.command_bound(name, arguments, where, comment)
        if name == "set_multicycle_path":
            return self.command_multicycle(arguments, where, comment)
        fail(f"{where}: command '{name}' is not read by this script")

    def command_if(self, arguments, where):
        index = 0
        while index < len(arguments):
            condition = arguments[index]
            body = arguments[index + 1] if index + 1 < len(arguments) else None
            if body == "then":
                index += 1
                body = arguments[index + 1] if index + 1 < len(arguments) else None
            if body is None:
                fail(f"{where}: if without a body")
            if self.condition(condition, where):
                return self.run_script(body, where)
            index += 2
            if index >= len(arguments):
                return ""
            if arguments[index] == "else" and index + 2 == len(arguments):
                return self.run_script(arguments[index + 1], where)
            if arguments[index] != "elseif":
                fail(f"{where}: unparsed if")
            index += 1
        return ""

    def command_source(self, path, where):
        project = os.path.realpath(self.root)
        full = os.path.realpath(os.path.join(self.root, path))
        if full == project or full.startswith(project + os.sep):
            return self.run_file(os.path.relpath(full, project))
        # A file outside the project is read only for the helper procedures that
        # the constraints call.
        text = read_text(full, f"file sourced at {where}")
        helpers = set(re.findall(r"^proc (at_mean_arrival)\b", text, flags=re.M))
        if not helpers:
            fail(f"{where}: {path} lies outside the project and defines no helper that this script knows")
        self.helpers |= helpers
        return ""

    def command_clock(self, arguments, where):
        options, rest = self.options(arguments, (), ("-name", "-period", "-waveform"), where)
        if "-period" not in options or len(rest) != 1:
            fail(f"{where}: create_clock needs -period and one port")
        ports = self.objects(rest[0], ("ports",), where).names
        if len(ports) != 1:
            fail(f"{where}: a clock on {len(ports)} ports")
        name = options.get("-name", ports[0])
        self.clocks[name] = {"port": ports[0], "period": float(options["-period"])}
        return ""

    def command_delay(self, direction, arguments, where):
        options, rest = self.options(arguments, ("-max", "-min", "-add_delay"),
                                     ("-clock", "-reference_pin"), where)
        if len(rest) != 2 or "-clock" not in options:
            fail(f"{where}: a delay needs -clock, a value and ports")
        try:
            value = float(rest[0])
        except (TypeError, ValueError):
            fail(f"{where}: unparsed delay value '{rest[0]}'")
        clock = self.text(options["-clock"], where)
        if clock not in self.clocks:
            fail(f"{where}: clock {clock} is not defined")
        reference = options.get("-reference_pin")
        relative = "mean" if isinstance(reference, MeanArrival) and reference.clock == clock else (
            "edge" if reference is None else "pin")
        sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
        for port in self.objects(rest[1], ("ports",), where).names:
            for side in sides:
                entry = self.delays.setdefault(port, {}).setdefault((direction, side), {})
                if "-add_delay" not in options:
                    entry.clear()
                entry[clock] = (value, relative)
        return ""

    def command_false_path(self, arguments, where, comment):
        options, rest = self.options(arguments, ("-setup", "-hold"), ("-from", "-to", "-through"), where)
        if rest:
            fail(f"{where}: unparsed arguments of set_false_path")
        both = "-setup" not in options and "-hold" not in options
        checks = {"setup", "hold"} if both else {side for side in ("setup", "hold") if f"-{side}" in options}
        for key in ("-from", "-to"):
            if key in options:
                target = self.objects(options[key], ("ports", "clocks", "pins"), where)
                for port in target.names if target.kind == "ports" else []:
                    entry = self.false_paths.setdefault(port, {"checks": set(), "reason": comment})
                    entry["checks"] |= checks
                    entry["reason"] = entry["reason"] or comment
        return ""

    def command_multicycle(self, arguments, where, comment):
        options, rest = self.options(arguments, ("-setup", "-hold"), ("-from", "-to", "-through"), where)
        if len(rest) != 1 or not re.fullmatch(r"\d+", self.text(rest[0], where)):
            fail(f"{where}: set_multicycle_path needs one whole number of cycles")
        for key in ("-from", "-to"):
            if key in options:
                target = self.objects(options[key], ("ports", "clocks", "pins"), where)
                for port in target.names if target.kind == "ports" else []:
                    side = "setup" if "-setup" in options or "-hold" not in options else "hold"
                    self.multicycles.setdefault(port, {})[side] = (int(rest[0]), comment)
        return ""

    def command_bound(self, name, arguments, where, comment):
        options, rest = self.options(arguments, ("-ignore_clock_latency",), ("-from", "-to", "-through"), where)
        if len(rest) != 1:
            fail(f"{where}: {name} needs one value")
        # A bound that also names its end pins covers only part of a port's paths
        pins = 0
        if "-to" in options:
            target = self.objects(options["-to"], ("ports", "clocks", "pins"), where)
            pins = len(target.names) if target.kind == "pins" else 0
        for key in ("-from", "-to"):
            if key in options:
                target = self.objects(options[key], ("ports", "clocks", "pins"), where)
                for port in target.names if target.kind == "ports" else []:
                    self.bounds.setdefault(port, {}).setdefault(name, []).append((float(rest[0]), pins, comment))
        return ""

    # BUDGET OF A PORT
    def budget(self, port):
        """Returns (cell text, reason or None)."""
        for clock, settings in self.clocks.items():
            if settings["port"] == port:
                return f"clock, {figure(settings['period'])} ns", None
        if port in self.cases:
            value, reason = self.cases[port]
            return f"case {value}", reason or None
        false_path = self.false_paths.get(port)
        if false_path and false_path["checks"] == {"setup", "hold"}:
            return "free", false_path["reason"] or None
        delays = self.delays.get(port, {})
        maxima = delays.get(("in", "max"), {}) or delays.get(("out", "max"), {})
        if maxima:
            direction = "in" if delays.get(("in", "max")) else "out"
            minima = delays.get((direction, "min"), {})
            values = sorted({value for value, _relative in maxima.values()})
            low = sorted({value for value, _relative in minima.values()})
            clocks = " and ".join(f"{clock}" if relative == "mean" else f"{clock} ({relative})"
                                  for clock, (_value, relative) in maxima.items())
            text = f"{direction} {'/'.join(figure(value) for value in values)} ns, {clocks}"
            if low != [0.0]:
                text += f", min {'/'.join(figure(value) for value in low) or 'none'}"
            return text, None
        bounds = self.bounds.get(port, {})
        if "set_max_delay" in bounds:
            parts = [f"{figure(value)} ns" if pins == 0 else f"{figure(value)} ns to {pins} pins"
                     for value, pins, _reason in sorted(bounds["set_max_delay"], key=lambda entry: entry[1])]
            reasons = " ".join(reason if reason.endswith(".") else reason + "."
                               for _value, _pins, reason in sorted(bounds["set_max_delay"], key=lambda entry: entry[1])
                               if reason)
            return f"bound {', '.join(parts)}, no clock", reasons or None
        return "free", None


def read_constraints(folder, root, ports):
    modes = {}
    for mode in MODES:
        constraints = Constraints(root, ports, mode)
        constraints.run_file(os.path.join(folder, f"{mode}.sdc"))
        if not constraints.clocks:
            fail(f"mode {mode} defines no clock")
        modes[mode] = constraints
    return modes


# PIN TABLE
def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_pins(pins, modes):
    """Groups bus bits that lie next to each other on one edge and layer, in bit
    order, with one direction, shape and budget."""
    for pin in pins:
        pin["base"], pin["bit"] = bus_bit(pin["name"])
        pin["budgets"] = tuple(modes[mode].budget(pin["name"]) for mode in MODES)
    order = sorted(pins, key=lambda pin: (EDGE_ORDER.index(pin["edge"]), pin["layer"], pin["position"]))
    groups = []
    for pin in order:
        last = groups[-1] if groups else None
        if last and last[-1]["bit"] is not None and pin["bit"] is not None and all(
                last[-1][key] == pin[key] for key in ("base", "edge", "layer", "direction", "size", "budgets")):
            step = pin["bit"] - last[-1]["bit"]
            if step in (1, -1) and (len(last) == 1 or step == last[-1]["bit"] - last[-2]["bit"]):
                last.append(pin)
                continue
        groups.append([pin])
    names = [pin["name"] for group in groups for pin in group]
    if len(names) != len(set(names)) or len(names) != len(pins):
        fail("pin grouping lost or repeated a pin")
    return groups


def pin_table(layout, modes, run):
    groups = group_pins(layout["pins"], modes)
    reasons = []
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 20 6 7 8 19 10 10 10 10",
        "",
        "   * - pin",
        "     - dir",
        "     - edge",
        "     - layer",
        "     - position along the edge (um)",
    ] + [f"     - {mode}" for mode in MODES]
    for group in groups:
        first, last = group[0], group[-1]
        if len(group) > 1:
            high = max(first["bit"], last["bit"])
            low = min(first["bit"], last["bit"])
            name = f"``{first['base']}[{high}:{low}]``"
            lsb, msb = (first, last) if first["bit"] == low else (last, first)
            pitch = abs(group[1]["position"] - group[0]["position"])
            even = all(abs(abs(b["position"] - a["position"]) - pitch) < 1e-6 for a, b in zip(group, group[1:]))
            position = f"{number(lsb['position'])} to {number(msb['position'])}"
            position += f" by {number(pitch)}" if even else " (uneven)"
        else:
            name = f"``{first['name']}``"
            position = number(first["position"])
        cells = []
        for text, reason in first["budgets"]:
            if reason:
                if reason not in reasons:
                    reasons.append(reason)
                text += f" ({reasons.index(reason) + 1})"
            cells.append(text)
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[first["direction"]]
        lines += [f"   * - {name}", f"     - {direction}", f"     - {first['edge']}", f"     - {first['layer']}",
                  f"     - {position}"] + [f"     - {cell}" for cell in cells]

    sizes = sorted({(pin["layer"], pin["size"]) for pin in layout["pins"]})
    die = layout["die"]
    text = [
        f"The table lists the {len(layout['pins'])} signal pins of {run} in {len(groups)} rows, on a die of "
        f"{number(die[2] - die[0])} x {number(die[3] - die[1])} um. Positions are pin centres, along x on the "
        "south and north edges and along y on the west and east edges, from the die's lower left corner. A bus "
        "runs from its lowest bit to its highest, at the pitch given.",
        "",
        "Pin shapes: " + ", ".join(f"{layer} {number(size[0])} x {number(size[1])} um" for layer, size in sizes)
        + ".",
        "",
        "Each mode column gives the budget of the constraints of that mode: the input or output delay and the "
        "clock that it counts from, at that clock's mean arrival at the block's registers. \"case\" is a pin "
        "held by case analysis, \"free\" a pin that the mode leaves untimed, \"bound\" a pin whose path has only "
        "a maximum delay, and \"clock\" a clock pin with its period.",
    ]
    minima = {modes[mode].delays[port][key].get(clock, (0.0,))[0]
              for mode in MODES for port in modes[mode].delays for key in modes[mode].delays[port]
              if key[1] == "min" for clock in modes[mode].delays[port][key]}
    if minima == {0.0}:
        text[-1] += " Every minimum delay is 0 ns."
    notes = ["", "Reasons given in the constraints:", ""]
    notes += [f"{index + 1}. {reason[0].upper() + reason[1:]}." if not reason.endswith(".") else
              f"{index + 1}. {reason}" for index, reason in enumerate(reasons)]
    return text + [""] + lines + (notes if reasons else [])


# SIGN-OFF OUTPUT
def read_signoff(folders, def_path, sdc_folder, root):
    runs = []
    def_hash = sha256(def_path)
    for folder in folders:
        path = os.path.join(folder, "report.json")
        try:
            report = json.loads(read_text(path, "sign-off report"))
            inputs = report["inputs"]
            figures = report["figures"]
            checks = report["checks"]
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{path}: unparsed sign-off report: {error}")
        if def_hash not in [value for key, value in inputs.items() if key.endswith(".def")]:
            fail(f"{path}: the sign-off run did not judge the DEF {def_path}")
        for mode in MODES:
            sdc = os.path.join(sdc_folder, f"{mode}.sdc")
            key = os.path.relpath(os.path.join(root, sdc), root)
            if inputs.get(key) != sha256(os.path.join(root, sdc)):
                fail(f"{path}: the sign-off run did not read this {key}")
        runs.append({"folder": folder, "figures": figures, "checks": checks})
    return runs


def pick(runs, check):
    for run in runs:
        if check in run["checks"]:
            return run
    fail(f"no sign-off output among {', '.join(run['folder'] for run in runs)} ran the check {check}")


# CLOCK TABLE
def read_own_clock(folder):
    path = os.path.join(folder, "clock", "report.txt")
    lines = read_text(path, "own clock check report").splitlines()
    verdict = re.match(r"CHECK clock (PASS|FAIL)\b", lines[0])
    if not verdict:
        fail(f"{path}: the first line is not the check's verdict")
    tables = {}
    table = None
    for number_, line in enumerate(lines, 1):
        heading = re.match(r"(slow|typ|fast) corner, functional constraints with their derates", line)
        nominal = re.match(r"(slow|typ|fast) corner without the derates", line)
        sram = re.match(r"\| SRAM clock pin \((slow|typ|fast)\) \|", line)
        if heading or nominal or sram:
            kind = "derated" if heading else "nominal" if nominal else "sram"
            table = tables.setdefault(((heading or nominal or sram).group(1), kind), {})
            continue
        if not line.startswith("|") or table is None:
            if not line.strip() and table:
                table = None
            continue
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if cells[0] in ("clock", "SRAM clock pin") or set(cells[0]) == {"-"}:
            continue
        try:
            table[cells[0]] = [float(cell) for cell in cells[1:]]
        except ValueError:
            fail(f"{path}:{number_}: unparsed row '{line}'")
    for corner in OWN_CORNERS:
        for kind in ("derated", "nominal", "sram"):
            if not tables.get((corner, kind)):
                fail(f"{path}: no {kind} latency table at the {corner} corner")
        for clock in CLOCKS:
            if clock not in tables[(corner, "derated")] or len(tables[(corner, "derated")][clock]) != 4:
                fail(f"{path}: no derated latency of {clock} at the {corner} corner")
            if clock not in tables[(corner, "nominal")] or len(tables[(corner, "nominal")][clock]) != 3:
                fail(f"{path}: no latency of {clock} without derates at the {corner} corner")
        if any(len(values) != 2 for values in tables[(corner, "sram")].values()):
            fail(f"{path}: an SRAM clock pin row without min and max at the {corner} corner")
    return verdict.group(1), tables


def clock_table(runs, checks_folder, modes, run_name):
    signoff = pick(runs, "clocks")
    figures = signoff["figures"]
    corners = {}
    for key in figures:
        match = re.fullmatch(r"clock_arrival_clk_func_((slow|typ|fast)_\w+)_ns", key)
        if match:
            corners[match.group(2)] = match.group(1)
    if set(corners) != {role for role, _name in CORNER_ROLES}:
        fail(f"{signoff['folder']}: sign-off figures clock_arrival_* do not cover slow, typical and fast")
    verdict, own = read_own_clock(checks_folder)
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 8 9 8 13 15 11 15 21",
        "",
        "   * - clock",
        "     - corner",
        "     - sinks",
        "     - mean at the flops, sign-off (ns)",
        "     - min to max with derates, own check (ns)",
        "     - skew with derates, own check (ns)",
        "     - min to max without derates, own check (ns)",
        "     - SRAM clock pins, min to max with derates, own check (ns)",
    ]
    for clock in CLOCKS:
        for role, label in CORNER_ROLES:
            key = f"clock_arrival_{clock}_func_{corners[role]}_ns"
            if key not in figures:
                fail(f"{signoff['folder']}: no figure {key}")
            mean = f"{figures[key]:.3f}"
            if role in OWN_CORNERS:
                sinks, low, high, skew = own[(role, "derated")][clock]
                nominal_low, nominal_high, _skew = own[(role, "nominal")][clock]
                cells = [f"{int(sinks):,}", f"{low:.3f} to {high:.3f}", f"{skew:.3f}",
                         f"{nominal_low:.3f} to {nominal_high:.3f}"]
                if clock == "clk":
                    srams = own[(role, "sram")].values()
                    cells.append(f"{min(value[0] for value in srams):.3f} to {max(value[1] for value in srams):.3f}"
                                 f" ({len(srams)} pins)")
                else:
                    cells.append("none")
            else:
                cells = ["", "not measured", "", "not measured", "not measured"]
            lines += [f"   * - ``{clock}``", f"     - {label}", f"     - {cells[0]}", f"     - {mean}"]
            lines += [f"     - {cell}" for cell in cells[1:]]
    status = signoff["checks"]["clocks"].get("status", "unknown")
    derates = modes["func"].derates
    if set(derates) != {"early", "late"}:
        fail("the functional constraints do not set both an early and a late derate")
    derate = ", ".join(f"{side} {derates[side]:g}" for side in ("early", "late"))
    text = [
        f"Clock insertion delay in the functional mode, from {run_name}. The mean arrival at the flops comes from "
        f"the sign-off figures ``clock_arrival_*`` (check clocks: {status}), which count the registers and leave "
        "out the SRAM clock pins. The minimum, maximum and skew come from the own clock check "
        f"({verdict}) at slow, typical and fast, over every flop and SRAM clock pin of the clock, with the "
        f"functional derates ({derate}) and without them.",
        "",
    ]
    return text + lines


# SUPPLY TABLE
def read_log(path):
    text = read_text(path, "IR log")
    fields = {}
    for key, pattern in (("net", r"Net\s*:\s*(\S+)"), ("power_w", r"Total power\s*:\s*(\S+)\s*W"),
                         ("supply_v", r"Supply voltage\s*:\s*(\S+)\s*V"),
                         ("average_drop_v", r"Average IR drop\s*:\s*(\S+)\s*V"),
                         ("worst_drop_v", r"Worstcase IR drop\s*:\s*(\S+)\s*V"),
                         ("drop_pct", r"Percentage drop\s*:\s*(\S+)\s*%"),
                         ("resistors", r"Number of resistors\s*:\s*(\d+)")):
        match = re.search(pattern, text)
        if not match:
            label = pattern.split("\\")[0]
            fail(f"{path}: no '{label}' line")
        fields[key] = match.group(1) if key == "net" else float(match.group(1))
    if "SCRIPT FINISHED" not in text:
        fail(f"{path}: the IR analysis did not finish")
    return fields


def read_currents(path, taps):
    """Sums, for each tap point, the segment currents that cross the edge of
    the square around it. Returns the sums and the number of segments."""
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
    sums = [0.0] * len(taps)
    nodes = [0] * len(taps)
    count = 0
    if not os.path.isfile(path):
        fail(f"missing IR current file: {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            fail(f"{path}: unexpected header")
        for row in reader:
            count += 1
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), float(current)
            except ValueError:
                fail(f"{path}:{reader.line_num}: unparsed line {','.join(row)}")
            if current < 0:
                fail(f"{path}:{reader.line_num}: negative current")
            for index, (layer, x, y) in enumerate(taps):
                first = layer0 == layer and abs(x0 - x) <= TAP_RADIUS_UM and abs(y0 - y) <= TAP_RADIUS_UM
                second = layer1 == layer and abs(x1 - x) <= TAP_RADIUS_UM and abs(y1 - y) <= TAP_RADIUS_UM
                if first != second:
                    sums[index] += current
                if first or second:
                    nodes[index] += 1
    for index, (layer, x, y) in enumerate(taps):
        if not nodes[index]:
            fail(f"{path}: no {layer} grid node within {TAP_RADIUS_UM} um of the tap at ({x}, {y})")
    return sums, count


def read_voltages(path, net, supply):
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    worst = None
    count = 0
    if not os.path.isfile(path):
        fail(f"missing IR voltage file: {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            fail(f"{path}: unexpected header")
        for row in reader:
            count += 1
            try:
                instance, _terminal, _layer, x, y, voltage = row
                drop = supply - float(voltage) if net == "VDD" else float(voltage) - supply
                place = (float(x), float(y))
            except ValueError:
                fail(f"{path}:{reader.line_num}: unparsed line {','.join(row)}")
            if worst is None or drop > worst[0]:
                worst = (drop, instance, place)
    if worst is None:
        fail(f"{path}: no voltage")
    return worst, count


def supply_table(runs, limits_path, run_name):
    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
        sources = limits["power"]["sources"]
        drop_limit = float(limits["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{limits_path}: no power.sources or limits.ir_drop_pct: {error}")
    signoff = pick(runs, "ir")
    folder = os.path.join(signoff["folder"], "ir")
    logs = {}
    for net in sorted(sources):
        logs[net] = read_log(os.path.join(folder, f"{net}.log"))
        if logs[net]["net"] != net:
            fail(f"{folder}/{net}.log: the log is of net {logs[net]['net']}")
    supply = max(log["supply_v"] for log in logs.values())
    if supply <= 0:
        fail(f"{folder}: no log gives a positive supply voltage")
    rows = []
    drops = []
    for net, log in logs.items():
        taps = [(str(layer), float(x), float(y)) for layer, x, y in sources[net]]
        currents, count = read_currents(os.path.join(folder, f"{net}.current.csv"), taps)
        if count != int(log["resistors"]):
            fail(f"{folder}/{net}.current.csv: {count} segments, the log counts {int(log['resistors'])}")
        total = log["power_w"] / supply
        if abs(sum(currents) - total) > CURRENT_TOLERANCE * total:
            fail(f"{folder}/{net}.current.csv: the {len(taps)} taps carry {1e3 * sum(currents):.3f} mA, the total "
                 f"supply current is {1e3 * total:.3f} mA ({1e3 * log['power_w']:.1f} mW at {supply} V), off by "
                 f"more than {100 * CURRENT_TOLERANCE}%")
        worst, _count = read_voltages(os.path.join(folder, f"{net}.voltage.csv"), net, log["supply_v"])
        if abs(worst[0] - log["worst_drop_v"]) > DROP_TOLERANCE_V:
            fail(f"{folder}/{net}.voltage.csv: worst drop {1e3 * worst[0]:.4f} mV, the log gives "
                 f"{1e3 * log['worst_drop_v']:.4f} mV")
        for index, ((layer, x, y), current) in enumerate(zip(taps, currents)):
            rows.append((f"{net} {index + 1}", layer, x, y, current))
        rows.append((f"{net} sum", "", None, None, sum(currents), total))
        drops.append((net, log, worst))

    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 16 16 16 16 18",
        "",
        "   * - tap",
        "     - layer",
        "     - x (um)",
        "     - y (um)",
        "     - current (mA)",
    ]
    for row in rows:
        if row[2] is None:
            lines += [f"   * - {row[0]}", "     -", "     -", "     -",
                      f"     - {1e3 * row[4]:.3f} (supply current {1e3 * row[5]:.3f})"]
        else:
            lines += [f"   * - {row[0]}", f"     - {row[1]}", f"     - {number(row[2])}", f"     - {number(row[3])}",
                      f"     - {1e3 * row[4]:.3f}"]
    status = signoff["checks"]["ir"].get("status", "unknown")
    text = [
        f"Supply taps, from {run_name}. The points are the specification's limits (power.sources), counted from "
        "west to east. Each current is that of the sign-off IR analysis (check ir: "
        f"{status}) at full load, {1e3 * drops[0][1]['power_w']:.1f} mW from the sign-off workload. A tap's "
        "current is the sum of the currents of the grid segments that cross the edge of a square of "
        f"{figure(2 * TAP_RADIUS_UM)} um around its point, which all flow away from the tap. The five taps of "
        f"each rail must add up to the total supply current (power over {supply} V) within "
        f"{100 * CURRENT_TOLERANCE:g}%, and the segment count must match the analysis log, or the script stops.",
        "",
    ] + lines + [
        "",
        f"Static IR drop at full load, from {run_name}. The drops come from the sign-off IR analysis's logs, "
        "and the worst point is a cell terminal with the worst drop in its voltage file.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 12 16 14 16 12 30",
        "",
        "   * - net",
        "     - worst drop (mV)",
        "     - worst drop (%)",
        "     - average drop (mV)",
        "     - limit (%)",
        "     - worst point, x and y (um)",
    ]
    for net, log, worst in drops:
        lines_net = [f"   * - {net}", f"     - {1e3 * log['worst_drop_v']:.2f}", f"     - {log['drop_pct']:.2f}",
                     f"     - {1e3 * log['average_drop_v']:.2f}", f"     - {drop_limit:g}",
                     f"     - {number(worst[2][0])}, {number(worst[2][1])}"]
        text += lines_net
    return text


# POWER TABLE
def power_table(checks_folder, run_name):
    path = os.path.join(checks_folder, "power", "report.txt")
    lines = read_text(path, "own power check report").splitlines()
    verdict = re.match(r"CHECK power (PASS|FAIL)\b", lines[0])
    if not verdict:
        fail(f"{path}: the first line is not the check's verdict")
    if not any(line.startswith("typical corner") for line in lines):
        fail(f"{path}: the report does not say that it is at the typical corner")
    header = "| run | total (mW) | SRAMs (mW) | standard cells (mW) |"
    if header not in lines:
        fail(f"{path}: no power table")
    powers = {}
    for number_, line in enumerate(lines[lines.index(header) + 2:], lines.index(header) + 3):
        if not line.startswith("|"):
            break
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        try:
            powers[cells[0]] = [float(cell) for cell in cells[1:4]]
        except (ValueError, IndexError):
            fail(f"{path}:{number_}: unparsed row '{line}'")
    for run, _label in POWER_RUNS:
        if run not in powers:
            fail(f"{path}: no power of the run {run}")
    full = powers["workload"][0]
    full_cells = powers["workload"][2]
    table = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 16 14 18 14 18 20",
        "",
        "   * - load",
        "     - total (mW)",
        "     - standard cells (mW)",
        "     - SRAMs (mW)",
        "     - total over full load",
        "     - standard cells over full load",
    ]
    for run, label in POWER_RUNS:
        total, srams, cells = powers[run]
        table += [f"   * - {label}", f"     - {significant(total)}", f"     - {significant(cells)}",
                  f"     - {significant(srams)}", f"     - {100 * total / full:.1f}%",
                  f"     - {100 * cells / full_cells:.1f}%"]
    text = [
        f"Power at the typical corner, from {run_name}. The figures come from the own power check "
        f"({verdict.group(1)}) on the final netlist with extracted parasitics and each bench run's activity. "
        "They are rounded to three digits, which is what the power report gives.",
        "",
    ]
    return text + table


# OUTPUT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--root", default=".")
    parser.add_argument("--signoff", action="append", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--limits", default="signoff/ace.limits.toml")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_file)
        # The own checks keep no hash of the layout they read, so reports older
        # than the DEF are taken as left over from an earlier layout.
        for check in ("clock", "power"):
            report = os.path.join(arguments.checks, check, "report.txt")
            if os.path.isfile(report) and os.path.getmtime(report) < os.path.getmtime(arguments.def_file):
                fail(f"{report} is older than the DEF {arguments.def_file}")
        ports = {pin["name"]: pin["direction"] for pin in layout["pins"]}
        modes = read_constraints(arguments.constraints, arguments.root, ports)
        runs = read_signoff(arguments.signoff, arguments.def_file, arguments.constraints, arguments.root)
        sections = {
            "pins": pin_table(layout, modes, arguments.run),
            "clocks": clock_table(runs, arguments.checks, modes, arguments.run),
            "supply": supply_table(runs, arguments.limits, arguments.run),
            "power": power_table(arguments.checks, arguments.run),
        }
    except Failure as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1

    output = [f".. Generated by scripts/integration_tables.py from the final DEF, the constraints of the four modes, "
              f"the sign-off output and the own checks of {arguments.run}. Do not edit.", ""]
    for name, lines in sections.items():
        output += [f".. {name} table", ""] + lines + ["", f".. end of {name} table", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"integration_tables: wrote {arguments.out} from {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
