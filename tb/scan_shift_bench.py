#!/usr/bin/env python3
import argparse
import json
import pathlib
import random
import re
import sys

SHIFT_PERIOD_NS = 10.0
CHECK_BITS = 256

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE)


# NETLIST READING
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [match.group(0) for match in TOKEN.finditer(text)]


def constant_bits(token):
    size, _, value = token.partition("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise SyntaxError(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def declaration(self, module, kind):
        span = None
        while self.peek() in ("wire", "logic", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            span = self.range_()
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.direction[name] = kind
            if self.take() == ";":
                return

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif token in ("supply0", "supply1", "tri", "parameter", "localparam"):
                self.skip_statement()
            else:
                self.instance(module, token)

    def instance(self, module, master):
        if self.peek() == "#":
            raise SyntaxError(f"parameterized instance of {master} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found


def cell_directions(model_files):
    """Output pins of each kit cell, from the module headers of the kit's models."""
    outputs = {}
    for path in model_files:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(3), flags=re.S)
            names = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration)
                names.update(n.strip() for n in declaration.split(",") if n.strip())
            ports = [p.strip() for p in (match.group(2) or "").split(",") if p.strip()]
            outputs[match.group(1)] = (names, ports)
    return outputs


ANSI_PORT = re.compile(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[(\d+):(\d+)\])?\s*(\w+)")


def ansi_modules(files):
    """Port directions and widths of behavioural models written with ANSI headers."""
    found = {}
    for path in files:
        text = re.sub(r"//[^\n]*", " ", pathlib.Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
            module = Module(match.group(1))
            for port in match.group(2).split(","):
                words = ANSI_PORT.match(port)
                if words:
                    name = words.group(5)
                    module.ports.append(name)
                    module.direction[name] = words.group(1)
                    if words.group(2):
                        module.ranges[name] = (int(words.group(3)), int(words.group(4)))
            found[module.name] = module
    return found


# CONNECTIVITY
NONINVERTING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL)$")


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.connections = {}
        for module in modules.values():
            if module.instances or module.assigns:
                self.index(module)

    def kit_name(self, master):
        return THRESHOLD.sub("_ASAP7_75t_R", master)

    def pin_bits(self, master, pin, bits):
        module = self.modules.get(master)
        if module is None:
            return list(zip([pin] if len(bits) == 1 else
                            [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))], bits))
        return list(zip(module.bits(pin), bits))

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin) == "output"
        kit = self.cells.get(self.kit_name(master))
        if kit is None:
            raise KeyError(f"no model for cell {master}")
        return pin in kit[0]

    def index(self, module):
        drivers = {}
        connections = {}
        for name, direction in module.direction.items():
            if direction == "input":
                for bit in module.bits(name):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers[target] = ("assign", source)
        for master, name, pins in module.instances:
            connected = {}
            for pin, bits in pins.items():
                for pin_bit, net in self.pin_bits(master, pin, bits):
                    connected[pin_bit] = net
                    if self.is_output(master, pin):
                        drivers[net] = ("cell", master, name, pin_bit)
            connections[name] = (master, connected)
        self.drivers[module.name] = drivers
        self.connections[module.name] = connections


