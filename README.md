# Eryngium-DMAP

Eryngium-DMAP is the 4D set-partitioned demapper of one slice of an 800G
coherent DSP, implemented on ASAP7 at 1.0625 GHz (941 ps). Each cycle it takes
16 dual-polarization symbols, returns their 8-bit labels to carrier recovery
six registers later, and packs 7 (SP-128) or 8 (Gray PM-16QAM) LLRs per
symbol into 512-bit beats for the FEC through 16 SRAMs. It is built as eight
instances of one hardened tile (`dmap_tile`, two lanes each) under the top
level `dmap_top`, with a register ring on its own clock.

![Placed top level](runs/r04_top_placed.png)

The placed top (run R04): tiles in blue on the band, SRAM pairs in orange,
standard cells in grey, the 1,031 south pins in red. The routed tile is in
`runs/r05_tile_routed.png`.

## Status

The design is **not signed off**. The tile has been taken to GDS and its
whole `signoff run` gives `SIGNOFF PASS` before the Vt recovery ECO (run
R05); the top has been placed, routed
globally, and given its first clock trees (run R06), but it is not routed,
and its hold repair does not converge yet because the ring scan chain's
same-edge hops need over 10,000 hold buffers. The Vt recovery ECO, flat
timing across both levels, the scan shift simulation and the hand-off views
of the top have not been made. The table compares the specification's
targets with what has been measured so far.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols a cycle | 16.00 | bench `workload`, `signoff --only bench` |
| Label latency | at most 8 cycles | 6 cycles | bench, every run checks it |
| LLRs | bit-exact with the model | bit-exact, 2,048 model vectors | bench `vectors`, `scales` |
| Tile setup at SS, func | WNS >= 0 at 941 ps | +92.8 ps, routed and extracted | R05 |
| Tile hold at FF | met | +13.4 ps | R05 |
| Tile static IR drop | 1.0% | 0.25% | R05 |
| Tile DRC, LVS, routing | clean | clean, 0 router violations | R05 |
| Top setup at SS, func | WNS >= 0 at 941 ps | +151.5 ps placed, +131.9 ps at global route | R04, commit 39dad83 |
| Top hold at FF | met | not met, hold repair stops at 6,068 buffers | R06 |
| Top port-register skew | 30 ps against the mean | 56.8 ps at SS | R06 |
| Tile utilization | 58% at start | 58.6% at floorplan, 63.8% routed | R03b, R05 |
| Top outline | 3:1, long side south | 464.8 x 154.9 um (3.00) | R04 |
| Channels between tiles | at most 10 um | 9.98 um | R04 |
| South pins | about 1,030 on M4 and M6 | 1,031, all reached on their layer, no overflow | R04 |
| Top static IR drop | 2.0% | not run | |
| Vt mix after ECO | SLVT <= 32%, RVT >= 30% | before the ECO: tile RVT 96.2%, SLVT 0% | `scripts/vt_mix.py` |
| Tile cells | 24,000 planned | 5,673 (plan corrected) | R01 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (datasheet), interface specification, design review table |
| `model/` | Python reference model, its self-test and the vector generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural model of the SRAM macro (the platform ships a stub) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`flow/lib`) and each level's setup and floorplan |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI steps, floorplan checker, pin order, pin access, layout picture |
| `runs/` | run table and records |
| `tests/cases/` | test inputs written for the project |

## Tools

The project needs the machine's `signoff` command (the sign-off), yosys with
`read_slang`, OpenROAD, Verilator and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-test, `signoff run --only lock,design,bench,mutants`
at both levels, the tile through placement and the top through its
floorplan, `signoff run --early` on both, and the floorplan and scan target
check with its bad-input cases, the four-state reset check
(`scripts/reset_x.sh`) and the Vt mix check, each with a bad input that
must fail. Other targets: `make place-tile`, `make final-tile`,
`make signoff-tile`, `make views-tile`, `make place-top`, `make groute-top`. `build/` may be a
link to a cache folder; every result is rebuilt from committed files.
