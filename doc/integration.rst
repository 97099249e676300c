.. ============================================================================
.. integration.rst : placing and connecting dmap_top in the DSP top
.. ============================================================================

================================
Eryngium-DMAP integration notes
================================

1. Design
=========

``dmap_top`` is the demapper of one of the eight slices of the 800G coherent
DSP, hardened on ASAP7 at 1.0625 GHz (941 ps) at the SS corner. Each core
cycle it takes 16 symbols from carrier recovery and returns their labels to
the phase tracker, both on the south edge, and it delivers 512-bit LLR beats
to the FEC on the same edge. A register ring on its own clock enters on the
west edge and leaves on the east edge. The block contains eight instances
of the hardened tile ``dmap_tile``, the top logic and 16 SRAMs
(``fakeram7_128x64``). Its ports, their cycle behaviour and the ring
registers are given in the interface specification.

The delivered top is that of release 1.1 (README, Releases). In its
sign-off run, R35, the top and the tile give ``SIGNOFF PASS`` on their
closed databases, and both do after their Vt recovery ECOs as well. Every
figure of the delivered top in these notes is from run R35. The hand-off
set (section 10) is written from the top after its own Vt ECO. What is open or
unchecked is listed in section 11.

2. Outline and placement
========================

2.1 Outline
-----------

The block is a rectangle of 404.2 x 134.733 um (54,459 um2) with the long
side south. Its width is set by the eight SRAM columns and its height by the
3:1 ratio (specification, section 8.1). The views describe the block in R0,
with the symbol, label and LLR pins on the south edge in the DSP's spine
order, the ring input on the west edge and the ring output on the east
edge. No other orientation is given, and the pin layers are chosen for
this one (section 3.1). The core is 1.08 um (four rows) inside
the die on every side.

2.2 Tiles and SRAMs
-------------------

The macros are placed as listed below. Positions are lower-left corners
from the die origin, in um.

=================== ===== ============== ========================== =======
Macro               Count Size (um)      Position                   Orient.
=================== ===== ============== ========================== =======
``dmap_tile``       8     48.1 x 29.43   x = 3.12 + 49.968 t,       R0
                                         y = 104.064
SRAM A of column t  8     16.72 x 21.6   west of the slice, y 10    MY
SRAM B of column t  8     16.72 x 21.6   east of the slice, y 10    R0
=================== ===== ============== ========================== =======

Tile ``u_tile_t`` stands at the top of the core above its own eighth of the
south edge. The tile pitch of 49.968 um is a whole number of M5 tracks, and
the row is centred on the die and snapped to a 0.048 um grid, so the
channels between tiles are 1.868 um wide. The band below the tile row is
102.06 um tall and holds the top logic and the SRAM pairs. Each pair stands
under its tile with a 14.6 um slice between SRAM A and SRAM B, whose pins
face the slice. The pairs stand about 10 um above the south edge, which
leaves about 7 um of rows for the port registers along the south pins and
72 um between the SRAM tops and the tile pins for the gearboxes, the
packer's buffers and the ring.

2.3 Keep-outs
-------------

Rows stand only in the band. Each tile has a 2 um halo above and below and
one that fills the channel on each side, so the channels carry wires only.
Each SRAM has a 2 um halo, and each slice is under a soft placement
blockage that keeps only the registers facing the SRAM pins. These
keep-outs lie inside the outline, and none is set for the chip around it.

3. Pins
=======

3.1 Edges and layers
--------------------

The block has 1,119 signal pins, and the table below gives them by edge.

====== ===== ========================= ======================= ================
Edge   Pins  Layers                    Span (um)               Spacing (um)
====== ===== ========================= ======================= ================
south  1,031 M4 and M6, pin by pin     x 0.204 to 403.980      about 0.39, 0.45
                                                               in the middle
west   46    M4 and M6, pin by pin     y 70.0 down to 44.048   0.576 nominal
east   42    M4 and M6, pin by pin     y 70.0 down to 46.352   0.576 nominal
====== ===== ========================= ======================= ================

