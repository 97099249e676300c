# Eryngium-DMAP

Eryngium-DMAP is the 4D set-partitioned demapper of one slice of an 800G
coherent DSP, implemented on ASAP7 at 1.0625 GHz (941 ps). Each cycle it takes
16 dual-polarization symbols, returns their 8-bit labels to carrier recovery
six registers later, and packs 7 (SP-128) or 8 (Gray PM-16QAM) LLRs per
symbol into 512-bit beats for the FEC through 16 SRAMs. It is built as eight
instances of one hardened tile (`dmap_tile`, two lanes each) under the top
level `dmap_top`, with a register ring on its own clock.

![Signed-off top level](runs/r22_top_final.png)

The signed-off top (run R22, a clean build of commit 5efa03a): tiles in
blue above the band, SRAM pairs in orange, standard cells in grey and the
south pins in red. The routed tile is in `runs/r05_tile_routed.png`.

## Status

The signed-off release is 1.0 (commit 74abbcb, see Releases below). Run
R22 made it with `make signoff` in a fresh clone with an empty build
folder (`runs/r22_clean_signoff.rst`): **`SIGNOFF PASS`** on `dmap_tile`
(28 checks), `dmap_top` (30 checks, setup +33.7 ps at SS, hold +1.7 ps at
FF in both modes), `dmap_tile_vt` (29) and `dmap_top_vt` (31, setup
+12.9 ps, hold +1.9 ps), every project check passing, and `signoff run
--release` passing on all four configurations. A rebuild of that commit
on another machine (runs R25 and R26) passed all 27 steps of `make signoff` and gave the same top figures: 29,888
placed cells, 134.25 mW, setup +33.7 ps and hold +1.7 ps. Every figure
that rests on the SRAM's typical-only model is an estimate.

The branch `main` now carries the work of release 1.1, which is **not
signed off**:

* The tile rebuilds byte for byte (R23, and again in R29 and R30), and its
  timing views read no tile pin better than flat timing in hold at FF, nor
  more than 0.9 ps better in setup at SS, on release 1.0's top (R24).
* The power and area of each level are split by cell class from the
  sign-off's own power (R25, `scripts/power_breakdown.py`). In release
  1.0 the top's own cells take 19.12 mW of the block's 134.25 mW, 8.27 mW
  of it in the clock tree.
* The worst path of each class and the hold of every scan hop in `shift`
  are reported (R26).
* The top's clock tree no longer waits for the tile row, and the core
  chains are stitched again by clock leaf after the tree (R27, attempt 1
  on the recovery targets). The tree builder inserts no dummy loads and
  uses BUFx4 leaf and balance buffers, and hold is repaired to 5 ps at the
  clock tree stage (R28, attempts 2 and 3). Long `ring_clk` leaves are
  split at the clock tree stage (R29c).
* Both Vt ECOs move only the cells that their configuration's `[frozen]`
  exceptions name, and read that list from the configuration.
* The repair stage runs each round in an openroad session of its own, and
  reads the constraints again after each SPEF so that its port budgets
  use the sign-off's reference register (commit 897702f). The SRAM chain
  keeps no buffer without a load.

The recovery targets of release 1.1, after three attempts (figures at the
routed top; R27's trial used release 1.0's tile views, R29 and R30 the
views of R24):

| Target | Limit | R22 (1.0) | Best of the attempts | R30 | Result |
|---|---|---|---|---|---|
| Hold buffers (`hold*` at the top) | at most 1,991 | 3,982 | 2,002 (R27 trial) | 2,114 | missed |
| Placed cells of the top | at most 26,900 | 29,888 | 26,569 (R29 build B) | 26,683 | met |
| Top's own power on the workload at TT | at most 16.25 mW | 19.12 mW | 16.075 mW (R30) | 16.075 mW | met |

