#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power and area by level and cell class
# ============================================================================

# Run from the project's root as:
#   python3 scripts/power_breakdown.py [--config signoff/NAME.toml ...] [--out FOLDER]

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile
import textwrap
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from leakage_record import find_figure, sha256  # noqa: E402

GENERATOR = "scripts/power_breakdown.py"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage"]

# The power table and report.json carry full floating-point precision, so a
# sum must agree within rounding: one part in a million, or 1 nW.
RELATIVE_TOLERANCE = 1e-6
ABSOLUTE_TOLERANCE_MW = 1e-6


class BreakdownError(Exception):
    pass


# ============================================================================
# Database dump, run inside openroad -python
# ============================================================================

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


def dump_database(database, clock_ports, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # Clock network: from each clock port through every cell but registers
    # and macros, clock gates included
    on_clock = set()
    nets = []
    for port in clock_ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise BreakdownError(f"{database} has no clock port {port}")
        nets.append(bterm.getNet())
    seen = {net.getName() for net in nets}
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or SEQUENTIAL.match(master.getName()):
                continue
            on_clock.add(inst.getName())
            for output in inst.getITerms():
                following = output.getNet()
                if output.isOutputSignal() and following is not None and following.getName() not in seen:
                    seen.add(following.getName())
                    nets.append(following)

    # Cells that drive a net of clock type off that network count too
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                on_clock.add(iterm.getInst().getName())

    with open(out, "w", newline="") as channel:
        writer = csv.writer(channel, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "master", "type", "block", "area_um2", "on_clock"])
        for inst in block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight() / (micron * micron)
            writer.writerow([inst.getName(), master.getName(), master.getType(), int(master.isBlock()),
                             f"{area:.6f}", int(inst.getName() in on_clock)])


# ============================================================================
# Inputs
# ============================================================================

def read_toml(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} is missing")
    with open(path, "rb") as channel:
        return tomllib.load(channel)


# A configuration with its included files, whose tables add up
def read_config(path):
    config = read_toml(path)
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(include))
    return config


def merge(target, source):
    for key, value in source.items():
        if isinstance(value, dict) and isinstance(target.get(key), dict):
            merge(target[key], value)
        elif isinstance(value, list) and isinstance(target.get(key), list):
            target[key] = target[key] + value
        elif key not in target:
            target[key] = value


def read_json(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} is missing")
    with open(path) as channel:
        return json.load(channel)


def plain(name):
    return name.replace("\\", "")


# {instance: (cell, [internal, switching, leakage, total] in mW)}
def read_instances(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} is missing")
    rows = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            unknown = [column for column in header if column not in COLUMNS]
            missing = [column for column in COLUMNS if column not in header]
            raise BreakdownError(f"{path}: columns {header}, unknown {unknown}, missing {missing}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path} line {number} is not parsed: {line.rstrip()!r}") from None
            name = plain(fields[0])
            if name in rows:
                raise BreakdownError(f"{path} line {number}: instance {name} is listed twice")
            if abs(sum(values[:3]) - values[3]) > ABSOLUTE_TOLERANCE_MW + RELATIVE_TOLERANCE * abs(values[3]):
                raise BreakdownError(f"{path} line {number}: the parts of {name} do not add up to its total")
            rows[name] = (fields[1], values)
    if not rows:
        raise BreakdownError(f"{path} holds no instance")
    return rows


def dump(database, clock_ports, threads, scratch):
    if not os.path.isfile(database):
        raise BreakdownError(f"{database} is missing")
    out = os.path.join(scratch, "cells.tsv")
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", str(threads), os.path.abspath(__file__),
               "--dump", database, out, *clock_ports]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise BreakdownError(f"the database session on {database} failed")
    with open(out, newline="") as channel:
        return list(csv.DictReader(channel, delimiter="\t"))


