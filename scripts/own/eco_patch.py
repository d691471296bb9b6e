import re

SPARE = re.compile(r"^spare_c(\d+)_([a-z]+\d+)$")


class PatchError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "").strip()


class Patch:
    def __init__(self, path):
        self.path = path
        self.nets = []
        self.pins = {}
        self.used = set()

    def spare_pins(self, instance):
        return {pin: net for (name, pin), (net, _operation, _line) in self.pins.items() if name == instance}


# Reads the patch in the form that the ECO stage of the flow applies, with
# names as the DEF writes them. Every spare named in a connect or move line is
# taken as used.
def read_patch(path):
    patch = Patch(path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = re.sub(r"(^|\s)#.*$", "", line).split()
            if not fields:
                continue
            operation, fields = fields[0], [unescape(field) for field in fields[1:]]
            if operation == "net":
                if len(fields) != 1:
                    raise PatchError(f"{path} line {number}: net takes a net name")
                patch.nets.append(fields[0])
            elif operation in ("connect", "move"):
                if len(fields) != 3:
                    raise PatchError(f"{path} line {number}: {operation} takes an instance, a pin and a net")
                instance, pin, net = fields
                if (instance, pin) in patch.pins:
                    raise PatchError(f"{path} line {number}: {instance}/{pin} is changed twice")
                if operation == "connect" and not SPARE.match(instance):
                    raise PatchError(f"{path} line {number}: {instance} is no spare cell")
                patch.pins[(instance, pin)] = (net, operation, number)
                if SPARE.match(instance):
                    patch.used.add(instance)
            else:
                raise PatchError(f"{path} line {number}: unknown operation '{operation}'")
    if not patch.pins:
        raise PatchError(f"{path} changes no pin")
    return patch