The hold target is missed by 123 buffers in R30. By cause at FF on R30's
final top (`scripts/hold_causes.tcl`, which also counts the hierarchical
`hold*` and the repair stage's `mend_hold` cells, 2,454 in all), 1,387 sit
on register-to-register paths among the top's own registers whose clock
arrivals differ by more than their data delay at FF, 396 on port inputs,
375 on scan hops and 270 on the ring's paths: the tree that balances less
(attempts 2 and 3) takes out balance buffers, and part of what they did
returns as hold buffers after routing. No fourth attempt was made.

What is open or weak, each with its figure:

* Release 1.1 is not signed off. Build B of R29 (commit 38daed7) failed
  its sign-off on lockup net names (fixed in commit 6432e1b) and on the
  clock slew at TT of one long `ring_clk` leaf, 92.6 ps against 60 ps
  (fixed in commit 801878d). R30 (`runs/r30_release_1_1.rst`), `make
  signoff` of commit 801878d, signed off the tile and its Vt ECO with
  `--release`, and its top passed 28 sign-off checks, among them every
  clock slew, but missed removal on `rst_n` into the first reset
  synchronizer flop by 5.6 ps at FF: the flow picked the port budgets'
  reference register before reading parasitics (fixed in commit 897702f,
  design review RV5-7). Its `dmap_top_vt` run failed `frozen` on three
  exception patterns that match no change (taken out in commit fb45be2).
  R31 (`runs/r31_release_1_1.rst`), `make signoff` of commit fb45be2 in
  a fresh clone, signed off the tile and its Vt ECO with `--release`; its
  top passed 29 sign-off checks and failed only `record` (its figures
  moved, which a `--record` run writes), its `dmap_top_vt` run failed
  `frozen` on `hold*` (taken out in commit 03f4142), and its flat timing
  failed func setup at SS by 7.5 ps on a false path from `rst_n` through
  the first synchronizer flop's clear arc to the second flop's D pin
  (removed by an exception in commit 2ee83a1, design review RV5-8).
  R32 (`runs/r32_release_1_1.rst`) is `make signoff RELEASE=1` of commit
  2ee83a1 in a fresh clone: the tile and `dmap_tile_vt` passed their
  `--release` runs, the top's record run passed its 27 checks (all but
  `drc` and `mutants`; setup +22.8 ps at SS, hold +5.3 ps at FF, 131.36 mW),
  and flat timing passed in both modes at SS and FF (func setup +10.5 ps,
  hold +5.3 ps). The top's release runs and the last project checks had
  not ended when this was written. Release 1.0 stays the signed-off
  release.
