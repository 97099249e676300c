#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of the final netlists
# ============================================================================

# Run as: scripts/scan_shift.py --level tile|top [--self-test]

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "scan_shift")
CASES = os.path.join(ROOT, "tests", "cases", "scan_shift")
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

LEVELS = {
    "tile": {"design": "dmap_tile", "chains": 8, "netlist": "build/dmap_tile/6_final.v",
             "blocks": [], "models": []},
    "top":  {"design": "dmap_top", "chains": 9, "netlist": "build/dmap_top/6_final.v",
             "blocks": ["build/dmap_tile/6_final.v"], "models": ["sim/fakeram7_128x64.sv"]},
}

# ============================================================================
# Shift conditions
# ============================================================================

PERIOD_NS      = 10.0
HELD_PORTS     = {"scan_en": 1, "test_mode": 1, "rst": 0, "rst_n": 1, "ring_rst_n": 1}
CLOCK_PORTS    = {"clk", "ring_clk"}
EXTRA_CYCLES   = 100
COMPILE_LIMIT  = 1800
SIMULATE_LIMIT = 3600

BUFFER     = re.compile(r"^(BUF|HB)")
INVERTER   = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP  = re.compile(r"^SDF([HL])")
LOCKUP     = re.compile(r"^DFF(L)Q")

ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class CheckError(Exception):
    """A check that cannot run."""


class ChainError(Exception):
    """A chain that does not close."""


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)(?:\s|$)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<integer>\d+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<space>\s+)
  | (?P<symbol>.)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "word", "\\" + value
        tokens.append((kind, value, match.start(), match.end()))
    tokens.append(("end", "", len(text), len(text)))
    return tokens


def bit_names(name, msb=None, lsb=None):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if width is None:
        value = int(digits)
        bits = list(bin(value)[2:])
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * width)
            else:
                bits.extend(format(int(digit, 16), f"0{width}b"))
    size = int(size) if size else len(bits)
    bits = (["0"] * size + bits)[-size:]
    return ["'" + bit for bit in bits]


class Instance:
    def __init__(self, master, name, connections, span):
        self.master = master
        self.name = name
        self.connections = connections
        self.span = span
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = {}
        self.loads = {}
        self.by_name = {}

    def expand(self, name, msb=None, lsb=None):
        if msb is None and name in self.ranges:
            msb, lsb = self.ranges[name]
        return bit_names(name, msb, lsb)


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.tokens[self.position]
        if value is not None and token[1] != value:
            line = self.text.count("\n", 0, token[2]) + 1
            raise CheckError(f"{self.path}:{line}: expected '{value}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_to(self, value):
        while self.peek()[1] != value and self.peek()[0] != "end":
            self.position += 1
        self.take()

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take()[1])
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "integer":
            self.take()
            return constant_bits("'d" + value)
        if kind == "word":
            self.take()
            msb, lsb = self.range()
            return module.expand(value, msb, lsb)
        return []

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "word" and token[1] not in ("input", "output", "inout", "wire", "reg", "logic"):
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")

        while True:
            kind, value, start, _ = self.peek()
            if value == "endmodule" or kind == "end":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.take()
                while self.peek()[1] in ("wire", "reg", "logic", "signed"):
                    self.take()
                msb, lsb = self.range()
                while True:
                    name = self.take()[1]
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                right = (["'0"] * len(left) + right)[-len(left):]
                module.assigns.extend(zip(left, right))
            elif kind == "word":
                self.take()
                if self.peek()[1] == "#":
                    self.take("#")
                    self.skip_balanced()
                name = self.take()[1]
                connections = {}
                self.take("(")
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    connections[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                self.take(")")
                end = self.take(";")[3]
                module.instances.append(Instance(value, name, connections, (start, end)))
            else:
                self.skip_to(";")

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()[1]
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                return


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules(), text


PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)")