class Trace:
    """A walk back from a net to its source, through buffers and across the hierarchy."""

    def __init__(self, design, top):
        self.design = design
        self.top = top

    def scope_module(self, scope):
        module = self.top
        for instance in scope:
            module = self.design.connections[module][instance][0]
        return module

    def step(self, scope, net):
        """The driver of a net, with the scope it was found in, after assigns and ports."""
        for _ in range(1000):
            module = self.scope_module(scope)
            driver = self.design.drivers[module].get(net)
            if driver is None:
                return scope, net, ("undriven",)
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    return scope, net, ("constant", net)
                continue
            if driver[0] == "port":
                if not scope:
                    return scope, net, driver
                parent = scope[:-1]
                net = self.design.connections[self.scope_module(parent)][scope[-1]][1].get(net)
                if net is None or net.startswith("1'b"):
                    return scope, net, ("constant", net)
                scope = parent
                continue
            master = driver[1]
            if master in self.design.modules and self.design.modules[master].instances:
                scope = scope + (driver[2],)
                net = driver[3]
                continue
            return scope, net, driver
        raise RuntimeError(f"assign loop at {net}")

    def input_net(self, scope, instance, pin):
        module = self.scope_module(scope)
        return self.design.connections[module][instance][1].get(pin)

    def clock(self, scope, instance):
        """Root clock port and polarity of a flop's clock pin."""
        net = self.input_net(scope, instance, "CLK")
        inverted = False
        for _ in range(200):
            if net is None:
                return None, inverted
            scope, net, driver = self.step(scope, net)
            if driver[0] == "port":
                return net, inverted
            if driver[0] != "cell":
                return None, inverted
            master = driver[1]
            if NONINVERTING.match(master):
                pin = "A"
            elif INVERTING.match(master):
                pin = "A"
                inverted = not inverted
            elif CLOCK_GATE.match(master):
                pin = "CLK"
            else:
                return None, inverted
            net = self.input_net(scope, driver[2], pin)
        return None, inverted

    def chain(self, index):
        """Flops and inversions from scan_out[index] back to the scan input it starts from."""
        flops = []
        inversions = 0
        segments = []
        scope, net = (), f"scan_out[{index}]"
        seen = set()
        while True:
            if (scope, net) in seen:
                return flops, inversions, segments, f"loop at {'/'.join(scope + (net,))}"
            seen.add((scope, net))
            previous_scope = scope
            scope, net, driver = self.step(scope, net)
            if len(scope) > len(previous_scope):
                instance = scope[-1]
                master = self.scope_module(scope)
                segments.append((master, instance, net))
            if driver[0] == "port":
                return flops, inversions, segments, net
            if driver[0] != "cell":
                return flops, inversions, segments, f"{driver[0]} net {'/'.join(scope + (str(net),))}"
            master, instance = driver[1], driver[2]
            if SCAN_FLOP.match(master) and driver[3] == "QN":
                flops.append((scope, instance))
                inversions += 1
                net = self.input_net(scope, instance, "SI")
            elif NONINVERTING.match(master):
                net = self.input_net(scope, instance, "A")
            elif INVERTING.match(master):
                inversions += 1
                net = self.input_net(scope, instance, "A")
            else:
                place = "/".join(scope + (instance,))
                return flops, inversions, segments, f"{master} {place} pin {driver[3]}"
            if net is None:
                return flops, inversions, segments, f"open input on {'/'.join(scope + (instance,))}"

    def scan_flops(self, scope=()):
        module = self.scope_module(scope)
        count = 0
        for instance, (master, _) in self.design.connections[module].items():
            if SCAN_FLOP.match(master):
                count += 1
            elif master in self.design.modules and self.design.modules[master].instances:
                count += self.scan_flops(scope + (instance,))
        return count


def stitched_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"scan: chain (\d+) on (\S+), (\d+) flops", line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise ValueError(f"no stitched chains in {path}")
    return chains


# TESTBENCH
def sv_string(text):
    return text.replace("\\", "\\\\").replace('"', '\\"')


