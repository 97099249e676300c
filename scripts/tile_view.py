#!/usr/bin/env python3
# ============================================================================
# tile_view.py : timing model with the tables of flow/lib/view_tables.tcl
# ============================================================================

"""Puts the slew tables of a block's analysis into its timing model.

Usage: tile_view.py MODEL TABLES OUT

MODEL is the block's write_timing_model output, TABLES the grid written by
flow/lib/view_tables.tcl in the same session. OUT is MODEL with each setup
and hold arc a table by clock slew and data slew, and each clock-to-output
arc a table by clock slew and load. Each pin's capacitance is the range
that TABLES gives, where "-" stands for MODEL's own. The clock-tree-path
arcs and the pins stay those of MODEL.

Fails on a line of TABLES that it does not read, on an arc of MODEL without
a full grid in TABLES, and on values in TABLES for an arc that MODEL lacks.
"""

import re
import sys

from min_view import attribute, groups, write_generated

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
KEPT = {"min_clock_tree_path", "max_clock_tree_path"}
OUTPUT_TABLES = (("cell_rise", "delay", "rise"), ("rise_transition", "slew", "rise"),
                 ("cell_fall", "delay", "fall"), ("fall_transition", "slew", "fall"))


def fail(message):
    print(f"tile_view: FAIL {message}")
    sys.exit(1)


def read_tables(path):
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    axes = {}
    analysis = None
    values = {}
    capacitances = {}
    number = r"-?\d+(?:\.\d+)?"
    for count, line in enumerate(lines, 1):
        words = line.split()
        if len(words) >= 3 and words[0] == "axis" and all(re.fullmatch(number, word) for word in words[2:]):
            axes[words[1]] = [f"{float(word):.5f}" for word in words[2:]]
        elif len(words) == 2 and words[0] == "outputs" and words[1] in ("max", "min"):
            analysis = words[1]
        elif (len(words) == 4 and words[0] == "capacitance" and re.fullmatch(number, words[2])
              and (words[3] == "-" or re.fullmatch(number, words[3]))):
            if words[1] in capacitances:
                fail(f"{path}:{count}: capacitance of {words[1]} given twice")
            capacitances[words[1]] = (float(words[2]), None if words[3] == "-" else float(words[3]))
        elif (len(words) == 6 and words[0] in ("setup", "hold", "delay", "slew") and words[2] in ("rise", "fall")
              and all(re.fullmatch(number, word) for word in words[3:])):
            kind, port, edge = words[:3]
            key = (kind, port, edge, f"{float(words[3]):.5f}", f"{float(words[4]):.5f}")
            if key in values:
                fail(f"{path}:{count}: {kind} {port} {edge} given twice at one grid point")
            values[key] = float(words[5])
        else:
            fail(f"{path}:{count}: unread line {line!r}")
    for name in ("clock_slew", "data_slew", "load"):
        if name not in axes:
            fail(f"{path} has no {name} axis")
    if analysis is None:
        fail(f"{path} does not name the analysis of its outputs")
    return axes, analysis, values, capacitances


def index(values):
    return ", ".join(values)


