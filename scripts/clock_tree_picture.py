# ============================================================================
# clock_tree_picture.py : PNG of a clock tree coloured by arrival
# ============================================================================

# Run as: openroad -python -exit scripts/clock_tree_picture.py DATABASE ARRIVALS.csv OUT.png [WIDTH]
# ARRIVALS.csv is the table of scripts/clock_tree_arrivals.tcl. The CSV is
# read and checked before the database, so a bad table fails at once.

import csv
import math
import os
import struct
import sys
import zlib

import odb

COLUMNS = ["kind", "instance", "clock", "x_um", "y_um", "arrival_ps", "driver"]
KINDS = ("cell", "sink")

MARGIN = 10
LEGEND_HEIGHT = 56
BAR_HEIGHT = 12
TEXT_SCALE = 2

WHITE = (255, 255, 255)
DIE_COLOUR = (0, 0, 0)
MACRO_FILL = (235, 235, 235)
MACRO_EDGE = (150, 150, 150)
CELL_EDGE = (40, 40, 40)
TEXT_COLOUR = (0, 0, 0)

# Early to late
RAMP = [(40, 60, 230), (0, 170, 230), (60, 180, 60), (235, 190, 0), (215, 30, 30)]

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "s": ["00000", "00000", "01111", "10000", "01110", "00001", "11110"],
    " ": ["00000"] * 7,
}


