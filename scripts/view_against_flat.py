#!/usr/bin/env python3
# ============================================================================
# view_against_flat.py : tile views against flat timing, pin by pin
# ============================================================================

"""Times the top once with the tile views and once flat, and compares the
worst slack through every signal pin of the eight tiles.

Usage: view_against_flat.py [--out DIR] [--modes "func shift"]
         [--corners "slow fast"] [--views DIR] [--flat-from DIR]
         [--top-netlist FILE] [--top-spef FILE] [--tile-netlist FILE]
         [--tile-spef FILE] [--setup-limit PS] [--hold-limit PS]

Each session is scripts/flat_timing.tcl in sta at one corner, with the
top's constraints of the mode. The view sessions read VIEWS/dmap_tile_ss.lib
at the slow corner and dmap_tile_ff.lib at the fast one, as the sign-off
does. --flat-from reads the flat sessions of an earlier run instead of
timing them again. The difference is the view's slack less the flat one,
so a positive figure is optimism. Setup at the slow corner may be at most
--setup-limit optimistic and hold at the fast corner at most --hold-limit.
Hold at the slow corner and setup at the fast one are listed with their
margins.

Fails on a missing file, a session that stops before its pin table, an
unannotated net, a pin found in one analysis only or timed flat only, an
unread line, and a pin past its limit. Pins timed in the view only are
listed.
"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

LIBRARY_CORNER = {"slow": "ss", "fast": "ff"}
TARGETS = {("slow", "setup"): "setup_limit", ("fast", "hold"): "hold_limit"}
SESSION_SECONDS = 2400
COLUMNS = ["tile", "pin", "direction", "setup", "hold", "slew_max", "slew_min"]

failures = []


def fail(message):
    failures.append(message)


def verdict():
    for message in failures:
        print(f"view_against_flat: FAIL {message}")
    print("VIEW AGAINST FLAT FAIL" if failures else "VIEW AGAINST FLAT PASS")
    sys.exit(1 if failures else 0)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default="build/view_against_flat")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--views", default="build/dmap_tile/views")
    parser.add_argument("--flat-from")
    parser.add_argument("--top-netlist", default="build/dmap_top/6_final.v")
    parser.add_argument("--top-spef", default="build/dmap_top/6_final.spef")
    parser.add_argument("--tile-netlist", default="build/dmap_tile/6_final.v")
    parser.add_argument("--tile-spef", default="build/dmap_tile/6_final.spef")
    parser.add_argument("--setup-limit", type=float, default=5.0)
    parser.add_argument("--hold-limit", type=float, default=0.0)
    return parser.parse_args()


# ============================================================================
# Sessions
# ============================================================================

def fingerprint(options):
    """The SHA-256 of each netlist and SPEF that the flat sessions read"""
    lines = []
    for path in (options.top_netlist, options.top_spef, options.tile_netlist, options.tile_spef):
        digest = hashlib.sha256()
        with open(path, "rb") as channel:
            for block in iter(lambda: channel.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {os.path.basename(path)}")
    return lines


def pin_file(folder, mode, corner):
    return os.path.join(folder, "pins", f"{mode}.{corner}.tsv")


def run_session(options, analysis, mode, corner):
    folder = os.path.join(options.out, analysis)
    log = os.path.join(folder, "logs", f"{mode}.{corner}.log")
    environment = dict(os.environ, BLOCK="dmap_top", BUILD=folder, LEVEL="top", MODE=mode, CORNER=corner,
                       SDC=f"constraints/dmap_top.{mode}.sdc", TOP_NETLIST=options.top_netlist,
                       TOP_SPEF=options.top_spef, TILE_NETLIST=options.tile_netlist, TILE_SPEF=options.tile_spef,
                       PIN_SLACKS=pin_file(folder, mode, corner), TILE_VIEW="")
    if analysis == "view":
        environment["TILE_VIEW"] = os.path.join(options.views, f"dmap_tile_{LIBRARY_CORNER[corner]}.lib")
    started = time.time()
    with open(log, "w") as channel:
        try:
            subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_timing.tcl"],
                           env=environment, stdout=channel, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            return f"{analysis} {mode}.{corner} timed out after {SESSION_SECONDS} s, see {log}"
    print(f"view_against_flat: {analysis} {mode}.{corner} {time.time() - started:.0f} s")
    return None


def read_lines(path, step):
    try:
        with open(path) as channel:
            return channel.read().splitlines()
    except OSError:
        fail(f"{path} is missing: the session stopped before its {step}")
        return None


def read_result(folder, mode, corner):
    path = os.path.join(folder, "reports", f"{mode}.{corner}.result")
    lines = read_lines(path, "timing")
    if lines is None:
        return None
    words = " ".join(lines).split()
    if len(words) != 9 or words[:2] != [mode, corner]:
        fail(f"{path}: unread result {' '.join(words)!r}")
        return None
    result = dict(zip(["setup_wns", "setup_tns", "hold_wns", "hold_tns"], map(float, words[2:6])))
    result["unannotated"] = int(words[6])
    result["status"] = words[8]
    if result["unannotated"]:
        fail(f"{path}: {result['unannotated']} unannotated nets")
    return result


def read_pins(path):
    number = re.compile(r"-?\d+\.\d+|-")
    lines = read_lines(path, "pin table")
    if lines is None:
        return None
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: no header line")
        return None
    if not re.fullmatch(r"end \d+", lines[-1]) or int(lines[-1].split()[1]) != len(lines) - 2:
        fail(f"{path}: the table does not end with its count")
        return None
    pins = {}
    for count, line in enumerate(lines[1:-1], 2):
        words = line.split("\t")
        if (len(words) != len(COLUMNS) or words[2] not in ("input", "output")
                or not all(number.fullmatch(word) for word in words[3:])):
            fail(f"{path}:{count}: unread line {line!r}")
            continue
        values = [None if word == "-" else float(word) for word in words[3:]]
        pins[(words[0], words[1])] = dict(zip(COLUMNS[2:], [words[2]] + values))
    return pins


# ============================================================================
# Comparison
# ============================================================================

def pin_class(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def span(values):
    if not values:
        return "-"
    return f"{min(values):+.1f} to {max(values):+.1f}"


def worst(values):
    return f"{min(values):+.1f}" if values else "-"


def compare(options, mode, corner, flat, view, rows, lines, view_only):
    only = sorted(set(flat) ^ set(view))
    if only:
        fail(f"{mode}.{corner}: {len(only)} pins found in one analysis only, e.g. {only[:3]}")
    clocks = {}
    for key in sorted(set(flat) & set(view)):
        tile, pin = key
        if flat[key]["direction"] != view[key]["direction"]:
            fail(f"{mode}.{corner}: {tile}/{pin} is an {flat[key]['direction']} flat and an"
                 f" {view[key]['direction']} in the view")
            continue
        if pin == "clk":
            clocks[tile] = (flat[key]["slew_max"], view[key]["slew_max"])
            continue
        for check in ("setup", "hold"):
            flat_slack, view_slack = flat[key][check], view[key][check]
            if flat_slack is None and view_slack is None:
                continue
            if view_slack is None:
                fail(f"{mode}.{corner} {check}: {tile}/{pin} is timed flat only")
                continue
            if flat_slack is None:
                view_only.setdefault((mode, corner, check), []).append(f"{tile}/{pin}")
                continue
            slew = view[key]["slew_max" if check == "setup" else "slew_min"]
            rows.append(dict(mode=mode, corner=corner, check=check, tile=tile, pin=pin,
                             direction=flat[key]["direction"], group=pin_class(pin), flat=flat_slack,
                             view=view_slack, difference=view_slack - flat_slack, slew=slew))
    lines.append(f"clk slew at the tile pins, {mode} {corner}, flat / view (ps): " + ", ".join(
        f"{tile} {values[0]:.1f} / {values[1]:.1f}" for tile, values in sorted(clocks.items())
        if None not in values))


def summary(options, rows, results, lines):
    lines.append("")
    lines.append("Worst slack through the tile pins and view minus flat (ps), with CRPR off and without the paths"
                 " from and to the top's ports in both analyses")
    header = f"{'mode':6} {'corner':6} {'check':6} {'pins':>5} {'flat':>8} {'view':>8} {'inputs':>16} {'outputs':>16}  worst pin"
    lines.append(header)
    verdicts = []
    for mode in options.modes.split():
        for corner in options.corners.split():
            for check in ("setup", "hold"):
                selected = [row for row in rows if (row["mode"], row["corner"], row["check"]) == (mode, corner, check)]
                if not selected:
                    continue
                inputs = [row["difference"] for row in selected if row["direction"] == "input"]
                outputs = [row["difference"] for row in selected if row["direction"] == "output"]
                top = max(selected, key=lambda row: row["difference"])
                lines.append(f"{mode:6} {corner:6} {check:6} {len(selected):5d} {worst([r['flat'] for r in selected]):>8}"
                             f" {worst([r['view'] for r in selected]):>8} {span(inputs):>16} {span(outputs):>16}"
                             f"  {top['tile']}/{top['pin']} {top['difference']:+.2f}")
                limit_name = TARGETS.get((corner, check))
                if limit_name is None:
                    continue
                limit = getattr(options, limit_name)
                over = [row for row in selected if row["difference"] > limit + 0.0005]
                verdicts.append((mode, corner, check, limit, over))

    for title, key in (("tile", "tile"), ("class", "group")):
        lines.append("")
        lines.append(f"View minus flat by {title}, at the targets' checks (ps)")
        for mode in options.modes.split():
            for corner, check in TARGETS:
                if corner not in options.corners.split():
                    continue
                selected = [row for row in rows if (row["mode"], row["corner"], row["check"]) == (mode, corner, check)]
                for name in sorted({row[key] for row in selected}):
                    group = [row for row in selected if row[key] == name]
                    slews = [row["slew"] for row in group if row["slew"] is not None]
                    slew = f"{min(slews):6.1f} to {max(slews):6.1f}" if slews else "-"
                    lines.append(f"  {mode:6} {corner:6} {check:6} {name:14} {len(group):4d} pins"
                                 f"  {span([row['difference'] for row in group]):>16}"
                                 f"  view slack {worst([row['view'] for row in group]):>8}  slew {slew}")

    lines.append("")
    lines.append("Sessions: analysis mode corner, setup WNS, hold WNS, result (ps)")
    for (analysis, mode, corner), result in sorted(results.items()):
        if result:
            lines.append(f"  {analysis:5} {mode:6} {corner:6} {result['setup_wns']:9.1f} {result['hold_wns']:9.1f}"
                         f"  {result['status']}")

    lines.append("")
    for mode, corner, check, limit, over in verdicts:
        if over:
            names = ", ".join(f"{row['tile']}/{row['pin']} {row['difference']:+.2f}"
                              for row in sorted(over, key=lambda row: -row["difference"])[:5])
            fail(f"{mode} {corner} {check}: {len(over)} pins more than {limit:g} ps optimistic: {names}")
        else:
            lines.append(f"{mode} {corner} {check}: no pin more than {limit:g} ps optimistic")


# ============================================================================
# Main
# ============================================================================

def main():
    options = arguments()
    modes, corners = options.modes.split(), options.corners.split()
    for corner in corners:
        if corner not in LIBRARY_CORNER:
            print(f"view_against_flat: unknown corner {corner}")
            sys.exit(2)

    inputs = [options.top_netlist, options.top_spef, options.tile_netlist, options.tile_spef]
    inputs += [os.path.join(options.views, f"dmap_tile_{LIBRARY_CORNER[corner]}.lib") for corner in corners]
    inputs += [f"constraints/dmap_top.{mode}.sdc" for mode in modes]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if options.flat_from:
        missing += [pin_file(os.path.join(options.flat_from, "flat"), mode, corner)
                    for mode in modes for corner in corners
                    if not os.path.isfile(pin_file(os.path.join(options.flat_from, "flat"), mode, corner))]
    if missing:
        fail(f"missing input(s): {', '.join(missing)}")
        verdict()

    # Flat sessions of an earlier run count only for the same netlists and
    # SPEFs
    inputs = fingerprint(options)
    if options.flat_from:
        earlier = read_lines(os.path.join(options.flat_from, "flat", "inputs.txt"), "inputs")
        if earlier is not None and earlier != inputs:
            fail(f"the flat sessions in {options.flat_from} read other netlists or SPEFs")
        if failures:
            verdict()

    analyses = ["view"] if options.flat_from else ["flat", "view"]
    for analysis in analyses:
        folder = os.path.join(options.out, analysis)
        shutil.rmtree(folder, ignore_errors=True)
        for sub in ("pins", "logs", "reports"):
            os.makedirs(os.path.join(folder, sub))
        with open(os.path.join(folder, "inputs.txt"), "w") as channel:
            channel.write("\n".join(inputs) + "\n")
    sessions = [(analysis, mode, corner) for mode in modes for corner in corners for analysis in analyses]
    with ThreadPoolExecutor(max_workers=2) as pool:
        for message in pool.map(lambda session: run_session(options, *session), sessions):
            if message:
                fail(message)

    flat_folder = os.path.join(options.flat_from or options.out, "flat")
    rows, lines, results, view_only = [], [], {}, {}
    for mode in modes:
        for corner in corners:
            folders = {"flat": flat_folder, "view": os.path.join(options.out, "view")}
            tables = {}
            for analysis, folder in folders.items():
                results[(analysis, mode, corner)] = read_result(folder, mode, corner)
                tables[analysis] = read_pins(pin_file(folder, mode, corner))
            if None in tables.values():
                continue
            compare(options, mode, corner, tables["flat"], tables["view"], rows, lines, view_only)
    summary(options, rows, results, lines)

    # The view is written in func mode, so in shift mode it keeps arcs that
    # the scan enable turns off inside the tile. Such a pin is checked by
    # the view alone, which is listed but is no optimism.
    for (mode, corner, check), pins in sorted(view_only.items()):
        lines.append(f"{mode} {corner} {check}: {len(pins)} pins timed in the view only, e.g. {', '.join(pins[:4])}")

    with open(os.path.join(options.out, "table.tsv"), "w") as channel:
        names = ["mode", "corner", "check", "tile", "pin", "direction", "flat", "view", "difference", "slew"]
        channel.write("\t".join(names) + "\n")
        for row in rows:
            channel.write("\t".join(f"{row[name]:.3f}" if isinstance(row[name], float) else str(row[name])
                                    for name in names) + "\n")
    with open(os.path.join(options.out, "summary.txt"), "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"table in {os.path.join(options.out, 'table.tsv')}")
    verdict()


if __name__ == "__main__":
    main()