def table(name, template, rows, columns, lookup):
    lines = [f"        {name}({template}) {{",
             f'          index_1("{index(rows)}");',
             f'          index_2("{index(columns)}");']
    body = []
    for row in rows:
        body.append('"' + ", ".join(f"{lookup(row, column):.5f}" for column in columns) + '"')
    lines.append("          values(" + ", ".join(body) + ");")
    lines.append("        }")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    model, tables, out = sys.argv[1:]
    try:
        with open(model) as channel:
            text = channel.read()
    except OSError as error:
        fail(f"cannot read {model}: {error}")
    axes, analysis, values, capacitances = read_tables(tables)
    clock_slews, data_slews = axes["clock_slew"], axes["data_slew"]

    libraries = groups(text, 0, len(text))
    if len(libraries) != 1 or libraries[0][0] != "library":
        fail(f"{model} does not hold one library group")
    _, _, library_start, library_end = libraries[0]
    library_groups = groups(text, library_start, library_end)
    templates = [group for group in library_groups if group[0] == "lu_table_template"]
    cells = [group for group in library_groups if group[0] == "cell"]
    if not templates or len(cells) != 1:
        fail(f"{model} needs table templates and one cell")

    pins = []
    for pin_group, pin, start, end in groups(text, cells[0][2], cells[0][3]):
        if pin_group == "pin":
            pins.append((pin, start, end))
        elif pin_group == "bus":
            pins.extend((bit, bit_start, bit_end) for bit_group, bit, bit_start, bit_end
                        in groups(text, start, end) if bit_group == "pin")

    # ========================================================================
    # Arcs
    # ========================================================================

    used = set()
    load_templates = {}
    edits = []
    arcs = {"setup": 0, "hold": 0, "delay": 0}

    def lookup(kind, port, edge):
        def value(row, column):
            key = (kind, port, edge, row, column)
            if key not in values:
                fail(f"no {kind} value for {port} {edge} at {row} ps clock slew and {column}")
            used.add(key)
            return values[key]
        return value

    for pin, pin_start, pin_end in pins:
        if pin in capacitances:
            low, high = capacitances.pop(pin)
            found = re.compile(r'\bcapacitance\s*:\s*([-+0-9.eE]+)\s*;').search(text, pin_start, pin_end)
            if found is None:
                fail(f"{pin}: no capacitance in the model")
            if high is None:
                high = float(found.group(1))
            ranges = (f"capacitance : {high:.5f};"
                      f"\n      rise_capacitance_range ({low:.5f}, {high:.5f});"
                      f"\n      fall_capacitance_range ({low:.5f}, {high:.5f});")
            edits.append((found.start(), found.end(), ranges))
        for timing_group, _, start, end in groups(text, pin_start, pin_end):
            if timing_group != "timing":
                continue
            body = text[start:end]
            kind = attribute(body, "timing_type")
            related = attribute(body, "related_pin")
            if kind in KEPT:
                continue
            header = f'        related_pin : "{related}";\n        timing_type : {kind};'
            if kind in CHECKS:
                check = CHECKS[kind]
                parts = [header]
                for edge in ("rise", "fall"):
                    parts.append(table(f"{edge}_constraint", "view_constraint", clock_slews, data_slews,
                                       lookup(check, pin, edge)))
                arcs[check] += 1
            elif kind == "rising_edge":
                load_index = re.search(r'cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"', body)
                if load_index is None:
                    fail(f"{pin}: clock-to-output arc without a cell_rise table")
                loads = [f"{float(value):.5f}" for value in load_index.group(1).split(",")]
                template = load_templates.setdefault(tuple(loads), f"view_delay_{len(load_templates) + 1}")
                parts = [header]
                for name, quantity, edge in OUTPUT_TABLES:
                    if not re.search(r'\b' + name + r'\s*\(', body):
                        fail(f"{pin}: clock-to-output arc without {name}")
                    parts.append(table(name, template, clock_slews, loads, lookup(quantity, pin, edge)))
                arcs["delay"] += 1
            else:
                fail(f"{pin}: timing type {kind} is not one that the tables give")
            edits.append((start, end, "\n" + "\n".join(parts) + "\n      "))

    # The load axis is the union of the model's, so an arc need not use
    # every load, but it must use some value of every arc in TABLES
    unused = sorted({key[:2] for key in values} - {key[:2] for key in used})
    if unused:
        fail(f"values for arcs that the model lacks, e.g. {unused[:5]}")
    if capacitances:
        fail(f"capacitances of pins that the model lacks, e.g. {sorted(capacitances)[:5]}")

    # ========================================================================
    # Templates and output
    # ========================================================================

    added = [("view_constraint", "related_pin_transition", "constrained_pin_transition", clock_slews, data_slews)]
    added += [(name, "input_net_transition", "total_output_net_capacitance", clock_slews, list(loads))
              for loads, name in load_templates.items()]
    template_text = ""
    for name, first, second, rows, columns in added:
        template_text += (f"\n  lu_table_template({name}) {{\n    variable_1 : {first};\n    variable_2 : {second};\n"
                          f'    index_1("{index(rows)}");\n    index_2("{index(columns)}");\n  }}')
    last_template_end = templates[-1][3] + 1
    edits.append((last_template_end, last_template_end, template_text))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    write_generated(out, [f"Generated by scripts/tile_view.py from {model} and the tables of",
                          f"flow/lib/view_tables.tcl in {tables}: input constraints by clock and",
                          "data slew with the block's derates, clock-to-output arcs by clock slew",
                          f"and load from the {'late' if analysis == 'max' else 'early'} analysis without derates, and",
                          "the range of each pin's capacitance."], text)
    print(f"tile_view: {out}: {arcs['setup']} setup and {arcs['hold']} hold arcs by {len(clock_slews)} clock"
          f" and {len(data_slews)} data slews, {arcs['delay']} clock-to-output arcs by {len(clock_slews)}"
          f" clock slews from the {analysis} analysis")


if __name__ == "__main__":
    main()
