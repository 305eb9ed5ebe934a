import argparse
import collections
import os
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL power_groups: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# LEF PINS
# Direction and use of every pin of every cell and macro that the netlist may name.
def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                cells[macro] = {"pins": {}, "class": ""}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                cells[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                cells[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] in ("DIRECTION", "USE") and pin is not None and len(words) > 1:
                cells[macro]["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not cells:
        fail(f"no MACRO in {' '.join(paths)}")
    return cells


# NETLIST
# A flat structural netlist of one module: declarations, assignments and instances with
# named connections. Any other statement fails the run.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)",
                   re.S)


def tokens_of(text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        escaped, name, number, comment, mark = match.groups()
        if comment is None:
            yield line, escaped or name or number or mark


def read_netlist(path):
    stream = list(tokens_of(read_text(path)))
    index = 0
    module = None
    instances = {}
    aliases = {}

    def statement():
        nonlocal index
        start = index
        while index < len(stream) and stream[index][1] != ";":
            index += 1
        if index == len(stream):
            fail(f"{path}:{stream[start][0]}: statement without ';'")
        index += 1
        return [token for _, token in stream[start:index - 1]]

    def net_of(words):
        if not words:
            return None
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{words[0]}[{words[2]}]"
        if len(words) == 1:
            return words[0]
        return " ".join(words)

    while index < len(stream):
        line, word = stream[index]
        if word == "module":
            if module is not None:
                fail(f"{path}:{line}: a second module; the netlist must be flat")
            words = statement()
            module = words[1]
        elif module is None:
            fail(f"{path}:{line}: '{word}' outside a module")
        elif word in ("input", "output", "inout", "wire"):
            statement()
        elif word == "assign":
            words = statement()
            if "=" not in words:
                fail(f"{path}:{line}: assignment without '='")
            split = words.index("=")
            aliases[net_of(words[1:split])] = net_of(words[split + 1:])
        elif word == "endmodule":
            index += 1
            module = ""
        else:
            words = statement()
            if len(words) < 4 or words[2] != "(" or words[-1] != ")":
                fail(f"{path}:{line}: unparsed statement starting '{' '.join(words[:6])}'")
            master, name = words[0], words[1]
            pins = {}
            body = words[3:-1]
            position = 0
            while position < len(body):
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
                    fail(f"{path}:{line}: unparsed connection of {name}: '{' '.join(body[position:position + 6])}'")
                pin = body[position + 1]
                depth = 0
                end = position + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    if depth == 0:
                        break
                    end += 1
                    if end == len(body):
                        fail(f"{path}:{line}: unbalanced connection of {name}/{pin}")
                expression = body[position + 3:end]
                if expression[:1] == ["{"] and expression[-1:] == ["}"]:
                    # a bus given as a concatenation, its highest bit first
                    bits = [[]]
                    for token in expression[1:-1]:
                        if token == ",":
                            bits.append([])
                        else:
                            bits[-1].append(token)
                    for bit, words in enumerate(reversed(bits)):
                        pins[f"{pin}[{bit}]"] = net_of(words)
                else:
                    pins[pin] = net_of(expression)
                position = end + 1
            if name in instances:
                fail(f"{path}:{line}: instance {name} twice")
            instances[name] = (master, pins)
    if module is None:
        fail(f"no module in {path}")
    return instances, aliases


# INSTANCE POWER
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)} (header: {' '.join(header)})")
    where = {column: header.index(column) for column in COLUMNS}
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}: {line!r}")
        try:
            values = [float(fields[where[column]]) for column in COLUMNS[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power that is no number: {line!r}")
        name = fields[where["instance"]]
        if name in power:
            fail(f"{path}:{number}: instance {name} twice")
        power[name] = (fields[where["cell"]], *values)
    if not power:
        fail(f"no instance in {path}")
    return power


# MACRO POWER
# Sign-off adds power.macro_mw of its configuration (and of the files that it includes) to
# each instance of that macro, and a hardened block's power from the block's own run. Neither
# stands in instances.tsv, so both are added here: the block's from its own listing.
def read_macro_mw(path, seen=()):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is not TOML ({error})")
    added = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if include not in seen:
            added.update(read_macro_mw(include, seen + (path,)))
    added.update(config.get("power", {}).get("macro_mw", {}))
    return added


def add_macro_power(power, added_mw, blocks):
    added = {}
    for name, (master, internal, switching, leakage, watts) in power.items():
        extra = added_mw.get(master, 0.0) / 1e3 + blocks.get(master, 0.0)
        if extra:
            added[name] = extra
            power[name] = (master, internal, switching, leakage, watts + extra)
    return added


# CLOCK NETWORK
# Every clock pin of a register, clock gate or macro is followed back through buffers,
# inverters and clock gates (by their clock input) to a port or another driver. The cells
# passed are the clock network, and a register is gated when a clock gate lies on its way.
class ClockNetwork:
    def __init__(self, instances, aliases, cells):
        self.instances = instances
        self.cells = cells
        self.aliases = aliases
        self.driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net is not None and self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = name
        self.gated = {}
        self.members = {}

    def direction(self, master, pin):
        if master not in self.cells:
            fail(f"cell {master} is in no LEF given")
        if pin not in self.cells[master]["pins"]:
            fail(f"cell {master} has no pin {pin} in its LEF")
        return self.cells[master]["pins"][pin]["direction"]

    # A macro's LEF marks no pin as a clock, so its clock pins are told by name (clk, clk_core).
    def clock_pins(self, master):
        block = self.cells[master]["class"] == "BLOCK"
        return [pin for pin, entry in self.cells[master]["pins"].items() if entry["direction"] == "INPUT"
                and (entry["use"] == "CLOCK" or block and pin.lower().startswith("clk"))]

    def signal_inputs(self, master):
        return [pin for pin, entry in self.cells[master]["pins"].items()
                if entry["direction"] == "INPUT" and entry["use"] in ("SIGNAL", "CLOCK")]

    # A net is gated when a clock gate lies between it and the clock's root, so the walk
    # settles the nets from its upper end down.
    def is_gated(self, net):
        if net is None:
            return False
        first = net
        path = []
        while net is not None and net not in self.gated:
            if len(path) > 1000:
                fail(f"the clock network loops through net {net}")
            name = self.driver.get(self.aliases.get(net, net))
            master, pins = self.instances.get(name, ("", {}))
            gate = is_clock_gate(master)
            path.append((net, gate))
            if gate:
                self.members[name] = "clock gate"
                net = pins.get(self.clock_pins(master)[0])
            elif name and len(self.signal_inputs(master)) == 1 and self.cells[master]["class"] == "CORE":
                self.members[name] = "clock tree"
                net = pins.get(self.signal_inputs(master)[0])
            else:
                net = None
        gated = net is not None and self.gated[net]
        for visited, behind_gate in reversed(path):
            gated = gated or behind_gate
            self.gated[visited] = gated
        return self.gated[first]

    # Buffers and inverters that hang on the network but reach no clock pin (leaves left
    # without loads) belong to it too.
    def add_hanging(self):
        loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            inputs = self.signal_inputs(master)
            if len(inputs) == 1 and self.cells[master]["class"] == "CORE" and not self.clock_pins(master):
                loads[pins.get(inputs[0])].append(name)
        work = list(self.members)
        while work:
            master, pins = self.instances[work.pop()]
            for pin, net in pins.items():
                if self.direction(master, pin) != "OUTPUT":
                    continue
                for load in loads.get(net, []):
                    if load not in self.members:
                        self.members[load] = "clock tree"
                        work.append(load)


def is_clock_gate(master):
    return master.startswith("ICG")


def unit_of(name):
    return name.split("/")[0] if "/" in name else "(top level)"


def stem_of(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))


def threshold_of(master):
    match = re.search(r"_ASAP7_\w+_(R|L|SL)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else None


# GROUPS
HOLD = re.compile(r"(^|/)hold\d+$")
GROUPS = ("clock tree", "clock gate", "register", "combinational", "hold buffer", "SRAM", "tile", "physical")


def classify(names, instances, cells, network):
    group = {}
    registers = {}
    for name in names:
        master, pins = instances[name]
        kind = cells[master]["class"]
        if kind == "BLOCK":
            group[name] = "SRAM" if master.startswith("fakeram") else "tile"
            for pin in network.clock_pins(master):
                network.is_gated(pins.get(pin))
        elif kind != "CORE":
            group[name] = "physical"
        elif is_clock_gate(master):
            group[name] = "clock gate"
            network.is_gated(pins.get(network.clock_pins(master)[0]))
        elif network.clock_pins(master):
            group[name] = "register"
            registers[name] = network.is_gated(pins.get(network.clock_pins(master)[0]))
        elif HOLD.search(name):
            if not master.startswith(("BUF", "HB")):
                fail(f"{name} is named as a hold repair but is a {master}")
            group[name] = "hold buffer"
    network.add_hanging()
    for name in names:
        if name in network.members:
            group[name] = network.members[name]
        elif name not in group:
            group[name] = "combinational"
    return group, registers


# REPORT
def table(lines, title, heading, rows):
    lines += ["", title, "  " + heading]
    lines += ["  " + row for row in rows]


def milliwatts(watts):
    return watts * 1e3


def report(level, power, group, registers, added):
    total = sum(entry[4] for entry in power.values())
    if total <= 0:
        fail("the instances' power adds up to nothing")
    lines = [f"Power of {level} by group and by unit",
             f"total: {milliwatts(total):.3f} mW over {len(power)} instances "
             f"(internal {milliwatts(sum(e[1] for e in power.values())):.3f}, "
             f"switching {milliwatts(sum(e[2] for e in power.values())):.3f}, "
             f"leakage {milliwatts(sum(e[3] for e in power.values())):.4f} mW)"]
    added_by_master = collections.Counter()
    for name, watts in added.items():
        added_by_master[power[name][0]] += watts
    for master, watts in sorted(added_by_master.items()):
        count = sum(1 for name in added if power[name][0] == master)
        lines.append(f"of which added to {count} {master}: {milliwatts(watts):.3f} mW "
                     f"({milliwatts(watts / count):.3f} mW each)")

    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    for name, (master, internal, switching, leakage, watts) in power.items():
        entry = by_group[group[name]]
        entry[0] += 1
        for position, value in enumerate((internal, switching, leakage, watts), 1):
            entry[position] += value
        unit = {"SRAM": "(SRAMs)", "tile": "(tiles)"}.get(group[name], unit_of(name))
        by_unit[unit][group[name]] += watts
        unit_cells[unit] += 1
    rows = []
    for name in GROUPS:
        cells, internal, switching, leakage, watts = by_group.get(name, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append(f"{name:<16} {cells:>8} {milliwatts(watts):>10.3f} {100 * watts / total:>6.1f}% "
                    f"{milliwatts(internal):>10.3f} {milliwatts(switching):>10.3f} {1e6 * leakage:>11.2f}")
    clock = sum(by_group[name][4] for name in ("clock tree", "clock gate") if name in by_group)
    rows.append(f"{'clock network':<16} {by_group['clock tree'][0] + by_group['clock gate'][0]:>8} "
                f"{milliwatts(clock):>10.3f} {100 * clock / total:>6.1f}%   (clock tree and clock gates)")
    table(lines, "By group", f"{'group':<16} {'cells':>8} {'mW':>10} {'share':>7} {'internal':>10} "
          f"{'switching':>10} {'leakage uW':>11}", rows)

    counts = collections.Counter(unit_of(name) for name in registers)
    columns = ("clock tree", "clock gate", "register", "combinational", "hold buffer")
    rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        watts = sum(by_unit[unit].values())
        register_watts = by_unit[unit]["register"]
        per_register = f"{1e6 * register_watts / counts[unit]:>9.2f}" if counts[unit] else f"{'':>9}"
        rows.append(f"{unit:<22} {unit_cells[unit]:>7} {milliwatts(watts):>9.3f} {100 * watts / total:>6.1f}% "
                    + " ".join(f"{milliwatts(by_unit[unit][name]):>9.3f}" for name in columns)
                    + f" {counts[unit]:>9} {per_register}")
    table(lines, "By unit (mW; SRAMs and tiles apart from the units that hold them)",
          f"{'unit':<22} {'cells':>7} {'mW':>9} {'share':>7} {'clk tree':>9} {'clk gate':>9} {'register':>9} "
          f"{'comb':>9} {'hold':>9} {'registers':>9} {'uW/reg':>9}", rows)

    gating = collections.defaultdict(lambda: {True: [0, 0.0], False: [0, 0.0]})
    for name, gated in registers.items():
        entry = gating[unit_of(name)][gated]
        entry[0] += 1
        entry[1] += power[name][4]
    rows = []
    totals = {True: [0, 0.0], False: [0, 0.0]}
    for unit in sorted(gating, key=lambda unit: -gating[unit][False][1]):
        cells = []
        for gated in (False, True):
            count, watts = gating[unit][gated]
            totals[gated][0] += count
            totals[gated][1] += watts
            cells.append(f"{count:>9} {milliwatts(watts):>9.3f} "
                         + (f"{1e6 * watts / count:>8.2f}" if count else f"{'':>8}"))
        rows.append(f"{unit:<22} " + " ".join(cells))
    rows.append(f"{'total':<22} " + " ".join(
        f"{totals[gated][0]:>9} {milliwatts(totals[gated][1]):>9.3f} "
        + (f"{1e6 * totals[gated][1] / totals[gated][0]:>8.2f}" if totals[gated][0] else f"{'':>8}")
        for gated in (False, True)))
    table(lines, "Registers by clock gating and unit",
          f"{'unit':<22} {'ungated':>9} {'mW':>9} {'uW/reg':>8} {'gated':>9} {'mW':>9} {'uW/reg':>8}", rows)

    thresholds = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, internal, switching, leakage, watts) in power.items():
        threshold = threshold_of(master)
        if threshold:
            thresholds[threshold][0] += 1
            thresholds[threshold][1] += leakage
    leakage_total = sum(entry[3] for entry in power.values())
    rows = [f"{threshold:<8} {thresholds[threshold][0]:>8} {1e6 * thresholds[threshold][1]:>11.2f} "
            f"{100 * thresholds[threshold][1] / total:>13.3f}%"
            for threshold in ("RVT", "LVT", "SLVT")]
    rows.append(f"{'macros':<8} {'':>8} {1e6 * (leakage_total - sum(e[1] for e in thresholds.values())):>11.2f}")
    table(lines, "Leakage by threshold voltage (standard cells, fill and taps included)",
          f"{'Vt':<8} {'cells':>8} {'leakage uW':>11} {'share of total':>14}", rows)
    return lines, total


# LISTINGS
def write_listings(folder, power, group, registers):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "groups.tsv"), "w") as listing:
        listing.write("instance\tcell\tunit\tgroup\ttotal_w\n")
        for name in sorted(power):
            listing.write(f"{name}\t{power[name][0]}\t{unit_of(name)}\t{group[name]}\t{power[name][4]:.6g}\n")
    stems = collections.defaultdict(lambda: [0, 0.0])
    for name, gated in registers.items():
        if not gated:
            stems[stem_of(name)][0] += 1
            stems[stem_of(name)][1] += power[name][4]
    with open(os.path.join(folder, "ungated_registers.tsv"), "w") as listing:
        listing.write("unit\tregisters\tcount\tpower_mw\tuw_per_register\n")
        for stem, (count, watts) in sorted(stems.items(), key=lambda item: -item[1][1]):
            listing.write(f"{unit_of(stem)}\t{stem}\t{count}\t{milliwatts(watts):.4f}\t{1e6 * watts / count:.3f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro of the netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration (power.macro_mw)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=TSV",
                        help="a hardened block's own instances.tsv, whose total each of its instances takes")
    parser.add_argument("--output", help="folder of the listings")
    arguments = parser.parse_args()

    cells = read_lefs(arguments.lef)
    power = read_power(arguments.instances)
    blocks = {}
    for entry in arguments.block:
        cell, _, path = entry.partition("=")
        if not path:
            fail(f"--block {entry} is not CELL=TSV")
        blocks[cell] = sum(watts for *_, watts in read_power(path).values())
    instances, aliases = read_netlist(arguments.netlist)

    # Every instance of the netlist, fill and taps included, has its row in the listing.
    missing = sorted(set(power) - set(instances))
    if missing:
        fail(f"{len(missing)} instances of {arguments.instances} are not in {arguments.netlist}, such as {missing[0]}")
    unpowered = sorted(set(instances) - set(power))
    if unpowered:
        fail(f"{len(unpowered)} instances of {arguments.netlist} have no row in {arguments.instances}, "
             f"such as {unpowered[0]}")
    for name, entry in power.items():
        if entry[0] != instances[name][0]:
            fail(f"{name} is a {entry[0]} in {arguments.instances} but a {instances[name][0]} in {arguments.netlist}")

    for cell in blocks:
        if not any(entry[0] == cell for entry in power.values()):
            fail(f"no instance of the block {cell} in {arguments.instances}")
    added = add_macro_power(power, read_macro_mw(arguments.config), blocks)

    network = ClockNetwork(instances, aliases, cells)
    group, registers = classify(sorted(power), instances, cells, network)
    lines, total = report(arguments.level, power, group, registers, added)
    if arguments.output:
        write_listings(arguments.output, power, group, registers)
        lines += ["", f"Listings in {arguments.output}: groups.tsv, ungated_registers.tsv"]
    print("\n".join(lines))
    print(f"PASS power_groups: {milliwatts(total):.3f} mW of {arguments.level} in {len(power)} instances, "
          f"{len(registers)} registers, every instance in one group")


if __name__ == "__main__":
    main()
