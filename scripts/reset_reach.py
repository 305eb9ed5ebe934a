#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
from collections import defaultdict, deque

# CELL CLASSES
# Storage cells by type: data and enable pins, then synchronous and asynchronous reset or set
# pins. A latch is transparent, so whatever reaches its inputs passes on to its output.
FLOPS = {
    "$ff": (("D",), (), (), ()),
    "$dff": (("D",), (), (), ()),
    "$dffe": (("D",), ("EN",), (), ()),
    "$sdff": (("D",), (), ("SRST",), ()),
    "$sdffe": (("D",), ("EN",), ("SRST",), ()),
    "$sdffce": (("D",), ("EN",), ("SRST",), ()),
    "$adff": (("D",), (), (), ("ARST",)),
    "$adffe": (("D",), ("EN",), (), ("ARST",)),
    "$aldff": (("D",), (), (), ("ALOAD", "AD")),
    "$aldffe": (("D",), ("EN",), (), ("ALOAD", "AD")),
    "$dffsr": (("D",), (), (), ("SET", "CLR")),
    "$dffsre": (("D",), ("EN",), (), ("SET", "CLR")),
}
LATCHES = {
    "$dlatch": (("D",), ("EN",), (), ()),
    "$adlatch": (("D",), ("EN",), (), ("ARST",)),
    "$dlatchsr": (("D",), ("EN",), (), ("SET", "CLR")),
    "$sr": ((), (), (), ("SET", "CLR")),
}

PIN_ROLES = {"EN": "enable", "SRST": "synchronous reset", "ARST": "asynchronous reset", "SET": "asynchronous set",
             "CLR": "asynchronous reset", "ALOAD": "asynchronous load"}

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
SELECT = {"$mux", "$pmux", "$bwmux", "$tribuf", "$bmux", "$demux", "$slice", "$concat"}
WHOLE = {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub",
    "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$alu", "$lcu", "$fa", "$macc",
    "$macc_v2", "$lut", "$sop", "$initstate", "$anyconst", "$anyseq", "$allconst", "$allseq",
}
SINKS = {
    "$assert", "$assume", "$cover", "$live", "$fair", "$check", "$print", "$scopeinfo",
    "$specify2", "$specify3", "$specrule",
}
GATE = re.compile(r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|MUX4|MUX8|MUX16|"
                  r"AOI3|OAI3|AOI4|OAI4|TBUF)_$")


class Unusable(Exception):
    pass


def polarity(parameters, name):
    return "1" if int(parameters.get(name, "1"), 2) else "0"


# YOSYS
def case_analysis(sdc):
    pattern = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]")
    ties = []
    for line in sdc.read_text().splitlines():
        match = pattern.match(line)
        if match:
            ties.append((match.group(2), match.group(1)))
    return ties


def read_script(design, rtl, cells, ties):
    files = []
    for name in design["files"]:
        path = pathlib.Path(name)
        if path.parts[0] == "rtl":
            path = rtl.joinpath(*path.parts[1:])
        files.append(path)
    blackboxes = list(design.get("macros", []))
    for macro in blackboxes:
        path = pathlib.Path("macros") / f"{macro}.sv"
        if path.is_file():
            files.append(path)
    for path in cells:
        files.append(path)
        if path.is_file():
            blackboxes += re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE)
    for path in files:
        if not path.is_file():
            raise Unusable(f"missing file {path}")

    top = design["top"]
    options = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
    sources = " ".join(str(path.resolve()) for path in files)
    lines = [f"read_slang --ignore-assertions --top {top} {options} {sources}",
             f"hierarchy -top {top}",
             f"cd {top}"]
    for port, value in ties:
        lines += [f"delete -input w:{port}", f"connect -set {port} 1'b{value}"]
    lines.append("cd ..")
    return "\n".join(lines) + "\n"