Each column's 128 south pins share its eighth of the edge (50.525 um), and
the seven single-bit pins stand about 0.45 um apart in the middle. M4 and
M6 are horizontal layers, so the south pins cannot be reached along their own
layer from outside. Each is a square at the die edge (0.12 um on M4,
0.16 um on M6) whose centre lies on an M5 track (M4 pins) or an M7 track
(M6 pins), and the chip's router reaches it with a via from that vertical
track. Pins of one layer are at least two of those tracks apart. The west
and east pins are 0.24 um long and one wire wide (0.024 um on M4, 0.032 um
on M6), on their layer's tracks, in the band above the SRAM pairs and below
the tile row.

The pin-order file ``flow/dmap_top/pin_order.csv`` gives the name, edge,
layer, centre and size of every pin, and is the reference for the chip's
connections. The floorplan places every pin from it and stops on a pin that
the file leaves out. It is part of the hand-off set. It was written again
for this outline in the same order (run R14).

3.2 Signal groups
-----------------

The pins are grouped as listed below. Within a group the bits run from
bit 0 upwards, west to east on the south edge and north to south on the
side edges.

=================== ===================================================== ============================
Group               Pins, in order                                        Place
=================== ===================================================== ============================
position k (0..15)  ``sym_data[24k+23:24k]``, ``label_data[8k+7:8k]``,    south, column k/2 under
                    ``llr_data[32k+31:32k]``                              tile k/2, k in order
single-bit core     ``rst_n``, ``sym_valid``, ``slot_strobe``, ``clk``,   south, between positions 7
                    ``llr_gap``, ``label_valid``, ``llr_valid``           and 8, ``clk`` at x 202.128
ring input          ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,      west, from 70 um down
                    ``ring_in_data[31:0]``
test input          ``scan_en``, ``test_mode``, ``scan_in[8:0]``          west, below the ring input
ring output         ``ring_out_valid``, ``ring_out_data[31:0]``           east, from 70 um down
test output         ``scan_out[8:0]``                                     east, below the ring output
=================== ===================================================== ============================

4. Routing layers
=================

The layers are used as listed below. The tile routes on M1 to M6 and the
top on M1 to M7 (specification, section 7.2).

========= ==========================================================
Layer     Use in the block
========= ==========================================================
M1, M2    signals, supply rails along the rows
M3        signals
M4        signals, pins, SRAM pins and SRAM supply rails
M5        signals, power straps in the band, tile data pins
M6        signals, pins, power straps in the band, tile power pins
M7        signals of the top, power straps over the whole die
M8, M9    power mesh only, power pins on M9
========= ==========================================================

The abstract LEF is written with its occupied layers bloated, so it shows
every layer from M1 to M9 as blocked over the whole outline, apart from the
pins. No top signal crosses a tile, so M7 over the tiles carries little
more than the straps, but no layer or track over the block is offered to
the chip, and with this LEF the chip's signals route around the block.

5. Clocks
=========

The clocks are listed in the table below. Both enter on their own pin,
``clk`` in the middle of the south edge and ``ring_clk`` at the top of the
west edge, and they are asynchronous to each other.

============ ======= ========== ================= ================
Clock        Mode    Period     Setup uncertainty Hold uncertainty
============ ======= ========== ================= ================
``clk``      func    941 ps     30 ps             8 ps
``ring_clk`` func    5 ns       150 ps            150 ps
``clk``      shift   10 ns      30 ps             8 ps
``ring_clk`` shift   10 ns      150 ps            150 ps
============ ======= ========== ================= ================

Timing uses a 5% derate, early and late, on cells and nets, and 10% on the
SRAM. Every crossing between the two clocks lies inside the block and is
bounded by its own constraints (specification, section 6.4), so the chip
needs no phase relation between them.

