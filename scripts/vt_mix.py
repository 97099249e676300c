# ============================================================================
# vt_mix.py : threshold-voltage mix of a database against its limits
# ============================================================================

# Run as: openroad -python -exit scripts/vt_mix.py DATABASE [DATABASE ...]
# Fails unless SLVT is at most 32% and RVT at least 30% of the standard cells
# of every database. Taps, fill and decap count with their own flavour.

import re
import sys

import odb

SLVT_MAX_PCT = 32.0
RVT_MIN_PCT = 30.0
FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

failed = False
for path in sys.argv[1:]:
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    unknown = []
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
        if match:
            counts[FLAVOUR[match.group(1)]] += 1
        else:
            unknown.append(master.getName())
    total = sum(counts.values())
    if unknown or total == 0:
        print(f"vt_mix: {path}: {len(unknown)} cells of no known flavour ({sorted(set(unknown))[:5]}), {total} known")
        failed = True
        continue
    shares = {name: 100.0 * count / total for name, count in counts.items()}
    verdict = "PASS"
    if shares["SLVT"] > SLVT_MAX_PCT or shares["RVT"] < RVT_MIN_PCT:
        verdict = "FAIL"
        failed = True
    print(f"vt_mix: {path}: {total} cells, RVT {shares['RVT']:.1f}%, LVT {shares['LVT']:.1f}%, "
          f"SLVT {shares['SLVT']:.1f}% (limits SLVT <= {SLVT_MAX_PCT:.0f}%, RVT >= {RVT_MIN_PCT:.0f}%): {verdict}")

sys.exit(1 if failed or len(sys.argv) < 2 else 0)