def testbench(top_module, chains, clocks, resets, design_fault, seed, stop_ns=None):
    inputs = [p for p in top_module.ports if top_module.direction.get(p) == "input"]
    outputs = [p for p in top_module.ports if top_module.direction.get(p) == "output"]
    random_source = random.Random(seed)
    domains = sorted({chain["clock"] for chain in chains if chain["clock"] in clocks})
    half = SHIFT_PERIOD_NS / 2
    lines = []
    add = lines.append

    add("`timescale 1ns/1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add(f"  localparam int CHAINS = {len(chains)};")
    add(f"  localparam int CHECK_BITS = {CHECK_BITS};")
    add("")
    add("  // PORTS")
    for port in inputs + outputs:
        span = top_module.ranges.get(port)
        add(f"  logic {f'[{span[0]}:{span[1]}] ' if span else ''}{port};")
    add("")
    add(f"  {top_module.name} dut (")
    add(",\n".join(f"    .{port}({port})" for port in top_module.ports))
    add("  );")
    add("")

    add("  // CHAIN TABLE")
    add("  int    port [CHAINS];")
    add("  string domain [CHAINS];")
    add("  int    length [CHAINS];")
    add("  bit    invert [CHAINS];")
    add("  int    traced [CHAINS];")
    add("  string trace_fault [CHAINS];")
    add("  int    seed [CHAINS];")
    add("  int    cycles [CHAINS];")
    add("  bit    pattern [CHAINS][$];")
    add("  logic  observed [CHAINS][$];")
    add("")
    add("  initial begin : chain_table")
    for position, chain in enumerate(chains):
        add(f"    port[{position}] = {chain['index']};")
        add(f"    domain[{position}] = \"{chain['clock']}\";")
        add(f"    length[{position}] = {chain['expected']};")
        add(f"    invert[{position}] = 1'b{chain['inversions'] % 2};")
        add(f"    traced[{position}] = {chain['flops']};")
        add(f"    trace_fault[{position}] = \"{sv_string(chain['fault'])}\";")
        add(f"    seed[{position}] = {random_source.randrange(1, 2**31)};")
    add("  end")
    add("")

    add("  // CLOCKS")
    for offset, clock in enumerate(sorted(clocks)):
        add(f"  initial begin : {clock}_source")
        add(f"    {clock} = 1'b0;")
        add(f"    #({offset * half / 2});")
        add(f"    forever #({half}) {clock} = ~{clock};")
        add("  end")
        add("")

    add("  // SHIFT MODE")
    add("  initial begin : shift_mode")
    for port in inputs:
        if port in clocks:
            continue
        value = "'1" if port in ("scan_en", "scan_mode") or port in resets else "'0"
        add(f"    {port} = {value};")
    add("  end")
    add("")

    add("  // PATTERNS")
    add("  // Each chain gets its own xorshift sequence, so that chains crossed or shorted show.")
    add("  function automatic void make_pattern(int position, int bits);")
    add("    bit [31:0] state;")
    add("    state = seed[position];")
    add("    for (int index = 0; index <= bits; index++) begin")
    add("      state ^= state << 13;")
    add("      state ^= state >> 17;")
    add("      state ^= state << 5;")
    add("      pattern[position].push_back(state[16]);")
    add("    end")
    add("  endfunction")
    add("")

    for clock in domains:
        members = [p for p, chain in enumerate(chains) if chain["clock"] == clock]
        total = max(chains[p]["expected"] for p in members) + CHECK_BITS
        add(f"  // SHIFT ON {clock.upper()}")
        add(f"  bit {clock}_done = 1'b0;")
        add("")
        add(f"  initial begin : shift_{clock}")
        add("    #1;")
        add("    for (int p = 0; p < CHAINS; p++) begin")
        add(f"      if (domain[p] != \"{clock}\") continue;")
        add(f"      cycles[p] = {total};")
        add(f"      make_pattern(p, {total});")
        add(f"      scan_in[port[p]] = pattern[p][0];")
        add("    end")
        add(f"    for (int shift = 1; shift <= {total}; shift++) begin")
        add(f"      @(negedge {clock});")
        add("      for (int p = 0; p < CHAINS; p++) begin")
        add(f"        if (domain[p] != \"{clock}\") continue;")
        add("        observed[p].push_back(scan_out[port[p]]);")
        add("        scan_in[port[p]] = pattern[p][shift];")
        add("      end")
        add("    end")
        add(f"    {clock}_done = 1'b1;")
        add("  end")
        add("")

    if stop_ns is not None:
        add(f"  initial #{stop_ns} $finish;")
        add("")
    add("  // CHECK")
    add("  // observed[p][n - 1] is the output after n shifts, and must be the bit that went in")
    add("  // length shifts earlier.")
    add("  function automatic bit follows(int position, int source, int lag, bit inverted);")
    add("    for (int shift = lag; shift <= cycles[position]; shift++) begin")
    add("      if (observed[position][shift - 1] !== (pattern[source][shift - lag] ^ inverted)) return 1'b0;")
    add("    end")
    add("    return 1'b1;")
    add("  endfunction")
    add("")
    add("  // On a mismatch, the shift count and polarity that the output does follow, from this chain's")
    add("  // input or another chain's of the same clock.")
    add("  function automatic string seen_after(int position);")
    add("    for (int source = 0; source < CHAINS; source++) begin")
    add("      if (domain[source] != domain[position]) continue;")
    add("      for (int lag = 1; lag <= cycles[position] - CHECK_BITS / 2; lag++) begin")
    add("        for (int inverted = 0; inverted < 2; inverted++) begin")
    add("          if (follows(position, source, lag, inverted)) begin")
    add("            return $sformatf(\"out %0d shifts after scan_in[%0d], %s\", lag, port[source],")
    add("                             inverted ? \"inverted\" : \"not inverted\");")
    add("          end")
    add("        end")
    add("      end")
    add("    end")
    add("    return \"no input pattern seen at the output\";")
    add("  endfunction")
    add("")
    add("  initial begin : check")
    add("    int failed;")
    add("    string verdict;")
    add("    failed = 0;")
    add("    wait (" + (" && ".join(f"{clock}_done" for clock in domains) or "1'b1") + ");")
    add("    for (int p = 0; p < CHAINS; p++) begin")
    add("      verdict = \"\";")
    add("      if (cycles[p] == 0) begin")
    add("        verdict = \"not shifted\";")
    add("      end else if (length[p] > 1 && observed[p][length[p] - 2] !== 1'bx) begin")
    add("        verdict = {\"output known too early, \", seen_after(p)};")
    add("      end else if (!follows(p, p, length[p], invert[p])) begin")
    add("        verdict = seen_after(p);")
    add("      end")
    add("      if (trace_fault[p] != \"\") begin")
    add("        verdict = verdict == \"\" ? trace_fault[p] : {trace_fault[p], \", \", verdict};")
    add("      end")
    add("      if (verdict != \"\") failed++;")
    add("      $display(\"chain %0d  %s  %0d flops (netlist %0d)  %s  %0d bits checked  %s\", port[p], domain[p],")
    add("               length[p], traced[p],")
    add("               invert[p] ? \"inverting\" : \"non-inverting\", cycles[p] > 0 ? cycles[p] - length[p] + 1 : 0,")
    add("               verdict == \"\" ? \"PASS\" : {\"FAIL: \", verdict});")
    add("    end")
    if design_fault:
        add(f"    $display(\"design: FAIL: {sv_string(design_fault)}\");")
        add("    failed++;")
    add("    if (failed == 0) begin")
    add("      $display(\"scan_shift: PASS, %0d chains\", CHAINS);")
    add("    end else begin")
    add("      $display(\"scan_shift: FAIL, %0d faults in %0d chains\", failed, CHAINS);")
    add("      $error(\"scan shift failed\");")
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n"


def threshold_aliases(design, used, cells):
    """Kit models exist for the regular threshold only; the other thresholds behave alike."""
    text = []
    for master in sorted(used):
        if not THRESHOLD.search(master):
            continue
        kit = design.kit_name(master)
        outputs, ports = cells[kit]
        text.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            text.append(f"  {'output' if port in outputs else 'input'} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        text.append(f"  {kit} base ({connections});")
        text.append("endmodule")
        text.append("")
    return "\n".join(text)


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--netlist", action="append", required=True)
    arguments.add_argument("--models", action="append", default=[], help="behavioural macro models")
    arguments.add_argument("--cells", action="append", required=True, help="kit cell models")
    arguments.add_argument("--stitch-log", action="append", required=True, metavar="MODULE=LOG")
    arguments.add_argument("--design", required=True)
    arguments.add_argument("--out", required=True)
    arguments.add_argument("--seed", type=int, default=1)
    arguments.add_argument("--stop-ns", type=float, help="end the bench early")
    options = arguments.parse_args()

    modules = ansi_modules(options.models)
    for path in options.netlist:
        modules.update(Parser(tokens_of(pathlib.Path(path).read_text())).modules())
    if options.top not in modules:
        sys.exit(f"scan_shift: module {options.top} not found in {' '.join(options.netlist)}")
    cells = cell_directions(options.cells)
    design = Design(modules, cells)
    trace = Trace(design, options.top)
    top = modules[options.top]

    logs = {}
    for entry in options.stitch_log:
        module, _, path = entry.partition("=")
        logs[module] = stitched_chains(path)

    setting = json.loads(pathlib.Path(options.design).read_text())
    clocks = [c["port"] for c in setting["clocks"] if c["port"] in top.direction]
    resets = [r["port"] for r in [setting["reset"]] + setting.get("more_resets", [])
              if r["port"] in top.direction and r["active"] == "low"]

    chains = []
    chained = 0
    for bit in sorted(top.bits("scan_out"), key=lambda b: int(b[b.index("[") + 1:-1])):
        index = int(bit[bit.index("[") + 1:-1])
        flops, inversions, segments, start = trace.chain(index)
        chained += len(flops)
        fault = ""
        if start != f"scan_in[{index}]":
            fault = f"chain starts at {start}, not scan_in[{index}]"
        clock_set = set()
        for scope, instance in flops:
            clock_set.add(trace.clock(scope, instance))
        clock = "none"
        if len(clock_set) == 1:
            clock, inverted = clock_set.pop()
            if clock is None or inverted or clock not in clocks:
                fault = fault or f"flops clocked from {clock} (inverted {inverted})"
                clock = clock or "none"
        elif not fault:
            fault = f"flops on {len(clock_set)} clocks"
        expected = 0
        logged = False
        if index in logs.get(options.top, {}):
            log_clock, expected = logs[options.top][index]
            logged = True
            if not fault and log_clock != clock:
                fault = f"stitched on {log_clock}, clocked by {clock}"
        for master, instance, port_bit in segments:
            sub_index = int(port_bit[port_bit.index("[") + 1:-1])
            if master not in logs or sub_index not in logs[master]:
                fault = fault or f"no stitching record for {master} chain {sub_index}"
                continue
            expected += logs[master][sub_index][1]
            logged = True
        if not logged:
            fault = fault or "chain in no stitching log"
            expected = len(flops)
        if not fault and len(flops) != expected:
            fault = f"netlist has {len(flops)} flops, stitching log {expected}"
        where = ", ".join(f"{instance} chain {port_bit[port_bit.index('[') + 1:-1]}"
                          for _, instance, port_bit in segments)
        print(f"trace chain {index}: {len(flops)} flops and {inversions - len(flops)} inverters on {clock}, "
              f"stitching log {expected}" + (f", through {where}" if where else "")
              + (f", FAULT {fault}" if fault else ""))
        # Polarity of the chain as stitched: the logged flop count with the inverters found
        chains.append({"index": index, "clock": clock, "expected": max(expected, 1),
                       "inversions": expected + inversions - len(flops), "fault": fault,
                       "flops": len(flops)})

    total = trace.scan_flops()
    print(f"trace: {total} scan flops, {chained} in chains")
    design_fault = "" if total == chained else f"{total - chained} scan flops outside every chain"

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    used = {master for module in modules.values() for master, _, _ in module.instances}
    (out / "threshold_aliases.v").write_text(threshold_aliases(design, used, cells))
    bench = testbench(top, chains, clocks, resets, design_fault, options.seed, options.stop_ns)
    (out / "scan_shift_tb.sv").write_text(bench)
    (out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")


if __name__ == "__main__":
    main()