Every port budget counts from the mean clock arrival at the registers of
its clock. The port registers lie within the sign-off's 5% of the period
of that mean (47.05 ps for ``clk``, 250 ps for ``ring_clk``), and they miss
the specification's 30 ps at SS (README). The top's clock tree is balanced
across the whole width of the block for this port skew. The chip's tree
must allow for the block's insertion delay, which the Liberty views carry.
On the routed top, the ``clk`` registers arrive at 279.2 to 491.6 ps at SS
(mean 392.6 ps) and at 157.4 to 301.9 ps at FF (mean 230.7 ps), and the
``ring_clk`` registers at 285.0 to 440.8 ps at SS (mean 370.9 ps) and at
168.4 to 255.2 ps at FF (mean 219.7 ps). The ``clk`` port registers lie
from -19.7 to +43.1 ps of their mean at SS and from -9.2 to +19.6 ps at FF,
and the ``ring_clk`` ones from +0.2 to +42.8 ps at SS and from +4.7 to
+26.4 ps at FF (``scripts/clock_report.tcl``).

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` is active low and must be asserted and released synchronously to
``clk`` within its 470 ps input budget, so that all eight slices leave reset
on the same edge. Inside the block it passes a ``dmap_reset_sync``, two
flops with asynchronous clear followed by two plain flops, and only the
last one drives the synchronous resets, input masking and clock-gate
enables. The release is timed as recovery and removal at the first two
flops, and the assertion through their clear pins to the third. The
constraints enable these arcs with the OpenSTA variable
``sta_preset_clear_arcs_enabled``, and another timer needs its own setting
to time them, as the header of the hand-off SDC states.

One path through these arcs is false, and both modes' constraints remove it
with ``set_false_path -from rst_n -through`` the first flop's ``QN`` ``-to``
the second flop's ``D``. The argument: the arc from ``RESETN`` to ``QN`` of
``DFFASRHQNx1`` is a negative-unate preset arc in the kit's Liberty, so only
a falling ``RESETN`` (an assertion) moves ``QN``, and a release never
travels it. Both flops take their ``RESETN`` from ``rst_n``, so whenever an
assertion reaches the second flop's ``D`` through the first flop, ``rst_n``
is also clearing the second flop, which ignores ``D`` and clock edges until
the release. A value captured there before its own clear arrives is cleared
too, and the timed assertion path through the second flop's clear bounds
when that happens. The release of the second flop, and its ``D`` from the
first flop's clock arc, stay timed. In the delivered top the two flops
share one clock leaf net, and the second flop's ``D`` comes from the first
through one inverter. With the exception, flat timing of the delivered
netlists reads +12.9 ps of setup at SS in ``func``, on ``rst_n`` through
the second flop's clear arc to the third flop. The sign-off
passes recovery and removal at SS, TT and FF: the closest are the first
flop's recovery at +192.3 ps at SS and the second flop's removal at
+14.0 ps at FF. In ``shift``, where
``test_mode`` bypasses the synchronizer, ``rst_n`` also reaches the third
flop through the bypass gate, and that hold path is timed and met as well.

With K1 and E1 the first edges at which ``rst_n`` is sampled low and high,
the valid outputs are low from K3, and the first word accepted is the one
sampled at E5, or E3 with ``test_mode`` high (interface specification,
section 7.1).

6.2 Ring reset
--------------

``ring_rst_n`` is asynchronous in ``func`` and has no budget outside the
block there. It is synchronized on ``ring_clk`` by its own
``dmap_reset_sync``. The ``func`` constraints give it a zero input delay on
``ring_clk`` only to name its clock, and bound every path from it by 941 ps
with clock latency ignored. Both modes remove its hold checks at the clear
pins of the synchronizer's first two flops and on the paths that an
assertion starts through their clear arcs, since it is asynchronous to
``ring_clk`` there. With ``test_mode`` high the pin reaches the third flop
through the bypass gate and is sampled on ``ring_clk`` like the ring's
other inputs, so ``shift`` gives it their budget (50% of the period,
minimum 0 against the mean arrival) and times that path for setup and
hold, as it does ``rst_n`` into the core's third flop. With ``test_mode``
low the bypass gate blocks that path. The repair stage times it with
``test_mode`` at 1 and a minimum input delay of 90% of the mean
``ring_clk`` arrival at FF, which reads at least the hold that ``shift``
reads. After ``ring_rst_n`` rises, the first ring word accepted is
the one sampled at the fifth ring edge with ``ring_rst_n`` high, or the
sixth if the release falls in the synchronizer's recovery window
(interface specification, section 7.2).

The configuration is cleared only while both resets are asserted
(interface specification, section 7.3). Whenever both resets are low
together, both must stay low together for at least eight ``ring_clk``
cycles. A reset of one domain that does not overlap the other's must be
asserted no earlier than the other domain's first accepted transfer after
its release: E5 of the core, or the fifth ring edge with ``ring_rst_n`` high
(the sixth in the recovery window). Six ``ring_clk`` periods after that
release always meet this.

7. Port timing
==============

The port groups are listed in the table below with their ``func`` budgets
from the interface specification, section 2, and the limits that sign-off
holds them to. A budget is the time that the chip may take outside the
block, from the mean clock arrival to the input pin, or from the output pin
to the capturing edge. Every minimum is 0 against the same reference.

====================================== ===== ========== ============ =============
Ports                                  Dir   Clock      Budget       Limit
====================================== ===== ========== ============ =============
``rst_n``                              in    clk        470 ps       0 to 0.470 ns
``sym_valid``, ``sym_data``            in    clk        376 ps       0 to 0.376 ns
``slot_strobe``                        in    clk        423 ps       0 to 0.423 ns
``llr_gap``                            in    clk        470 ps       0 to 0.470 ns
``label_valid``, ``label_data``        out   clk        376 ps       0 to 0.376 ns
``llr_valid``, ``llr_data``            out   clk        470 ps       0 to 0.470 ns
``ring_in_valid``, ``ring_in_data``    in    ring_clk   2.5 ns       0 to 2.5 ns
``ring_out_valid``, ``ring_out_data``  out   ring_clk   2.5 ns       0 to 2.5 ns
``scan_en``, ``scan_in[7:0]``          in    clk        470 ps (50%) 0 to 50%
``scan_out[7:0]``                      out   clk        470 ps (50%) 0 to 50%
``scan_in[8]``                         in    ring_clk   2.5 ns       0 to 2.5 ns
``scan_out[8]``                        out   ring_clk   2.5 ns       0 to 2.5 ns
``test_mode``                          in    static     held at 0    none
``ring_rst_n``                         in    none       none         941 ps inside
====================================== ===== ========== ============ =============

In ``shift`` every budget is 50% of the 10 ns period, ``ring_rst_n``'s
included, against ``ring_clk`` (section 6.2). Sign-off times every
port with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each
output, in both modes.

8. Power
========

8.1 Grid
--------

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain,
and its power pins are on M9. Its grid is listed in the table below. The
spacing is between the ``VDD`` and ``VSS`` straps of a pair, and the pitch
is that of the pair. The exact strap positions are those of the M9 pins in
the LEF.

========= =========== ============= =========== ============ ================================
Layer     Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Use
========= =========== ============= =========== ============ ================================
M1, M2    0.018                     0.54        0            rails along the rows
M5        0.12        0.072         5.4         0.3          band, picks up the SRAM M4 rails
M6        0.288       0.096         5.4         0.513        band
M7        0.544       0.544         10.8        2.0          whole die, over the tiles
M8        1.6         1.6           21.6        5.0          mesh
M9        1.6         1.6           21.6        5.0          mesh and pins
========= =========== ============= =========== ============ ================================

The M7 straps tie the band's M6 straps and the tiles' M6 power pins to the
M8 and M9 mesh, which carries the power, and the tiles are reached only by
vias from M7. The chip's M8 and M9 mesh joins the block at its M9 pins. The
block's V6 arrays use a cut pitch of 0.078 um and its V8 arrays 0.114 um,
because default V6 arrays break the via spacing rule and default V8
arrays the deck. The M1 and M2 rails are joined by one cut every 0.54 um,
because a full array along every row gave 3.35 million cuts (run R15).

8.2 IR drop
-----------

The static drop limit of 3% per rail is shared between the two levels of
the block, because their drops add, as listed below.

======================================== ======== ======================================
Level                                    Share    Measured
======================================== ======== ======================================
tile, inside                             1.0%     0.25% (run R05), 0.24% after the Vt
                                                  ECO (run R16)
top, feed points to tile pins and cells  2.0%     given in the README's table of targets
                                                  against results
======================================== ======== ======================================

The top drops 1.76% on ``VDD`` and 1.55% on ``VSS``, fed over the 19 M9
pin shapes of each rail, against the 2.0% share. Each SRAM
is taken as 2.5 mW. The analysis is static, and no share is given for the
chip's grid ahead of the feed points. The block takes 131.8 mW on the
workload at TT, 115.1 mW of it in the SRAMs and tiles (an estimate, since
the SRAM's power is assumed).

9. Scan and test mode
=====================

The block has full scan on SDFH flops (SDFL on the ring's falling edge),
in the chains listed below. No chain mixes clocks.

======= ============ ================ ================= ==========================
Chain   Clock        Input (west)     Output (east)     Path
======= ============ ================ ================= ==========================
0 to 7  ``clk``      ``scan_in[k]``   ``scan_out[k]``   the band, then chain k of
                                                        every tile, west to east
8       ``ring_clk`` ``scan_in[8]``   ``scan_out[8]``   the ring nodes, with
                                                        alternating edges
======= ============ ================ ================= ==========================

The nine chains hold 13,110 elements, 1,143 of them on the ring chain,
and every chain shifts in simulation. The ring chain
alternates rising-edge and falling-edge flops, and each of the 251 hops left
between two rising-edge flops takes a falling-edge lockup flop
(``DFFLQNx1``) clocked from the launching flop's clock net. It therefore
shifts one bit per rising-edge flop, and every element inverts, which the
test program must allow for. The four asynchronous-clear flops of the reset
synchronizers and the first stages of the clock-domain synchronizers are
outside the chains.

``scan_en`` and ``test_mode`` must be 0 in functional operation. In
``shift`` both are 1, the scan flops take their scan inputs, every clock
gate is open (its test enable is ``scan_en``), and ``test_mode`` bypasses
the asynchronous flops of both reset synchronizers. The repository holds no
test patterns and no fault coverage figure.

10. Hand-off views
==================

``make views`` writes the hand-off set to ``build/handoff/`` from the top
after its Vt recovery ECO (``build/dmap_top_vt``), which holds the tile
after its own Vt ECO, as listed below.

================================================== ==========================================================
View                                               How it is made
================================================== ==========================================================
``dmap_top.gds``                                   streamed by KLayout from the ECO's final database with the
                                                   kit's cell GDS and the ECO tile's GDS, with the SRAMs as
                                                   empty cells, because their model has no layout
``dmap_top.lef``                                   abstract of the same database, occupied layers bloated
``dmap_top_ss.lib``, ``dmap_top_ff.lib``           timing model of one corner a session, from the ``func``
                                                   constraints without a driving cell, on the extracted
                                                   parasitics read back as SPEF
``dmap_top_ss_min.lib``, ``dmap_top_ff_min.lib``   min-analysis companion of each corner's model, for
                                                   ``read_liberty -min`` beside it: the model written again
                                                   on library copies with every pin capacitance range closed
                                                   to its low end (``eco/vt_top_min_views.tcl``), whose
                                                   output arcs ``scripts/min_view.py`` takes into a copy of
                                                   the corner's model
``dmap_top.v``                                     final netlist, scan chains stitched
``dmap_top.spef``                                  the flow's own extraction of the final database
``dmap_top.func.sdc``, ``dmap_top.shift.sdc``      plain SDC of each mode, written by ``scripts/handoff_sdc.tcl``
``pin_order.csv``                                  the committed pin-order file
``dmap_top.leakage.csv``                           TT leakage of each level and of the block before and after
                                                   the Vt ECOs, by ``scripts/leakage_record.py``
================================================== ==========================================================

The driving cell is removed from the constraints for the Liberty views,
because the timing model would add the clock driver's delay to every arc.
There is no Liberty view at TT and none for ``shift``.

A timing model gives each clock-to-output arc one table, from the late
analysis. The cell libraries give every input pin a capacitance range, and
the early analysis loads each net with the low end of it, so the block's
outputs arrive earlier in a hold analysis of the netlist than the corner's
model says: by 4.80 to 18.44 ps at FF and 8.22 to 39.58 ps at SS
(``scripts/min_view.py``). The ``_min`` companions carry those earlier arrivals (each table
entry the lower of the two models'), and are the same as the corner's
model in every constraint arc and in the clock-tree arcs. Read each
corner's model with ``read_liberty -max`` and its companion with
``read_liberty -min``; with the model alone, hold at the block's outputs
reads too high by the figures above.

The plain SDC is written by ``scripts/handoff_sdc.tcl``, which
``scripts/handoff_sdc.sh`` runs in OpenROAD. At SS it reads the top and its
SPEF with the tile and SRAM views and sources the committed
``constraints/dmap_top.func.sdc`` or ``constraints/dmap_top.shift.sdc``.
Each port budget is resolved against the clock pin of the register nearest
its clock's mean arrival at SS and written with ``-reference_pin``, so at TT
and FF it follows that register's own arrival. These reference pins lie
inside the block, so the plain SDC serves the netlist with its SPEF, not the
Liberty view. The header names each clock's reference register, and the
file holds no ``source``, procedure or loop. A fresh session reads it back
and compares the port slacks, the worst slack and the ``check_setup`` counts
with the source's at SS, TT and FF, within 0.1 ps plus, at TT and FF, the
arrival difference between the SS reference register and the one the
source picks there.

``make views-check`` (``scripts/handoff_check.sh``) opens the set as a user
would: KLayout reads the GDS and the LEF and compares the top cell's outline
with the macro's and the LEF's pins with the netlist's ports
(``scripts/handoff_layout.py``); ``sta`` then times each Liberty view in a
wrapper, with its ``_min`` companion read by ``read_liberty -min``, and the
netlist with its SPEF under the same constraints, which name the ports
alone (each clock at its port, every data port at 0 against its clock, 5 fF
on every output, a hold exception on every path from ``ring_rst_n``, whose
hold paths in ``func`` are all false or blocked by ``test_mode``, no
derate), and compares the worst setup and hold slack of every data port
(``scripts/handoff_timing.tcl``, ``scripts/handoff_compare.py``). A model
that reads a port's slack more than 5 ps higher than the netlist fails the
check. Its bad-input case (``tests/cases/handoff_check/run_case.sh``)
loosens one input's setup arc by 100 ps in the SS view and delays one
output's arcs by 20 ps in the SS companion, and must fail on both ports.
On the delivered set the GDS and LEF agree (outline, 1,119 pins), and at
SS and FF every data port's setup agrees within 1.21 ps, and its hold reads
0 to 1.23 ps below the netlist's, never optimistic; at the two resets the
model is pessimistic in setup (by 757.4 ps at ``ring_rst_n`` and 157.0 ps
at ``rst_n`` at SS). The views carry no derate: the chip's derates apply to them
as to any cell. ``ring_rst_n`` has no removal arc, because the design's
``func`` constraints declare its hold false at the synchronizer; the chip
must treat it as asynchronous (section 6.2).

11. Open and unchecked items
============================

The items below are open or unchecked according to the README's status,
the list of pending sign-off items and the run records. Their figures are
given in the README's table of targets against results.

* Hold margins at the top are thin: +4.0 ps at FF in both modes.
* The port registers miss the specification's port skew of 30 ps at SS:
  ``clk`` ones up to +43.1 ps from their mean and ``ring_clk`` ones up to
  +42.8 ps (section 5). The sign-off's limit of 5% of the period is met.
* The tiles' clock pins lie from 235.8 to 264.5 ps at SS, 28.7 ps apart.
* The recovery targets of release 1.1 for hold buffers, placed cells and
  the top's own power are missed (README).
* A Liberty view read without its ``_min`` companion reads hold at the
  block's outputs too high (section 10).
* The tile's own views are written for one analysis each: the SS view
  reads hold at SS out of a tile up to 18 ps high, and the FF view reads
  setup at FF out of a tile up to 10 ps high, against large margins
  (run R24). Setup at SS and hold at FF agree with flat timing.
* The SRAM has a typical Liberty view only, so every figure that rests on it
  carries a 10% derate and is an estimate, and its 2.5 mW is assumed.
* ASAP7 has no LVS deck, so LVS traces the metal to the cells' pins and
  extracts no device, and its technology LEF has no antenna rules.
* The sign-off deck ran on a sample of the die's windows (115 of 574 at the
  top), and markers of 16 rules that stock blocks also break are
  not judged.
* The scan shift simulation has zero delay, with both clocks in phase, and
  does not check the order of the flops within a chain.
* Pin access on the current south edge has no recorded result. Run R04
  reached every pin on its own layer on the first outline.
* How the chip's mesh lands on the M9 pins, the chip's drop ahead of the
  feed points and any chip routing over the block have not been tried.