def read_model_ports(path):
    """Port directions and ranges of every module of a model file."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, re.S):
        pins = {}
        for direction, msb, lsb, name in PORT.findall(match.group(2)):
            pins[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        ports[match.group(1)] = pins
    return ports


# ============================================================================
# Connectivity
# ============================================================================

def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def connect(module, library, modules):
    """Maps every instance pin to its net bits, and collects drivers and loads."""
    def add_load(net, load):
        if not net.startswith("'"):
            module.loads.setdefault(net, []).append(load)

    def add_driver(net, driver):
        if not net.startswith("'"):
            module.drivers[net] = driver

    for name, direction in module.directions.items():
        for bit in module.expand(name):
            if direction == "input":
                add_driver(bit, ("port", bit))
            else:
                add_load(bit, ("port", bit))

    for index, inst in enumerate(module.instances):
        if inst.master in modules:
            child = modules[inst.master]
            pins = {name: (child.directions[name],) + child.ranges.get(name, (None, None)) for name in child.directions}
        elif inst.master in library:
            pins = library[inst.master]
        else:
            raise CheckError(f"no model of {inst.master} (instance {inst.name} in {module.name})")
        module.by_name[inst.name] = index
        for pin, nets in inst.connections.items():
            if pin not in pins:
                raise CheckError(f"{inst.master} has no pin {pin} (instance {inst.name})")
            direction, msb, lsb = pins[pin]
            names = bit_names(pin, msb, lsb)
            nets = (["'z"] * len(names) + nets)[-len(names):]
            for pin_bit, net in zip(names, nets):
                inst.pins[pin_bit] = net
                if direction == "output":
                    add_driver(net, ("pin", index, pin_bit))
                else:
                    add_load(net, ("pin", index, pin_bit))

    for left, right in module.assigns:
        add_driver(left, ("assign", right))
        add_load(right, ("assign", left))


# ============================================================================
# Chain trace
# ============================================================================

class Element:
    def __init__(self, path, edge, clock, lockup, gates=()):
        self.path = path
        self.edge = edge
        self.clock = clock
        self.lockup = lockup
        self.gates = gates


class Segment:
    def __init__(self):
        self.elements = []
        self.inversions = 0


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.segments = {}
        self.clocks = {}
        self.gates = {}

    def clock_of(self, module, net):
        """Input port behind a clock net, and its inversion. The clock gates
        on the way are kept in gates under the same key."""
        key = (module.name, net)
        if key in self.clocks:
            return self.clocks[key]
        start, inverted, gates = net, 0, []
        for _ in range(1000):
            driver = module.drivers.get(net)
            if driver is None:
                raise ChainError(f"clock net {start} of {module.name} has no driver")
            if driver[0] == "port":
                self.clocks[key] = (net, inverted)
                self.gates[key] = tuple(gates)
                return net, inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            inst = module.instances[driver[1]]
            base = base_name(inst.master)
            if BUFFER.match(base) or INVERTER.match(base):
                inverted ^= bool(INVERTER.match(base))
                net = inst.pins.get("A", "'z")
            elif CLOCK_GATE.match(base):
                gates.append(inst.name)
                net = inst.pins.get("CLK", "'z")
            else:
                raise ChainError(f"clock net {start} of {module.name} comes from {inst.master} {inst.name}")
        raise ChainError(f"clock net {start} of {module.name} loops")

    def hops(self, module, net):
        """Chain inputs reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in module.loads.get(net, []):
                if load[0] == "port":
                    if load[1].startswith("scan_out["):
                        found.append(("port", load[1], inverted))
                    continue
                if load[0] == "assign":
                    stack.append((load[1], inverted))
                    continue
                inst = module.instances[load[1]]
                pin = load[2]
                base = base_name(inst.master)
                if inst.master in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", inst, pin, inverted))
                elif (BUFFER.match(base) or INVERTER.match(base)) and pin == "A":
                    stack.append((inst.pins.get("Y", "'z"), inverted ^ bool(INVERTER.match(base))))
                elif SCAN_FLOP.match(base) and pin == "SI":
                    found.append(("flop", inst, pin, inverted))
                elif LOCKUP.match(base) and pin == "D":
                    found.append(("flop", inst, pin, inverted))
        return found

    def trace(self, module, chain):
        """Elements of chain scan_in[chain] -> scan_out[chain] of one module."""
        key = (module.name, chain)
        if key in self.segments:
            return self.segments[key]
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if module.directions.get("scan_in") != "input" or start not in module.expand("scan_in"):
            raise ChainError(f"{module.name} has no port {start}")
        if module.directions.get("scan_out") != "output" or end not in module.expand("scan_out"):
            raise ChainError(f"{module.name} has no port {end}")

        segment = Segment()
        net = start
        last = start
        visited = set()
        while True:
            found = self.hops(module, net)
            if not found:
                raise ChainError(f"open after {last} in {module.name}")
            if len(found) > 1:
                names = ", ".join(hop[1] if hop[0] == "port" else f"{hop[1].name}/{hop[2]}" for hop in found[:4])
                raise ChainError(f"forks after {last} in {module.name}: {names}")
            hop = found[0]
            segment.inversions += hop[-1]
            if hop[0] == "port":
                if hop[1] != end:
                    raise ChainError(f"ends on {hop[1]} in {module.name}")
                break
            inst = hop[1]
            if inst.name in visited:
                raise ChainError(f"loops back to {inst.name} in {module.name}")
            visited.add(inst.name)

            if hop[0] == "block":
                if hop[2] != start:
                    raise ChainError(f"enters {inst.name} on {hop[2]}")
                child = self.trace(self.modules[inst.master], chain)
                for element in child.elements:
                    net = inst.pins.get(element.clock[0], "'z")
                    clock, inverted = self.clock_of(module, net)
                    gates = tuple(f"{inst.name}/{gate}" for gate in element.gates) + self.gates[(module.name, net)]
                    segment.elements.append(Element(f"{inst.name}/{element.path}", element.edge,
                                                    (clock, inverted ^ element.clock[1]), element.lockup, gates))
                segment.inversions += child.inversions
                net = inst.pins.get(end, "'z")
            else:
                base = base_name(inst.master)
                edge = (SCAN_FLOP.match(base) or LOCKUP.match(base)).group(1)
                net = inst.pins.get("CLK", "'z")
                clock = self.clock_of(module, net)
                output = "QN" if "QN" in inst.pins else "Q"
                segment.elements.append(Element(inst.name, edge, clock, bool(LOCKUP.match(base)),
                                                self.gates[(module.name, net)]))
                segment.inversions += output == "QN"
                net = inst.pins.get(output, "'z")
            last = inst.name
        self.segments[key] = segment
        return segment


