# ============================================================================
# check_floorplan.py : floorplan, pin and scan targets of both levels
# ============================================================================

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_order  # noqa: E402

# ============================================================================
# Targets
# ============================================================================

TILE_UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE = 2.0
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
CHANNEL_MAX_UM = 10.0
ASPECT = 3.0
ASPECT_TOLERANCE = 0.01
SLICE_TOLERANCE_UM = 0.1
# The tile row is snapped down to a 0.192 um grid below the core top.
TILE_ROW_TOLERANCE_UM = 0.192
TILE_COLUMNS = 8
# Core margin of both levels' floorplans
CORE_MARGIN_UM = 1.08

TILE_SOUTH_PREFIXES = ("clk", "rst", "scan_en", "in_", "label_", "llr_")
TILE_MIDDLE_PINS = re.compile(r"^(clk|rst|scan_en|in_valid|in_format|in_scale\[\d+\])$")
HORIZONTAL_LAYERS = ("M2", "M4", "M6")

FLOP_MASTER = re.compile(r"^(DFF|SDF)")
SCAN_MASTER = re.compile(r"^SDF[HL]x")
ASYNC_MASTER = re.compile(r"^DFFASR")
SYNC_MODULE = re.compile(r"^module \\(dmap_sync|dmap_reset_sync)\$\w+\.(\S+) \(")

DEFAULTS = {
    "top_db": "build/dmap_top/3_place.odb",
    "tile_db": "build/dmap_tile/3_place.odb",
    "top_netlist": "build/dmap_top/1_synth.v",
    "tile_netlist": "build/dmap_tile/1_synth.v",
    "top_settings": "flow/dmap_top/setup.tcl",
    "tile_settings": "flow/dmap_tile/setup.tcl",
    "common_settings": "flow/lib/common.tcl",
    "pins": None,
}
CASES = "tests/cases/floorplan"


class Failures:
    def __init__(self):
        self.lines = []

    def add(self, check, message):
        self.lines.append((check, message))


# ============================================================================
# Inputs
# ============================================================================