# The sign-off run of a hardened macro: the run folder that the macro's
# report names, else that of the configuration that builds its GDS. The run
# must have read that very GDS.
def macro_run(macro, runs):
    gds = macro["gds"]
    name = None
    if macro.get("report"):
        name = os.path.basename(os.path.dirname(macro["report"]))
    else:
        for config in sorted(os.listdir("signoff")):
            if not config.endswith(".toml") or config.endswith(".limits.toml"):
                continue
            content = read_toml(os.path.join("signoff", config))
            if content.get("files", {}).get("gds") == gds:
                name = content.get("name", config[:-len(".toml")])
                break
    if name is None:
        raise BreakdownError(f"no sign-off configuration builds {gds} (macro {macro['name']})")
    report_path = os.path.join(runs, name, "report.json")
    report = read_json(report_path)
    if not os.path.isfile(gds) or sha256(gds) not in report.get("inputs", {}).values():
        raise BreakdownError(f"{report_path} was not run on the present {gds}")
    return name, figure(report, "power_mw", report_path)


def figure(report, key, path):
    value = find_figure(report.get("figures", {}), key)
    if value is None:
        raise BreakdownError(f"{path} has no {key}")
    return value


# ============================================================================
# Cell classes
# ============================================================================

PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPE = re.compile(r"^(CORE_SPACER|CORE_WELLTAP|ENDCAP)")
HOLD_MASTER = re.compile(r"^HB\d")


# A name rule matches at the start of any level of the instance's name, since
# the tree builder puts a hierarchical net's name into its buffers' names
def named(pattern):
    expression = re.compile(rf"(?:^|/)(?:{pattern})")
    return lambda cell: bool(expression.search(cell["name"]))


def master(pattern):
    expression = re.compile(pattern)
    return lambda cell: bool(expression.match(cell["master"]))


# Ordered rules for a level's own cells: the first that matches wins. Each
# is (key, group, label, how it is recognized, test).
RULES = [
    ("physical", "physical", "fill, decap and taps",
     "master of class CORE SPACER, CORE WELLTAP or ENDCAP, or master TAPCELL*, FILLER*, DECAP*",
     lambda cell: bool(PHYSICAL_TYPE.match(cell["type"]) or PHYSICAL_MASTER.match(cell["master"]))),
    ("sram_clock", "clock", "SRAM clock buffers", "name sram_clock_buffer_N", named(r"sram_clock_buffer_\d+$")),
    ("balance", "clock", "leaf-balance buffers", "name clock_balance_N", named(r"clock_balance_\d+$")),
    ("delay", "clock", "insertion-delay buffers", "name delaybuf_N_CLOCK", named(r"delaybuf_\d+_")),
    ("copy", "clock", "clock driver copies", "name clock_split_N", named(r"clock_split_\d+$")),
    ("dummy", "clock", "dummy loads of the tree", "name clkloadN", named(r"clkload\d+$")),
    ("tree", "clock", "root and branch buffers", "name clkbuf_*", named(r"clkbuf_")),
    ("gate", "clock", "clock gates", "master ICG*", master(CLOCK_GATE.pattern)),
    ("clock_other", "clock", "other cells on clock nets",
     "on the clock network traced from the clock ports, or driving a net of clock type",
     lambda cell: cell["on_clock"] == "1"),
    ("lockup", "register", "lock-up flops", "name scan_lockup_N", named(r"scan_lockup_\d+$")),
    ("register", "register", "flops and latches", "master DFF*, SDF*, ASYNC_DFF*, DHL*, DLL*",
     master(SEQUENTIAL.pattern)),
    ("hold", "hold", "from repair_timing -hold", "name holdN", named(r"hold\d+$")),
    ("mend", "hold", "delay cells of the repair stage", "name mend_hold_N", named(r"mend_hold_\d+$")),
    ("delay_cell", "hold", "other delay cells", "master HB*", master(HOLD_MASTER.pattern)),
    ("port", "repair", "port buffers", "name inputN, outputN, scan_out_buffer_N",
     named(r"(input\d+|output\d+|scan_out_buffer_\d+)$")),
    ("repair", "repair", "repair buffers",
     "name placeN, rebufferN, splitN, wireN, load_slewN, max_capN, max_lengthN, fanoutN, cloneN",
     named(r"(place|rebuffer|split|wire|load_slew|max_cap|max_length|fanout|clone)\d+$")),
    ("logic", "logic", "other logic", "every other cell", lambda cell: True),
]

GROUPS = {
    "clock": "clock tree",
    "register": "registers",
    "hold": "hold buffers",
    "repair": "port and repair buffers",
    "logic": "other logic",
    "physical": "physical-only cells",
}

