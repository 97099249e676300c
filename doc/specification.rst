.. ============================================================================
.. specification.rst : Eryngium-DMAP datasheet and implementation plan
.. ============================================================================

===================================
Eryngium-DMAP 4D demapper datasheet
===================================

1. Design
=========

Eryngium-DMAP is the 4D set-partitioned demapper of one of the eight slices
of an 800G coherent DSP. Each core cycle it accepts 16 dual-polarization
symbols from carrier recovery, returns one 8-bit label per symbol to the
phase tracker, and writes 7 or 8 four-bit LLRs per symbol towards the FEC.
The eight slices together carry 128 symbols a cycle, which is 136 GBd
dual-polarization. The format alternates by slot between 128-point
set-partitioned PM-16QAM (SP-128) and Gray PM-16QAM, following a
programmable pattern of up to 16 slots.

The block is hardened on ASAP7 at 1.0625 GHz (941 ps) at the SS corner
(0.63 V, 100 C). It is built as eight instances of one hardened tile, top
logic and 16 single-port SRAMs, about 204,000 cells in all. The ports, the
register ring and the cycle behaviour are specified in the interface
specification (``doc/interface.rst``), which is the reference for
verification together with the reference model in ``model/``.

2. Hierarchy and names
======================

The block has two levels of hierarchy. The names below are used by the RTL,
the constraints, the flow and the sign-off configuration.

=============================================== ======================================
Item                                            Name
=============================================== ======================================
Top level (module and sign-off level)           ``dmap_top``
Hardened tile, instances ``u_tile_0`` to ``_7`` ``dmap_tile``
Core clock port and SDC clock                   ``clk``
Register ring clock port and SDC clock          ``ring_clk``
Resets (active low)                             ``rst_n``, ``ring_rst_n``
Modes                                           ``func``, ``shift``
SRAM macro and its wrapper                      ``fakeram7_128x64``, ``dmap_sram_128x64``
Clock gate and synchronizer wrappers            ``dmap_clock_gate``, ``dmap_sync``
Lanes per tile (RTL parameter)                  ``LANES`` = 2
=============================================== ======================================

One cycle of a tile's output is ``LANES`` x 8 LLRs x 4 bits, which fills one
64-bit SRAM word at two lanes. Three lanes would need 768 bits a cycle from
16 SRAMs that read at most 512, so the memories only serve ``LANES = 2``.

3. Data formats and arithmetic
==============================

3.1 Symbols and labels
----------------------

A symbol is 24 bits ``{YQ, YI, XQ, XI}`` with XI in bits 5:0. Each dimension
is a 6-bit two's complement value *r* in -32 to +31. Dimension index *j* is 0
for XI, 1 for XQ, 2 for YI and 3 for YQ. Each dimension is 4-PAM with levels
-24, -8, +8 and +24 (the symbol levels ±1 and ±3 at a scale of 8), coded
00, 01, 11 and 10 (MSB first). The 8-bit label is the four codes
``{YQ, YI, XQ, XI}``, so label bit *i* is bit *i* mod 2 of the code of
dimension *i*/2. Codes 00 and 11 have even parity, 01 and 10 odd.

The SP-128 points are the Gray points whose label has even parity, so label
bit 7 is the even parity of bits 6:0 and the format carries 7 bits per
symbol. Gray PM-16QAM carries all 8 bits.

3.2 Label rule
--------------

The label is the nearest valid point, with ties broken as follows so that
the result is exact.

1. Each dimension takes the hard decision *h*: -24 if r < -16, -8 if
   -16 <= r < 0, +8 if 0 <= r < 16, +24 if r >= 16.
2. In a Gray slot the label is the codes of *h*.
3. In an SP-128 slot, if the codes of *h* have odd parity, one dimension
   moves to its nearer neighbour level *n*. For h = -24 that is -8, for
   h = +24 it is +8, for h = -8 it is -24 if r < -8 and +8 otherwise, and
   for h = +8 it is -8 if r < 8 and +24 otherwise. The penalty of a move is
   (r - n)² - (r - h)². The dimension with the least penalty moves, and of
   equal penalties the lowest dimension index moves.

3.3 LLRs
--------

