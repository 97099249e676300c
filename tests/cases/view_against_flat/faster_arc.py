#!/usr/bin/env python3
# ============================================================================
# faster_arc.py : a tile view with one clock-to-output arc made faster
# ============================================================================

"""Usage: faster_arc.py VIEW OUT PIN PS

Writes VIEW to OUT with every entry of the cell_rise and cell_fall tables of
PIN's clock-to-output arc PS lower. Fails if the pin has no such arc."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../../scripts"))
from min_view import attribute, groups  # noqa: E402


def main():
    view, out, pin, faster = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(view) as channel:
        text = channel.read()
    match = re.search(r'pin\("' + re.escape(pin) + r'"\)\s*\{', text)
    if match is None:
        sys.exit(f"faster_arc: no pin {pin} in {view}")
    depth, end = 1, match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    edits = []
    for name, _, start, stop in groups(text, match.end(), end - 1):
        if name != "timing" or attribute(text[start:stop], "timing_type") != "rising_edge":
            continue
        for table, _, table_start, table_end in groups(text, start, stop):
            if table not in ("cell_rise", "cell_fall"):
                continue
            body = text[table_start:table_end]
            values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
            lowered = re.sub(r'-?\d+\.\d+', lambda number: f"{float(number.group(0)) - faster:.5f}", values.group(1))
            edits.append((table_start + values.start(1), table_start + values.end(1), lowered))
    if len(edits) != 2:
        sys.exit(f"faster_arc: {pin} has {len(edits)} delay tables on a clock-to-output arc, expected 2")
    for start, stop, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[stop:]
    with open(out, "w") as channel:
        channel.write(text)
    print(f"faster_arc: {out}: {pin} clock-to-output {faster:g} ps faster")


if __name__ == "__main__":
    main()