# Synthesized cells carry Yosys's names: _N_ or a register's name with its
# $_DFF type. Other names in the other logic are listed, since they may come
# from a step that no rule names.
SYNTHESIS_NAME = re.compile(r"(_\d+_|.*\$_\w+|.*\$\w+\$.*)$")


def classify(cells):
    overlaps = {}
    for cell in cells:
        cell["name"] = plain(cell["instance"])
        cell["leaf"] = cell["name"].rsplit("/", 1)[-1]
        matched = [rule for rule in RULES[:-1] if rule[4](cell)]
        winner = matched[0] if matched else RULES[-1]
        cell["rule"] = winner[0]
        cell["group"] = winner[1]
        for other in matched[1:]:
            if other[1] != winner[1]:
                key = (winner[0], other[0])
                overlaps.setdefault(key, []).append(cell["instance"])
    return overlaps


# ============================================================================
# Breakdown of one configuration
# ============================================================================

class Total:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, area, power):
        self.count += 1
        self.area += area
        self.power = [a + b for a, b in zip(self.power, power)]


def near(value, reference):
    return abs(value - reference) <= ABSOLUTE_TOLERANCE_MW + RELATIVE_TOLERANCE * abs(reference)


def breakdown(config_path, runs, threads):
    config = read_config(config_path)
    name = config.get("name", os.path.basename(config_path)[:-len(".toml")])
    database = config.get("files", {}).get("odb")
    if not database:
        raise BreakdownError(f"{config_path} names no database")
    design = read_json(config.get("design", "design.json"))
    clock_ports = [clock["port"] for clock in design.get("clocks") or []]
    if not clock_ports:
        raise BreakdownError(f"{config.get('design')} names no clock port")

    # Sign-off run on this very database
    folder = os.path.join(runs, name)
    report_path = os.path.join(folder, "report.json")
    report = read_json(report_path)
    if report.get("inputs", {}).get(database) != sha256(database):
        raise BreakdownError(f"{report_path} is not of the present {database}")
    signoff = {"total": figure(report, "power_mw", report_path)}
    for part in PARTS + ["clock", "sequential", "combinational", "macro"]:
        signoff[part] = figure(report, f"{part}_power_mw", report_path)
    signoff["placed"] = figure(report, "placed_cells", report_path)
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))

    # Power that the sign-off adds to each instance of a macro: a hardened
    # one's own run, unless the configuration's power.macro_mw names it
    added = {}
    for macro in config.get("macro", []):
        if macro.get("gds"):
            run, power = macro_run(macro, runs)
            added[macro["name"]] = (f"run {run}", power)
    for master_name, power in config.get("power", {}).get("macro_mw", {}).items():
        added[master_name] = ("power.macro_mw", power)

    with tempfile.TemporaryDirectory() as scratch:
        cells = dump(database, clock_ports, threads, scratch)

    # Instances of the database against the power table
    names = {plain(cell["instance"]) for cell in cells}
    if len(names) != len(cells):
        raise BreakdownError(f"{database} names {len(cells) - len(names)} instances twice once backslashes are dropped")
    missing = sorted(names - rows.keys())
    extra = sorted(rows.keys() - names)
    if missing or extra:
        raise BreakdownError(f"instances.tsv of {name} leaves out {len(missing)} instances of the database "
                             f"({missing[:3]}) and holds {len(extra)} that it has not ({extra[:3]})")
    for cell in cells:
        listed = rows[plain(cell["instance"])][0]
        if listed != cell["master"]:
            raise BreakdownError(f"{cell['instance']} is {cell['master']} in {database} but {listed} in instances.tsv")

    # Levels and classes
    levels = {}
    classes = {rule[0]: Total() for rule in RULES}
    groups = {group: Total() for group in GROUPS}
    own = [cell for cell in cells if cell["block"] == "0"]
    overlaps = classify(own)
    for cell in cells:
        power = list(rows[plain(cell["instance"])][1])
        area = float(cell["area_um2"])
        if cell["block"] == "1":
            if cell["master"] in added:
                power[3] += added[cell["master"]][1]
            levels.setdefault(cell["master"], Total()).add(area, power)
            continue
        classes[cell["rule"]].add(area, power)
        groups[cell["group"]].add(area, power)

    # Checks against the sign-off's figures
    counted = sum(total.count for total in classes.values()) + sum(total.count for total in levels.values())
    if counted != len(cells):
        raise BreakdownError(f"{counted} instances counted, {len(cells)} in {database}")
    totals = [sum(values[1][index] for values in rows.values()) for index in range(4)]
    for index, part in enumerate(PARTS):
        if not near(totals[index], signoff[part]):
            raise BreakdownError(f"{part} power of instances.tsv is {totals[index]:.4f} mW, "
                                 f"{report_path} gives {signoff[part]:.4f} mW")
    whole = sum(total.power[3] for total in classes.values()) + sum(total.power[3] for total in levels.values())
    if not near(whole, signoff["total"]):
        raise BreakdownError(f"the shares add up to {whole:.4f} mW, {report_path} gives power_mw {signoff['total']:.4f}")

    strange = {}
    for cell in own:
        if cell["rule"] == "logic" and not SYNTHESIS_NAME.match(cell["leaf"]):
            shape = re.sub(r"\d+", "N", cell["leaf"])
            strange[shape] = strange.get(shape, 0) + 1

    return {
        "name": name, "config": config_path, "database": database, "report": report_path,
        "signoff": signoff, "levels": levels, "classes": classes, "groups": groups,
        "top_hold": sum(1 for cell in own if cell["rule"] == "hold" and "/" not in cell["name"]),
        "added": added, "overlaps": overlaps, "strange": strange, "whole": whole,
    }


