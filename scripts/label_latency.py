#!/usr/bin/env python3
# ============================================================================
# label_latency.py : register stages from symbol pins to label pins
# ============================================================================

# Run as: scripts/label_latency.py [--stage final|synth] [--top NETLIST]
#   [--tile NETLIST] [--out FOLDER]

import argparse
import collections
import json
import os
import re
import subprocess
import sys

LIMIT = 8
TOP = "dmap_top"
TILE = "dmap_tile"
NETLISTS = {
    "final": ("build/dmap_top/6_final.v", "build/dmap_tile/6_final.v"),
    "synth": ("build/dmap_top/1_synth.v", "build/dmap_tile/1_synth.v"),
}

# ============================================================================
# Cells
# ============================================================================

# Output pins of the ASAP7 cells and of the SRAM. Every other pin is an input.
# The SRAM reads on the clock edge, so it counts as a register.
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI"}

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
LOGIC = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
SRAM = re.compile(r"^fakeram7_\w+$")


def cell_kind(cell_type):
    if REGISTER.match(cell_type) or SRAM.match(cell_type):
        return "register"
    if CLOCK_GATE.match(cell_type):
        return "clock gate"
    if LOGIC.match(cell_type):
        return "logic"
    return None


class Failure(Exception):
    pass


# ============================================================================
# Netlists
# ============================================================================

def read_netlists(top, tile, out):
    for path in (top, tile):
        if not os.path.isfile(path):
            raise Failure(f"netlist {path} not found")
    os.makedirs(out, exist_ok=True)
    graph = os.path.join(out, "netlist.json")
    log = os.path.join(out, "yosys.log")
    if os.path.exists(graph):
        os.remove(graph)
    script = f"read_verilog {tile}; read_verilog {top}; write_json {graph}"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            lines = handle.read().strip().splitlines()
        raise Failure(f"yosys cannot read the netlists: {' '.join(lines[-3:])}")
    with open(graph) as handle:
        modules = json.load(handle)["modules"]
    for name in (TOP, TILE):
        if name not in modules:
            raise Failure(f"no module {name} in {top} or {tile}")
    return modules


class Nets:
    """Net bits joined across the hierarchy. Node 0 stands for every constant."""

    def __init__(self):
        self.parent = [0]

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        parent = self.parent
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules):
    nets = Nets()
    leaves = []
    instances = collections.Counter()

    def node(bitmap, bit):
        if isinstance(bit, str):
            return 0
        if bit not in bitmap:
            bitmap[bit] = nets.new()
        return bitmap[bit]

    top_map = {}
    stack = [(TOP, "", top_map)]
    while stack:
        module, path, bitmap = stack.pop()
        for name, cell in modules[module]["cells"].items():
            full = path + name
            cell_type = cell["type"]
            connections = cell["connections"]
            if cell_type not in modules:
                pins = {pin: [node(bitmap, bit) for bit in bits] for pin, bits in connections.items()}
                leaves.append((full, cell_type, pins))
                continue
            instances[cell_type] += 1
            child_ports = modules[cell_type]["ports"]
            child_map = {}
            for port, bits in connections.items():
                if port not in child_ports:
                    raise Failure(f"{full} connects {port}, which {cell_type} does not have")
                for outside, inside in zip(bits, child_ports[port]["bits"]):
                    if not isinstance(inside, str):
                        nets.join(node(child_map, inside), node(bitmap, outside))
            stack.append((cell_type, full + "/", child_map))

    ports = {}
    for name, port in modules[TOP]["ports"].items():
        ports[name] = (port["direction"], [node(top_map, bit) for bit in port["bits"]])
    return nets, leaves, ports, instances


