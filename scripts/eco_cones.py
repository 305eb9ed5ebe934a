import argparse
import glob
import gzip
import random
import re
import sys

WIDTH = 16384
ALL = (1 << WIDTH) - 1


def fail(message):
    print(f"FAIL eco_cones: {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin_name)
                elif direction.group(1) == "output":
                    cell["outputs"][pin_name] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():])
                if direction:
                    cell.setdefault("buses", {})[bus.group(1)] = direction.group(1)
            cells[name] = cell
    return cells


def direction(cell, pin):
    if pin in cell["outputs"]:
        return "output"
    if pin in cell["inputs"]:
        return "input"
    return cell.get("buses", {}).get(re.sub(r"\[\d+\]$", "", pin))


def compile_function(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = text.strip()
    return compile(text, expression, "eval")


# NETLIST
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"{path}: no module")
    body = body.group(1)
    ports = {"input": [], "output": []}
    instances = {}
    assigns = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            kind, bus, high, low, name = declaration.groups()
            name = clean(name)
            if kind == "inout":
                fail(f"{path}: inout port {name}")
            if bus:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[kind].append(f"{name}[{bit}]")
            else:
                ports[kind].append(name)
            continue
        if statement.startswith("wire"):
            continue
        assign = re.match(r"^assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r"|1'b[01])$", statement)
        if assign:
            assigns.append((clean(assign.group(1)), clean(assign.group(2))))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, connections = instance.groups()
        if master not in cells:
            fail(f"{path}: no Liberty cell for {master}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENT + r"|1'b[01])?\s*\)", connections):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    return ports, instances, assigns


class Design:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports, self.instances, assigns = read_netlist(path, cells)
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if direction(cells[master], pin) == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.values = {}

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def leaf_key(self, net):
        """A name that both netlists share for a net that no gate computes, or None."""
        net = self.resolve(net)
        if net in ("1'b0", "1'b1"):
            return net
        if net not in self.driver:
            if net in self.ports["input"]:
                return "port:" + net
            return "undriven:" + net
        name, pin = self.driver[net]
        master = self.instances[name][0]
        cell = self.cells[master]
        if cell["sequential"] or cell["outputs"].get(pin) is None:
            return f"pin:{name}/{pin}"
        return None

    def value(self, net, leaves):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key == "1'b0":
                    self.values[current] = 0
                elif key == "1'b1":
                    self.values[current] = ALL
                else:
                    if key not in leaves:
                        leaves[key] = random.getrandbits(WIDTH)
                    self.values[current] = leaves[key]
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = [self.resolve(pins[p]) if p in pins else "1'b0" for p in self.cells[master]["inputs"]]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            variables = {p: self.values[n] for p, n in zip(self.cells[master]["inputs"], inputs)}
            self.values[current] = eval(functions[(master, pin)], {}, {"v": variables}) & ALL
            stack.pop()
        return self.values[net]


functions = {}


def data_pins(design, name):
    """The pins of a sequential cell that set its next state (all inputs but the clock)."""
    master, pins = design.instances[name]
    return sorted(p for p in pins if direction(design.cells[master], p) == "input" and p not in ("CLK", "clk", "clk_core"))


def added_reaches(design, name, added):
    stack = [design.resolve(design.instances[name][1][pin]) for pin in data_pins(design, name)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = design.leaf_key(net)
        if key is not None:
            if key.startswith("pin:") and key[4:].rsplit("/", 1)[0] in added:
                return True
            continue
        master, pins = design.instances[design.driver[net][0]]
        stack.extend(design.resolve(pins[pin]) for pin in design.cells[master]["inputs"] if pin in pins)
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="flat netlist of the frozen synthesis")
    parser.add_argument("--new", required=True, help="flat netlist of the patched synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    paths = []
    for pattern in arguments.liberty:
        found = glob.glob(pattern)
        if not found:
            fail(f"no Liberty file for {pattern}")
        paths.extend(found)
    cells = read_liberty(paths)
    for name, cell in cells.items():
        for pin, function in cell["outputs"].items():
            if function is not None and not cell["sequential"]:
                functions[(name, pin)] = compile_function(function)

    old = Design(arguments.old, cells)
    new = Design(arguments.new, cells)
    if old.ports != new.ports:
        fail("the two netlists have different ports")

    # COMPARED POINTS
    # Registers and macros by their inputs, outputs by their nets, with each leaf given the same
    # random word in both netlists.
    leaves = {}

    def points(design):
        result = {}
        for name, (master, pins) in design.instances.items():
            cell = design.cells[master]
            if cell["sequential"]:
                kind = "register"
            elif cell.get("buses") or any(f is None for f in cell["outputs"].values()):
                kind = "macro"
            else:
                continue
            for pin in data_pins(design, name):
                result[f"{name}/{pin}"] = (kind, name, pins[pin])
        for port in design.ports["output"]:
            result[f"port:{port}"] = ("port", port, port)
        return result

    old_points = points(old)
    new_points = points(new)
    removed = sorted(set(old_points) - set(new_points))
    if removed:
        fail(f"{len(removed)} points of the frozen netlist are gone, first {removed[0]}")
    added = sorted(set(new_points) - set(old_points))
    changed = [key for key in sorted(old_points)
               if new.value(new_points[key][2], leaves) != old.value(old_points[key][2], leaves)]
    for key in changed + added:
        if new_points[key][0] != "register":
            fail(f"{new_points[key][0]} input {key} changed; only registers may")
    old_registers = {point[1] for point in old_points.values()}
    new_registers = sorted({new_points[key][1] for key in added})
    if any(name in old_registers for name in new_registers):
        fail("a register of the frozen netlist gained a data pin")
    changed_registers = {new_points[key][1] for key in changed}

    # A register whose inputs read an added register has changed, even where no random word
    # happened to show it.
    for name in sorted(old_registers):
        if name in new.instances and added_reaches(new, name, set(new_registers)):
            changed_registers.add(name)
    changed_registers = sorted(changed_registers)
    print(f"eco_cones: {len(new_points)} points compared, {len(changed_registers)} registers changed, "
          f"{len(new_registers)} added")

    # CONES
    # Every gate behind a changed or added register's data pins, up to register outputs, macro
    # outputs, ports and constants.
    targets = changed_registers + new_registers
    cone = {}
    boundary = {}
    stack = []
    for name in targets:
        for pin in data_pins(new, name):
            stack.append(new.resolve(new.instances[name][1][pin]))
    while stack:
        net = stack.pop()
        key = new.leaf_key(net)
        if key is not None:
            boundary[net] = key
            continue
        name = new.driver[net][0]
        if name in cone:
            continue
        master, pins = new.instances[name]
        cone[name] = master
        for pin in new.cells[master]["inputs"]:
            if pin in pins:
                stack.append(new.resolve(pins[pin]))

    def net_name(net):
        return arguments.prefix + re.sub(r"[^\w\[\]]", "_", net)

    def cell_name(name):
        return arguments.prefix + re.sub(r"[^\w]", "_", name)

    with open(arguments.output, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {arguments.new} against {arguments.old}\n")
        for name in new_registers:
            master, pins = new.instances[name]
            clock = new.leaf_key(pins.get("CLK", "1'b0"))
            out.write(f"register {{{name}}} {master} {{{clock}}}\n")
        for name in changed_registers:
            out.write(f"changed {{{name}}}\n")
        for net, key in sorted(boundary.items()):
            out.write(f"leaf {net_name(net)} {{{key}}}\n")
        for name, master in sorted(cone.items()):
            pins = new.instances[name][1]
            connections = " ".join(f"{pin} {net_name(new.resolve(net))}" for pin, net in sorted(pins.items()))
            out.write(f"cell {cell_name(name)} {master} {{{connections}}}\n")
        for name in targets:
            pins = new.instances[name][1]
            for pin in data_pins(new, name):
                out.write(f"data {{{name}}} {pin} {net_name(new.resolve(pins[pin]))}\n")
    print(f"eco_cones: {len(cone)} gates in the cones, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
