# ============================================================================
# pin_access.py : every top pin reached by a guide on its own layer
# ============================================================================

# Run as: openroad -python -exit scripts/pin_access.py DATABASE GUIDE_FILE PIN_ORDER_FILE

import sys

import odb

database_path, guide_path, order_path = sys.argv[1], sys.argv[2], sys.argv[3]

# Net of each port, since a stitched scan output keeps its flop's net name
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
port_nets = {}
for bterm in database.getChip().getBlock().getBTerms():
    net = bterm.getNet()
    port_nets[bterm.getName()] = net.getName() if net else None

# Pin name, edge, layer and position in database units
pins = {}
with open(order_path) as order:
    for line in order:
        if line.startswith("#") or line.startswith("pin,") or not line.strip():
            continue
        name, edge, layer, x, y = line.strip().split(",")[:5]
        pins[name] = (edge, layer, round(float(x) * 1000), round(float(y) * 1000))

# Guides of each net
guides = {}
with open(guide_path) as guide_file:
    lines = [line.strip() for line in guide_file]
index = 0
while index < len(lines):
    name = lines[index]
    index += 1
    if not name:
        continue
    if lines[index] != "(":
        sys.exit(f"pin_access: unexpected line {index + 1} in {guide_path}: {lines[index]}")
    index += 1
    boxes = []
    while lines[index] != ")":
        fields = lines[index].split()
        boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        index += 1
    index += 1
    guides[name] = boxes

reached = {}
missing = []
for name, (edge, layer, x, y) in pins.items():
    boxes = guides.get(port_nets.get(name), [])
    if any(box[4] == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
        reached[edge] = reached.get(edge, 0) + 1
    else:
        missing.append(f"{name} ({edge}, {layer})")

for edge in sorted(reached):
    print(f"pin_access: {reached[edge]} {edge} pins reached on their own layer")
for name in missing:
    print(f"pin_access: not reached: {name}")
print(f"pin_access: {len(pins) - len(missing)} of {len(pins)} pins reached")
sys.exit(1 if missing or not pins else 0)