The distance of a point is the sum over the four dimensions of (r - L)².
For label bit *i* and value *b*, D\ :sub:`b` is the least distance over the
valid points of the slot's format whose label bit *i* is *b*. The LLR of
bit *i* is

    LLR = sat(round((scale x (D1 - D0)) / 64))

where *scale* is the tile's 8-bit unsigned scale, the division rounds half
away from zero, and sat limits the result to -7 to +7. The result is 4-bit
two's complement, and a positive LLR favours 0. An SP-128 symbol gives the
LLRs of bits 0 to 6 and a Gray symbol those of bits 0 to 7.

The model in ``model/dmap_model.py`` computes D\ :sub:`b` as a plain minimum
over the 128 or 256 points and is the reference for every bit. Its
self-test (``model/test_model.py``) checks it against the decomposition that
the RTL uses, and ``model/gen_vectors.py`` writes the vectors in
``tests/cases/lane_vectors.hex`` that the testbench compares with the
design.

4. Units and pipeline
=====================

4.1 Units
---------

The top holds the feeder and slot sequencer, the label port, the LLR packer
with the 16 SRAMs, the register ring, the commit logic on the core side, and
the reset synchronizers. Each tile holds two identical lanes. A lane has a
distance-metric unit for each dimension, a parity-constrained nearest-point
search and a max-log LLR tree, followed by the scale multiply, rounding and
saturation.

4.2 Label path
--------------

The label returns to carrier recovery inside the phase tracker's loop, so
its latency is bound to 8 cycles from the symbol pins to the label pins. The
path has six registers, listed in the table below, and two stages are held
in reserve for the wire from the south pins to a tile and back.

======= ================================== ======================
Edge    Register                           Placed in
======= ================================== ======================
n       ``sym_data`` port register         top band, beside pins
n+1     tile input register                tile, south rows
n+2     distance metrics                   tile lane
n+3     hard decisions, parity, penalty    tile lane
n+4     constrained label                  tile, south rows
n+5     ``label_data`` port register       top band, beside pins
======= ================================== ======================

4.3 LLR path
------------

The levels are 16 apart, so every squared distance difference that matters
is a multiple of 32 once each dimension is taken relative to its hard
decision. In those units each dimension reduces to the parity of its hard
decision and its flip penalty (0 to 16), and a group of dimensions costs 0 at
the parity of its hard decisions and its least flip penalty at the other
parity. The tree therefore joins the two dimensions of each polarization, and
then each dimension's leave-one-out partner over both polarizations, with an
XOR and a minimum and no adder. For a Gray slot the parity constraint is
dropped by taking the smaller of the two costs. D1 - D0 of each bit then
fits in six bits, and the difference is clamped where every non-zero scale
saturates.

The scale does not need a multiplier. One table per tile turns the word's
scale into the seven least differences that reach each LLR step, and each
LLR is found by comparing its difference with them, which gives exactly
``sat(round(scale x (D1 - D0) / 64))``. The LLR registers load five cycles
after the tile input register, the same for every word.

The format bit travels with every word from the feeder to the packer, and
the scale is captured with every word at the tile input, so a format switch
costs no cycle and all LLRs of one word use one scale.

5. Memories and the packer
==========================

5.1 Gearboxes
-------------

Each symbol position has its own gearbox, which packs that position's 7 or
8 LLRs a cycle into 32-bit slices of eight LLRs. All 16 positions see the
same format sequence, so their gearboxes complete slices in the same cycles,
and ``llr_data[32k+31:32k]`` only carries the stream of position *k*. A
partial slice waits for the next word and is never padded, because padding
would shift the FEC's LLR stream.

The eight tiles take the same valid, format and reset in every cycle, so
their ``llr_valid``, ``llr_format`` and ``label_valid`` outputs are equal.
Each gearbox takes the valid and format of its own tile (positions 2t and
2t+1 from tile t), and each column's label gate takes its own tile's
``label_valid``, so no enable runs across the band from a single tile. The
``label_valid`` port register takes tile 4's, beside the middle pins. Run R12 had one tile drive all 48 gearbox gate enables and
missed setup by 35.2 ps at the gates of positions 13 to 15, about 350 um
away.

5.2 FIFO
--------