def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def read_pin_order(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("pin,"):
                continue
            name, edge, layer, x, y, width, height = line.split(",")
            rows.append({"pin": name, "edge": edge, "layer": layer, "x": float(x), "y": float(y),
                         "width": float(width), "height": float(height)})
    return rows


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return database, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else 0


# ============================================================================
# Tile utilization
# ============================================================================

def check_tile_utilization(context, failures):
    block = context["tile_block"]
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        cell_area += master.getWidth() * master.getHeight()
    utilization = 100.0 * cell_area / core_area
    context["figures"]["tile_utilization_pct"] = utilization
    if abs(utilization - TILE_UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        failures.add("tile_utilization",
                     f"tile core utilization {utilization:.1f}% is outside {TILE_UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE:.0f}")


# ============================================================================
# Macros of the top
# ============================================================================

def tiles_by_index(block, failures):
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "dmap_tile":
            continue
        match = re.search(r"tile_(\d+)$", inst.getName())
        if not match:
            failures.add("tile_row", f"tile instance {inst.getName()} has no index")
            continue
        tiles[int(match.group(1))] = inst
    return tiles


def sram_pairs(block, failures):
    pairs = {}
    count = 0
    for inst in block.getInsts():
        if inst.getMaster().getName() != "fakeram7_128x64":
            continue
        count += 1
        match = re.search(r"(\d+)[^0-9]*sram_([ab])", inst.getName())
        if not match:
            failures.add("sram_orientation", f"SRAM {inst.getName()} names no column and side")
            continue
        key = (int(match.group(1)), match.group(2))
        if key in pairs:
            failures.add("sram_orientation", f"SRAMs {inst.getName()} and {pairs[key].getName()} share column {key[0]} side {key[1]}")
        pairs[key] = inst
    sides = [side for _, side in pairs]
    if count != 2 * TILE_COLUMNS or sides.count("a") != TILE_COLUMNS or sides.count("b") != TILE_COLUMNS:
        failures.add("sram_orientation", f"{count} SRAMs pair as {sides.count('a')} A and {sides.count('b')} B, expected {TILE_COLUMNS} of each")
    return pairs


def check_tile_row(context, failures):
    block = context["top_block"]
    die = block.getDieArea()
    tiles = tiles_by_index(block, failures)
    if sorted(tiles) != list(range(TILE_COLUMNS)):
        failures.add("tile_row", f"tiles {sorted(tiles)} are not u_tile_0 to u_tile_{TILE_COLUMNS - 1}")
        return
    column_width = die.dx() / TILE_COLUMNS
    boxes = [tiles[index].getBBox() for index in range(TILE_COLUMNS)]
    for index, inst in sorted(tiles.items()):
        box = boxes[index]
        if inst.getOrient() != "R0":
            failures.add("tile_row", f"{inst.getName()} is {inst.getOrient()}, not R0")
        if box.yMin() != boxes[0].yMin():
            failures.add("tile_row", f"{inst.getName()} is off the row at y {microns(block, box.yMin()):.3f} um")
        core_top = block.getCoreArea().yMax()
        if not 0 <= microns(block, core_top - box.yMax()) <= TILE_ROW_TOLERANCE_UM:
            failures.add("tile_row", f"{inst.getName()} does not stand at the top of the core (top {microns(block, box.yMax()):.3f} um, core top {microns(block, core_top):.3f} um)")
        centre = (box.xMin() + box.xMax()) / 2
        if not index * column_width <= centre - die.xMin() < (index + 1) * column_width:
            failures.add("tile_row", f"{inst.getName()} is not over its own eighth of the south edge")
        if index:
            channel = microns(block, box.xMin() - boxes[index - 1].xMax())
            if channel <= 0 or channel > CHANNEL_MAX_UM + 1e-6:
                failures.add("tile_row", f"channel west of {inst.getName()} is {channel:.3f} um, limit {CHANNEL_MAX_UM} um")
    context["tiles"] = tiles


def facing_edge(inst):
    box = inst.getBBox()
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() == box.xMin():
            edges.add("west")
        elif pin.xMax() == box.xMax():
            edges.add("east")
        else:
            edges.add("inside")
    return edges


def check_srams(context, failures):
    block = context["top_block"]
    pairs = sram_pairs(block, failures)
    context["srams"] = pairs
    tiles = context.get("tiles", {})
    for column in range(TILE_COLUMNS):
        if (column, "a") not in pairs or (column, "b") not in pairs:
            failures.add("sram_orientation", f"column {column} lacks an SRAM pair")
            continue
        first, second = pairs[(column, "a")], pairs[(column, "b")]
        for inst, orient, edge in ((first, "MY", "east"), (second, "R0", "west")):
            if inst.getOrient() != orient:
                failures.add("sram_orientation", f"{inst.getName()} is {inst.getOrient()}, planned {orient}")
            if facing_edge(inst) != {edge}:
                failures.add("sram_orientation", f"{inst.getName()} pins face {sorted(facing_edge(inst))}, not the slice on its {edge}")
        slice_width = microns(block, second.getBBox().xMin() - first.getBBox().xMax())
        planned = float(context["top_settings"].get("slice_width", "nan"))
        if not abs(slice_width - planned) <= SLICE_TOLERANCE_UM:
            failures.add("sram_orientation", f"column {column} slice is {slice_width:.3f} um, planned {planned} um")
        if column in tiles:
            tile = tiles[column].getBBox()
            middle = (first.getBBox().xMax() + second.getBBox().xMin()) / 2
            if not tile.xMin() < middle < tile.xMax():
                failures.add("sram_orientation", f"column {column} SRAM pair is not under {tiles[column].getName()}")


# ============================================================================
# Keep-outs
# ============================================================================

def check_keepouts(context, failures):
    block = context["top_block"]
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
            failures.add("keepouts", f"{inst.getName()} has no halo on every side")
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for column in range(TILE_COLUMNS):
        pair = context.get("srams", {})
        if (column, "a") not in pair or (column, "b") not in pair:
            continue
        left = pair[(column, "a")].getBBox()
        right = pair[(column, "b")].getBBox()
        x_low, x_high, y_low, y_high = left.xMax(), right.xMin(), left.yMin(), left.yMax()
        covered = 0
        for box in soft:
            width = min(x_high, box.xMax()) - max(x_low, box.xMin())
            height = min(y_high, box.yMax()) - max(y_low, box.yMin())
            if width > 0 and height > 0:
                covered += width * height
        if x_high <= x_low or covered < 0.95 * (x_high - x_low) * (y_high - y_low):
            failures.add("keepouts", f"column {column} slice has no soft placement blockage over it")


# ============================================================================
# Outline
# ============================================================================

def check_outline(context, failures):
    block = context["top_block"]
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    context["figures"]["top_aspect"] = aspect
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.add("outline", f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um is {aspect:.3f}:1, not {ASPECT:.0f}:1 with the long side south")
    # Every tile and SRAM lies inside the core, the SRAMs with their halos,
    # so a die too narrow for the eight columns fails here.
    core = block.getCoreArea()
    halo_um = float(context["top_settings"].get("sram_halo", "nan"))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        reach = 0 if inst.getMaster().getName() == "dmap_tile" else round(halo_um * block.getDbUnitsPerMicron())
        margin = round(CORE_MARGIN_UM * block.getDbUnitsPerMicron())
        low_x, high_x = max(core.xMin(), die.xMin() + margin), min(core.xMax(), die.xMax() - margin)
        low_y, high_y = max(core.yMin(), die.yMin() + margin), min(core.yMax(), die.yMax() - margin)
        if not (box.xMin() - reach >= low_x and box.xMax() + reach <= high_x
                and box.yMin() >= low_y and box.yMax() <= high_y):
            failures.add("outline", f"{inst.getName()} ({microns(block, box.xMin() - reach):.3f} to {microns(block, box.xMax() + reach):.3f} um with its halo) is not inside the core ({microns(block, low_x):.3f} to {microns(block, high_x):.3f} um)")


# ============================================================================
# Pins
# ============================================================================

def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append(box)
    return boxes


def edge_of(box, die):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def check_top_pins(context, failures):
    block = context["top_block"]
    die = block.getDieArea()
    rows = context["pins"]
    dbu = block.getDbUnitsPerMicron()

    expected = pin_order.south_edge() + pin_order.side_edge(pin_order.WEST_PINS, "west") + pin_order.side_edge(pin_order.EAST_PINS, "east")
    expected_order = [(row[0], row[1]) for row in expected]
    if [(row["pin"], row["edge"]) for row in rows] != expected_order:
        failures.add("top_pins", "pin-order file is not in the spine order of scripts/pin_order.py")
    south = [row for row in rows if row["edge"] == "south"]
    for index, row in enumerate(south):
        if row["layer"] != ("M4" if index % 2 == 0 else "M6"):
            failures.add("top_pins", f"pin-order file puts south pin {row['pin']} on {row['layer']}, breaking the M4/M6 alternation")

    listed = set()
    for row in rows:
        listed.add(row["pin"])
        bterm = block.findBTerm(row["pin"])
        if bterm is None:
            failures.add("top_pins", f"{row['pin']} is in the pin-order file but not in the design")
            continue
        boxes = pin_boxes(bterm)
        if len(boxes) != 1:
            failures.add("top_pins", f"{row['pin']} has {len(boxes)} pin shapes")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        edge = edge_of(box, die)
        centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        if layer != row["layer"] or edge != row["edge"]:
            failures.add("top_pins", f"{row['pin']} is on {edge} {layer}, the pin-order file says {row['edge']} {row['layer']}")
        elif abs(centre[0] - row["x"]) > 0.002 or abs(centre[1] - row["y"]) > 0.002:
            failures.add("top_pins", f"{row['pin']} is at ({centre[0]:.3f}, {centre[1]:.3f}), the pin-order file says ({row['x']:.3f}, {row['y']:.3f})")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getName() not in listed:
            failures.add("top_pins", f"{bterm.getName()} is missing from the pin-order file")


def tile_block_pins(block):
    shapes = {}
    die = block.getDieArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes[bterm.getName()] = [(box.getTechLayer().getName(), edge_of(box, die), box) for box in pin_boxes(bterm)]
    return shapes, die.dx()


def tile_view_pins(master):
    shapes = {}
    die = odb.Rect(0, 0, master.getWidth(), master.getHeight())
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                found.append((box.getTechLayer().getName(), edge_of(rect, die), rect))
        shapes[mterm.getName()] = found
    return shapes, die.dx()


def check_tile_pins(context, failures):
    sources = [("dmap_tile", *tile_block_pins(context["tile_block"]))]
    master = context["top_block"].getDb().findMaster("dmap_tile")
    if master is None:
        failures.add("tile_pins", "dmap_top holds no dmap_tile view")
    else:
        sources.append(("dmap_tile view", *tile_view_pins(master)))
    for source, shapes, width in sources:
        if not shapes:
            failures.add("tile_pins", f"{source} has no signal pins")
            continue
        check_tile_pin_shapes(source, shapes, width, failures)


def check_tile_pin_shapes(source, shapes, width, failures):
    lane_span = {}
    for name, found in sorted(shapes.items()):
        if not found:
            failures.add("tile_pins", f"{source} pin {name} has no shape")
            continue
        for layer, edge, box in found:
            if name.startswith("scan_in") or name.startswith("scan_out"):
                wanted = "west" if name.startswith("scan_in") else "east"
                if edge != wanted or layer not in HORIZONTAL_LAYERS:
                    failures.add("tile_pins", f"{source} pin {name} is on {edge} {layer}, planned {wanted} on a horizontal layer")
                continue
            if not name.startswith(TILE_SOUTH_PREFIXES) or edge != "south" or layer != "M5":
                failures.add("tile_pins", f"{source} pin {name} is on {edge} {layer}, planned south M5")
                continue
            centre = (box.xMin() + box.xMax()) / 2
            if TILE_MIDDLE_PINS.match(name) and abs(centre - width / 2) > width / 6:
                failures.add("tile_pins", f"{source} pin {name} is not at the middle of the south edge")
            match = re.match(r"^(in_sym|label_data|llr_data)\[(\d+)\]$", name)
            if match:
                lane = int(match.group(2)) // {"in_sym": 24, "label_data": 8, "llr_data": 32}[match.group(1)]
                low, high = lane_span.get(lane, (centre, centre))
                lane_span[lane] = (min(low, centre), max(high, centre))
    lanes = sorted(lane_span)
    for lane in lanes[1:]:
        if lane_span[lane][0] <= lane_span[lane - 1][1]:
            failures.add("tile_pins", f"{source} lane {lane} data pins overlap lane {lane - 1}, breaking the spine order")


# ============================================================================
# Routing layers
# ============================================================================

def check_settings_layers(context, settings, name, wanted, failures):
    tech = context["top_block"].getDb().getTech()
    value = settings.get("max_route_layer")
    if value != wanted:
        failures.add("routing_layers", f"{name} max_route_layer is {value}, planned {wanted}")
    bottom = context["common_settings"].get("min_route_layer")
    if bottom is None or not 0 < layer_level(tech, bottom) < layer_level(tech, wanted):
        failures.add("routing_layers", f"{name} min_route_layer is {bottom}, which does not lie below {wanted}")


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layers.add(decoder.getLayer().getName())
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layers.add(box.getTechLayer().getName())
    return layers


def check_block_layers(block, name, top_layer, supply_layer, failures):
    tech = block.getDb().getTech()
    limit = layer_level(tech, top_layer)
    supply_limit = layer_level(tech, supply_layer)
    if block.getMaxRoutingLayer() > 0 and block.getMaxRoutingLayer() != limit:
        failures.add("routing_layers", f"{name} database routes up to level {block.getMaxRoutingLayer()}, planned {top_layer}")
    for bterm in block.getBTerms():
        power = bterm.getSigType() in ("POWER", "GROUND")
        for box in pin_boxes(bterm):
            level = box.getTechLayer().getRoutingLevel()
            if level > (supply_limit if power else limit):
                failures.add("routing_layers", f"{name} pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    for net in block.getNets():
        power = net.getSigType() in ("POWER", "GROUND")
        for layer in wire_layers(net):
            if layer_level(tech, layer) > (supply_limit if power else limit):
                failures.add("routing_layers", f"{name} net {net.getName()} has wires on {layer}")


def check_routing_layers(context, failures):
    check_settings_layers(context, context["top_settings"], "dmap_top", TOP_TOP_LAYER, failures)
    check_settings_layers(context, context["tile_settings"], "dmap_tile", TILE_TOP_LAYER, failures)
    check_block_layers(context["top_block"], "dmap_top", TOP_TOP_LAYER, "M9", failures)
    check_block_layers(context["tile_block"], "dmap_tile", TILE_TOP_LAYER, TILE_TOP_LAYER, failures)
    master = context["top_block"].getDb().findMaster("dmap_tile")
    if master is not None:
        limit = layer_level(context["top_block"].getDb().getTech(), TILE_TOP_LAYER)
        for box in master.getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > limit:
                failures.add("routing_layers", f"dmap_tile view blocks {box.getTechLayer().getName()}")
                break
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer().getRoutingLevel() > limit:
                        failures.add("routing_layers", f"dmap_tile view pin {mterm.getName()} is on {box.getTechLayer().getName()}")


# ============================================================================
# Scan
# ============================================================================

def scope_name(name):
    return re.sub(r"[./]", "/", name.replace("\\", ""))


# Synchronizer instances, from the module copies that synthesis names after them
def synchronizer_scopes(netlist):
    scopes = []
    with open(netlist) as handle:
        for line in handle:
            match = SYNC_MODULE.match(line)
            if match:
                scopes.append(scope_name(match.group(2)) + "/")
    return scopes


# Buffers and inverters that a chain hop may pass through (hold and repair)
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
TRACE_DEPTH = 16


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == io_type and iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None]


# The cell output that drives an input pin, through buffers and inverters
def traced_driver(iterm):
    for _ in range(TRACE_DEPTH):
        drivers = [other for other in iterm.getNet().getITerms() if other.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        inst = driver.getInst()
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return driver
        inputs = signal_iterms(inst, "INPUT")
        if len(inputs) != 1:
            return None
        iterm = inputs[0]
    return None


# The input pins that an output reaches, through buffers and inverters
def traced_loads(iterm):
    loads = []
    outputs = [iterm]
    for _ in range(TRACE_DEPTH):
        following = []
        for output in outputs:
            for other in output.getNet().getITerms():
                if other.getIoType() != "INPUT":
                    continue
                inst = other.getInst()
                if PASS_THROUGH.match(inst.getMaster().getName()):
                    following += signal_iterms(inst, "OUTPUT")
                else:
                    loads.append(other)
        if not following:
            return loads
        outputs = following
    return loads


# A lockup flop sits on a chain hop: its D comes from a scan flop or a
# tile's scan output, and its output reaches the scan input of the next scan
# flop or tile.
def chain_source(driver):
    inst = driver.getInst()
    if inst.getMaster().isBlock():
        return driver.getMTerm().getName().startswith("scan_out")
    return bool(SCAN_MASTER.match(inst.getMaster().getName()))


def chain_sink(load):
    inst = load.getInst()
    if inst.getMaster().isBlock():
        return load.getMTerm().getName().startswith("scan_in")
    return load.getMTerm().getName() == "SI" and bool(SCAN_MASTER.match(inst.getMaster().getName()))


def chain_lockup(inst):
    inputs = [iterm for iterm in signal_iterms(inst, "INPUT") if iterm.getMTerm().getName() == "D"]
    outputs = signal_iterms(inst, "OUTPUT")
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    driver = traced_driver(inputs[0])
    if driver is None or not chain_source(driver):
        return False
    loads = traced_loads(outputs[0])
    return bool(loads) and all(chain_sink(load) for load in loads)


def check_scan_block(block, name, scopes, failures):
    plain = []
    flops = 0
    lockups = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not FLOP_MASTER.match(master):
            continue
        flops += 1
        if SCAN_MASTER.match(master) or ASYNC_MASTER.match(master):
            continue
        if any(scope_name(inst.getName()).startswith(scope) for scope in scopes):
            continue
        if chain_lockup(inst):
            lockups += 1
            continue
        plain.append(f"{inst.getName()} ({master})")
    if lockups:
        print(f"check_floorplan: {name} has {lockups} lockup flops on chain hops")
    if not flops:
        failures.add("scan", f"{name} has no flops to check")
    if plain:
        failures.add("scan", f"{name} has {len(plain)} flops outside scan and the synchronizers, e.g. {', '.join(plain[:3])}")


def check_scan(context, failures):
    check_scan_block(context["top_block"], "dmap_top", synchronizer_scopes(context["top_netlist"]), failures)
    check_scan_block(context["tile_block"], "dmap_tile", synchronizer_scopes(context["tile_netlist"]), failures)


# After layout the utilization is a figure of each level, with fill, decap
# and taps left out, because the 58% target holds only at the floorplan.
def core_utilization(block):
    core = block.getCoreArea()
    free_area = core.dx() * core.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            free_area -= box.getDX() * box.getDY()
            continue
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP") or master.getName().startswith(("DECAP", "FILLER", "TAPCELL")):
            continue
        cell_area += master.getWidth() * master.getHeight()
    return 100.0 * cell_area / free_area


def check_final_utilization(context, failures):
    for level in ("tile", "top"):
        context["figures"][f"{level}_final_utilization_pct"] = core_utilization(context[f"{level}_block"])


# ============================================================================
# Run
# ============================================================================

CHECKS = [
    ("outline", check_outline),
    ("tile_row", check_tile_row),
    ("sram_orientation", check_srams),
    ("keepouts", check_keepouts),
    ("top_pins", check_top_pins),
    ("tile_pins", check_tile_pins),
    ("tile_utilization", check_tile_utilization),
    ("routing_layers", check_routing_layers),
    ("scan", check_scan),
]


def load(paths):
    context = {"figures": {}}
    for key in ("top_db", "tile_db", "top_netlist", "tile_netlist", "top_settings", "tile_settings", "common_settings"):
        if not os.path.isfile(paths[key]):
            raise RuntimeError(f"{key.replace('_', ' ')} {paths[key]} is missing")
    context["top_netlist"] = paths["top_netlist"]
    context["tile_netlist"] = paths["tile_netlist"]
    context["top_database"], context["top_block"] = read_block(paths["top_db"])
    context["tile_database"], context["tile_block"] = read_block(paths["tile_db"])
    context["top_settings"] = read_settings(paths["top_settings"])
    context["tile_settings"] = read_settings(paths["tile_settings"])
    context["common_settings"] = read_settings(paths["common_settings"])
    pins = paths["pins"] or context["top_settings"].get("pin_order")
    if not pins or not os.path.isfile(pins):
        raise RuntimeError(f"pin-order file {pins} is missing")
    context["pins"] = read_pin_order(pins)
    return context


def run_checks(context, final=False):
    failures = Failures()
    checks = CHECKS
    if final:
        checks = [(name, function) for name, function in CHECKS if name != "tile_utilization"]
        checks.append(("final_utilization", check_final_utilization))
    for check, function in checks:
        try:
            function(context, failures)
        except Exception as error:  # a check that cannot run fails
            failures.add(check, f"could not run: {type(error).__name__}: {error}")
    return failures


# ============================================================================
# Self-test on the committed bad inputs
# ============================================================================

def select(context, selector):
    kind, _, rest = selector.partition(":")
    if kind == "tile":
        return context["tiles"][int(rest)]
    if kind == "sram":
        column, side = rest.split(":")
        return context["srams"][(int(column), side)]
    raise ValueError(f"unknown selector {selector}")


def apply_edit(context, words, case_dir):
    block = context["top_block"]
    dbu = block.getDbUnitsPerMicron()
    action = words[0]
    if action in ("orient", "move"):
        inst = select(context, words[1])
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        if action == "orient":
            inst.setOrient(words[2])
        else:
            x, y = inst.getLocation()
            inst.setLocation(x + round(float(words[2]) * dbu), y + round(float(words[3]) * dbu))
        inst.setPlacementStatus(status)
    elif action == "remove_halo":
        select(context, words[1]).setHalo(0, 0, 0, 0, False)
    elif action == "remove_blockages":
        for blockage in list(block.getBlockages()):
            odb.dbBlockage.destroy(blockage)
    elif action == "die":
        block.setDieArea(odb.Rect(0, 0, round(float(words[1]) * dbu), round(float(words[2]) * dbu)))
    elif action == "add_flop":
        master = block.getDb().findMaster(words[1])
        odb.dbInst_create(block, master, words[2])
    elif action == "add_lockup":
        # MASTER NAME DRIVER PIN LOAD PIN: D on the driver pin's net, QN to the
        # load pin; @scan_flop names the first scan flop
        master = block.getDb().findMaster(words[1])
        lockup = odb.dbInst_create(block, master, words[2])
        for inst_name, pin_name, own_pin in ((words[3], words[4], "D"), (words[5], words[6], "QN")):
            if inst_name == "@scan_flop":
                target = next(other for other in block.getInsts() if SCAN_MASTER.match(other.getMaster().getName()))
            else:
                target = block.findInst(inst_name)
            iterm = target.findITerm(pin_name)
            net = iterm.getNet()
            if own_pin == "QN" or net is None:
                if net is not None:
                    iterm.disconnect()
                net = odb.dbNet_create(block, f"{words[2]}_{own_pin}")
                iterm.connect(net)
            lockup.findITerm(own_pin).connect(net)
    elif action == "thin_tile":
        tile = context["tile_block"]
        cells = [inst for inst in tile.getInsts() if not inst.getMaster().getName().startswith("TAPCELL")]
        for inst in cells[::int(words[1])]:
            odb.dbInst_destroy(inst)
    elif action == "tile_pin_layer":
        tile = context["tile_block"]
        bterm = tile.findBTerm(words[1])
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        odb.dbBPin.destroy(bpin)
        fresh = odb.dbBPin_create(bterm)
        odb.dbBox_create(fresh, tile.getDb().getTech().findLayer(words[2]), *rect)
        fresh.setPlacementStatus("FIRM")
    elif action == "signal_wire":
        net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getITermCount() > 1)
        wire = net.getWire() or odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.append(wire)
        encoder.newPath(block.getDb().getTech().findLayer(words[1]), "ROUTED")
        encoder.addPoint(2000, 2000)
        encoder.addPoint(12000, 2000)
        encoder.end()
    elif action == "pins":
        changed = {row["pin"]: row for row in read_pin_order(os.path.join(case_dir, words[1]))}
        context["pins"] = [changed.get(row["pin"], row) for row in context["pins"]]
    elif action in ("top_settings", "tile_settings"):
        context[action].update(read_settings(os.path.join(case_dir, words[1])))
    else:
        raise ValueError(f"unknown edit {action}")


def read_case(path):
    edits = []
    expect = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "expect":
                expect = words[1]
            elif words[0] == "edit":
                edits.append(words[1:])
            else:
                raise ValueError(f"{path}: unknown line {line.strip()}")
    if expect is None or not edits:
        raise ValueError(f"{path}: a case needs edits and one expected check")
    return edits, expect


def self_test(paths):
    cases = sorted(name for name in os.listdir(CASES) if name.endswith(".case"))
    if not cases:
        print(f"check_floorplan: FAIL self-test: no cases in {CASES}")
        return 1
    baseline = run_checks(load(paths))
    known = set(baseline.lines)
    kinds = {check for check, _ in CHECKS}
    shown = set()
    missed = 0
    for case in cases:
        try:
            edits, expect = read_case(os.path.join(CASES, case))
            context = load(paths)
            run_checks(context)
            for words in edits:
                apply_edit(context, words, CASES)
            failures = run_checks(context)
        except Exception as error:
            missed += 1
            print(f"check_floorplan: FAIL self-test {case}: could not run: {type(error).__name__}: {error}", flush=True)
            continue
        fresh = [message for check, message in failures.lines if check == expect and (check, message) not in known]
        if fresh:
            shown.add(expect)
            note = " (the design already fails this check)" if expect in {check for check, _ in baseline.lines} else ""
            print(f"check_floorplan: self-test {case}: {expect} failed as expected{note}: {fresh[0]}", flush=True)
        else:
            missed += 1
            print(f"check_floorplan: FAIL self-test {case}: {expect} did not fail", flush=True)
    for kind in sorted(kinds - shown):
        missed += 1
        print(f"check_floorplan: FAIL self-test: no case shows {kind} failing")
    print(f"check_floorplan: self-test ran {len(cases)} cases over {len(kinds)} checks, {missed} misses")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplans to their targets.")
    for key, value in DEFAULTS.items():
        parser.add_argument("--" + key.replace("_", "-"), default=value)
    parser.add_argument("--self-test", action="store_true", help="run the bad-input cases, each of which must fail")
    parser.add_argument("--final", action="store_true", help="routed databases: utilization as a figure of each level")
    args = parser.parse_args(sys.argv[1:])
    paths = {key: getattr(args, key) for key in DEFAULTS}

    try:
        if args.self_test:
            return self_test(paths)
        context = load(paths)
    except Exception as error:
        print(f"check_floorplan: FAIL inputs: {error}")
        return 1

    failures = run_checks(context, args.final)
    for check, message in failures.lines:
        print(f"check_floorplan: FAIL {check}: {message}")
    for name, value in sorted(context["figures"].items()):
        print(f"check_floorplan: {name} {value:.2f}")
    if failures.lines:
        print(f"check_floorplan: {len(failures.lines)} failures")
        return 1
    print(f"check_floorplan: PASS, {len(CHECKS)} checks{' (final)' if args.final else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
