#!/usr/bin/env python3
# ============================================================================
# leakage_record.py : TT leakage record of both levels around the Vt ECOs
# ============================================================================

# Run from the project's root as:
#   python3 scripts/leakage_record.py [--tile BEFORE AFTER] [--top BEFORE AFTER] [--out FOLDER]

import argparse
import hashlib
import json
import os
import subprocess
import sys
import tempfile

GENERATOR = "scripts/leakage_record.py"

# Each database is read in a session of its own with the TT Liberty of every
# flavour, the macros' TT views and the func constraints, and no parasitics:
# leakage does not depend on load, and every session gets OpenSTA's default
# activity, so the figures compare like with like.
SESSION = r"""
source flow/lib/common.tcl
set tile_views_tt {TILE_LIB}
if {$tile_views_tt ne ""} {
  set macro_libs(tt) [list $tile_views_tt $sram_lib]
}

define_corners tt
suppress_message STA 1212
foreach file [concat [liberty_files tt $vt_list] $macro_libs(tt)] {
  read_liberty -corner tt $file
}
read_db {DATABASE}
set ::clock_tree_built 1
read_constraints $flow_sdc
set scene [sta::find_scene tt]

array set count {R 0 L 0 SL 0}
array set macro_count {}
array set macro_leakage {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set leakage [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 2]
    if {![info exists macro_count($name)]} {
      set macro_count($name) 0
      set macro_leakage($name) 0.0
    }
    incr macro_count($name)
    set macro_leakage($name) [expr {$macro_leakage($name) + $leakage}]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    incr count($tag)
  }
}

puts "record total [lindex [sta::design_power $scene] 2]"
puts "record vt $count(R) $count(L) $count(SL)"
foreach name [array names macro_count] {
  puts "record macro $name $macro_count($name) $macro_leakage($name)"
}
"""

TILE = "dmap_tile"
SRAM = "fakeram7_128x64"


def measure(block, database, tile_lib, threads):
    if not os.path.isfile(database):
        sys.exit(f"leakage_record: {database} is missing")
    if tile_lib and not os.path.isfile(tile_lib):
        sys.exit(f"leakage_record: tile view {tile_lib} is missing")
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "leakage.tcl")
        with open(script, "w") as channel:
            channel.write(SESSION.replace("{TILE_LIB}", "{" + tile_lib + "}").replace("{DATABASE}", "{" + database + "}"))
        environment = dict(os.environ, BLOCK=block, BUILD=scratch, FLOW_SDC="")
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), script],
                                env=environment, capture_output=True, text=True)
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("record ")]
    if result.returncode != 0 or not any(line[0] == "total" for line in lines):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"leakage_record: the session on {database} failed")
    figures = {"macros": {}}
    for line in lines:
        if line[0] == "total":
            figures["total_w"] = float(line[1])
        elif line[0] == "vt":
            figures["vt"] = [int(value) for value in line[1:4]]
        elif line[0] == "macro":
            figures["macros"][line[1]] = (int(line[2]), float(line[3]))
    return figures


# Sign-off's leakage_power_mw, wherever report.json holds it
def find_figure(node, key):
    if isinstance(node, dict):
        if isinstance(node.get(key), (int, float)):
            return node[key]
        children = node.values()
    elif isinstance(node, list):
        children = node
    else:
        return None
    for child in children:
        found = find_figure(child, key)
        if found is not None:
            return found
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Taken only from a run on this very database, by the hash in its inputs
def signoff_leakage(folder, database):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        return "", f"no sign-off run in {folder}"
    with open(report) as channel:
        content = json.load(channel)
    if content.get("inputs", {}).get(database) != sha256(database):
        return "", f"{report} is not of this {database}"
    value = find_figure(content.get("figures", {}), "leakage_power_mw")
    if value is None:
        return "", f"{report} has no leakage_power_mw"
    return f"{value:.6g}", report