Each tile column has two SRAMs, A and B, which hold one FIFO of 256 words of
``{position 2t+1 slice, position 2t slice}``. Logical word *w* lies in SRAM
*w* mod 2 at address *w*/2. SRAM A may be written at even access edges and
read at odd ones, and SRAM B the reverse, so each SRAM is written on
alternate cycles and read on the others. A word that arrives in the wrong
phase waits one cycle in a write skid register. One controller drives all
16 SRAMs, and the columns move in lockstep. A set of slices that completes
when the FIFO holds 256 words is dropped in every column and counted.

5.3 Read-ahead and gaps
-----------------------

``llr_gap`` is registered at the pin and once more before it reaches the
beat decision, so a gap in pin cycle *c* forbids the beat in pin cycle
*c+3* (G = 3). Beats leave from a read-ahead buffer in each column. A read
decided in cycle *c* loads the SRAM-facing registers at edge *c+1*, is
sampled by the SRAM at *c+2* and reaches the buffer at *c+3*, from where the
beat loaded at *c+4* can take it. A read is issued only when a buffer place
is free, counting the place that the beat of the same cycle empties, and the
place is reserved at issue. When a gap stops a beat, the buffer keeps one
more word, and a read that then has to wait loses its SRAM phase for two
cycles. A buffer of four words a column covers every read in flight and
those two cycles, so a gap costs exactly one beat when there is a backlog,
and three places would not. The ``gaps`` run of the testbench checks the
beat rate against the gaps. Because the depth is even, word *w* always lands in place *w* mod 4, so each
place is filled from one SRAM only.

The worst sustained load is a run of SP-128 slots (0.875 words a cycle)
against one gap in 16 cycles (0.9375 beats a cycle), and mixed traffic with
equal SP-128 and Gray slots needs 0.9375 words a cycle against the same
gaps. The FIFO depth of 256 words covers 256 cycles of Gray input with no
beat taken.

5.4 SRAM timing
---------------

The SRAM Liberty is typical only, so every timing figure that rests on it
carries a 10% derate and is marked as an estimate. Its inputs need 50 ps of
hold at every corner. The SRAM clock pins are taken from a branch ahead of
the registers that drive them, sized so that the advance is at least 60 ps at
FF (about 120 ps at SS). This meets the hold by skew rather than with
thousands of hold buffers on the 1,168 SRAM inputs, and setup into the SRAM
keeps more than 700 ps at SS.

6. Clocks, resets, crossings and test
=====================================

6.1 Clocks
----------

The clocks are listed in the table below. ``clk`` and ``ring_clk`` are
asynchronous to each other.

============ ======= ========== ================= ================ ==========
Clock        Mode    Period     Setup uncertainty Hold uncertainty Source
============ ======= ========== ================= ================ ==========
``clk``      func    941 ps     30 ps             8 ps             pin
``ring_clk`` func    5 ns       150 ps            150 ps           pin
``clk``      shift   10 ns      30 ps             8 ps             pin
``ring_clk`` shift   10 ns      150 ps            150 ps           pin
============ ======= ========== ================= ================ ==========

Timing uses a 5% on-chip variation derate, early and late, on cells and
nets, and 10% on the SRAM.

6.2 Register ring
-----------------