# ============================================================================
# Output
# ============================================================================

def level_rows(result):
    rows = []
    for master_name, total in sorted(result["levels"].items()):
        if master_name in result["added"]:
            source, power = result["added"][master_name]
            label = f"{master_name} (each +{power:.3f} mW, {source})"
        else:
            label = f"{master_name} instances"
        rows.append((label, total))
    own = Total()
    for key, total in result["groups"].items():
        if key == "physical":
            continue
        own.count += total.count
        own.area += total.area
        own.power = [a + b for a, b in zip(own.power, total.power)]
    rows.append(("own standard cells", own))
    rows.append(("physical-only cells", result["groups"]["physical"]))
    return rows


def rule_label(rule):
    if sum(1 for other in RULES if other[1] == rule[1]) > 1:
        return f"{GROUPS[rule[1]]}: {rule[2]}"
    return GROUPS[rule[1]]


def class_rows(result):
    rows = []
    for group, label in GROUPS.items():
        members = [rule for rule in RULES if rule[1] == group]
        if len(members) > 1:
            for rule in members:
                rows.append((rule_label(rule), result["classes"][rule[0]]))
        rows.append((label, result["groups"][group]))
    return rows


def formatted(label, total, whole):
    internal, switching, leakage, power = total.power
    share = 100.0 * power / whole if whole else 0.0
    return [label, f"{total.count}", f"{total.area:.1f}", f"{internal:.3f}", f"{switching:.3f}",
            f"{leakage * 1e3:.3f}", f"{power:.3f}", f"{share:.1f}"]


HEADER = ["Item", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)", "Share (%)"]