def main():
    parser = argparse.ArgumentParser(description="TT leakage record of both levels before and after the Vt ECOs")
    parser.add_argument("--tile", nargs=2, metavar=("BEFORE", "AFTER"),
                        default=["build/dmap_tile/6_final.odb", "build/dmap_tile_vt/6_final.odb"])
    parser.add_argument("--top", nargs=2, metavar=("BEFORE", "AFTER"),
                        default=["build/dmap_top/6_final.odb", "build/dmap_top_vt/6_final.odb"])
    parser.add_argument("--signoff", nargs=4, metavar=("TILE", "TILE_VT", "TOP", "TOP_VT"),
                        default=["build/signoff/dmap_tile", "build/signoff/dmap_tile_vt",
                                 "build/signoff/dmap_top", "build/signoff/dmap_top_vt"])
    parser.add_argument("--out", default="build/leakage")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # Measurement
    rows = []
    for state, index in (("before", 0), ("after", 1)):
        tile_database = arguments.tile[index]
        top_database = arguments.top[index]
        tile_lib = os.path.join(os.path.dirname(tile_database), "views", "dmap_tile_tt.lib")
        tile = measure(TILE, tile_database, "", arguments.threads)
        top = measure("dmap_top", top_database, tile_lib, arguments.threads)

        tiles, tile_view_w = top["macros"].get(TILE, (0, 0.0))
        srams, sram_w = top["macros"].get(SRAM, (0, 0.0))
        if tiles == 0 or srams == 0:
            sys.exit(f"leakage_record: {top_database} holds {tiles} tiles and {srams} SRAMs")
        top_cells_w = top["total_w"] - sram_w - tile_view_w
        whole_w = top_cells_w + sram_w + tiles * tile["total_w"]
        whole_vt = [a + tiles * b for a, b in zip(top["vt"], tile["vt"])]

        tile_signoff = signoff_leakage(arguments.signoff[index], tile_database)
        top_signoff = signoff_leakage(arguments.signoff[2 + index], top_database)
        rows.append(["dmap_tile, one instance", state, tile_database, tile["total_w"], "", *tile["vt"], *tile_signoff])
        rows.append(["dmap_top, standard cells", state, top_database, top_cells_w, "", *top["vt"], "", ""])
        rows.append([f"dmap_top, {srams} SRAMs", state, top_database, sram_w, "estimate", "", "", "", "", ""])
        rows.append([f"dmap_top, standard cells and SRAMs", state, top_database, top_cells_w + sram_w, "estimate",
                     *top["vt"], *top_signoff])
        rows.append([f"whole block, top and {tiles} tiles", state, f"{top_database} with {tile_database}",
                     whole_w, "estimate", *whole_vt, "", ""])

    os.makedirs(arguments.out, exist_ok=True)

    # CSV
    header = ["item", "state", "database", "leakage_tt_uw", "basis", "rvt", "lvt", "slvt",
              "signoff_leakage_mw", "signoff_source"]
    csv_path = os.path.join(arguments.out, "leakage.csv")
    with open(csv_path, "w") as channel:
        channel.write(f"# generated by {GENERATOR}, do not edit\n")
        channel.write(",".join(header) + "\n")
        for row in rows:
            fields = [str(field) for field in row]
            fields[3] = f"{row[3] * 1e6:.4f}"
            channel.write(",".join(f'"{field}"' if "," in field else field for field in fields) + "\n")

    # RST
    items = []
    for row in rows:
        if row[0] not in items:
            items.append(row[0])
    by_key = {(row[0], row[1]): row for row in rows}
    table = [("Item", "Before (uW)", "After (uW)", "Change", "Vt before (R/L/SL)", "Vt after (R/L/SL)")]
    for item in items:
        before, after = by_key[(item, "before")], by_key[(item, "after")]
        mark = " (estimate)" if before[4] else ""
        change = f"{100.0 * (after[3] - before[3]) / before[3]:+.1f}%" if before[3] else ""
        counts = ["/".join(str(value) for value in row[5:8]) if row[5] != "" else "" for row in (before, after)]
        table.append((item + mark, f"{before[3] * 1e6:.3f}", f"{after[3] * 1e6:.3f}", change, *counts))
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)

    def line_of(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    signoff_lines = []
    for row in rows:
        if row[8] or row[9]:
            figure = f"{row[8]} mW" if row[8] else "none"
            signoff_lines.append(f"* {row[0]}, {row[1]}: {figure}, {row[9]}")

    rst_path = os.path.join(arguments.out, "leakage.rst")
    with open(rst_path, "w") as channel:
        channel.write(f".. Generated by {GENERATOR}, do not edit.\n\n")
        channel.write("Leakage record\n==============\n\n")
        channel.write(
            "Every figure is OpenSTA's leakage at TT in OpenROAD, each database in a\n"
            "session of its own with the TT Liberty of all three flavours, the\n"
            "macros' TT views, the func constraints and the default activity. The\n"
            "top's own cells are its total less its macros. The SRAM's Liberty is\n"
            "a typical view only, so the SRAM rows and the whole block are\n"
            "estimates. The whole block counts the top's own cells, its SRAMs and\n"
            "each tile instance at the tile's own figure. Vt counts include taps,\n"
            "fill and decap, as ``scripts/vt_mix.py`` counts them.\n\n")
        channel.write("The table below gives the leakage before and after the Vt recovery ECOs.\n\n")
        channel.write(rule + "\n" + line_of(table[0]) + "\n" + rule + "\n")
        for cells in table[1:]:
            channel.write(line_of(cells) + "\n")
        channel.write(rule + "\n\n")
        channel.write(
            "Sign-off's power figure is the power check's ``leakage_power_mw`` in\n"
            "the run's ``report.json``: the final netlist with its extracted\n"
            "parasitics, at the typical corner, on the activity of the bench's\n"
            "workload run. At the top it holds the SRAMs' leakage from their\n"
            "typical-only Liberty, and each hardened tile counts with its own run's\n"
            "power apart from it (signoff help layout, power). A figure is listed\n"
            "below only from a run on the very database of the table, by the hash\n"
            "in the run's inputs, and is not mixed into the table.\n\n")
        channel.write("\n".join(signoff_lines) + "\n")

    print(f"leakage_record: wrote {csv_path} and {rst_path}")
    for cells in table[1:]:
        print("leakage_record: " + "  ".join(cells))


if __name__ == "__main__":
    main()
