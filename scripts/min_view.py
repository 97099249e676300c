#!/usr/bin/env python3
# ============================================================================
# min_view.py : min-analysis companion of a Liberty timing model
# ============================================================================

"""Writes the min-analysis view of one corner of the top's timing model.

Usage: min_view.py VIEW MIN_CAPS_VIEW OUT LIBRARY_NAME

VIEW is the corner's timing model (write_timing_model on the library files
as they stand), MIN_CAPS_VIEW the model of the same database and corner
written on copies of the library files whose capacitance ranges are closed
to their low end (eco/vt_top_min_views.tcl). OUT is VIEW with the library
named LIBRARY_NAME and each entry of the delay and transition tables of
every clock-to-output and combinational arc the lower of VIEW's and
MIN_CAPS_VIEW's. Constraint
arcs (setup, hold) and the clock-tree-path arcs stay those of VIEW. The
result is meant for read_liberty -min beside VIEW.

Fails if the two models differ in anything but their tables' values: pins,
arcs, templates and indices must match, and every output arc must be found
in both.
"""

import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def fail(message):
    print(f"min_view: FAIL {message}")
    sys.exit(1)


def groups(text, start, end):
    """(name, argument, body_start, body_end) of each group directly inside
    text[start:end]; body_end indexes the closing brace."""
    found = []
    pattern = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth:
            if index >= end:
                fail(f"unbalanced braces after {match.group(0)!r}")
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        found.append((match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1))
        position = index


def write_generated(path, comment, text):
    """Writes text to path behind a comment that names its generator."""
    with open(path, "w") as channel:
        channel.write("/* " + "\n   ".join(comment) + " */\n" + text)


def attribute(text, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";\n]+)"?\s*;', text)
    return match.group(1).strip() if match else None


def read_model(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    libraries = groups(text, 0, len(text))
    if len(libraries) != 1 or libraries[0][0] != "library":
        fail(f"{path} does not hold one library group")
    _, library, body_start, body_end = libraries[0]
    templates = {}
    arcs = {}
    for name, argument, start, end in groups(text, body_start, body_end):
        if name == "lu_table_template":
            templates[argument] = re.sub(r"\s+", "", text[start:end])
        if name != "cell":
            continue
        pins = []
        for pin_group, pin, pin_start, pin_end in groups(text, start, end):
            if pin_group == "pin":
                pins.append((pin, pin_start, pin_end))
            elif pin_group == "bus":
                pins.extend((bit, bit_start, bit_end)
                            for bit_group, bit, bit_start, bit_end in groups(text, pin_start, pin_end)
                            if bit_group == "pin")
        for pin, pin_start, pin_end in pins:
            count = {}
            for timing_group, _, timing_start, timing_end in groups(text, pin_start, pin_end):
                if timing_group != "timing":
                    continue
                body = text[timing_start:timing_end]
                kind = attribute(body, "timing_type") or "combinational"
                related = attribute(body, "related_pin")
                key = (pin, related, kind)
                count[key] = count.get(key, 0) + 1
                arcs[key + (count[key],)] = (timing_start, timing_end)
    return text, library, templates, arcs


def tables(text, start, end):
    found = {}
    for name, template, table_start, table_end in groups(text, start, end):
        body = text[table_start:table_end]
        index = re.sub(r"\s+", "", "".join(re.findall(r'index_\d\s*\([^)]*\)', body)))
        values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
        if values is None:
            fail(f"table {name} without values")
        numbers = [float(value) for value in re.findall(r'[-+0-9.eE]+', values.group(1))]
        found[name] = (template, index, numbers, table_start, table_end)
    return found


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    view, min_caps_view, out, library_name = sys.argv[1:]
    base_text, base_library, base_templates, base_arcs = read_model(view)
    min_text, _, min_templates, min_arcs = read_model(min_caps_view)
    if base_templates != min_templates:
        fail("the two models' table templates differ")
    if set(base_arcs) != set(min_arcs):
        only = sorted(set(base_arcs) ^ set(min_arcs))[:5]
        fail(f"the two models' arcs differ, e.g. {only}")

    # Replacements from the end of the file, so that offsets stay valid
    edits = []
    changes = []
    for key, (start, end) in base_arcs.items():
        if key[2] not in DELAY_TYPES:
            continue
        base_tables = tables(base_text, start, end)
        min_tables = tables(min_text, *min_arcs[key])
        for name in TABLES:
            if name not in base_tables and name not in min_tables:
                continue
            if name not in base_tables or name not in min_tables:
                fail(f"arc {key}: table {name} in one model only")
            base_template, base_index, base_values, table_start, table_end = base_tables[name]
            min_template, min_index, min_values, min_start, min_end = min_tables[name]
            if base_template != min_template or base_index != min_index or len(base_values) != len(min_values):
                fail(f"arc {key}: table {name} has other indices in the two models")
            # Each entry is the lower of the two, so that the view is never
            # later than the corner's own
            lowest = iter(min(b, m) for b, m in zip(base_values, min_values))
            body = base_text[table_start:table_end]
            values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
            replaced = re.sub(r'[-+0-9.eE]+', lambda match: f"{next(lowest):.5f}", values.group(1))
            edits.append((table_start, table_end, body[:values.start(1)] + replaced + body[values.end(1):]))
            if name.startswith("cell_"):
                changes.append((min(b - m for b, m in zip(base_values, min_values)),
                                max(b - m for b, m in zip(base_values, min_values)), key[0]))
    if not changes:
        fail("no clock-to-output or combinational arc found")

    text = base_text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    text, renamed = re.subn(r'library\s*\(\s*"?' + re.escape(base_library) + r'"?\s*\)',
                            f"library ({library_name})", text, count=1)
    if renamed != 1:
        fail(f"library name {base_library} not found")
    write_generated(out, [f"Generated by scripts/min_view.py: {view} with each entry of its output",
                          "arcs' delay and transition tables the lower of its own and that of",
                          f"{min_caps_view}, the model written on library copies whose",
                          "capacitance ranges are closed to their low end.",
                          "For read_liberty -min beside the corner's view."], text)

    earliest = min(change[0] for change in changes)
    latest = max(change[1] for change in changes)
    worst = max(changes, key=lambda change: change[1])
    arcs = len({key for key in base_arcs if key[2] in DELAY_TYPES})
    print(f"min_view: {out}: {arcs} output arcs, {len(edits)} tables from the min-capacitance model;"
          f" its delays are {earliest:.2f} to {latest:.2f} ps below the view's (most at {worst[2]})")
    if earliest < 0:
        print(f"min_view: note: some delay entries of the min-capacitance model are above the view's"
              f" (by up to {-earliest:.2f} ps); those keep the view's value")


if __name__ == "__main__":
    main()
