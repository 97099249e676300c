# ============================================================================
# repeat_check.py : byte comparison of two tile builds
# ============================================================================

# Run as: openroad -python -exit scripts/repeat_check.py FIRST SECOND [OUT]
# FIRST and SECOND are build folders of dmap_tile. A file missing on either
# side fails the check.

import hashlib
import os
import sys

import odb

DESIGN = "dmap_tile"

# Stage outputs in the order the flow writes them
OUTPUTS = [
    ("synth", "1_synth.v"),
    ("floorplan", "2_floorplan.odb"),
    ("place", "3_place.odb"),
    ("cts", "4_cts.odb"),
    ("route", "5_1_fill.odb"),
    ("route", "5_1_fill.guide"),
    ("route", "5_route.odb"),
    ("eco", "5_3_eco.odb"),
    ("final", "6_final.odb"),
    ("final", "6_final.v"),
    ("final", "6_final.spef"),
    ("final", "6_final.gds"),
    ("views", f"views/{DESIGN}.lef"),
    ("views", f"views/{DESIGN}_ss.lib"),
    ("views", f"views/{DESIGN}_tt.lib"),
    ("views", f"views/{DESIGN}_ff.lib"),
]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# The database itself can differ in the order of its free slots alone, which
# DEF does not show until a later stage fills them.
def write_def(odb_path, def_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    if not odb.write_def(database.getChip().getBlock(), def_path):
        raise RuntimeError(f"write_def failed on {odb_path}")
    odb.dbDatabase.destroy(database)


def first_difference(first, second):
    with open(first, "rb") as one, open(second, "rb") as two:
        left = one.read()
        right = two.read()
    if b"\0" in left[:4096] or first.endswith((".odb", ".gds")):
        offset = next((i for i, (a, b) in enumerate(zip(left, right)) if a != b), min(len(left), len(right)))
        return f"byte {offset}"
    for number, (a, b) in enumerate(zip(left.splitlines(), right.splitlines()), 1):
        if a != b:
            return f"line {number}: '{a.decode(errors='replace')[:60]}' against '{b.decode(errors='replace')[:60]}'"
    return f"length {len(left)} against {len(right)} bytes"


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: openroad -python -exit scripts/repeat_check.py FIRST SECOND [OUT]")
        return 2
    first, second = sys.argv[1:3]
    out = sys.argv[3] if len(sys.argv) == 4 else "build/repeat_check"

    # Each database also as DEF
    pairs = []
    for stage, name in OUTPUTS:
        pairs.append((stage, name, os.path.join(first, name), os.path.join(second, name)))
        if name.endswith(".odb"):
            base = name[:-4] + ".def"
            sides = []
            for side, folder in (("first", first), ("second", second)):
                path = os.path.join(out, side, base)
                os.makedirs(os.path.dirname(path), exist_ok=True)
                if os.path.exists(path):
                    os.remove(path)
                if os.path.exists(os.path.join(folder, name)):
                    write_def(os.path.join(folder, name), path)
                sides.append(path)
            pairs.append((stage, base, *sides))

    # Byte comparison
    differing = []
    for stage, name, one, two in pairs:
        missing = [path for path in (one, two) if not os.path.isfile(path)]
        if missing:
            verdict = f"missing {', '.join(missing)}"
        elif digest(one) == digest(two):
            verdict = "same"
        else:
            verdict = f"differs at {first_difference(one, two)}"
        if verdict != "same":
            differing.append((stage, name))
        print(f"repeat_check: {stage:10s} {name:24s} {verdict}")

    if differing:
        stage, name = differing[0]
        print(f"repeat_check: FAIL, {len(differing)} of {len(pairs)} files differ or are missing, the first at {stage} ({name})")
        return 1
    print(f"repeat_check: PASS, {len(pairs)} files identical")
    return 0


sys.exit(main())