def shift_delay(elements):
    """Cycles from scan_in to scan_out, counted in half cycles.

    An element takes its bit at the first edge of its own polarity after the
    element before it, and scan_out is read just before a rising edge.
    """
    time = 0
    for element in elements:
        rising = (element.edge == "H") != bool(element.clock[1])
        time += 1
        if (time % 2 == 0) != rising:
            time += 1
    time += 1
    if time % 2:
        time += 1
    return time // 2 - 1


def scan_flops(modules, module, prefix=""):
    found = []
    for inst in module.instances:
        if inst.master in modules:
            found.extend(scan_flops(modules, modules[inst.master], f"{prefix}{inst.name}/"))
        elif SCAN_FLOP.match(base_name(inst.master)):
            found.append(prefix + inst.name)
    return found


# ============================================================================
# Cell models
# ============================================================================

def run_tool(command, log, limit, cwd=None):
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not on PATH")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {limit} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with status {result.returncode}, see {log}")


def cell_models(masters, folder):
    flavours = sorted({match.group(1) for match in map(re.compile(r"_ASAP7_75t_(\w+)$").search, masters) if match})
    if not flavours:
        raise CheckError("no ASAP7 cells in the netlists")
    libraries = os.path.join(BUILD, "lib")
    os.makedirs(libraries, exist_ok=True)
    reads = []
    for flavour in flavours:
        vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(flavour, flavour)
        sources = sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_*_{vt}_TT_*.lib*")))
        if not sources:
            raise CheckError(f"no TT Liberty files for {vt} in {LIBERTY}")
        for source in sources:
            target = os.path.join(libraries, os.path.basename(source).removesuffix(".gz"))
            # The copy is renamed into place, because the two levels can run at once
            if not os.path.isfile(target) or os.path.getmtime(target) < os.path.getmtime(source):
                opener = gzip.open if source.endswith(".gz") else open
                partial = f"{target}.{os.getpid()}"
                with opener(source, "rb") as reader, open(partial, "wb") as writer:
                    shutil.copyfileobj(reader, writer)
                os.replace(partial, target)
            reads.append(f"read_liberty -ignore_miss_func {target}")

    # Yosys reads no clock gate from Liberty, so each gate gets a latch model
    cells = os.path.join(folder, f"cells_{'_'.join(flavours)}.v")
    script = "; ".join(reads + ["opt_merge", "opt_clean -purge", f"write_verilog -noattr {cells}"])
    run_tool(["yosys", "-q", "-p", script], os.path.join(folder, "yosys.log"), 600)
    gates = os.path.join(folder, "clock_gates.v")
    with open(gates, "w") as handle:
        for master in sorted(masters):
            if CLOCK_GATE.match(base_name(master)):
                handle.write(ICG_MODEL.format(name=master))
    return [cells, gates]


