# Eryngium-DMAP

Eryngium-DMAP is the 4D set-partitioned demapper of one slice of an 800G
coherent DSP, implemented on ASAP7 at 1.0625 GHz (941 ps). Each cycle it takes
16 dual-polarization symbols, returns their 8-bit labels to carrier recovery
six registers later, and packs 7 (SP-128) or 8 (Gray PM-16QAM) LLRs per
symbol into 512-bit beats for the FEC through 16 SRAMs. It is built as eight
instances of one hardened tile (`dmap_tile`, two lanes each) under the top
level `dmap_top`, with a register ring on its own clock.

![Signed-off top level](runs/r35_top_final.png)

The top of release 1.1 (run R35): tiles in blue above the band,
SRAM pairs in orange, standard cells in grey and the south pins in red.
The routed tile is in `runs/r05_tile_routed.png`.

## Status

The signed-off release is 1.1 (commit 68495ab, see Releases below). Its
sign-off run, R35 (`runs/r35_release_1_1.rst`), is `make signoff
RELEASE=1` of that commit in a fresh clone whose build folder started
empty. It gives `SIGNOFF PASS` with `--release` on `dmap_tile`,
`dmap_tile_vt`, `dmap_top` and `dmap_top_vt`, and the project's own checks
pass, flat timing in both modes at SS and FF among them. The hand-off
views are from that run. Every figure that rests on the SRAM's
typical-only model is an estimate.

Release 1.1 differs from release 1.0 as follows:

* Core reset: the label port and the packer stay in reset while `rst` or
  `tile_reset`, a register copy of the tiles' own reset register, is
  high. A core reset of one cycle in test mode then lets no label or LLR
  of a word accepted before it out (interface specification, section
  7.1). The locked testbench's `core_reset` run gives six such resets in
  full-rate traffic.
* `ring_rst_n`: its hold is false only at the ring reset synchronizer's
  two clear pins and through their clear arcs. In `shift` it has the ring
  inputs' budget, so the test-mode bypass to the third flop is timed for
  setup and hold. In `func` it keeps its zero input delay against the
  ideal edge and the 941 ps bound on every path from it (integration
  notes, section 6.2).
* `rst_n`: the path through the first reset synchronizer flop's clear arc
  to the second flop's D is false (argument in the integration notes,
  section 6.1).
* Top clock tree: the tiles and SRAMs are taken off the tree builder's
  net and tapped early, the tree builder inserts no dummy loads and uses
  BUFx4 leaf and balance buffers, hold is repaired to 5 ps at the clock
  tree stage, long `ring_clk` leaves are split, and the core chains are
  stitched again by clock leaf after the tree.
* Repair stage: each round runs in an openroad session of its own and
  reads the constraints again after each SPEF. A round that copies clock
  drivers repairs slews only, and the next round trims the port registers'
  balance buffers and repairs timing on the routed copies. The trim takes
  the registers that the sign-off's port skew takes. Delay cells keep
  20 ps of setup above paths from input ports, and the shift setting gives
  `ring_rst_n` its shift budget (`flow/dmap_top/shift.tcl`).
* Both Vt ECOs move only the cells that their configuration's `[frozen]`
  exceptions name. The top's reads its port budgets after the SPEF.
* Reports: the tile's views with slew tables, the power and area of each
  level by cell class, the worst path of each class and the hold of every
  scan hop in `shift`.
* `make signoff RELEASE=1`; the top's flow runs at 14 threads.

The recovery targets set for release 1.1, at the routed top of R35
(`scripts/power_breakdown.py`):

| Target | Limit | R22 (1.0) | R35 (1.1) | Result |
|---|---|---|---|---|
| Hold buffers (`hold*` at the top) | at most 1,991 | 3,982 | 2,302 | missed |
| Placed cells of the top | at most 26,900 | 29,888 | 27,059 | missed |
| Top's own power on the workload at TT | at most 16.25 mW | 19.12 mW | 16.70 mW | missed |

What is open or weak, each with its figure (`signoff/pending` lists the
missed targets in rows of their own, without a colon):

* Port registers lie up to +43.1 ps from the `clk` mean at SS
  (`u_label_port/label_data[33]`) and up to +42.8 ps from the `ring_clk`
  mean (`u_ring/input_data[31]`), against the specification's 30 ps
  (section 8.2); release 1.0 read +21.3 ps. The sign-off's 47.05 ps is met.
  The latest `clk` group sits below a leaf of the label port's column 2
  with no balance buffer above it, which the trim cannot move. In R33,
  round 1's clock driver copies on trunk nets of the tree had taken that
  group from +18.1 to +43.5 ps.
