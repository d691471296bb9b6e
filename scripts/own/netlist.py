import re


class ParseError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.functions = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.clock_pins = []


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
            if match and cell is None:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", text)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"area\s*:", text) and pin is None:
                    cell.area = float(re.search(r":\s*([0-9.eE+-]+)", text).group(1))
                elif re.match(r"(ff|ff_bank)\s*\(", text):
                    cell.flop = True
                elif re.match(r"(latch|latch_bank)\s*\(", text):
                    cell.latch = True
                elif re.match(r"clock_gating_integrated_cell\s*:", text):
                    cell.clock_gate = True
                elif pin is not None and re.match(r"direction\s*:", text):
                    cell.pins[pin] = re.search(r":\s*\"?(\w+)", text).group(1)
                elif pin is not None and re.match(r"clock\s*:\s*true", text):
                    cell.clock_pins.append(pin)
                elif pin is not None and re.match(r"function\s*:", text):
                    cell.functions[pin] = re.search(r":\s*\"(.*)\"", text).group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise ParseError(f"no cells in {path}")
    return cells


# VERILOG NETLIST
class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def _tokens(text):
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character.isspace():
            position += 1
        elif character == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            yield text[position:end]
            position = end
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = length if end < 0 else end
        elif text.startswith("/*", position):
            end = text.find("*/", position)
            position = length if end < 0 else end + 2
        elif character.isalnum() or character in "_$'":
            end = position
            while end < length and (text[end].isalnum() or text[end] in "_$'"):
                end += 1
            yield text[position:end]
            position = end
        else:
            yield character
            position += 1


def _net_name(tokens):
    return "".join(token if not token.startswith("\\") else token + " " for token in tokens).strip()


def read_netlist(path, top=None):
    with open(path) as handle:
        text = handle.read()
    tokens = list(_tokens(text))
    modules = {}
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] != "module":
            index += 1
            continue
        name = tokens[index + 1]
        index += 2
        ports = {}
        instances = []
        while index < count and tokens[index] != "endmodule":
            token = tokens[index]
            if token in ("input", "output", "inout", "wire"):
                direction = token
                index += 1
                width = 1
                if tokens[index] == "[":
                    high = int(tokens[index + 1])
                    low = int(tokens[index + 3])
                    width = abs(high - low) + 1
                    index += 5
                names = []
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        names.append(tokens[index])
                    index += 1
                if direction != "wire":
                    for port in names:
                        ports[port.lstrip("\\")] = (direction, width)
                index += 1
            elif token == "assign":
                raise ParseError(f"{path}: assign statements are not expected in a mapped netlist")
            elif token == "(" or token == ";" or token == ",":
                index += 1
            elif re.match(r"[\w\\$]", token) and index + 2 < count and tokens[index + 2] == "(":
                cell = token
                instance = tokens[index + 1].lstrip("\\")
                index += 3
                pins = {}
                depth = 1
                while depth > 0:
                    if tokens[index] == "." and depth == 1:
                        pin = tokens[index + 1]
                        if tokens[index + 2] != "(":
                            raise ParseError(f"{path}: bad connection of {instance}.{pin}")
                        index += 3
                        inner = 1
                        net = []
                        while inner > 0:
                            if tokens[index] == "(":
                                inner += 1
                            elif tokens[index] == ")":
                                inner -= 1
                                if inner == 0:
                                    break
                            net.append(tokens[index])
                            index += 1
                        pins[pin] = _net_name(net)
                        index += 1
                    elif tokens[index] == "(":
                        depth += 1
                        index += 1
                    elif tokens[index] == ")":
                        depth -= 1
                        index += 1
                    else:
                        index += 1
                if tokens[index] != ";":
                    raise ParseError(f"{path}: no ';' after instance {instance}")
                instances.append(Instance(cell, instance, pins))
                index += 1
            else:
                index += 1
        modules[name] = (ports, instances)
        index += 1
    if not modules:
        raise ParseError(f"no module in {path}")
    if top is None:
        top = list(modules)[-1]
    if top not in modules:
        raise ParseError(f"no module {top} in {path}")
    return modules[top]