# ============================================================================
# Testbench and simulation
# ============================================================================

def testbench(top, width, cycles, clocks):
    # Functional inputs are driven unknown, so any path from them into a
    # chain shows on scan_out as X
    lines = []
    for port in top.ports:
        direction = top.directions.get(port)
        size = len(top.expand(port))
        if port in ("scan_in", "scan_out"):
            lines.append(f".{port}({port})")
        elif direction != "input":
            lines.append(f".{port}()")
        elif port in clocks:
            lines.append(f".{port}(clock)")
        elif port in HELD_PORTS:
            lines.append(f".{port}({size}'b{HELD_PORTS[port]})")
        else:
            lines.append(f".{port}({{{size}{{1'bx}}}})")
    ports = ",\n    ".join(lines)
    return f"""`timescale 1ns / 1ps
module scan_shift_tb;
  localparam real    PERIOD = {PERIOD_NS};
  localparam integer CYCLES = {cycles};

  reg               clock = 1'b0;
  reg  [{width - 1}:0]  scan_in;
  wire [{width - 1}:0]  scan_out;
  reg  [{width - 1}:0]  stimulus [0:CYCLES - 1];
  integer           cycle;
  integer           response;

  {top.name} dut (
    {ports}
  );

  always #(PERIOD / 2) clock = ~clock;

  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    scan_in = {{{width}{{1'bx}}}};
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clock);
      #(PERIOD / 4) scan_in = stimulus[cycle];
      #(PERIOD * 0.65) $fwrite(response, "%b\\n", scan_out);
    end
    $fwrite(response, "end\\n");
    $fclose(response);
    $finish;
  end
endmodule
"""


