# Eryngium-DMAP

Eryngium-DMAP is the 4D set-partitioned demapper of one slice of an 800G
coherent DSP, implemented on ASAP7 at 1.0625 GHz (941 ps). Each cycle it takes
16 dual-polarization symbols, returns their 8-bit labels to carrier recovery
six registers later, and packs 7 (SP-128) or 8 (Gray PM-16QAM) LLRs per
symbol into 512-bit beats for the FEC through 16 SRAMs. It is built as eight
instances of one hardened tile (`dmap_tile`, two lanes each) under the top
level `dmap_top`, with a register ring on its own clock.

![Signed-off top level](runs/r21_top_final.png)

The signed-off top (run R21, commit 7fd3dcd): tiles in blue above the band,
SRAM pairs in orange, standard cells in grey and the south pins in red. The
routed tile is in `runs/r05_tile_routed.png`.

## Status

`signoff run` gives **`SIGNOFF PASS`** on `dmap_tile` (28 checks, run R20,
rebuilt from committed files), on `dmap_top` (30 checks, run R21, commit
7fd3dcd) and on `dmap_tile_vt`, the tile after its Vt recovery ECO (29
checks, R21's rebuild of the ECO), and on `dmap_top_vt`, the top after its
own Vt ECO on the tile's ECO views (30 checks, R21, setup +10.6 ps at SS,
hold +1.8 ps at FF). The hand-off set (`make views`) is written from
`dmap_top_vt` (`runs/r21_vt_handoff.rst`). `signoff run --release` passes
on all four configurations on the databases of commit 91331a4 (dmap_tile 28
checks, dmap_tile_vt 29, dmap_top 30, dmap_top_vt 31). No release is
tagged, because the two misses below are open. Every figure that rests on
the SRAM's typical-only model is an estimate.

What is open, each in `signoff/pending` or below with its figure and cause:

* The ring clock's port-register skew in the clock report is +46.7 ps at SS
  (+27.9 ps at FF) against the specification's 30 ps. The clk figure passes
  (+22.7 ps at SS). The repair stage's split of slow ring leaf nets moved the
  ring's inner registers earlier, and the ring's port registers hang on a
  gated branch with no leaf-balance buffer to take out (`runs/r21_top_closure.rst`).
* The hand-off Liberty views read hold at the block's outputs 4.5 to
  17.6 ps more optimistically at FF than the netlist with its SPEF (up to
  37.9 ps at SS), and have no removal arc for `ring_rst_n`; setup agrees
  within 1.1 ps. `make views-check` therefore fails, and output hold at the
  chip must be timed with the netlist and SPEF (integration notes, section
  10).
* Hold margins are thin: +1.8 ps at FF in both modes at the top, and the
  flow's repair stage keeps a 5 ps hold margin inside the band and 12 ps on
  port paths.