* The three recovery targets above are missed.
* The tiles' clock pins lie from 235.8 to 264.5 ps at SS, 28.7 ps apart,
  against release 1.0's 26 ps.
* Margins are thin: hold +4.0 ps at FF at the top in both modes in the
  sign-off and in `func` flat, and setup +3.4 ps at SS in flat timing of
  the ECO netlists.
* Each of the top's repair rounds routes every net again from its guides
  (`eco_reroute_all` in `flow/dmap_top/clock.tcl`, since in R19 the router
  stopped on pins without an access point on nets that kept their wires):
  33 and 36 minutes at 14 threads in R35.
* The repair stage's shift setting gives `ring_rst_n` one minimum input
  delay for both corners, 90% of the mean `ring_clk` arrival at FF, so at
  SS it reads far more hold than `shift` does. On R35 the four HB4 that
  the bypass to the third ring reset flop took were what FF needed: the
  sign-off reads +23.5 ps there at FF, at about 36 ps a cell.
* The tile's Vt ECO sets its port budgets before it reads the SPEF (the
  top's reads them after). Its tile starts from +94.8 ps and it was left
  unchanged.
* The `[frozen]` exceptions of `dmap_top_vt` must each match a cell that
  the Vt ECO changes. A build whose ECO moves none under one of the names
  fails `frozen` on that name alone.