def simulate(folder, sources, top, width, sequences, clocks, limit):
    cycles = len(sequences[0])
    with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sequences[chain][cycle]) for chain in reversed(range(width))) + "\n")
    bench = os.path.join(folder, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(top, width, cycles, clocks))

    # The bench goes first so that its timescale covers the netlists
    program = os.path.join(folder, "scan_shift.vvp")
    run_tool(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", bench] + sources,
             os.path.join(folder, "iverilog.log"), COMPILE_LIMIT)
    response = os.path.join(folder, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    run_tool(["vvp", "-n", program], os.path.join(folder, "vvp.log"), limit, cwd=folder)

    if not os.path.isfile(response):
        raise CheckError(f"simulation wrote no response, see {folder}/vvp.log")
    with open(response) as handle:
        rows = handle.read().split()
    if len(rows) != cycles + 1 or rows[-1] != "end":
        raise CheckError(f"simulation stopped after {len(rows)} of {cycles} cycles, see {folder}/vvp.log")
    return [[row[width - 1 - chain] for row in rows[:-1]] for chain in range(width)]


def compare(sent, seen, delay, inverted):
    """First failure of one chain, or None."""
    expected = [str(bit ^ inverted) for bit in sent]
    for cycle in range(delay, len(seen)):
        if seen[cycle] in "xXzZ":
            return f"cycle {cycle} reads {seen[cycle].lower()}"
        if seen[cycle] != expected[cycle - delay]:
            for shift in range(len(seen) // 2):
                for flip in (0, 1):
                    if all(seen[step] == str(sent[step - shift] ^ flip) for step in range(shift, len(seen))):
                        polarity = "inverted" if flip else "same"
                        return f"cycle {cycle} differs, shifts by {shift} cycles, {polarity}"
            return f"cycle {cycle} differs, at no delay"
    return None


# ============================================================================
# Check of one level
# ============================================================================

def load(level, netlist, blocks, folder):
    """Connected modules of a level, its top module and the cell models."""
    settings = LEVELS[level]
    design = settings["design"]
    os.makedirs(folder, exist_ok=True)
    modules = {}
    for path in [netlist] + blocks:
        found, _ = read_netlist(path)
        for module in found:
            modules.setdefault(module.name, module)
    if design not in modules:
        raise CheckError(f"no module {design} in {netlist}")
    top = modules[design]

    models = []
    for path in settings["models"]:
        path = os.path.join(ROOT, path)
        if not os.path.isfile(path):
            raise CheckError(f"missing model {path}")
        models.append(path)
    masters = set()
    for module in modules.values():
        masters.update(inst.master for inst in module.instances if inst.master not in modules)
    sources = cell_models(masters, folder) + models
    library = {}
    for path in sources:
        library.update(read_model_ports(path))
    for module in modules.values():
        connect(module, library, modules)
    return modules, top, sources


def check(level, netlist, blocks, folder, limit, quiet=False):
    """Returns the exit status and the results of every chain."""
    def say(line):
        if not quiet:
            print(line, flush=True)

    settings = LEVELS[level]
    design = settings["design"]
    started = time.time()
    modules, top, sources = load(level, netlist, blocks, folder)

    # Static trace
    tracer = Tracer(modules)
    chains = settings["chains"]
    results = []
    for chain in range(chains):
        result = {"chain": chain, "stage": None, "message": "", "elements": None}
        try:
            segment = tracer.trace(top, chain)
            elements = segment.elements
            result.update(elements=len(elements),
                          lockups=sum(element.lockup for element in elements),
                          rising=sum((element.edge == "H") != bool(element.clock[1]) for element in elements),
                          cycles=shift_delay(elements),
                          inversions=segment.inversions,
                          inverted=segment.inversions % 2,
                          clocks=sorted({element.clock[0] for element in elements}),
                          paths=[element.path for element in elements])
            if not elements:
                result.update(stage="trace", message="holds no flops")
            elif len(result["clocks"]) > 1:
                result.update(stage="trace", message=f"mixes clocks {', '.join(result['clocks'])}")
        except ChainError as error:
            result.update(stage="trace", message=str(error))
        results.append(result)

    traced = [result for result in results if result["elements"] is not None]
    off_chain = []
    if len(traced) == chains:
        on_chain = {path for result in traced for path in result["paths"]}
        off_chain = [path for path in scan_flops(modules, top) if path not in on_chain]

    # Simulation
    width = len(top.expand("scan_in")) if "scan_in" in top.directions else 0
    simulated = 0
    if traced and width:
        longest = max(max(result["elements"], result["cycles"]) for result in traced)
        simulated = 2 * longest + EXTRA_CYCLES
        sequences = []
        for chain in range(width):
            generator = random.Random(f"{design}:{chain}")
            sequences.append([generator.getrandbits(1) for _ in range(simulated)])
        clocks = CLOCK_PORTS | {result["clocks"][0] for result in traced if result["clocks"]}
        seen = simulate(folder, [netlist] + blocks + sources, top, width, sequences, clocks, limit)
        for result in traced:
            if result["stage"] is None:
                chain = result["chain"]
                failure = compare(sequences[chain], seen[chain], result["cycles"], result["inverted"])
                if failure:
                    result.update(stage="simulation", message=failure)
    for result in traced:
        if result["stage"] is None and not simulated:
            result.update(stage="simulation", message="not simulated")

    # Report
    failed = [result for result in results if result["stage"]]
    say(f"scan_shift: {design} from {os.path.relpath(netlist, ROOT)}")
    say(f"  {'chain':<6} {'clock':<9} {'elements':>8} {'lockups':>7} {'rising':>6} {'inversions':>10} {'cycles':>6}  "
        f"{'polarity':<9} result")
    for result in results:
        if result["elements"] is None:
            say(f"  {result['chain']:<6} {'-':<9} {'-':>8} {'-':>7} {'-':>6} {'-':>10} {'-':>6}  {'-':<9} "
                f"FAIL {result['stage']}: {result['message']}")
            continue
        clock = ",".join(result["clocks"]) or "-"
        polarity = "inverted" if result["inverted"] else "same"
        verdict = f"FAIL {result['stage']}: {result['message']}" if result["stage"] else "pass"
        say(f"  {result['chain']:<6} {clock:<9} {result['elements']:>8} {result['lockups']:>7} {result['rising']:>6} "
            f"{result['inversions']:>10} {result['cycles']:>6}  {polarity:<9} {verdict}")
    for path in off_chain[:5]:
        say(f"  scan flop {path} is on no chain")
    seconds = time.time() - started
    say(f"scan_shift: {simulated} cycles at {PERIOD_NS:.0f} ns simulated, {seconds:.0f} s")
    if failed or off_chain:
        notes = [f"{len(failed)} of {chains} chains failed"] + ([f"{len(off_chain)} scan flops on no chain"] if off_chain else [])
        say(f"SCAN_SHIFT FAIL {design}: {', '.join(notes)}")
        return 1, results
    count = sum(result["elements"] for result in results)
    say(f"SCAN_SHIFT PASS {design}: {chains} chains, {count} elements")
    return 0, results


# ============================================================================
# Hop list
# ============================================================================

def sta_name(path):
    """A hierarchical path as sta prints it, without the escapes"""
    return re.sub(r"(^|/)\\", r"\1", path)


def write_hops(level, netlist, blocks, target):
    """Writes every hop of every chain, from the launching clock pin or scan
    input port to the capturing pin or scan output port."""
    settings = LEVELS[level]
    modules, top, _ = load(level, netlist, blocks, os.path.join(BUILD, settings["design"], "hops"))
    tracer = Tracer(modules)

    def block_of(path):
        head = path.split("/", 1)[0]
        index = top.by_name.get(head)
        return head if index is not None and top.instances[index].master in modules else ""

    lines = [f"design {settings['design']}", f"netlist {os.path.relpath(netlist, ROOT)}"]
    hops = 0
    for chain in range(settings["chains"]):
        elements = tracer.trace(top, chain).elements
        lines.append(f"chain {chain} {len(elements)}")
        points = [("port", f"scan_in[{chain}]", f"scan_in[{chain}]", "-", "")]
        for element in elements:
            name = sta_name(element.path)
            gates = ",".join(sta_name(gate) for gate in element.gates) or "-"
            kind = "lockup" if element.lockup else "flop"
            capture = f"{name}/{'D' if element.lockup else 'SI'}"
            points.append((kind, f"{name}/CLK", capture, gates, block_of(element.path)))
        points.append(("port", f"scan_out[{chain}]", f"scan_out[{chain}]", "-", ""))
        for index, (launch, capture) in enumerate(zip(points, points[1:])):
            kinds = {launch[0], capture[0]}
            if "port" in kinds:
                kind = "port"
            elif "lockup" in kinds:
                kind = "lockup"
            elif launch[4] != capture[4]:
                kind = "tile"
            else:
                kind = "flop"
            lines.append(f"hop {chain} {index} {kind} {launch[1]} {capture[2]} {launch[3]} {capture[3]}")
            hops += 1

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_shift: {hops} hops of {settings['chains']} chains written to {target}")


# ============================================================================
# Bad-input cases
# ============================================================================

def read_case(path):
    edits, expect = [], None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "edit":
                edits.append(words[1:])
            elif words[0] == "expect":
                expect = (int(words[1]), words[2])
            else:
                raise CheckError(f"{path}: unknown line '{line.strip()}'")
    if not edits or expect is None:
        raise CheckError(f"{path}: a case needs an edit and an expect line")
    return edits, expect


def set_pin(text, inst, pin, value):
    start, end = inst.span
    statement, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", lambda _: f".{pin}({value})", text[start:end], count=1)
    if count != 1:
        raise CheckError(f"instance {inst.name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def pin_text(text, inst, pin):
    match = re.search(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)", text[inst.span[0]:inst.span[1]])
    if not match:
        raise CheckError(f"instance {inst.name} has no pin {pin}")
    return match.group(1) + " "


def apply_edits(netlist, edits, folder):
    """A copy of the tile netlist with the case's edits."""
    os.makedirs(folder, exist_ok=True)
    modules, text = read_netlist(netlist)
    tile = {module.name: module for module in modules}["dmap_tile"]
    library = {}
    for path in cell_models({inst.master for inst in tile.instances}, folder):
        library.update(read_model_ports(path))
    connect(tile, library, {})
    tracer = Tracer({})

    # Edits run from the end of the file, so earlier spans stay valid
    changes = []
    for words in edits:
        kind, chain, index = words[0], int(words[1]), int(words[2])
        elements = tracer.trace(tile, chain).elements
        inst = tile.instances[tile.by_name[elements[index].path]]
        if kind == "skip":
            following = tile.instances[tile.by_name[elements[index + 1].path]]
            changes.append((following, "SI", pin_text(text, inst, "SI")))
        elif kind == "tie":
            changes.append((inst, words[3], words[4]))
        else:
            raise CheckError(f"unknown edit {kind}")
    for inst, pin, value in sorted(changes, key=lambda change: -change[0].span[0]):
        text = set_pin(text, inst, pin, value)

    broken = os.path.join(folder, "dmap_tile_broken.v")
    with open(broken, "w") as handle:
        handle.write(text)
    return broken


def self_test(netlist, limit):
    cases = sorted(glob.glob(os.path.join(CASES, "*.case")))
    if not cases:
        print(f"SCAN_SHIFT SELF-TEST FAIL: no cases in {os.path.relpath(CASES, ROOT)}")
        return 1
    missed = 0
    for case in cases:
        name = os.path.basename(case).removesuffix(".case")
        folder = os.path.join(BUILD, "self_test", name)
        try:
            edits, (chain, stage) = read_case(case)
            broken = apply_edits(netlist, edits, folder)
            status, results = check("tile", broken, [], folder, limit, quiet=True)
        except (CheckError, ChainError) as error:
            missed += 1
            print(f"  {name}: could not run: {error}")
            continue
        failed = {result["chain"]: result for result in results if result["stage"]}
        if status == 1 and list(failed) == [chain] and failed[chain]["stage"] == stage:
            print(f"  {name}: chain {chain} failed in the {stage} as expected: {failed[chain]['message']}")
        else:
            missed += 1
            seen = "; ".join(f"chain {key} {value['stage']}" for key, value in failed.items()) or "nothing failed"
            print(f"  {name}: MISSED, expected chain {chain} to fail in the {stage}, saw {seen}")
    verdict = "FAIL" if missed else "PASS"
    print(f"SCAN_SHIFT SELF-TEST {verdict}: {len(cases)} cases, {missed} missed")
    return 1 if missed else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of a final netlist in Icarus.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", help="netlist of the level (default: its 6_final.v)")
    parser.add_argument("--tile-netlist", help="tile netlist used by the top (default: build/dmap_tile/6_final.v)")
    parser.add_argument("--timeout", type=int, default=SIMULATE_LIMIT, help="simulation limit in seconds")
    parser.add_argument("--self-test", action="store_true", help="run the bad-input cases on the tile, each of which must fail")
    parser.add_argument("--hops", metavar="FILE", help="write every hop of every chain to FILE and simulate nothing")
    args = parser.parse_args()

    settings = LEVELS[args.level]
    netlist = os.path.abspath(args.netlist or os.path.join(ROOT, settings["netlist"]))
    blocks = [os.path.join(ROOT, path) for path in settings["blocks"]]
    if args.tile_netlist:
        blocks = [os.path.abspath(args.tile_netlist)]
    try:
        if args.self_test:
            if args.level != "tile":
                raise CheckError("the bad-input cases are tile cases")
            return self_test(netlist, args.timeout)
        if args.hops:
            write_hops(args.level, netlist, blocks, args.hops)
            return 0
        status, _ = check(args.level, netlist, blocks, os.path.join(BUILD, settings["design"]), args.timeout)
        return status
    except (CheckError, ChainError) as error:
        print(f"SCAN_SHIFT FAIL {settings['design']}: cannot run: {error}")
        return 2
    except Exception as error:
        print(f"SCAN_SHIFT FAIL {settings['design']}: crashed: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