Rows of the table below that name R12 or earlier have not been measured
again.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols a cycle | 16.00 | bench `workload`, `signoff --only bench` |
| Label latency | at most 8 cycles | 6 registers on every path of the final netlists | R21, `scripts/label_latency.py`, bench |
| LLRs | bit-exact with the model | bit-exact, 2,048 model vectors | bench `vectors`, `scales` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, both levels |
| Tile setup at SS, func | WNS >= 0 at 941 ps | +92.8 ps, routed and extracted | R20 (commit 10e3fca) |
| Tile hold at FF | met | +13.4 ps (sign-off); +13.4 ps flat | R20; flat R12, `scripts/flat_timing.sh --level tile` |
| Tile static IR drop | 1.0% | 0.25% | R05 |
| Tile DRC, LVS, routing | clean | clean, 0 router violations | R20 |
| Tile scan shift | every chain shifts | 8 chains, 778 flops, pass | R20, `scripts/scan_shift.py --level tile` |
| Top scan shift | every chain shifts | 9 chains (ring chain with 251 lockups), 13,092 elements, pass | R21, `scripts/scan_shift.py --level top` |
| Top setup at SS, func | WNS >= 0 at 941 ps | +33.1 ps (sign-off), +19.0 ps flat | R21 (commit 7fd3dcd) |
| Top hold | met at SS and FF | +1.8 ps at FF in func and shift (sign-off); flat +1.8 ps func, +4.2 ps shift | R21 |
| Flat timing, both netlists and SPEF | passes at SS and FF, both modes | pass | R21, `scripts/flat_timing.sh` |
| Top port-register skew | 30 ps against the mean | clk +22.7 / +15.8 ps, ring_clk +46.7 / +27.9 ps (SS / FF) | R21, `scripts/clock_report.tcl` |
| Top clock slew at TT | at most 60 ps | 42.8 ps | R21 |
| Top slew at SS | at most 320 ps | 283.4 ps | R21 |
| Top static IR drop | 2.0% | 1.77% (VDD), 1.56% (VSS) | R21 |
| Top DRC, LVS, routing | clean | clean: 0 router violations, DRC and LVS pass | R21 |
| Top outline | 3:1, long side south, at most 55,000 um2 | 404.2 x 134.7 um (3.00), 54,459 um2 | R21 |
| Placed cells | about 204,000 in the plan | tile 6,204, top 29,921, block 79,553 (fill, decap and taps aside); the plan assumed 24,000 cells a tile, and the tile synthesizes to 5,673 | R21, R01 |
| Power on the workload at TT | | 134.3 mW, 115.1 mW of it in the SRAMs and tiles (estimate) | R21 |
| Ring-domain hold buffers (DR-08) | few | 0 inside the ring, 659 on its port paths (R07); ring registers' FF hold +26.4 ps routed | R07, R12 |
| SRAM clock advance at FF (DR-07) | at least 60 ps | 67 to 145 ps routed, SRAM input hold +37.9 ps | R12 |
| Tile utilization | 58% at start | 58.6% at floorplan, 63.2% routed | R03b, R05 |
| Channels between tiles | at most 10 um | 9.98 um | R04 |
| South pins | about 1,030 on M4 and M6 | 1,031, all reached on their layer, no overflow | R04 |
| Vt mix after ECO | SLVT <= 32%, RVT >= 30% | tile after its ECO RVT 97.5%, SLVT 0.1%; top level after its ECO RVT 89.1%, SLVT 0.4% (all cells of the top level) | R21, `scripts/vt_mix.py` |
| TT leakage before and after the Vt ECOs | does not rise | tile 1.638 to 1.083 uW (-33.9%), top cells 19.318 to 14.856 uW (-23.1%), block 2,094.8 to 2,085.9 uW (-0.4%, SRAM estimate) | R21, `scripts/leakage_record.py` |
| Flat timing of the ECO netlists | passes | func setup +10.6 ps, hold +1.8 ps; shift hold +13.4 ps at FF | R21 |
| Hand-off views opened as a user would | GDS, LEF and Liberty agree with the netlist | GDS and LEF agree; Liberty setup within 1.1 ps, output hold up to 17.6 ps optimistic at FF: FAIL | R21, `scripts/handoff_check.sh` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (datasheet), interface specification, integration notes, design review table |
| `model/` | Python reference model, its self-test and the vector generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural model of the SRAM macro (the platform ships a stub) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`flow/lib`) and each level's setup and floorplan |
| `eco/` | ECOs made on a closed database |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI steps, floorplan checker, pin order, pin access, layout picture, hand-off SDC |
| `runs/` | run table and records |
| `tests/cases/` | test inputs written for the project |

## Tools

The project needs the machine's `signoff` command (the sign-off), yosys with
`read_slang`, OpenROAD and its `sta`, KLayout, Icarus Verilog, Verilator and
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-test, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the tile through
placement and the top through its floorplan, `signoff run --early` on both,
and the floorplan and scan target check with its bad-input cases, the
four-state reset check (`scripts/reset_x.sh`) and the Vt mix check, each
with a bad input that must fail.

    make signoff

rebuilds both levels to GDS as far as their inputs changed, runs `signoff
run` on the tile beside the top's build and on the top beside the tile's Vt
recovery ECO and the project's own checks (specification, section 9.1):
scan shift simulation of every chain, flat timing of both final netlists
and SPEFs at SS and FF, the four-state reset check, Vt mix, layout targets,
label latency and the clock report, each with its bad-input case. It then
runs the top's Vt ECO on the tile's ECO views, signs off `dmap_tile_vt` and
`dmap_top_vt`, times the ECO netlists flat, writes the hand-off views and
opens them as a user would. From an empty build folder the top's route and
repair stage take about two and a half hours at 8 threads, and each top
sign-off about half an hour. It runs outside CI; its logs are in
`build/signoff_checks/`.

    make views

writes the hand-off set to `build/handoff/` from the top after its Vt ECO:
GDS, LEF, Liberty at SS and FF (one corner a session, from constraints
without a driving cell), netlist, SPEF, both SDC files, the pin-order file
and the TT leakage record. The SDC files are plain SDC, written by
`scripts/handoff_sdc.sh` from the constraints with every port budget
resolved on the routed layout, and each is read back and timed against its
source at SS, TT and FF. `make views-check` reads the GDS and LEF back in
KLayout and times each Liberty view against the netlist and SPEF
(`scripts/handoff_check.sh`).

Other targets: `make place-tile`, `make final-tile`, `make signoff-tile`,
`make views-tile`, `make vt-tile` (the tile's Vt recovery ECO into
`build/dmap_tile_vt/`), `make signoff-tile-vt`, `make place-top`,
`make groute-top`, `make cts-top`, `make route-top`, `make eco-top` (the
repair stage on the routed top), `make final-top`, `make vt-top` (the top's
Vt ECO into `build/dmap_top_vt/`), `make signoff-top-vt` and
`make leakage-record`. Each block runs at a fixed thread count (tile 4,
top 8), so a rebuild repeats exactly. `build/` may be a link to a cache
folder; every result is rebuilt from committed files.