class Design:
    def __init__(self, modules):
        nets, leaves, ports, self.instances = flatten(modules)
        unknown = sorted({cell_type for _, cell_type, _ in leaves if cell_kind(cell_type) is None})
        if unknown:
            raise Failure(f"no netlist and no cell class for {', '.join(unknown[:8])}")

        self.constant = nets.find(0)
        self.cells = []
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.cell_inputs = collections.defaultdict(list)
        for name, cell_type, pins in leaves:
            index = len(self.cells)
            outputs = []
            for pin, bits in pins.items():
                for net in (nets.find(bit) for bit in bits):
                    if net == self.constant:
                        continue
                    if pin in OUTPUT_PINS:
                        outputs.append(net)
                        self.drivers[net].append(index)
                    else:
                        self.loads[net].append((index, pin))
                        self.cell_inputs[index].append(net)
            self.cells.append((name, cell_kind(cell_type), outputs))

        self.inputs = {}
        self.outputs = {}
        self.output_ports = collections.defaultdict(list)
        for name, (direction, bits) in ports.items():
            for position, bit in enumerate(bits):
                port = f"{name}[{position}]" if len(bits) > 1 else name
                if direction == "input":
                    self.inputs[port] = nets.find(bit)
                elif direction == "output":
                    self.outputs[port] = nets.find(bit)
                    self.output_ports[nets.find(bit)].append(port)
        self.input_ports = {net: port for port, net in self.inputs.items()}

    def registers(self):
        return sum(1 for cell in self.cells if cell[1] == "register")

    def name(self, node):
        kind, key = node
        return key if kind in ("input", "output") else self.cells[key][0]

    # Ends reached through logic alone: registers, output ports and clock
    # gates. A clock pin or a scan input ends no data path.
    def fanout(self, nets):
        seen = set(nets)
        stack = list(nets)
        found = set()
        while stack:
            net = stack.pop()
            for port in self.output_ports.get(net, ()):
                found.add(("output", port))
            for index, pin in self.loads.get(net, ()):
                _, kind, outputs = self.cells[index]
                if kind == "register":
                    if pin not in CLOCK_PINS and pin not in SCAN_PINS:
                        found.add(("register", index))
                elif kind == "clock gate":
                    found.add(("clock gate", index))
                else:
                    for output in outputs:
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
        return found

    # Starts that reach a net through logic alone: registers, input ports,
    # clock gates and undriven nets
    def fanin(self, net):
        seen = {net}
        stack = [net]
        found = set()
        while stack:
            net = stack.pop()
            if net == self.constant:
                continue
            if net in self.input_ports:
                found.add(("input", self.input_ports[net]))
                continue
            if not self.drivers.get(net):
                found.add(("undriven", net))
            for index in self.drivers.get(net, ()):
                kind = self.cells[index][1]
                if kind != "logic":
                    found.add((kind, index))
                    continue
                for source in self.cell_inputs[index]:
                    if source not in seen:
                        seen.add(source)
                        stack.append(source)
        return found


# ============================================================================
# Paths
# ============================================================================

def loops(nodes, edges):
    """Nodes on a cycle within nodes: strongly connected groups and self-loops."""
    index = {}
    low = {}
    on_stack = set()
    stack = []
    counter = 0
    found = set()
    for root in nodes:
        if root in index:
            continue
        work = [(root, iter(edges.get(root, ())))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            vertex, successors = work[-1]
            advanced = False
            for successor in successors:
                if successor not in nodes:
                    continue
                if successor not in index:
                    index[successor] = low[successor] = counter
                    counter += 1
                    stack.append(successor)
                    on_stack.add(successor)
                    work.append((successor, iter(edges.get(successor, ()))))
                    advanced = True
                    break
                if successor in on_stack:
                    low[vertex] = min(low[vertex], index[successor])
            if advanced:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[vertex])
            if low[vertex] == index[vertex]:
                group = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    group.append(member)
                    if member == vertex:
                        break
                if len(group) > 1 or vertex in edges.get(vertex, ()):
                    found.update(group)
    return found


