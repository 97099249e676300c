# ============================================================================
# layout_picture.py : small PNG of a placed or routed database
# ============================================================================

# Run as: openroad -python -exit scripts/layout_picture.py DATABASE OUT.png [WIDTH] [DRC_REPORT]
# Macros are drawn in colour, standard cells as a density map, pins in red,
# and the markers of a detailed router's DRC report, if given, in magenta.

import re
import struct
import sys
import zlib

import odb

# ============================================================================
# Database
# ============================================================================

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
drc_report = sys.argv[4] if len(sys.argv) > 4 else None

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))

white = (255, 255, 255)
pixels = [[white] * width for _ in range(height)]
density = [[0.0] * width for _ in range(height)]

MACRO_COLOURS = {"dmap_tile": (120, 160, 220), "fakeram7_128x64": (240, 170, 90)}
CELL_COLOUR = (60, 60, 60)
PIN_COLOUR = (220, 30, 30)


def to_pixels(box):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = height - max(1, int((box.yMax() - die.yMin()) * scale))
    bottom = height - int((box.yMin() - die.yMin()) * scale)
    return max(0, left), min(width, right), max(0, top), min(height, bottom)


# ============================================================================
# Drawing
# ============================================================================

pixel_area = (1.0 / scale) ** 2
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    left, right, top, bottom = to_pixels(box)
    if master.isBlock():
        colour = MACRO_COLOURS.get(master.getName(), (150, 200, 150))
        for y in range(top, bottom):
            for x in range(left, right):
                edge = y in (top, bottom - 1) or x in (left, right - 1)
                pixels[y][x] = (40, 40, 40) if edge else colour
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    share = box.getDX() * box.getDY() / pixel_area / max(1, (right - left) * (bottom - top))
    for y in range(top, bottom):
        for x in range(left, right):
            density[y][x] += share

for y in range(height):
    for x in range(width):
        if pixels[y][x] == white and density[y][x] > 0:
            level = min(1.0, density[y][x] * 1.5)
            pixels[y][x] = tuple(int(255 - level * (255 - channel)) for channel in CELL_COLOUR)

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            left, right, top, bottom = to_pixels(shape)
            for y in range(max(0, top - 1), min(height, bottom + 1)):
                for x in range(left, right):
                    pixels[y][x] = PIN_COLOUR

MARKER_COLOUR = (230, 0, 200)
MARKER = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
if drc_report:
    dbu = block.getDbUnitsPerMicron()
    markers = 0
    with open(drc_report) as report:
        for line in report:
            found = MARKER.search(line)
            if not found:
                continue
            markers += 1
            x = int((float(found[1]) * dbu - die.xMin()) * scale)
            y = height - 1 - int((float(found[2]) * dbu - die.yMin()) * scale)
            for dy in (0, 1):
                for dx in (0, 1):
                    if 0 <= y - dy < height and 0 <= x + dx < width:
                        pixels[y - dy][x + dx] = MARKER_COLOUR
    if not markers:
        sys.exit(f"{drc_report}: no marker read")
    print(f"{drc_report}: {markers} markers")

# ============================================================================
# PNG
# ============================================================================


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"{picture_path}: {width} x {height} pixels")
