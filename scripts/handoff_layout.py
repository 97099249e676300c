#!/usr/bin/env python3
# ============================================================================
# handoff_layout.py : hand-off GDS and LEF of dmap_top read back in KLayout
# ============================================================================

# Run with the Python that has the klayout module ($PYTHON_EXE) as:
#   handoff_layout.py HANDOFF_FOLDER
# Reads dmap_top.gds and dmap_top.lef as layouts, and the module header of
# dmap_top.v. Passes when the GDS has the one top cell dmap_top, its outline
# equals the LEF macro's, and the LEF's pins are the netlist's port bits.
# Prints 'handoff_layout: PASS' or 'handoff_layout: FAIL reason' lines.

import re
import sys

import klayout.db as db

DESIGN = "dmap_top"


def port_bits(netlist):
    """Port bits of the design's module, from its declarations."""
    with open(netlist) as channel:
        text = channel.read()
    start = re.search(r"^module\s+%s\s*\(" % DESIGN, text, re.M)
    if not start:
        raise ValueError(f"{netlist} has no module {DESIGN}")
    body = text[start.end():]
    header_end = body.index(");")
    names = [name.strip() for name in body[:header_end].split(",")]
    widths = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;", body, re.M):
        name = match.group(5)
        if name in names and name not in widths:
            widths[name] = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
    bits = set()
    for name in names:
        if name not in widths:
            raise ValueError(f"{netlist}: port {name} has no declaration")
        if widths[name] is None:
            bits.add(name)
        else:
            high, low = widths[name]
            for index in range(min(high, low), max(high, low) + 1):
                bits.add(f"{name}[{index}]")
    return bits


def lef_pins(lef):
    """Signal pins of the design's macro in the LEF."""
    pins = set()
    inside = False
    with open(lef) as channel:
        for line in channel:
            words = line.split()
            if words[:2] == ["MACRO", DESIGN]:
                inside = True
            elif inside and words[:2] == ["END", DESIGN]:
                break
            elif inside and words[:1] == ["PIN"]:
                pins.add(words[1])
    return pins


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: handoff_layout.py HANDOFF_FOLDER")
    folder = sys.argv[1]
    failures = []

    gds = db.Layout()
    gds.read(f"{folder}/{DESIGN}.gds")
    tops = gds.top_cells()
    names = [cell.name for cell in tops]
    if names != [DESIGN]:
        failures.append(f"GDS top cells are {names}, expected [{DESIGN}]")
    gds_box = tops[0].dbbox() if tops else None

    lef = db.Layout()
    lef.read(f"{folder}/{DESIGN}.lef")
    cell = lef.cell(DESIGN)
    if cell is None:
        failures.append(f"LEF has no macro {DESIGN}")
        lef_box = None
    else:
        lef_box = cell.dbbox()
    print(f"handoff_layout: GDS {DESIGN} outline {gds_box}, LEF {DESIGN} outline {lef_box}")
    if gds_box is not None and lef_box is not None:
        for a, b, what in [(gds_box.left, lef_box.left, "left"), (gds_box.bottom, lef_box.bottom, "bottom"),
                           (gds_box.right, lef_box.right, "right"), (gds_box.top, lef_box.top, "top")]:
            if abs(a - b) > 0.001:
                failures.append(f"outline {what} edge: GDS {a:.4f} um, LEF {b:.4f} um")

    bits = port_bits(f"{folder}/{DESIGN}.v")
    pins = lef_pins(f"{folder}/{DESIGN}.lef") - {"VDD", "VSS"}
    print(f"handoff_layout: netlist {len(bits)} port bits, LEF {len(pins)} signal pins")
    for name in sorted(bits - pins)[:10]:
        failures.append(f"port {name} has no LEF pin")
    for name in sorted(pins - bits)[:10]:
        failures.append(f"LEF pin {name} is no netlist port")

    for failure in failures:
        print(f"handoff_layout: FAIL {failure}")
    if not failures:
        print("handoff_layout: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