def stages(sources, nodes, edges):
    """Fewest and most registers from the sources to every node of an
    acyclic set, with the predecessor on the longest path."""
    incoming = collections.Counter()
    for node in nodes:
        for successor in edges.get(node, ()):
            if successor in nodes:
                incoming[successor] += 1
    fewest = {}
    most = {}
    previous = {}
    for source in sources:
        if source in nodes:
            fewest[source] = most[source] = 0
    ready = [node for node in nodes if incoming[node] == 0]
    while ready:
        node = ready.pop()
        for successor in edges.get(node, ()):
            if successor not in nodes:
                continue
            incoming[successor] -= 1
            if incoming[successor] == 0:
                ready.append(successor)
            if node not in most:
                continue
            step = 1 if successor[0] == "register" else 0
            if successor not in fewest or fewest[node] + step < fewest[successor]:
                fewest[successor] = fewest[node] + step
            if successor not in most or most[node] + step > most[successor]:
                most[successor] = most[node] + step
                previous[successor] = node
    return fewest, most, previous


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def analyse(design):
    problems = []
    symbols = {port: net for port, net in design.inputs.items() if port.startswith("sym_")}
    labels = sorted(port for port in design.outputs if port.startswith("label_"))
    if not symbols or not labels:
        raise Failure(f"{TOP} has {len(symbols)} sym_* inputs and {len(labels)} label_* outputs")

    # Forward from the symbol pins, one register at a time. A clock gate
    # latches its enable, so a symbol pin that opens the port registers'
    # gates (sym_valid) is registered there.
    edges = {}
    for port, net in symbols.items():
        node = ("input", port)
        edges[node] = design.fanout([net])
        through = sorted(name for kind, name in edges[node] if kind == "output")
        if through:
            problems.append(f"{port} reaches {through[0]} through logic alone")
        elif not any(kind in ("register", "clock gate") for kind, _ in edges[node]):
            problems.append(f"{port} reaches no register")
    reached = set(edges)
    stack = list(edges)
    while stack:
        node = stack.pop()
        if node not in edges:
            edges[node] = design.fanout(design.cells[node[1]][2]) if node[0] == "register" else set()
        for successor in edges[node]:
            if successor not in reached:
                reached.add(successor)
                stack.append(successor)

    # Label pins must come from registers through logic alone
    for port in labels:
        starts = design.fanin(design.outputs[port])
        others = sorted("an undriven net" if kind == "undriven" else design.name((kind, key))
                        for kind, key in starts if kind != "register")
        if others:
            problems.append(f"{port} is driven from {others[0]}, which is not a register")
        elif not starts:
            problems.append(f"{port} is driven by a constant")

    # Nodes on some path from a symbol pin to a label pin
    backward = collections.defaultdict(set)
    for node, successors in edges.items():
        for successor in successors:
            backward[successor].add(node)
    on_path = {("output", port) for port in labels} & reached
    stack = list(on_path)
    while stack:
        node = stack.pop()
        for predecessor in backward[node]:
            if predecessor in reached and predecessor not in on_path:
                on_path.add(predecessor)
                stack.append(predecessor)

    # Registers on a feedback loop hold state (the slot sequencer and the
    # commit registers that it reads), and a path through them has no
    # bounded stage count. They are listed and left out of the count.
    state = loops(on_path, edges)
    pipeline = on_path - state

    results = []
    longest = (0, [])
    counted = set()
    for group in sorted({bus(port) for port in symbols}):
        sources = [("input", port) for port in symbols if bus(port) == group]
        fewest, most, previous = stages(sources, pipeline, edges)
        for sink in sorted({bus(port) for port in labels}):
            ends = [("output", port) for port in labels if bus(port) == sink and ("output", port) in most]
            if not ends:
                continue
            counted.update(ends)
            deepest = max(ends, key=lambda end: most[end])
            results.append((group, sink, len(ends), min(fewest[end] for end in ends), most[deepest]))
            if most[deepest] > longest[0]:
                path = [deepest]
                while path[-1] in previous:
                    path.append(previous[path[-1]])
                longest = (most[deepest], [design.name(node) for node in reversed(path)])

    unreached = [port for port in labels if ("output", port) not in reached]
    looped = [port for port in labels if ("output", port) in reached and ("output", port) not in counted]
    for ports, reason in ((unreached, "is reached from no symbol pin"),
                          (looped, "is reached from symbol pins only through feedback loops")):
        for port in ports[:8]:
            problems.append(f"{port} {reason}")
        if len(ports) > 8:
            problems.append(f"{len(ports) - 8} more label pins: same reason")

    for group, sink, count, low, high in results:
        if high > LIMIT:
            problems.append(f"{group} to {sink}: up to {high} registers, more than {LIMIT}")
    return results, longest, state, problems


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Register stages from sym_* to label_* pins")
    parser.add_argument("--stage", choices=sorted(NETLISTS), default="final")
    parser.add_argument("--top", help="top netlist, by default the stage's own")
    parser.add_argument("--tile", help="tile netlist, by default the stage's own")
    parser.add_argument("--out", default="build/label_latency")
    options = parser.parse_args()

    top = options.top or NETLISTS[options.stage][0]
    tile = options.tile or NETLISTS[options.stage][1]
    print(f"label_latency: top netlist  {top}")
    print(f"label_latency: tile netlist {tile}")
    try:
        design = Design(read_netlists(top, tile, options.out))
        results, longest, state, problems = analyse(design)
    except Failure as failure:
        print(f"label_latency: {failure}")
        print("LABEL LATENCY FAIL")
        return 1

    print(f"label_latency: {design.instances[TILE]} {TILE} instances, {len(design.cells)} cells, "
          f"{design.registers()} registers")
    print()
    print("Registers from symbol pins to label pins")
    print(f"  {'from':<10} {'to':<12} {'pins':>5} {'min':>4} {'max':>4}")
    for group, sink, count, low, high in results:
        print(f"  {group:<10} {sink:<12} {count:>5} {low:>4} {high:>4}")
    print()
    if state:
        groups = collections.Counter(group_name(design.name(node)) for node in state)
        names = ", ".join(f"{name} ({count})" for name, count in groups.most_common(10))
        print(f"label_latency: {len(state)} registers on feedback loops are state and not counted: {names}")
    if longest[1]:
        print(f"label_latency: longest path, {longest[0]} registers: {' -> '.join(longest[1])}")
    for problem in problems:
        print(f"label_latency: {problem}")

    if problems:
        print("LABEL LATENCY FAIL")
        return 1
    low = min(result[3] for result in results)
    high = max(result[4] for result in results)
    print(f"LABEL LATENCY PASS: {low} to {high} registers, limit {LIMIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