* The repair stage's delay cell guard read every path through a load
  pin's net driver, and so left the second reset synchronizer flop's
  clear pin without a cell in R31 (-0.9 ps, then +1.7 ps of removal after
  the round's clock changes). Commit f7fe148 reads only the paths that the
  cell slows; in trial R31a and in R32's round 1 the pin gets an HB1.
* Each of the top's repair rounds routes every net again from its guides
  (`eco_reroute_all` in `flow/dmap_top/clock.tcl`, since in R19 the router
  stopped on pins without an access point on nets that kept their wires),
  about 50 minutes at 12 threads, so a round that only mends a few slew
  misses costs as much as the first: R32's round 2 ended with setup +24.1 ps and
  hold +5.2 ps but three ring scan paths at 328.9 to 330.5 ps of slew at
  SS against 320 ps, and so ran a third round.
* The `[frozen]` exceptions of `dmap_top_vt` must each match a cell that
  the Vt ECO changes. In R30 `hold*` matched two changed cells and in R31
  none, so R31's `dmap_top_vt` run failed `frozen` on that name alone;
  `hold*` is now out of the list, so the ECO leaves
  hold buffers as they are. The other names each matched many changes in
  R30, but a build whose ECO moves none under one of them fails the same
  way.
* Port registers of `clk` lie from -34.7 to +43.7 ps of the mean at SS on
  R30's final top (-18.2 to +25.2 ps at FF), against the specification's
  30 ps. On R32's final top the data port registers lie from -20.1 to
  +28.4 ps at SS, but the registers of all ports reach +40.6 ps (a packer
  gearbox register). Four groups behind the `u_label_port` column gates have no
  balance buffer that the repair stage can remove, and round 1's clock
  driver copies add delay to others.
* The tiles' clock pins lie from 209.5 to 256.1 ps at SS on R30's final
  top, 46.6 ps apart against release 1.0's 26 ps (R32: 209.2 to 259.4 ps). The leaf balancing pads
  each tile to within 10 ps below the target on placement parasitics
  through up to five balance buffers, from taps 32 to 98 um away, and
  routing and the repair stage move the pins apart (R30 routed, before
  the repair stage: 29.9 ps).
* The router of this machine's OpenROAD can crash when one session runs
  several repair rounds. In R27's trial the session stopped at the start
  of its second round, after the port-skew trim had destroyed the nets of
  22 removed buffers:

      eco: 22 balance buffers removed ahead of late port registers
      Signal 11 received
       2# odb::dbNet::getNonDefaultRule() in /usr/local/bin/openroad.bin
       3# grt::GlobalRouter::computeTrackConsumption(...)
       7# grt::GlobalRouter::startIncremental() in /usr/local/bin/openroad.bin

  This is a fault of the router, which the flow works round by
  restarting: `flow/lib/eco.sh` runs each repair round in an openroad
  session of its own, from the previous round's database and SPEF. The
  design and the rounds' edits are unchanged by it.
* Hold margins are thin: +1.7 ps at FF in both modes at the top in
  release 1.0 (sign-off and flat timing), with the repair stage's 5 ps
  hold margin inside the band and 12 ps on port paths.
* The tile's views are written with slew tables (R24). Each view serves
  one analysis, so the SS view reads hold at SS out of a tile up to 18 ps
  high and the FF view setup at FF up to 10 ps high.
* Flat timing's `shift` sessions leave 12,979 of the top's 13,101 scan
  hops (781 of the tile's 786) untimed, because sta passes no rising edge
  through a clock gate whose SE pin is held at 1. The sign-off times them,
  and so does `scripts/shift_hold.sh`, with SE released on the gates
  (worst +1.7 ps at FF, run R26).

The table below gives release 1.0's figures (R22) unless a row names
another run; it has not been measured again on a release 1.1 build. Rows
that name R12 or earlier have not been measured again since.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols a cycle | 16.00 | bench `workload`, `signoff --only bench` |
| Label latency | at most 8 cycles | 6 registers on every path of the final netlists | R22, `scripts/label_latency.py`, bench |
| LLRs | bit-exact with the model | bit-exact, 2,048 model vectors | bench `vectors`, `scales` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, both levels |
| Tile setup at SS, func | WNS >= 0 at 941 ps | +92.8 ps, routed and extracted | R22 (commit 5efa03a) |
| Tile hold at FF | met | +13.4 ps (sign-off); +13.4 ps flat | R22; flat R12, `scripts/flat_timing.sh --level tile` |
| Tile static IR drop | 1.0% | 0.25% | R22 |
| Tile DRC, LVS, routing | clean | clean, 0 router violations | R22 |
| Tile scan shift | every chain shifts | 8 chains, 778 flops, pass | R22, `scripts/scan_shift.py --level tile` |
| Top scan shift | every chain shifts | 9 chains (ring chain with 251 lockups), 13,092 elements, pass | R22, `scripts/scan_shift.py --level top` |
| Top setup at SS, func | WNS >= 0 at 941 ps | +33.7 ps (sign-off), +20.2 ps flat | R22 (commit 5efa03a) |
| Top hold | met at SS and FF | +1.7 ps at FF in func and shift (sign-off); flat +1.7 ps func, +11.1 ps shift | R22 |
| Flat timing, both netlists and SPEF | passes at SS and FF, both modes | pass | R22, `scripts/flat_timing.sh` |
| Scan hop hold in shift | met | 13,101 hops, worst +1.7 ps, 12,979 of them timed with the gates' SE released | R26, `scripts/shift_hold.sh` |
| Worst path of each class | | setup at SS: scan_in[3] to a packer skid SI, +34.1 ps (functional: rst_n, +43.7 ps); hold at FF: a packer scan hop, +1.7 ps (functional: +7.2 ps) | R26, `scripts/path_classes.sh` |
| Top port-register skew | 30 ps against the mean | clk +21.3 / +15.1 ps, ring_clk +21.5 / +15.3 ps (SS / FF) | R22, `scripts/clock_report.tcl` |
| Top clock slew at TT | at most 60 ps | 42.8 ps | R22 |
| Top slew at SS | at most 320 ps | 286.7 ps | R22 |
| Top static IR drop | 2.0% | 1.77% (VDD), 1.56% (VSS) | R22 |
| Top DRC, LVS, routing | clean | clean: 0 router violations, DRC and LVS pass | R22 |
| Top outline | 3:1, long side south, at most 55,000 um2 | 404.2 x 134.7 um (3.00), 54,459 um2 | R22 |
| Placed cells | about 204,000 in the plan | tile 6,204, top 29,888, block 79,520 (fill, decap and taps aside); the plan assumed 24,000 cells a tile, and the tile synthesizes to 5,673 | R22, R01 |
| Power on the workload at TT | | 134.3 mW, 115.1 mW of it in the SRAMs and tiles (estimate) | R22 |
| Ring-domain hold buffers (DR-08) | few | 0 inside the ring, 659 on its port paths (R07); ring registers' FF hold +26.4 ps routed | R07, R12 |
| SRAM clock advance at FF (DR-07) | at least 60 ps | 67 to 145 ps routed, SRAM input hold +37.9 ps | R12 |
| Tile utilization | 58% at start | 58.6% at floorplan, 63.2% routed | R03b, R05 |
| Channels between tiles | at most 10 um | 1.868 um: tiles 48.1 um wide at a 49.968 um pitch | floorplan of the specification, section 7.1 (`flow/dmap_top/floorplan.tcl`); `scripts/check_floorplan.py --final` holds it to the limit |
| South pins | about 1,030 on M4 and M6 | 1,031, all reached on their layer, no overflow | R04 |
| Vt mix after ECO | SLVT <= 32%, RVT >= 30% | tile after its ECO RVT 97.5%, SLVT 0.1%; top level after its ECO RVT 89.1%, SLVT 0.4% (all cells of the top level) | R22, `scripts/vt_mix.py` |
| TT leakage before and after the Vt ECOs | does not rise | tile 1.638 to 1.083 uW (-33.9%), top cells 19.277 to 14.869 uW (-22.9%), block 2,094.8 to 2,085.9 uW (-0.4%, SRAM estimate) | R22, `scripts/leakage_record.py` |
| Tile views against flat timing | at most 5 ps optimistic in setup at SS, none in hold at FF | setup at SS -1.2 to +0.9 ps, hold at FF -2.0 to -0.0 ps, both modes, on R22's top | R24, `scripts/view_against_flat.py` |
| Flat timing of the ECO netlists | passes | func setup +10.5 ps, hold +1.9 ps; shift hold +12.5 ps at FF | R22 |
| Hand-off views opened as a user would | GDS, LEF and Liberty agree with the netlist | GDS and LEF agree (outline, 1,119 pins); each Liberty view with its min-analysis companion: setup within 1.12 ps, hold 0 to 1.20 ps pessimistic (SS, FF): PASS | R22, `scripts/handoff_check.sh` |

## Releases

Each release is identified by its commit on `main`. Git tags are not kept
with the repository, so this table, not a tag, names the release.

| Release | Commit | Date | Signed off by | Changes |
|---|---|---|---|---|
| 1.0 | 74abbcb | 2026-12-23 | R22 (`runs/r22_clean_signoff.rst`): `make signoff` from an empty build, `signoff run --release` on all four configurations | First release: both levels and both Vt ECOs `SIGNOFF PASS`, hand-off views with min-analysis companions |

To rebuild a release, check out its commit and run `make signoff` with an
empty `build/`.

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
of the plain SDC. From an empty build folder, run R30 took 6 hours 32
minutes: the tile's build 23 minutes, the top's 4 hours 4 minutes at 8
threads (detailed route 65 minutes, each repair round about 75 minutes in
a session of its own, since each round's detailed route starts again from
the guides), and the sign-off runs and checks after it 2 hours 6
minutes, in the order before commit fb45be2. The top's flow now runs at 12
threads (commit 2ee83a1), since the detailed routes are most of its time
and nothing else runs beside them. It runs outside CI; its logs are in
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
count (tile 4, top 8). Two builds of the tile at that count are
byte-identical (R23), as `openroad -python -exit scripts/repeat_check.py
FIRST SECOND` shows on two tile build folders. `build/` may be a link to a
cache folder, and every result is rebuilt from committed files.