* The router of this machine's OpenROAD can crash when one session runs
  several repair rounds (signal 11 in
  `grt::GlobalRouter::startIncremental` after the port-skew trim had
  destroyed 22 buffers' nets). `flow/lib/eco.sh` therefore runs each
  round in a session of its own, from the previous round's database and
  SPEF.
* The tile's views are written with slew tables. Each view serves one
  analysis, so the SS view reads hold at SS out of a tile up to 18 ps
  high and the FF view setup at FF up to 10 ps high.
* Flat timing's `shift` sessions leave most of the top's scan hops
  untimed, because sta passes no rising edge through a clock gate whose
  SE pin is held at 1. The sign-off times them, and so does
  `scripts/shift_hold.sh`, with SE released on the gates (worst +4.0 ps
  at FF, R35).

The table below gives release 1.1's figures (R35) unless a row names
another run. Rows that name R12 or earlier have not been measured again
since.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols a cycle | 16.00 | bench `workload`, `signoff --only bench` |
| Label latency | at most 8 cycles | 6 registers on every path of the final netlists | R35, `scripts/label_latency.py`, bench |
| LLRs | bit-exact with the model | bit-exact, 2,048 model vectors | bench `vectors`, `scales` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, both levels |
| Tile setup at SS, func | WNS >= 0 at 941 ps | +94.8 ps, routed and extracted | R35 |
| Tile hold at FF | met | +13.0 ps (sign-off); +13.4 ps flat | R35; flat R12, `scripts/flat_timing.sh --level tile` |
| Tile static IR drop | 1.0% | 0.25% | R35 |
| Tile DRC, LVS, routing | clean | clean, 0 router violations | R35 |
| Tile scan shift | every chain shifts | 8 chains, 778 flops, pass | R35, `scripts/scan_shift.py --level tile` |
| Top scan shift | every chain shifts | 9 chains (ring chain with 251 lockups), 13,110 elements, pass | R35, `scripts/scan_shift.py --level top` |
| Top setup at SS, func | WNS >= 0 at 941 ps | +31.9 ps (sign-off), +12.9 ps flat, both on `rst_n` through the second core reset flop's clear arc | R35 |
| Top hold | met at SS and FF | +4.0 ps at FF in func and shift (sign-off); flat +4.0 ps func, +11.1 ps shift | R35 |
| Flat timing, both netlists and SPEF | passes at SS and FF, both modes | pass | R35, `scripts/flat_timing.sh` |
| Scan hop hold in shift | met | 13,119 hops, worst +4.0 ps, 12,939 of them timed with the gates' SE released | R35, `scripts/shift_hold.sh` |
| Worst path of each class | | setup at SS: `rst_n` to the third core reset flop, +32.9 ps (scan: a lockup into `u_tile_7/scan_in[4]`, +79.7 ps); hold at FF: a scan hop into `u_feeder/active_slots[106]`, +4.0 ps (functional: +4.3 ps) | R35, `scripts/path_classes.sh` |
| Top port-register skew | 30 ps against the mean | missed: clk -19.7 to +43.1 ps at SS, -9.2 to +19.6 ps at FF; ring_clk +0.2 to +42.8 ps at SS, +4.7 to +26.4 ps at FF (sign-off's limit of 47.05 ps met) | R35, `scripts/clock_report.tcl` |
| Top clock slew at TT | at most 60 ps | 39.2 ps | R35 |
| Top slew at SS | at most 320 ps | 276.1 ps | R35 |
| Top static IR drop | 2.0% | 1.76% (VDD), 1.55% (VSS) | R35 |
| Top DRC, LVS, routing | clean | clean: 0 router violations, DRC and LVS pass | R35 |
| Top outline | 3:1, long side south, at most 55,000 um2 | 404.2 x 134.7 um (3.00), 54,459 um2 | R35 |
| Placed cells | about 204,000 in the plan | tile 6,204, top 27,059, block 76,691 (fill, decap and taps aside); the plan assumed 24,000 cells a tile, and the tile synthesizes to 5,673 | R35, R01 |
| Power on the workload at TT | | 131.8 mW, 115.1 mW of it in the SRAMs and tiles (estimate) | R35, `scripts/power_breakdown.py` |
| Ring-domain hold buffers (DR-08) | few | 0 inside the ring, 659 on its port paths (R07); ring registers' FF hold +26.4 ps routed | R07, R12 |
| SRAM clock advance at FF (DR-07) | at least 60 ps | 67 to 145 ps routed, SRAM input hold +37.9 ps | R12 |
| Tile utilization | 58% at start | 58.6% at floorplan, 63.2% routed | R03b, R05 |
| Channels between tiles | at most 10 um | 1.868 um: tiles 48.1 um wide at a 49.968 um pitch | floorplan of the specification, section 7.1 (`flow/dmap_top/floorplan.tcl`); `scripts/check_floorplan.py --final` holds it to the limit |
| South pins | about 1,030 on M4 and M6 | 1,031, all reached on their layer, no overflow | R04 |
| Vt mix after ECO | SLVT <= 32%, RVT >= 30% | tile after its ECO RVT 97.5%, SLVT 0.1%; top level after its ECO RVT 89.5%, SLVT 0.1% (all cells of the top level) | R35, `scripts/vt_mix.py` |
| TT leakage before and after the Vt ECOs | does not rise | tile 1.638 to 1.083 uW (-33.9%), top cells 13.957 to 11.759 uW (-15.7%), block 2,089.5 to 2,082.8 uW (-0.3%, SRAM estimate) | R35, `scripts/leakage_record.py` |
| Tile views against flat timing | at most 5 ps optimistic in setup at SS, none in hold at FF | setup at SS -1.2 to +0.8 ps, hold at FF -2.2 to -0.1 ps, both modes | R35, `scripts/view_against_flat.py` |
| Flat timing of the ECO netlists | passes | func setup +3.4 ps, hold +4.0 ps; shift hold +11.1 ps at FF | R35 |
| Hand-off views opened as a user would | GDS, LEF and Liberty agree with the netlist | GDS and LEF agree (outline, 1,119 pins); each Liberty view with its min-analysis companion: setup within 1.21 ps, hold 0 to 1.23 ps pessimistic (SS, FF): PASS | R35, `scripts/handoff_check.sh` |

## Releases

Each release is identified by its commit on `main`. Git tags are not kept
with the repository, so this table, not a tag, names the release.

| Release | Commit | Date | Signed off by | Changes |
|---|---|---|---|---|
| 1.0 | 74abbcb | 2026-12-23 | R22 (`runs/r22_clean_signoff.rst`): `make signoff` from an empty build, `signoff run --release` on all four configurations | First release: both levels and both Vt ECOs `SIGNOFF PASS`, hand-off views with min-analysis companions |
| 1.1 | 68495ab | 2026-12-26 | R35 (`runs/r35_release_1_1.rst`): `make signoff RELEASE=1` in a fresh clone from an empty build folder, `signoff run --release` on all four configurations | Core reset mend for one-cycle resets in test mode, `ring_rst_n` hold exceptions limited to the clear pins and the bypass timed in `shift`, repair stage changes for port skew and the `rst_n` clear-arc path |

To rebuild a release, check out its commit and run `make signoff` with an
empty `build/`. The commits after 68495ab change documents only; the
README at 68495ab itself was written before R35 and calls release 1.1 not
yet signed off.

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
run` on the tile, the tile's Vt recovery ECO and `signoff run` on its result
beside the top's build, then the top's `signoff run`, its Vt ECO and that
ECO's `signoff run` beside each other and the project's own checks
(specification, section 9.1):
scan shift simulation of every chain, flat timing of both final netlists
and SPEFs at SS and FF, the path class report and the hold of every scan
hop in shift, the four-state reset check, Vt mix, layout targets,
label latency and the clock report, each with its bad-input case. The
clock report, the clock tree picture and the hold cause report stop on any
warning while they read a SPEF (`scripts/spef_read.tcl`), since OpenSTA
skips a pin or net that the netlist does not hold and reports the rest
(the hand-off SDC and views checks, `scripts/handoff_sdc.tcl` and
`scripts/handoff_timing.tcl`, still read SPEF without that guard). It then
times the ECO netlists flat, writes the hand-off views and
opens them as a user would, with the bad-input cases of the views check and
of the plain SDC. From an empty build folder, run R35 (`make signoff RELEASE=1`) took
3 hours 7 minutes: the tile's build 12 minutes at 4 threads and its Vt ECO
2 minutes, the top's build 1 hour 52 minutes at 14 threads (detailed route
26 minutes, then two repair rounds of 33 and 36 minutes, each in a session
of its own that routes again from the guides), and the top's Vt ECO, the
sign-off runs and the checks after it 1 hour 1 minute, with the tile's
sign-offs beside the top's build. It runs outside CI; its logs are in
`build/signoff_checks/`.

    make signoff RELEASE=1

is the release build: each of the four sign-offs is a run with `--record`
that leaves out `drc` and `mutants` (the two checks that give no recorded
figure and take most of a run), which writes the build's figures to
`runs/signoff.csv`, followed by a whole run with `--release` into
`build/signoff/NAME/`. Without `RELEASE=1` each sign-off is one whole run
that compares its figures with the committed record, and fails `record`
when a rebuild moves them by more than 2%.

    make views

writes the hand-off set to `build/handoff/` from the top after its Vt ECO:
GDS, LEF, Liberty at SS and FF (one corner a session, from constraints
without a driving cell) with a min-analysis companion of each
(`dmap_top_ss_min.lib`, `dmap_top_ff_min.lib`, for `read_liberty -min`;
`eco/vt_top_min_views.tcl`, `scripts/min_view.py`), netlist, SPEF, both SDC
files, the pin-order file and the TT leakage record. The SDC files are plain SDC, written by
`scripts/handoff_sdc.sh` from the constraints with every port budget
resolved on the routed layout, and each is read back and timed against its
source at SS, TT and FF. `make views-check` reads the GDS and LEF back in
KLayout and times each Liberty view, with its companion for hold, against
the netlist and SPEF (`scripts/handoff_check.sh`).

    make power-breakdown

splits the power of each sign-off run at TT on the workload, and the cell
area of its final database, by level (SRAMs, tiles, the level's own cells)
and by cell class (clock tree, registers, hold buffers, port and repair
buffers, other logic, and fill, decap and taps apart), with
`scripts/power_breakdown.py`. It fails unless every instance of the run's
`power/instances.tsv` is counted once and the shares add up to the run's
power. `power_configs` names the configurations (all four by default), and
the tables go to `build/power_breakdown/NAME/` as CSV and reStructuredText.
`make signoff` runs it after each pair of sign-off runs.

    make clock-picture

draws the top's clock tree from its final database and SPEF. At SS,
`scripts/clock_tree_arrivals.tcl` lists every tree cell (a buffer, inverter
or clock gate driving a net of type CLOCK) and every register or macro
clock pin on the tree with its location, clock arrival and the driver of
its net, and `scripts/clock_tree_picture.py` draws the leaf nets and the
cells on the die, coloured from the earliest arrival (blue) to the latest
(red). The CSV and PNG go to `build/dmap_top/reports/clock_tree_ss.*`.

Other targets: `make place-tile`, `make final-tile`, `make signoff-tile`,
`make views-tile`, `make vt-tile` (the tile's Vt recovery ECO into
`build/dmap_tile_vt/`), `make signoff-tile-vt`, `make place-top`,
`make groute-top`, `make cts-top`, `make route-top`, `make eco-top` (the
repair stage on the routed top), `make final-top`, `make vt-top` (the top's
Vt ECO into `build/dmap_top_vt/`), `make signoff-top-vt`,
`make leakage-record`, `make path-classes` (the worst func path of each
path class at SS and FF, the tiles timed by their views) and
`make shift-hold` (hold at FF in shift of every hop of every scan chain,
flat), both also as `-tile` targets. Each block runs at a fixed thread
count (tile 4, top 14). Two builds of the tile at that count are
byte-identical (R23), as `openroad -python -exit scripts/repeat_check.py
FIRST SECOND` shows on two tile build folders. `build/` may be a link to a
cache folder, and every result is rebuilt from committed files.