def rst_table(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(lines[0], widths)).rstrip(), rule]
    for line in lines[1:]:
        text.append(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def paragraph(text):
    return textwrap.fill(text, 78, break_on_hyphens=False) + "\n\n"


def write_outputs(result, out):
    folder = os.path.join(out, result["name"])
    os.makedirs(folder, exist_ok=True)
    whole = result["whole"]
    by_level = [formatted(label, total, whole) for label, total in level_rows(result)]
    by_class = [formatted(label, total, whole) for label, total in class_rows(result)]

    # CSV
    csv_path = os.path.join(folder, "breakdown.csv")
    with open(csv_path, "w", newline="") as channel:
        channel.write(f"# generated by {GENERATOR}, do not edit\n")
        writer = csv.writer(channel)
        writer.writerow(["table"] + HEADER)
        for line in by_level:
            writer.writerow(["level"] + line)
        for line in by_class:
            writer.writerow(["class"] + line)

    # RST fragment
    signoff = result["signoff"]
    groups = result["groups"]
    hold = groups["hold"].count
    placed = sum(total.count for key, total in groups.items() if key != "physical")
    macros = sum(total.count for total in result["levels"].values())
    opening = (
        f"The figures are the sign-off's power at TT on the workload ({result['report']}, "
        f"``power/instances.tsv``) and the cells of {result['database']}. The sign-off gives "
        f"{signoff['total']:.3f} mW, and the rows below add up to {whole:.3f} mW with each "
        f"instance counted once.")
    if result["added"]:
        opening += (
            " As in the sign-off, a hardened macro counts with its own run's power added "
            "to its view's, and a macro that the configuration's power.macro_mw names "
            "with that figure added. Those additions appear in the total alone, so the "
            "internal, switching and leakage columns of a macro hold its view's share.")
    classes = result["classes"]
    counts = (
        f"The level places {placed} standard cells of its own (the sign-off's placed_cells: "
        f"{signoff['placed']:.0f}) and {macros} macros, besides {groups['physical'].count} fill, "
        f"decap and tap cells. Of its own cells {hold} are hold buffers: {classes['hold'].count} "
        f"named holdN, {result['top_hold']} of them at the top of the hierarchy (the flow's "
        f"reports count those alone), {classes['mend'].count} named mend_hold_N and "
        f"{classes['delay_cell'].count} other delay cells.")
    split = (
        f"The sign-off's own split gives {signoff['clock']:.3f} mW to cells that drive a clock, "
        f"{signoff['sequential']:.3f} mW to registers and {signoff['macro']:.3f} mW to macros "
        f"(here {groups['clock'].power[3]:.3f}, {groups['register'].power[3]:.3f} and "
        f"{sum(total.power[3] for total in result['levels'].values()):.3f} mW).")
    rst_path = os.path.join(folder, "breakdown.rst")
    with open(rst_path, "w") as channel:
        channel.write(f".. Generated by {GENERATOR}, do not edit.\n\n")
        title = f"Power and area of {result['name']}"
        channel.write(f"{title}\n{'-' * len(title)}\n\n")
        channel.write(paragraph(opening))
        channel.write(paragraph("The first table splits the level into its macros and its own cells."))
        channel.write(rst_table([HEADER] + by_level) + "\n")
        channel.write(paragraph(counts))
        channel.write(paragraph("The second table splits the level's own cells by class."))
        channel.write(rst_table([HEADER] + by_class) + "\n")
        channel.write(paragraph(split))
        channel.write(paragraph("Each cell takes the first of these rules that it matches."))
        lines = [["Rule", "Class", "Recognized by"]]
        for rule in RULES:
            lines.append([rule[0], rule_label(rule), rule[3]])
        channel.write(rst_table(lines) + "\n")
        if result["overlaps"]:
            channel.write(paragraph("These cells also matched a rule of a later class."))
            lines = [["Taken by", "Also matched", "Cells", "Example"]]
            for (winner, other), names in sorted(result["overlaps"].items()):
                lines.append([winner, other, str(len(names)), names[0].replace("\\", "")])
            channel.write(rst_table(lines) + "\n")
        if result["strange"]:
            listed = ", ".join(f"``{shape}`` ({count})" for shape, count in sorted(result["strange"].items()))
            channel.write(paragraph(f"Cells of the other logic without a synthesis name: {listed}."))

    # Text
    print(f"power_breakdown: {result['name']}, {result['database']}, sign-off {signoff['total']:.3f} mW, "
          f"shares {whole:.3f} mW, {placed} own cells, {macros} macros, {hold} hold buffers")
    width = max(len(line[0]) for line in by_level + by_class)
    for line in [HEADER] + by_level + [HEADER] + by_class:
        print("  " + line[0].ljust(width) + "".join(cell.rjust(15) for cell in line[1:]))
    print(f"power_breakdown: wrote {csv_path} and {rst_path}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--dump":
        try:
            dump_database(sys.argv[2], sys.argv[4:], sys.argv[3])
        except BreakdownError as error:
            sys.exit(f"power_breakdown: {error}")
        return

    parser = argparse.ArgumentParser(description="sign-off power and area by level and cell class")
    parser.add_argument("--config", action="append",
                        help="sign-off configuration, repeated (default: dmap_tile and dmap_top)")
    parser.add_argument("--runs", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--out", default="build/power_breakdown")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    configs = arguments.config or ["signoff/dmap_tile.toml", "signoff/dmap_top.toml"]

    failed = False
    for config in configs:
        try:
            write_outputs(breakdown(config, arguments.runs, arguments.threads), arguments.out)
        except BreakdownError as error:
            print(f"power_breakdown: FAIL {config}: {error}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