def fail(message):
    print(f"clock_tree_picture: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Arrivals
# ============================================================================

if len(sys.argv) not in (4, 5):
    fail(f"usage: clock_tree_picture.py DATABASE ARRIVALS.csv OUT.png [WIDTH] (given {sys.argv[1:]})")
database_path, table_path, picture_path = sys.argv[1:4]
try:
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 800
except ValueError:
    fail(f"width {sys.argv[4]} is not a whole number")
if width < 200:
    fail(f"width {width} is below 200 pixels")

if not os.path.isfile(table_path):
    fail(f"{table_path} is missing")
rows = []
with open(table_path, newline="") as table:
    reader = csv.reader(table)
    header = next(reader, None)
    if header is None:
        fail(f"{table_path} is empty")
    if header != COLUMNS:
        fail(f"{table_path}: header {header} is not {COLUMNS}")
    for fields in reader:
        number = reader.line_num
        if len(fields) != len(COLUMNS):
            fail(f"{table_path}: line {number} has {len(fields)} fields, not {len(COLUMNS)}")
        kind, instance, clock, x, y, arrival, driver = fields
        try:
            x, y, arrival = float(x), float(y), float(arrival)
        except ValueError:
            fail(f"{table_path}: line {number} is not parsed: {fields}")
        if kind not in KINDS or not instance or not clock or not driver or not all(map(math.isfinite, (x, y, arrival))):
            fail(f"{table_path}: line {number} is not parsed: {fields}")
        rows.append((kind, instance, x, y, arrival, driver))
if not rows:
    fail(f"{table_path} holds no row")

cells = {instance: (x, y) for kind, instance, x, y, arrival, driver in rows if kind == "cell"}
early = min(row[4] for row in rows)
late = max(row[4] for row in rows)

# ============================================================================
# Database
# ============================================================================

if not os.path.isfile(database_path):
    fail(f"{database_path} is missing")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = (width - 2 * MARGIN) / die.dx()
die_height = max(1, int(die.dy() * scale))
height = die_height + 2 * MARGIN + LEGEND_HEIGHT

pixels = [bytearray(bytes(WHITE) * width) for _ in range(height)]


def put(x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        pixels[y][3 * x:3 * x + 3] = bytes(colour)


def fill(left, top, right, bottom, colour):
    for y in range(top, bottom + 1):
        for x in range(left, right + 1):
            put(x, y, colour)


def outline(left, top, right, bottom, colour):
    for x in range(left, right + 1):
        put(x, top, colour)
        put(x, bottom, colour)
    for y in range(top, bottom + 1):
        put(left, y, colour)
        put(right, y, colour)


def to_pixel(x_dbu, y_dbu):
    return (MARGIN + int((x_dbu - die.xMin()) * scale),
            MARGIN + die_height - 1 - int((y_dbu - die.yMin()) * scale))


def at(x_um, y_um):
    return to_pixel(x_um * dbu, y_um * dbu)


def colour_of(arrival):
    share = (arrival - early) / (late - early) if late > early else 0.0
    position = share * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    part = position - index
    return tuple(int(a + (b - a) * part) for a, b in zip(RAMP[index], RAMP[index + 1]))


def line(start, end, colour):
    (x0, y0), (x1, y1) = start, end
    dx, dy = abs(x1 - x0), -abs(y1 - y0)
    step_x = 1 if x0 < x1 else -1
    step_y = 1 if y0 < y1 else -1
    error = dx + dy
    while True:
        put(x0, y0, colour)
        if (x0, y0) == (x1, y1):
            return
        twice = 2 * error
        if twice >= dy:
            error += dy
            x0 += step_x
        if twice <= dx:
            error += dx
            y0 += step_y


def text(x, y, words, colour):
    for glyph in words:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    fill(x + column * TEXT_SCALE, y + row * TEXT_SCALE,
                         x + (column + 1) * TEXT_SCALE - 1, y + (row + 1) * TEXT_SCALE - 1, colour)
        x += 6 * TEXT_SCALE


# ============================================================================
# Drawing
# ============================================================================

for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    left, bottom = to_pixel(box.xMin(), box.yMin())
    right, top = to_pixel(box.xMax(), box.yMax())
    fill(left, top, right, bottom, MACRO_FILL)
    outline(left, top, right, bottom, MACRO_EDGE)
outline(MARGIN - 1, MARGIN - 1, width - MARGIN, MARGIN + die_height, DIE_COLOUR)

# Sink wires first, then the wires between tree cells over them, then the
# cells. A net driven by a port or a macro has no driver row and is not drawn.
undrawn = 0
for kind in ("sink", "cell"):
    for row_kind, instance, x, y, arrival, driver in rows:
        if row_kind != kind:
            continue
        if driver not in cells:
            undrawn += 1
            continue
        line(at(*cells[driver]), at(x, y), colour_of(arrival))
for kind, instance, x, y, arrival, driver in rows:
    if kind == "cell":
        centre_x, centre_y = at(x, y)
        fill(centre_x - 2, centre_y - 2, centre_x + 2, centre_y + 2, CELL_EDGE)
        fill(centre_x - 1, centre_y - 1, centre_x + 1, centre_y + 1, colour_of(arrival))

# Legend bar with the earliest and latest arrival
bar_top = MARGIN + die_height + MARGIN + 4
bar_left, bar_right = MARGIN, width - MARGIN - 1
for x in range(bar_left, bar_right + 1):
    colour = colour_of(early + (late - early) * (x - bar_left) / (bar_right - bar_left))
    fill(x, bar_top, x, bar_top + BAR_HEIGHT - 1, colour)
outline(bar_left - 1, bar_top - 1, bar_right + 1, bar_top + BAR_HEIGHT, DIE_COLOUR)
label_top = bar_top + BAR_HEIGHT + 6
late_label = f"{late:.1f} ps"
text(bar_left, label_top, f"{early:.1f} ps", TEXT_COLOUR)
text(bar_right + 1 - (6 * len(late_label) - 1) * TEXT_SCALE, label_top, late_label, TEXT_COLOUR)

# ============================================================================
# PNG
# ============================================================================


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


image = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(image, 9)) + chunk(b"IEND", b""))

sinks = sum(row[0] == "sink" for row in rows)
print(f"clock_tree_picture: {len(rows) - sinks} cell rows, {sinks} sink rows, "
      f"{undrawn} without a driver row, {early:.1f} to {late:.1f} ps")
print(f"clock_tree_picture: {picture_path}: {width} x {height} pixels, {os.path.getsize(picture_path)} bytes")