The ring is a chain of stages on ``ring_clk``: an input register on the
rising edge, then node 0 to node 8 each on a falling-edge stage with a
rising-edge pass stage between nodes, and an output register on the rising
edge. Node 0 (slot table, commit and status) is at the west end and nodes 1
to 8 (one tile's scale each) run along the band. Every register-to-register
path inside the ring joins opposite edges, and the shadows load through
clock gates from the node's falling stage, so every ring-domain hold path
has half a ring period of margin against the 150 ps hold uncertainty.

A commit is a four-phase request and acknowledge. The request is raised by
the ring after the commit word has passed node 8 and is synchronized into
``clk``. On its rising edge the core loads the shadows, which every node
holds locked while the commit is open, so the bus is a qualified crossing,
and raises the acknowledge. Status returns through the same handshake.

6.3 Resets
----------

Each clock domain has its own reset synchronizer, ``dmap_reset_sync``: two
flops with asynchronous clear, then two plain flops whose last output is the
domain's reset. Only that last output drives synchronous resets, input
masking and clock-gate enables, so an assertion that lands close to an edge
cannot reset part of the logic one cycle before the rest. ``rst_n`` is
asserted and released synchronously to ``clk`` within a 470 ps budget, so
that all eight slices of the DSP leave reset on the same edge. Each domain
also sees the other's reset through a ``dmap_sync``. The configuration is
cleared only while both resets are asserted. The exact edges are given in
section 7 of the interface specification.

Scannable logic uses synchronous resets, because no ASAP7 scan flop has an
asynchronous reset. The four asynchronous-clear flops of the two reset
synchronizers are the only flops outside the scan chains, apart from the
first stages of the clock-domain synchronizers.

6.4 Crossings
-------------

The crossings between ``clk`` and ``ring_clk`` are listed in the table
below. Each is bounded in the constraints by a maximum delay of one core
period with clock latency ignored, and its hold check is removed.

===================================== ============= ========================================
Signal                                Scheme        Reason
===================================== ============= ========================================
commit request (ring to core)         synchronizer  level of a four-phase handshake
commit acknowledge (core to ring)     synchronizer  level of a four-phase handshake
ring reset state (ring to core)       synchronizer  level of one ``ring_clk`` cycle or more
core reset state (core to ring)       synchronizer  level, used only as given below
shadow scales, slot table, count      qualified     locked while the request is high
COMMIT clear bit                      qualified     locked while the request is high
status snapshot (core to ring)        qualified     held while the acknowledge is high
``ring_rst_n`` pin                    reset         asynchronous pin, ``dmap_reset_sync``
===================================== ============= ========================================

The ring's reset lasts at least one ``ring_clk`` cycle, over five ``clk``
cycles, so the core always sees it. The core's reset can last three ``clk``
cycles, less than one ``ring_clk`` period, so the ring's synchronizer can
miss it. The ring needs the core's reset only for the clear of both resets,
which is held for eight ring cycles (interface specification, section 7.3),
and to ignore the acknowledge, where the core's wait of 15 cycles after its
reset covers a short reset that the ring missed.

6.5 Test
--------

Scan is full scan on SDFH flops (SDFL on the ring's falling edge) with 8 core
chains and one ring chain. Each core chain runs from a ``scan_in`` pin on the
west edge through the top band and all eight tiles (tile chains enter on the
tile's west edge and leave on its east edge) to ``scan_out`` on the east
edge, so no chain mixes clocks. Clock gates (ICGx1 behind
``dmap_clock_gate``) enable each pipeline-stage group from its valid bit, or
from the valid or the core reset where the group holds state, and their test
enable is ``scan_en``. In ``func`` the constraints hold ``scan_en`` and
``test_mode`` at 0 and in ``shift`` at 1. With ``test_mode`` high the
asynchronous flops of the reset synchronizers are bypassed. The chains are
stitched in layout, so the RTL declares the scan ports and drives
``scan_out`` low.

The ring chain alternates rising-edge and falling-edge flops, so each hop
joins opposite edges and keeps half a period of hold margin against the
150 ps uncertainty of ``ring_clk``. The ring has 572 rising-edge and 320
falling-edge scan flops, so the 251 hops left between two rising-edge flops
each take a falling-edge lockup flop (DFFLQNx1) clocked from the launching
flop's clock net. A falling-edge element holds the bit of the rising-edge
element before it, so the ring chain shifts one bit per rising-edge flop
and every element inverts.

6.6 Clock trees
---------------

The tree builder puts the clock gates on one tree and the free registers
on another, and balances the gated branches only coarsely. It inserts no
dummy loads, and its leaf buffers are BUFx4, since a leaf drives at most
15 clock pins. The tiles' and
the SRAMs' clock pins are taken off ``clk`` before the tree is built, since
on the gates' tree the tiles' insertion set the latency of every branch. A
buffer at the ``clk`` pin then drives the tree's root and a chain of buffers
along the SRAM row, one at each SRAM pair, and the chain's end buffers that
no SRAM takes are removed once the SRAMs are hung. Each tile is driven by its own
buffer from a tap of the tree that arrives its mean insertion plus 40 ps
ahead of the latest port group at SS. After the tree is built, the loads of each leaf net are grouped by their
active edge. The target is the latest group at SS that holds a port
register or a tile clock pin. Each such group of ``clk`` and ``ring_clk``
that arrives more than 10 ps before the target, and each other group that
arrives more than 30 ps before it, is given a BUFx4 ahead of its loads, one
stage per round. This is meant to keep the port registers within the 30 ps
port-skew limit of section 8.2 across the band, and groups that hold no port
register are not padded further than the mean needs. The routed top of run
R34 misses that limit at SS, with +43.1 ps. The edges are kept apart because a falling
edge leaves the tree up to 40 ps after the rising one. A tile's clock pin is
balanced as a group that arrives at the pin plus the tile's mean insertion
delay from its timing view, so the tile's flops are clocked with the top's
registers. Each SRAM is then driven by its own buffer from a tap of the
tree or of the SRAM chain that arrives at least 60 ps ahead of the SRAM's
launching registers at FF, which covers the SRAM inputs' hold (DR-07).

Once the leaves are balanced, the core chains are stitched again inside
each column. The column's scan flops are grouped by the leaf net on their
clock pin, the groups are dealt to the column's eight chain segments by
height, and each segment takes its groups west to east and ends at the
tile. A hop whose capturing clock arrives more than 20 ps after the
launching one at FF, between two rising-edge elements, takes a
falling-edge lockup flop clocked from the launching element's clock net,
beside a tile's scan pin too. The chain count, the west-to-east path and
the tile segments are those of the stitching in placement.

7. Floorplan and power
======================

7.1 Top
-------

The top is a 3:1 rectangle with the long side south, 404.2 x 134.733 um
(54,459 um2). Its width is set by the eight SRAM columns (section 8.1). The
eight tiles stand in one row at the top of the core, each above its own
eighth of the south edge, at a pitch of 49.968 um (a whole number of M5
tracks), so the plain channels between them are 1.868 um wide. The band below
the tiles is 102.06 um tall and holds the top logic and the SRAM pairs. In
each column SRAM A is mirrored (MY) with its M4 pins facing east and SRAM B
is unrotated with its pins facing west. The slice between them holds only the
registers that face the SRAM pins, under a soft placement blockage. The pairs
stand 10 um above the south edge, so about 7 um of rows along the south pins
hold the port registers and the 72 um between the SRAM tops and the tile pins
hold the gearboxes, the packer's buffers and the ring. No top signal crosses
a tile, so M7 over the tiles stays almost free. Rows stand only in the band,
because a row under a tile would carry only taps, fill and rails for the
router to read.

The top's own cells fill about a third of the band's free area, but they
gather under the tile pins, where the gearboxes meet the tiles' LLR outputs.
Placement therefore aims at a density of 55% (70% in the tile) and pads
every cell by one site on each side in every legalization, and hold repair
may use the platform's delay cells (HBxp67, RVT), which the flow's
fractional-drive rule bars elsewhere: one gives the delay of several buffers.

All wide buses and the slot strobe leave the south edge, 1,031 pins on M4
and M6 alternating pin by pin, at x positions on the M5 and M7 track grids
so that the router can drop a via onto each. Both layers are horizontal, so
the pins are placed one by one from the committed pin-order file
``flow/dmap_top/pin_order.csv``, which is also a hand-off view. The ring and
``scan_in`` pins are on the west edge and ``ring_out`` and ``scan_out`` on
the east edge, from 70 um down, above the SRAM pairs.

7.2 Tile
--------

The tile outline is derived from the first synthesis at 58% utilization,
with every flop counted as an SDFHx1 scan flop (0.36 um2), which gives
48.1 x 29.43 um (1,415.6 um2, section 8.1). Its width fits the 49.968 um
column pitch with a channel of 1.868 um. Its data pins are on the south edge on M5, grouped by
lane in the spine order, with the clock and the control inputs in the
middle. Scan inputs are on the west edge and scan outputs on the east edge.
The tile routes on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only.

7.3 Power grid and IR drop
--------------------------

The tile grid uses M1 and M2 rails and M5 and M6 straps, with its power pins
on M6. The top adds M7 straps over the tiles that tie the tile pins to an M8
and M9 mesh, which carries the power, and reaches the SRAM supply pins on
M4 through a macro grid. The static drop limit of 3% per rail is shared as
1.0% inside the tile and 2.0% from the feed points to the tile pins and the
top cells, because the drops of the two levels add. Each SRAM is taken as
2.5 mW.

8. Budgets
==========

8.1 Cells and area
------------------

The plan put the tile at about 24,000 cells. The first synthesis of the
complete tile gave 5,673 cells (778 flops, 6 clock gates, 714.7 um2, or
771.5 um2 with every flop counted as SDFHx1), a quarter of the plan, because
the LLR tree needs no adder and the scale needs no multiplier (section 4.3).
The top's own logic came out at 1.7 times its plan (19,822 cells, 6,633
flops), mostly in the packer's read-ahead, skid and port registers. The
planned size was corrected, not padded, and the table below gives the plan
and the synthesis of the committed RTL. Cells
are standard cells without fill, taps or decap.

================= ============ ===================== ======================
Level             Cells (plan) Cells (synthesis)     Outline
================= ============ ===================== ======================
``dmap_tile``     24,000       5,673                 48.1 x 29.43 um
``dmap_top`` own  12,000       19,822                band of 404.2 x 102 um
SRAMs             16           16                    16.72 x 21.6 um each
Total             204,000      65,206                404.2 x 134.733 um
================= ============ ===================== ======================

The tile's core is 46.98 um wide (the tile less its own margins) and 105
rows of 0.27 um tall, which holds 771.5 um2 at 58%, so the tile is
48.1 x 29.43 um (1,415.6 um2, against the ceiling of 1,440 um2).

The top's width is set by what it holds. Each SRAM pair with its slice is
48.04 um wide (2 x 16.72 + 14.6 um), and run R12 found the slices less than
5% full, so the slice is kept. Eight pairs at the tile pitch of 49.968 um
span 7 x 49.968 + 48.04 = 397.82 um. The outer SRAMs' 2 um halos and the
1.08 um core margins must lie inside the die, which gives 403.98 um, and the
die is 404.2 um wide so that the tile row, snapped to the M5 grid, still
leaves both outer halos inside the core. The 3:1 outline gives
134.733 um, and the die is 54,459 um2 against the ceiling of 55,000 um2.
The tile row stands at the top of the core (y = 104.064 um) and the band is
what is left below its 2 um halo, 102.06 um. The first outline, 464.8 x
154.9 um, had been sized for the planned 112 um tile, and its 68 um strip
north of the tiles held only the grid while the band below them was crowded
(runs R08 to R12).

8.2 Boundary timing
-------------------

The port budgets are those of the interface specification, counted from the
mean clock arrival at the port registers. Port registers must lie within
30 ps of that mean, so the top clock tree is balanced over the whole width.
In the hand-off SDC each budget counts from the clock pin of the register
nearest its clock's mean arrival at SS (``-reference_pin``), so it follows
that register's own arrival at every corner.

The tile's budget at its boundary is derived from the top floorplan. A port
register along the south pins is about 95 um from the tile's south pins,
which a buffered wire crosses in well under the 500 ps that the top keeps for
each crossing (below). The tile's inputs go straight into
flops and its outputs come straight from flops, so the tile gets an input
and an output delay of 376 ps (40% of the period) on every data port, which
leaves the top at least 500 ps for each crossing of the boundary. The tile's
clock insertion is read from its timing model, and the top drives each tile
clock pin early by that amount.

The tile's timing views give each input constraint as a table of the clock
slew at ``clk`` and the data slew at the pin, with the tile's derates, and
each clock-to-output arc as a table of the clock slew and the load, so that
every copy is timed at the slews that the top delivers to it. Each input
carries the range of its capacitance. One view serves each corner, so the
SS view takes its output arcs from the late analysis, for setup, and the FF
view from the early analysis, for hold. How far the views may read better
than flat timing is given in section 9.1.

8.3 Label latency
-----------------

Six registers from symbol pins to label pins give a latency of 6 cycles
against the limit of 8, so no extra stage is added for the wire.

9. Verification and sign-off
============================

The testbench ``tb/dmap_tb.sv`` is self-checking at the top level and is
written from this specification and the interface specification. Its runs
are listed in ``design.json``. The sustained workload prints
``FIGURE symbols_per_cycle`` (symbols whose labels and LLRs were all checked,
over the cycles from the first to the last input) and gives the activity
for power. The tile is tested where it stands, through the top.

The machine's ``signoff`` command is the sign-off. Its configurations are
``signoff/dmap_tile.toml`` and ``signoff/dmap_top.toml``, each including its
level's locked limits.

9.1 Project checks
------------------

The checks in the table below cover what the ``signoff`` command does not
measure. ``make signoff`` rebuilds both levels and runs the command on each,
the tile's beside the top's build and the top's beside these scripts, each
of which is also run once on a bad input.

======================== =========================== ===========================================
Check                    Script                      Fails when
======================== =========================== ===========================================
Scan shift               ``scripts/scan_shift.py``   a chain is open, forked or mixes clocks, or
                                                     its output differs from the traced delay
Flat timing              ``scripts/flat_timing.sh``  setup or hold is negative at SS or FF with
                                                     both final netlists and SPEFs, or a net is
                                                     not annotated
Views against flat       ``scripts/view_against_flat.py`` a tile pin's worst slack reads more than
                                                     5 ps better with the SS view than flat in
                                                     setup at SS, or better at all with the FF
                                                     view in hold at FF, or a pin is timed flat
                                                     only
Four-state reset         ``scripts/reset_x.sh``      a control output is unknown after reset
Vt mix                   ``scripts/vt_mix.py``       SLVT is over 32% or RVT under 30% of cells
Layout targets           ``scripts/check_floorplan.py`` outline, pins, layers, keep-outs, chains
Label latency            ``scripts/label_latency.py`` a symbol-to-label path has more than 8
                                                     registers or a port is not registered
Clock report             ``scripts/clock_report.tcl`` (report only) insertion and port skew
Hand-off SDC             ``scripts/handoff_sdc.sh``  a port's setup or hold slack, the worst
                                                     slack or a ``check_setup`` count differs
                                                     from the source SDC's at SS, TT or FF
Path classes             ``scripts/path_classes.sh`` (report) a top path falls in no class, or
                                                     the worst path lies outside every class
Scan hop hold            ``scripts/shift_hold.sh``   a hop is not in the timing graph, a chain
                                                     flop is not shifting, a hop stays untimed,
                                                     or a hop's hold at FF in shift is negative
======================== =========================== ===========================================

The checks have known limits. The scan shift simulation has zero delay, so
hold and setup on the chains come only from timing in ``shift`` mode, and it
does not check the order of the flops within a chain, nor a flop whose scan
enable is tied to another net that is high in shift. Only the shift itself
is simulated, with both clocks in phase. The label latency count leaves out
the 548 registers that sit on feedback loops (slot tables, commit and ring
state), because a path through a loop has no finite count. The flat timing
takes its port budgets from the mean clock arrival over every register, the
tiles' flops and the SRAMs included, where the top's own timing leaves them
out, and hold inside a tile reads 4 to 6 ps worse flat than alone. The views
against flat compare each tile pin's slack with CRPR off and without the
paths from and to the top's ports in both analyses, because the timer's
slack at a pin inside a path can carry another path's CRPR credit and the
port budgets count from a different mean in each analysis. The layout
target check takes a non-scan flop for a lockup when its D is driven, through
buffers and inverters, by a scan flop or a tile's scan output and its output
reaches only scan inputs of flops or tiles; its bad cases are a lockup-type
flop on no chain and one fed by a tile's data output, and a lockup on a
chain in the wrong place (between two flops of opposite edges) is not
detected. The hand-off SDC check allows 0.1 ps for rounding and, at TT and
FF, the difference between the clock arrivals of the SS reference register
and of the register that the source SDC picks at that corner, so a budget
error smaller than that difference is caught only at SS.

In ``shift`` mode every clock gate has its SE pin at 1, and sta then passes
no rising edge through it, so the registers behind the gates are unclocked
in sta and their scan hops untimed. Flat timing reads the same constraints
and leaves those hops out. The scan hop hold report times them again with
``scan_en`` released and case analysis 1 on every scan flop's SE pin, which
leaves the gates open as they are while shifting. The sign-off times them in
its own ``shift`` mode. The path class report times the tiles by their
views, as the sign-off does, and the scan hop hold report times them flat.

9.2 RTL freeze
--------------

The RTL (``rtl/`` and the SRAM model in ``sim/``) is frozen at the content
of commit 3aac3e5, which no later commit has changed. Coverage of lines and
branches runs in CI at both levels from the freeze on. A change to the
frozen RTL needs a reason from a report, a review or a failing test, and a
change asked for after sign-off is made as an ECO on the frozen database.
