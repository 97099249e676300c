#!/usr/bin/env python3
# ============================================================================
# pin_order.py : dmap_top pin positions in DSP spine order
# ============================================================================

import argparse
import csv
import sys

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die width is set by the eight SRAM columns (flow/dmap_top/setup.tcl,
# die_width), and each column's pins take its own eighth of the south edge.
COLUMNS = 8
DIE_WIDTH = 404.2
DIE_HEIGHT = round(DIE_WIDTH / 3.0, 3)
COLUMN_PITCH = DIE_WIDTH / COLUMNS

GROUPS = 16
SYMBOL_BITS = 24
LABEL_BITS = 8
LLR_BITS = 32

# The single-bit pins sit between groups 7 and 8 with clk at the centre.
MIDDLE_PINS = ["rst_n", "sym_valid", "slot_strobe", "clk", "llr_gap", "label_valid", "llr_valid"]
MIDDLE_PITCH = 0.45

WEST_PINS = (["ring_clk", "ring_rst_n", "ring_in_valid"]
             + [f"ring_in_data[{bit}]" for bit in range(32)]
             + ["scan_en", "test_mode"]
             + [f"scan_in[{bit}]" for bit in range(9)])
EAST_PINS = (["ring_out_valid"]
             + [f"ring_out_data[{bit}]" for bit in range(32)]
             + [f"scan_out[{bit}]" for bit in range(9)])

# West and east pins run south from 70 um, in the band above the SRAM pairs
# (which end at 31.6 um with their halo) and below the tile row.
SIDE_TOP = 70.0
SIDE_PITCH = 0.576

# ----------------------------------------------------------------------------
# Track grids (platform make_tracks) and pin shapes
# ----------------------------------------------------------------------------

# Vertical tracks that reach a south pin from above, and horizontal tracks of the pin layer.
VIA_TRACK_X = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}
PIN_TRACK_Y = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}

# South pins are squares of an allowed wide-wire width, so that a via lands inside the die.
SOUTH_SIZE = {"M4": (0.120, 0.120), "M6": (0.160, 0.160)}
SIDE_SIZE = {"M4": (0.240, 0.024), "M6": (0.240, 0.032)}


def snap(value, offset, pitch):
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def group_pins(group):
    pins = [f"sym_data[{SYMBOL_BITS * group + bit}]" for bit in range(SYMBOL_BITS)]
    pins += [f"label_data[{LABEL_BITS * group + bit}]" for bit in range(LABEL_BITS)]
    pins += [f"llr_data[{LLR_BITS * group + bit}]" for bit in range(LLR_BITS)]
    return pins


def spread(names, left, right):
    step = (right - left) / len(names)
    return [(name, left + (index + 0.5) * step) for index, name in enumerate(names)]


# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

def south_edge():
    middle_half = len(MIDDLE_PINS) * MIDDLE_PITCH / 2.0
    centre = DIE_WIDTH / 2.0
    placed = []
    for column in range(COLUMNS):
        left = column * COLUMN_PITCH
        right = left + COLUMN_PITCH
        if column == COLUMNS // 2 - 1:
            right = centre - middle_half
        if column == COLUMNS // 2:
            left = centre + middle_half
            placed += spread(MIDDLE_PINS, centre - middle_half, centre + middle_half)
        names = group_pins(2 * column) + group_pins(2 * column + 1)
        placed += spread(names, left, right)

    rows = []
    for index, (name, x) in enumerate(placed):
        layer = "M4" if index % 2 == 0 else "M6"
        width, height = SOUTH_SIZE[layer]
        rows.append([name, "south", layer, snap(x, *VIA_TRACK_X[layer]), round(height / 2.0, 3), width, height])
    return rows


# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

def side_edge(names, edge):
    rows = []
    for index, name in enumerate(names):
        layer = "M4" if index % 2 == 0 else "M6"
        width, height = SIDE_SIZE[layer]
        x = width / 2.0 if edge == "west" else DIE_WIDTH - width / 2.0
        y = snap(SIDE_TOP - index * SIDE_PITCH, *PIN_TRACK_Y[layer])
        rows.append([name, edge, layer, round(x, 3), y, width, height])
    return rows


# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

def check(rows):
    errors = []
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        errors.append("duplicate pin names")
    south = [row for row in rows if row[1] == "south"]
    if len(south) != GROUPS * (SYMBOL_BITS + LABEL_BITS + LLR_BITS) + len(MIDDLE_PINS):
        errors.append(f"{len(south)} south pins")
    for layer in ("M4", "M6"):
        xs = [row[3] for row in south if row[2] == layer]
        gaps = [right - left for left, right in zip(xs, xs[1:])]
        if min(gaps) < 2 * VIA_TRACK_X[layer][1]:
            errors.append(f"south {layer} pins closer than two tracks")
    xs = [row[3] for row in south]
    if xs != sorted(xs) or len(set(xs)) != len(xs):
        errors.append("south pins out of order")
    for row in rows:
        name, edge, layer, x, y, width, height = row
        if x - width / 2 < 0 or x + width / 2 > DIE_WIDTH or y - height / 2 < 0:
            errors.append(f"{name} outside the die")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Write the dmap_top pin-order file.")
    parser.add_argument("output", help="pin-order file (CSV)")
    args = parser.parse_args()

    rows = south_edge() + side_edge(WEST_PINS, "west") + side_edge(EAST_PINS, "east")
    errors = check(rows)
    for error in errors:
        print(f"pin_order: {error}", file=sys.stderr)
    if errors:
        return 1

    with open(args.output, "w", newline="") as handle:
        handle.write(f"# generated by scripts/pin_order.py, pin centres in um on the {DIE_WIDTH} x {DIE_HEIGHT} um die\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "edge", "layer", "x_um", "y_um", "width_um", "height_um"])
        for row in rows:
            writer.writerow([row[0], row[1], row[2]] + [f"{value:.3f}" for value in row[3:]])
    return 0


if __name__ == "__main__":
    sys.exit(main())