def run_yosys(work, passes):
    log = (work / "yosys.log").resolve()
    command = ["yosys", "-q", "-l", str(log), "-p", f"script read.ys; script {passes.resolve()}"]
    try:
        done = subprocess.run(command, cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except OSError as error:
        raise Unusable(f"yosys does not start: {error}")
    if done.returncode != 0:
        if log.is_file():
            errors = [line.strip() for line in log.read_text(errors="replace").splitlines()
                      if line.startswith("ERROR") or ": error:" in line]
            for line in errors[:5]:
                print(line)
        raise Unusable(f"yosys exit {done.returncode} (log {log})")


# NETLIST
# Nodes are net bits (integers from zero) and hubs (negative), a hub standing for a cell
# whose every input reaches every output.
class Netlist:
    def __init__(self, module, modules, drivers):
        self.modules = modules
        self.drivers = drivers
        self.fanout = defaultdict(list)
        self.hubs = []
        self.flops = []
        self.passing = defaultdict(list)
        self.pins = defaultdict(list)
        self.blackboxes = 0
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, net["hide_name"], len(net["bits"])))
        for name, cell in module["cells"].items():
            self.add(name, cell)

    def edge(self, source, target):
        if isinstance(source, int) and isinstance(target, int):
            self.fanout[source].append(target)

    def whole(self, inputs, outputs):
        hub = -1 - len(self.hubs)
        self.hubs.append([bit for bit in outputs if isinstance(bit, int)])
        for bit in inputs:
            self.edge(bit, hub)

    def add(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind in FLOPS or kind in LATCHES:
            self.add_storage(name, cell)
        elif kind in BITWISE:
            self.add_bitwise(pins, cell.get("parameters", {}))
        elif kind in SELECT:
            self.add_select(kind, pins, cell.get("parameters", {}))
        elif kind in WHOLE or GATE.match(kind):
            inputs = [bit for pin, bits in pins.items() if directions.get(pin) != "output" for bit in bits]
            outputs = [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits]
            self.whole(inputs, outputs)
        elif kind in SINKS:
            pass
        elif kind.startswith("$mem"):
            raise Unusable(f"memory cell {name} ({kind}) was not mapped to registers")
        elif self.modules.get(kind, {}).get("attributes", {}).get("blackbox"):
            self.blackboxes += 1
            for pin, bits in pins.items():
                if directions.get(pin) == "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.pins[bit].append((f"{name}.{pin}", index, len(bits)))
        else:
            raise Unusable(f"cell {name} of type {kind} is neither a known gate, register nor blackbox")

    def add_bitwise(self, pins, parameters):
        out = pins["Y"]
        for port in ("A", "B"):
            bits = pins.get(port, [])
            signed = int(parameters.get(f"{port}_SIGNED", "0"), 2)
            for index in range(len(out)):
                if index < len(bits):
                    self.edge(bits[index], out[index])
                elif signed and bits:
                    self.edge(bits[-1], out[index])

    def add_select(self, kind, pins, parameters):
        out = pins["Y"]
        width = len(out)
        if kind in ("$mux", "$pmux"):
            # A select bit tied by the functional mode passes nothing, nor does the data it deselects.
            select = pins["S"]
            if "1" not in select:
                for index in range(width):
                    self.edge(pins["A"][index], out[index])
            for choice, bit in enumerate(select):
                if bit != "0":
                    for index in range(width):
                        self.edge(pins["B"][choice * width + index], out[index])
            self.whole(select, out)
        elif kind == "$bwmux":
            for index in range(width):
                for port in ("A", "B", "S"):
                    self.edge(pins[port][index], out[index])
        elif kind == "$tribuf":
            for index in range(width):
                self.edge(pins["A"][index], out[index])
            self.whole(pins["EN"], out)
        elif kind == "$bmux":
            for position, bit in enumerate(pins["A"]):
                self.edge(bit, out[position % width])
            self.whole(pins["S"], out)
        elif kind == "$demux":
            for position, bit in enumerate(out):
                self.edge(pins["A"][position % len(pins["A"])], bit)
            self.whole(pins["S"], out)
        elif kind == "$slice":
            offset = int(parameters["OFFSET"], 2)
            for index in range(width):
                self.edge(pins["A"][offset + index], out[index])
        else:
            for index, bit in enumerate(pins["A"] + pins["B"]):
                self.edge(bit, out[index])

    def add_storage(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell.get("parameters", {})
        transparent = kind in LATCHES
        data, enable, sync, clear = (LATCHES if transparent else FLOPS)[kind]
        width = len(pins["Q"])

        def pin_bits(group, index):
            found = []
            for pin in group:
                bits = pins.get(pin, [])
                chosen = [bits[index]] if len(bits) == width else bits
                found += [(pin, bit) for bit in chosen if isinstance(bit, int)]
            return found

        # A synchronous reset that waits for the enable ($sdffce) clears only with the enable open.
        gate = None
        if kind == "$sdffce" and isinstance(pins["EN"][0], int):
            gate = (pins["EN"][0], polarity(parameters, "EN_POLARITY"))

        for index, q in enumerate(pins["Q"]):
            if not isinstance(q, int):
                continue
            resets = [(pin, bit, polarity(parameters, f"{pin}_POLARITY"))
                      for pin, bit in pin_bits(sync + tuple(pin for pin in clear if pin != "AD"), index)]
            flop = {"cell": name, "q": q, "reach": pin_bits(data + enable, index), "clear": resets, "gate": gate}
            self.flops.append(flop)

            # Output that changes without a clock edge: asynchronous pins, and any input of a latch.
            through = pin_bits(clear, index) + (flop["reach"] if transparent else [])
            for pin, bit in through:
                self.passing[bit].append((q, flop, pin))

    # NAMES
    # A register is named after the variable that its RTL drives, a net after its shortest
    # public alias.
    def net_name(self, bit):
        public = [candidate for candidate in self.names.get(bit, []) if not candidate[2]]
        if not public:
            return None
        name, index, _, width = min(public, key=lambda candidate: (candidate[0].count("."), candidate[0]))
        return name if width == 1 else f"{name}[{index}]"

    def register_name(self, flop):
        candidates = self.names.get(flop["q"], [])
        public = [candidate for candidate in candidates if not candidate[2]]
        if public:
            name, index, _, width = min(public, key=lambda candidate: (
                candidate[0] not in self.drivers, candidate[0].count("."), candidate[0]))
            return name, index, width
        match = re.match(r"^\$memory\\(.+)\$\d+$", flop["cell"])
        if match:
            return match.group(1), 0, 1
        return flop["cell"], 0, 1


# REACH
def asynchronous_nets(netlist, seeds):
    parent = {bit: None for bit in seeds}
    queue = deque(seeds)
    while queue:
        node = queue.popleft()
        targets = netlist.fanout.get(node, []) if node >= 0 else netlist.hubs[-1 - node]
        for target in targets:
            if target not in parent:
                parent[target] = node
                queue.append(target)
        for q, flop, pin in netlist.passing.get(node, []) if node >= 0 else []:
            if q not in parent:
                parent[q] = (node, f"{netlist.register_name(flop)[0]} ({pin})")
                queue.append(q)
    return parent


# ASSERTED VALUES
# Three-valued evaluation of the netlist with one reset asserted and every register holding
# an unknown value, except those that the reset sets or clears at once. Cells not modelled
# here give unknown outputs.
def extended(bits, width, signed):
    bits = list(bits[:width])
    return bits + [bits[-1] if signed and bits else "0"] * (width - len(bits))


def invert(bit):
    return {"0": "1", "1": "0"}.get(bit, "x")


def all_set(bits):
    return "0" if "0" in bits else "1" if all(bit == "1" for bit in bits) else "x"


def any_set(bits):
    return "1" if "1" in bits else "0" if all(bit == "0" for bit in bits) else "x"


def evaluate(kind, pins, parameters, value):
    get = {port: [value(bit) for bit in bits] for port, bits in pins.items()}
    width = len(pins.get("Y", []))

    def operand(port, size):
        return extended(get[port], size, int(parameters.get(f"{port}_SIGNED", "0"), 2))

    def flag(result):
        return [result] + ["0"] * (width - 1)

    if kind in ("$pos", "$buf"):
        return operand("A", width)
    if kind == "$not":
        return [invert(bit) for bit in operand("A", width)]
    if kind in ("$and", "$or", "$xor", "$xnor"):
        result = []
        for pair in zip(operand("A", width), operand("B", width)):
            if kind == "$and":
                result.append(all_set(pair))
            elif kind == "$or":
                result.append(any_set(pair))
            elif "x" in pair:
                result.append("x")
            else:
                result.append("1" if (pair[0] != pair[1]) == (kind == "$xor") else "0")
        return result
    if kind == "$reduce_and":
        return flag(all_set(get["A"]))
    if kind in ("$reduce_or", "$reduce_bool"):
        return flag(any_set(get["A"]))
    if kind == "$logic_not":
        return flag(invert(any_set(get["A"])))
    if kind == "$logic_and":
        return flag(all_set([any_set(get["A"]), any_set(get["B"])]))
    if kind == "$logic_or":
        return flag(any_set([any_set(get["A"]), any_set(get["B"])]))
    if kind in ("$eq", "$ne"):
        size = max(len(get["A"]), len(get["B"]))
        pairs = list(zip(operand("A", size), operand("B", size)))
        if any("x" not in pair and pair[0] != pair[1] for pair in pairs):
            equal = "0"
        elif all("x" not in pair for pair in pairs):
            equal = "1"
        else:
            equal = "x"
        return flag(equal if kind == "$eq" else invert(equal))
    if kind == "$mux":
        select = get["S"][0]
        if select != "x":
            return get["B"] if select == "1" else get["A"]
        return [a if a == b else "x" for a, b in zip(get["A"], get["B"])]
    if kind == "$pmux" and "x" not in get["S"]:
        hot = [index for index, bit in enumerate(get["S"]) if bit == "1"]
        if not hot:
            return get["A"]
        if len(hot) == 1:
            return get["B"][hot[0] * width:(hot[0] + 1) * width]
    return ["x"] * width


def asserted_values(module, bits, active):
    cells = []
    readers = defaultdict(list)
    for cell in module["cells"].values():
        kind = cell["type"]
        storage = kind in FLOPS or kind in LATCHES
        if storage and not any(pin in cell["connections"] for pin in ("ARST", "SET", "CLR", "ALOAD")):
            continue
        if not storage and kind not in BITWISE | SELECT | WHOLE:
            continue
        index = len(cells)
        cells.append((cell, storage))
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                for bit in pin_bits:
                    if isinstance(bit, int):
                        readers[bit].append(index)

    values = {bit: active for bit in bits}

    def value(bit):
        return bit if isinstance(bit, str) and bit in "01" else values.get(bit, "x")

    queue = deque(range(len(cells)))
    queued = set(queue)
    while queue:
        index = queue.popleft()
        queued.discard(index)
        cell, storage = cells[index]
        pins = cell["connections"]
        parameters = cell.get("parameters", {})
        if storage:
            outputs = pins["Q"]
            result = ["x"] * len(outputs)
            if "ARST" in pins and value(pins["ARST"][0]) == polarity(parameters, "ARST_POLARITY"):
                result = list(parameters["ARST_VALUE"][::-1].ljust(len(outputs), "0"))
            if "ALOAD" in pins and value(pins["ALOAD"][0]) == polarity(parameters, "ALOAD_POLARITY"):
                result = [value(bit) for bit in pins["AD"]]
            for position in range(len(outputs)):
                if "CLR" in pins and value(pins["CLR"][position]) == polarity(parameters, "CLR_POLARITY"):
                    result[position] = "0"
                elif "SET" in pins and value(pins["SET"][position]) == polarity(parameters, "SET_POLARITY"):
                    result[position] = "1"
        else:
            outputs = pins.get("Y", [])
            result = evaluate(cell["type"], pins, parameters, value)
        for bit, new in zip(outputs, result):
            if isinstance(bit, int) and new in "01" and bit not in values:
                values[bit] = new
                for reader in readers.get(bit, []):
                    if reader not in queued:
                        queued.add(reader)
                        queue.append(reader)
    return values


def path(netlist, parent, bit):
    steps = []
    node = bit
    while node is not None:
        if isinstance(node, tuple):
            node, label = node
            steps.append(label)
            continue
        if node >= 0:
            steps.append(netlist.net_name(node))
        node = parent[node]
    named = []
    for step in reversed(steps):
        if step and (not named or named[-1] != step):
            named.append(step)
    return named


def bit_ranges(indices, width):
    indices = sorted(set(indices))
    if width == 1 or len(indices) == width:
        return ""
    spans = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        spans.append(f"{previous}:{start}" if previous != start else f"{start}")
        if index is not None:
            start = previous = index
    return "[" + ",".join(reversed(spans)) + "]"


# ALLOWANCES
def read_allowances(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            raise Unusable(f"{path}:{number} is not a reset, a pattern and a reason separated by tabs")
        reset, pattern, reason = (field.strip() for field in fields)
        if (reset, pattern, reason) == ("reset", "pattern", "reason"):
            continue
        expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        rows.append({"reset": reset, "pattern": pattern, "match": expression, "reason": reason,
                     "line": number, "names": []})
    return rows


def allowance(rows, reset, name):
    for row in rows:
        if row["reset"] == reset and row["match"].match(name):
            row["names"].append(name)
            return row
    return None


def analyse(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for name in (arguments.design, arguments.passes, arguments.allow):
        if not pathlib.Path(name).is_file():
            raise Unusable(f"missing file {name}")
    try:
        design = json.loads(pathlib.Path(arguments.design).read_text())
        top_name = design["top"]
        active = {reset["port"]: "0" if reset.get("active", "low") == "low" else "1"
                  for reset in [design["reset"]] + design.get("more_resets", [])}
        resets = list(active)
        sdc = pathlib.Path(design["flow"]["sdc"][0])
    except (ValueError, KeyError, IndexError) as error:
        raise Unusable(f"{arguments.design} does not give the top, resets and constraints: {error}")
    if not sdc.is_file():
        raise Unusable(f"missing file {sdc}")
    ties = case_analysis(sdc)
    rows = read_allowances(pathlib.Path(arguments.allow))

    # SYNTHESIS
    (work / "read.ys").write_text(read_script(design, pathlib.Path(arguments.rtl),
                                              [pathlib.Path(name) for name in arguments.cells], ties))
    for stale in ("netlist.json", "drivers.txt", "report.txt"):
        (work / stale).unlink(missing_ok=True)
    run_yosys(work, pathlib.Path(arguments.passes))
    try:
        modules = json.loads((work / "netlist.json").read_text())["modules"]
        top = modules[top_name]
        drivers = {line.split("$driver$", 1)[1].strip()
                   for line in (work / "drivers.txt").read_text().splitlines() if "$driver$" in line}
    except (OSError, ValueError, KeyError) as error:
        raise Unusable(f"the netlist in {work} does not parse: {error}")
    netlist = Netlist(top, modules, drivers)
    if not netlist.flops:
        raise Unusable(f"no registers in {top_name}")
    for reset in resets:
        if top["ports"].get(reset, {}).get("direction") != "input":
            raise Unusable(f"no input port {reset} on {top_name}")

    print(f"reset_reach: {top_name}, {len(netlist.flops)} register bits, {netlist.blackboxes} blackbox cells, "
          "tied " + (", ".join(f"{port}={value}" for port, value in ties) or "nothing"))

    # REGISTERS AND BLACKBOX INPUTS
    faults = []
    report = []
    for reset in resets:
        reset_bits = [bit for bit in top["ports"][reset]["bits"] if isinstance(bit, int)]
        parent = asynchronous_nets(netlist, reset_bits)
        chains = sorted({netlist.register_name(flop)[0] for flop in netlist.flops if flop["q"] in parent})
        print(f"{reset}: asynchronous through " + (", ".join(chains) or "no register"))

        # A register is cleared by a reset or set pin that the reset's assertion drives active.
        # Synthesis folds functional clears (the counters' clear at START) into the same pin, so
        # a reset pin that the reset reaches without driving it active counts as data.
        values = asserted_values(top, reset_bits, active[reset])
        groups = {}
        cleared = 0
        for flop in netlist.flops:
            gate = flop["gate"]
            if (any(bit in parent and values.get(bit) == level for _, bit, level in flop["clear"])
                    and (gate is None or values.get(gate[0]) == gate[1])):
                cleared += 1
                continue
            hit = [(pin, bit) for pin, bit in flop["reach"] + [(pin, bit) for pin, bit, _ in flop["clear"]]
                   if bit in parent]
            if not hit:
                continue
            name, index, width = netlist.register_name(flop)
            group = groups.setdefault(name, {"bits": [], "width": width, "pins": set(), "net": hit[0][1]})
            group["bits"].append(index)
            group["pins"] |= {PIN_ROLES.get(pin, "data") for pin, _ in hit}

        for name, group in sorted(groups.items()):
            named = path(netlist, parent, group["net"])
            through = next((step for step in reversed(named) if step.split("[")[0] != name), reset)
            line = (f"{name}{bit_ranges(group['bits'], group['width'])} reached by {reset} at its "
                    f"{' and '.join(sorted(group['pins']))} through {through}, not cleared by it")
            row = allowance(rows, reset, name)
            report += [("allowed " if row else "fault ") + line, "  " + " > ".join(named)]
            if not row:
                faults.append(line)

        inputs = defaultdict(list)
        for bit, pins in netlist.pins.items():
            if bit in parent:
                for name, index, width in pins:
                    inputs[name].append((index, width, bit))
        for name, bits in sorted(inputs.items()):
            named = path(netlist, parent, bits[0][2])
            line = (f"blackbox input {name}{bit_ranges([index for index, _, _ in bits], bits[0][1])} "
                    f"reached by {reset} through {named[-1]}")
            row = allowance(rows, reset, name)
            report += [("allowed " if row else "fault ") + line, "  " + " > ".join(named)]
            if not row:
                faults.append(line + ", not listed")
        print(f"{reset}: {cleared} register bits cleared, {sum(len(g['bits']) for g in groups.values())} "
              f"reached and not cleared, {len(inputs)} blackbox inputs reached")

    (work / "report.txt").write_text("\n".join(report) + "\n")

    # RESULT
    for row in rows:
        if row["names"]:
            shown = row["names"][0] + (f" and {len(row['names']) - 1} more" if len(row["names"]) > 1 else "")
            print(f"allowed {row['reset']} {row['pattern']}: {shown}")
        else:
            faults.append(f"allowance line {row['line']} ({row['reset']} {row['pattern']}) matches nothing")
    for line in faults:
        print(f"FAIL reset_reach: {line}")
    if faults:
        print(f"FAIL reset_reach: {len(faults)} faults, paths in {work / 'report.txt'}")
        return 1
    print(f"PASS reset_reach: every register that {' or '.join(resets)} reaches without a clock edge is "
          f"cleared by it or allowed ({sum(len(row['names']) for row in rows)} allowed, paths in {work / 'report.txt'})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--passes", default="scripts/reset_reach.ys")
    parser.add_argument("--allow", default="scripts/reset_reach.tsv")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        sys.exit(analyse(arguments))
    except Unusable as error:
        print(f"FAIL reset_reach: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
