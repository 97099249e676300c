#!/usr/bin/env python3
# ============================================================================
# clock_wire.py : cells and routed wire of a level's clock trees
# ============================================================================

"""Run as: openroad -python -exit scripts/clock_wire.py DATABASE

Walks each clock port's net through buffers, inverters and clock gates to
the registers and macros, and prints the cells passed by master and the
routed length of every net walked. Fails on a missing file, a clock port
that is not in the database, or a walked net with loads but no routed
wire; a net that drives nothing is listed.
"""

import os
import sys
from collections import Counter

import odb

CLOCK_PORTS = ("clk", "ring_clk")
TREE_CELL = ("BUF", "INV", "ICG", "HB")


def fail(message):
    print(f"clock_wire: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    fail(f"usage: clock_wire.py DATABASE (given {sys.argv[1:]})")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

ports = [block.findBTerm(name) for name in CLOCK_PORTS]
ports = [port for port in ports if port is not None]
if not ports:
    fail(f"no clock port {CLOCK_PORTS} in {sys.argv[1]}")

for port in ports:
    cells = Counter()
    length = 0
    nets = 0
    pending = [port.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
        wire = net.getWire()
        if wire is None and (loads or net.getBTerms()):
            fail(f"clock net {net.getName()} has no routed wire")
        if wire is None:
            print(f"clock_wire: {net.getName()} drives nothing")
            continue
        length += wire.getLength()
        nets += 1
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not master.startswith(TREE_CELL):
                continue
            cells[master] += 1
            for other in inst.getITerms():
                if other.getIoType() == "OUTPUT" and other.getNet() is not None:
                    pending.append(other.getNet())
    print(f"clock_wire: {port.getName()} {sum(cells.values())} cells, {nets} nets, {length / dbu:.1f} um routed")
    for master, count in sorted(cells.items()):
        print(f"clock_wire:   {master:<24} {count:6d}")
