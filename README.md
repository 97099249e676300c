# Eryngium-DMAP

Eryngium-DMAP is the 4D set-partitioned demapper of one slice of an 800G
coherent DSP, implemented on ASAP7 at 1.0625 GHz (941 ps). Each cycle it takes
16 dual-polarization symbols, returns their 8-bit labels to carrier recovery
six registers later, and packs 7 (SP-128) or 8 (Gray PM-16QAM) LLRs per
symbol into 512-bit beats for the FEC through 16 SRAMs. It is built as eight
instances of one hardened tile (`dmap_tile`, two lanes each) under the top
level `dmap_top`, with a register ring on its own clock.

![Top level after its repair stage](runs/r20_top_final.png)

The top after its clean route and two repair rounds (run R20c, flow of the
commit that holds `runs/r20_top_eco.rst`): tiles in blue above the band,
SRAM pairs in orange, standard cells in grey and the south pins in red. The
routed tile is in `runs/r05_tile_routed.png`.

## Status

The design is **not signed off**. The tile gives `SIGNOFF PASS` (run R20,
rebuilt from committed files, with R05's figures). The top routes clean
(0 router violations, DRC and LVS clean) and its repair stage on the routed
database now runs two rounds, but its `signoff run` gives `SIGNOFF FAIL`
(run R20c, 25 checks passed, setup +38.8 ps at SS). What stays open, each
in `signoff/pending` with its figure: hold at FF on one endpoint in func
(-1.7 ps) and on the core reset synchronizer's third flop in shift only
(-9.2 ps, which flat timing also reads, -8.5 ps), the port-register skew of
the clock report (+43.8 ps at SS against 30 ps), and no top row in `runs/signoff.csv`. R19's misses in
removal, output hold, clock slew, slew and static IR drop are closed in
R20c (`runs/r20_top_eco.rst`). The top's Vt recovery ECO is written
(`eco/vt_top.tcl`) but has not been run on a closed top. Rows of the table
below that name R12 or earlier have not been measured again.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols a cycle | 16.00 | bench `workload`, `signoff --only bench` |
| Label latency | at most 8 cycles | 6 registers on every path of the final netlists | R20c, `scripts/label_latency.py`, bench |
| LLRs | bit-exact with the model | bit-exact, 2,048 model vectors | bench `vectors`, `scales` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, both levels |
| Tile setup at SS, func | WNS >= 0 at 941 ps | +92.8 ps, routed and extracted | R05 |
| Tile hold at FF | met | +13.4 ps (+13.4 ps flat) | R05, `scripts/flat_timing.sh --level tile` |
| Tile static IR drop | 1.0% | 0.25% | R05 |
| Tile DRC, LVS, routing | clean | clean, 0 router violations | R05 |
| Tile scan shift | every chain shifts | 8 chains, 778 flops, pass | R12, `scripts/scan_shift.py --level tile` |
| Top scan shift | every chain shifts | 9 chains (ring chain with 251 lockups), 13,092 elements, pass | R20c, `scripts/scan_shift.py --level top` |
| Top setup at SS, func | WNS >= 0 at 941 ps | +38.8 ps, routed clean (sign-off) | R20c |
| Top hold | met at SS and FF | func -1.7 ps at FF on 1 endpoint, shift -9.2 ps at FF on 2; removal and output hold pass (sign-off) | R20c |
| Top port-register skew | 30 ps against the mean | clk +43.8 / +28.6 ps, ring_clk +48.8 / +29.5 ps (SS / FF), routed | R20c, `scripts/clock_report.tcl` |
| Ring-domain hold buffers (DR-08) | few | 0 inside the ring, 659 on its port paths (R07); ring registers' FF hold +26.4 ps routed | R07, R12 |
| SRAM clock advance at FF (DR-07) | at least 60 ps | 67 to 145 ps routed, SRAM input hold +37.9 ps | R12 |
| Tile utilization | 58% at start | 58.6% at floorplan, 63.2% routed | R03b, R05 |
| Top outline | 3:1, long side south | 404.2 x 134.7 um (3.00), 54,459 um2 against at most 55,000 | R20c |
| Top DRC, LVS, routing | clean | clean: 0 router violations, DRC and LVS pass | R20c |
| Channels between tiles | at most 10 um | 9.98 um | R04 |
| South pins | about 1,030 on M4 and M6 | 1,031, all reached on their layer, no overflow | R04 |
| Top static IR drop | 2.0% | 1.77% (VDD), 1.56% (VSS, R20a) | R20c |
| Top clock slew at TT | at most 60 ps | 42.8 ps (R19 100.8 ps) | R20c |
| Vt mix after ECO | SLVT <= 32%, RVT >= 30% | tile after its ECO RVT 97.5%, SLVT 0.1%; top before its ECO RVT 87.3%, SLVT 0.5% | R16, R20c, `scripts/vt_mix.py` |
| Tile cells | 24,000 planned | 5,673 (plan corrected) | R01 |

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
run` on the tile beside the top's build and on the top beside the project's
own checks (specification, section 9.1): scan shift simulation of every
chain, flat timing of both final netlists and SPEFs at SS and FF, the
four-state reset check, Vt mix, layout targets, label latency and the clock
report, each with its bad-input case. Its first run (R12) took 98 minutes
with the top rebuilt from its clock tree; from scratch the tile adds about
half an hour and the top's synthesis and placement another quarter. It runs
outside CI; its logs are in `build/signoff_checks/`.

    make views

writes the hand-off set of the top to `build/dmap_top/handoff/`: GDS, LEF,
Liberty at SS and FF (one corner a session, from constraints without a
driving cell), netlist, SPEF, both SDC files and the pin-order file. The SDC
files are plain SDC, written by `scripts/handoff_sdc.sh` from the
constraints with every port budget resolved on the routed layout, and each
is read back and timed against its source at SS, TT and FF.

Other targets: `make place-tile`, `make final-tile`, `make signoff-tile`,
`make views-tile`, `make vt-tile` (the tile's Vt recovery ECO into
`build/dmap_tile_vt/`), `make signoff-tile-vt`, `make place-top`, `make groute-top`, `make cts-top`,
`make route-top`, `make final-top`. Each block runs at a fixed thread count
(tile 4, top 8), so a rebuild repeats exactly. `build/` may be a link to a
cache folder; every result is rebuilt from committed files.
