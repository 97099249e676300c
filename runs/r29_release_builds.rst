.. ============================================================================
.. r29_release_builds.rst : release 1.1 candidate builds
.. ============================================================================

R29 Release 1.1 candidate builds
================================

Run R29 holds the two ``make signoff`` builds of release 1.1, each in a
fresh clone with an empty build folder, the tile at 4 threads and the top
at 8. Build A (commit 2a85889) was the first to put the tile of R23, the
views of R24, the tree and chain order of R27, the Vt rule of RV3-4 and
the repair stage with one session a round together. Build B (commit
38daed7) adds the clock tree settings of run R28.

Build A
-------

Build A started at 22:06 and ran beside the clock tree trials of R28 and,
from 23:24, beside build B. Its tile passed ``signoff run`` (28 checks,
lock compared) and its top reached the repair stage:

============ ========= ==================================================
Stage        Time (s)  Result
============ ========= ==================================================
place        800
cts          472       873 balance buffers, 1,940 hold buffers, 27,295 cells
route        182
droute       3,888     0 violations
eco round 1  stopped   see below
============ ========= ==================================================

The repair stage's first session read setup +30.0 ps, hold -22.0 ps, 13
slew misses and 32 clock nets over 55 ps on the routed top. It removed 17
balance buffers ahead of late port registers, made 36 clock driver
copies, inserted 139 hold buffers and 48 delay cells, and found no slew
miss after the delay cells (the second ``repair_design`` read 2 nets over
its margin and none over the limit). Build A was stopped at 00:40, in
round 1's detailed route, to give its cores to build B, which would
otherwise have ended after the session. No figure of build A's routed or
signed-off top exists.

The routed top of build A before the repair stage (``5_route.odb`` and
its SPEF, ``scripts/clock_report.tcl`` at each corner) gives the tiles'
clock pins 222.2 to 232.5 ps at SS and 134.4 to 144.6 ps at FF, 10.3 and
10.2 ps apart, and the ``clk`` data port registers from -0.6 to +31.5 ps of
the mean at SS (-20.5 to +32.5 ps with the registers of every port).

Build B
-------

Build B started at 23:24. Its tile was byte for byte build A's (SHA-256
of ``6_final.odb``, ``6_final.spef``, ``6_final.gds``, ``6_final.v`` and
the views equal), so the tile of R23 rebuilds exactly in a second clone.
The top's clock tree stage gave trial E12 of R28 again (262 balance
buffers, the two idle SRAM chain buffers removed). The detailed route took
4,169 s to 0 violations.

The routed top before the repair stage gives the tiles' clock pins 209.2
to 238.4 ps at SS and 129.4 to 142.7 ps at FF. They are 29.2 ps apart at
SS, wider than build A's 10.3 ps and release 1.0's 26 ps. ``u_tile_3``
(latest) hangs on the root net ``clknet_0_clk`` 51 um away behind five
BUFx4 balance buffers, and ``u_tile_7`` (earliest) on the SRAM chain 97 um
away behind one. The ``clk`` data port registers lie -4.4 to +34.3 ps
from the mean at SS (``u_feeder/word_valid`` latest) and -3.3 to +21.6 ps
at FF, and the ``ring_clk`` ones -15.7 to +15.5 ps at SS.

The repair stage's first session read setup +33.4 ps, hold -14.2 ps, 21
slew misses and 37 clock nets over 55 ps. It removed 23 balance buffers
ahead of late port registers, made 35 clock driver copies and 47 delay
cells, found no slew miss after them, and changed 481 cells.

Each round ran in a session of its own, started by ``flow/lib/eco.sh``,
and no session crashed:

.. code-block:: text

   eco.sh: round 1 in a session of its own, 01:17:09
   eco: setup 0.9 ps, hold -34.8 ps, shift hold -34.8 ps, 0 slew violations, 28 clock nets over 55 ps
   eco.sh: round 2 in a session of its own, 02:29:39
   eco: setup -27.9 ps, hold -34.8 ps, shift hold -34.8 ps, 0 slew violations, 28 clock nets over 55 ps
   eco: setup 27.4 ps, hold 4.4 ps, shift hold 4.4 ps, 0 slew violations, 28 clock nets over 55 ps
   eco.sh: round 3 in a session of its own, 03:35:04
   eco: setup 63.3 ps, hold -6.6 ps, shift hold -6.6 ps, 0 slew violations, 28 clock nets over 55 ps

Round 1's clock driver copies moved port groups late: round 2 read them
up to +52.8 ps after the ``clk`` mean at SS and removed 24 more balance
buffers, and four groups behind the ``u_label_port`` column gates
(+36.6 to +42.5 ps) have no balance buffer left to remove. Round 2 ended
with setup, hold, shift hold and slew met in the flow's reading, but the
28 clock nets over the split bound of 55 ps at SS remained, and since only
round 1 copies drivers they could not go away. Commit 38daed7 counted
them in the decision on another round, so build B went into a third
round that can change none of them (fixed in commit 282d1c2, which stops
after round 2 when the rest is met). The third session's first reading
of round 2's database differs from the end of round 2 (setup +63.3
against +27.4 ps, hold -6.6 against +4.4 ps). One cause that fits is
the port budgets' reference register, which a session picks when it reads
the constraints, before the SPEF, while the ending session kept the one
chosen at its start. It was not checked.

The third round ended at setup +34.0 ps and hold +4.6 ps in both
settings with no slew miss (13,032 s for the stage), and the finish stage
took 143 s. Build B's final top, from its repair stage report, the
database and ``scripts/clock_report.tcl`` at each corner:

=================================== ============= ================ ========
Figure                              Limit         Build B          Result
=================================== ============= ================ ========
Hold buffers (``hold*`` at top)     at most 1,991 2,096            miss
Placed cells (fill, decap, taps     at most 26,900 26,569          met
aside, counted in the database)
``clk`` port registers at SS        30 ps         -34.6 / +44.0    miss
``clk`` port registers at FF        30 ps         -18.2 / +24.1    met
``ring_clk`` port registers SS, FF  30 ps         -11.5 / +20.0,   met
                                                  -6.8 / +15.3
Tile clock pins at SS               26 ps apart   209.2 to 256.3   miss
Clock cells without a load          0             0                met
Flow setup / hold (ps)              0 / 0         +34.0 / +4.6     met
=================================== ============= ================ ========

The sign-off of build B's top (``signoff run signoff/dmap_top.toml``,
started by ``make signoff``) passed ``electrical`` (13 of 13, no slew miss
at SS) and ``slack`` (48 of 48), and reported ``gatesim`` as an error
(its full verdict is in the next section):

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 531 s
           error final/build: yosys exited with 1: .../layout/final.v:120341:
           ERROR: Failed to detect width for identifier \scan_core_lockup_1!

The scan chain order of R27 names each lockup flop's output net after the
flop (``scan_core_lockup_N``), and a Verilog module holds instances and
nets in one name space. Icarus Verilog stops on the same names in the
scan shift check (``'scan_core_lockup_1' has already been declared in
this scope``), Yosys in the label latency check, and OpenSTA drops their
pins from the SPEF in flat timing, so ``scan_shift_top``, ``flat_timing``,
``label_latency`` and ``view_flat`` failed in build B for this one cause.
Commit 6432e1b names the nets ``scan_core_lockup_net_N``; it has
not been built. Build B is therefore no release candidate, and its
sign-off, Vt ECOs and remaining checks had not finished when this record
was committed.

Build B's sign-off as it ended
------------------------------

The sign-off of build B's top ended after this record was first
committed, ``SIGNOFF FAIL`` with 20 checks passed. An earlier text of
this record gave ``clocks`` and ``power`` as passed, read from the run's
log before those checks had ended; as they ended:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 483 s
           fail slew/func/TT: 92.608 ps (at most 60), u_ring/g_scale[8].u_node/store$_SDFF_NP0_/CLK; 12 of 6909 pins over
           fail slew/shift/TT: 92.608 ps (at most 60), u_ring/g_scale[8].u_node/store$_SDFF_NP0_/CLK; 12 of 6909 pins over
   SIGNOFF FAIL dmap_top (not signed off): 20 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, ir, parasitics, clocks, record

``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and
``gatesim`` stopped on the lockup net names in the netlist, and
``parasitics`` on the 25 lockup nets whose SPEF pins were not found.
``record`` failed on figures that moved with the new tree (cell area
4,716.1 against 5,142.8 um2, wire length 361,010 against 368,380 um) and
on the power figure that the failed ``power`` check did not write. The
port skew items passed (``clk`` 44.0 ps at SS against the sign-off's
47.05 ps).

The 12 clock pins over the slew limit are all on one leaf of the ring's
register tree, ``clknet_2_3__leaf_ring_clk_regs``. Its BUFx12 stands at
x = 233 um and its 12 sinks (ring node registers and three lockups) from
282 to 311 um, in the ring's row. The router gives the clock layers (M4
and above) only to clock nets that drive buffers, so this leaf, a net of
register pins, went mostly on M2: its worst pin read 92.6 ps at TT on
build B's final SPEF, 88.5 ps on its routed top before the repair stage,
and 91.4 ps on build A's routed top, so the tree of R27 made it and the
settings of R28 did not. The repair stage's clock split (a copy of the
driver for each far group of loads) left it alone, because it keeps the
last group on a driver that has no load near it:

.. code-block:: text

   eco: clock net clknet_2_3__leaf_ring_clk_regs has no load near its driver, the last group stays on it
   eco: clock net clknet_2_3__leaf_ring_clk_regs, worst load 92.8 ps at SS, 0 driver copies

Commit 801878d splits such leaves at the clock tree stage, ahead of the
leaf balancing, for ``ring_clk``: sinks over 30 um from their driver are
grouped by place, and each group gets a copy of the driver at its centre,
on the driver's input net, which drives only buffers and so keeps to the
clock layers; where no sink is near, the driver itself moves. Trial R29c
ran the clock tree stage of that commit on build B's placed top, at 8
threads (placement parasitics; power at TT with default activity):

.. code-block:: text

   ring_clk leaf clknet_2_2__leaf_ring_clk_regs: 5 sinks beyond 30 um of its driver at (228.1, 82.9), copy clock_leaf_copy_1 at (180.6, 84.2)
   ring_clk leaf clknet_2_2__leaf_ring_clk_regs: 2 sinks beyond 30 um of its driver at (228.1, 82.9), copy clock_leaf_copy_2 at (281.0, 84.0)
   ring_clk leaf clknet_2_1__leaf_ring_clk_regs: 3 sinks beyond 30 um of its driver at (80.5, 82.4), copy clock_leaf_copy_3 at (47.0, 82.4)
   ring_clk leaf clknet_2_1__leaf_ring_clk_regs: 5 sinks beyond 30 um of its driver at (80.5, 82.4), copy clock_leaf_copy_4 at (123.8, 84.0)
   ring_clk leaf clknet_2_0__leaf_ring_clk_regs: 5 sinks beyond 30 um of its driver at (79.3, 80.9), copy clock_leaf_copy_5 at (13.7, 71.4)
   ring_clk leaf clknet_2_3__leaf_ring_clk_regs: driver moved from (233.2, 82.8) to its 12 sinks at (298.7, 84.9)
   ring_clk leaf clknet_3_6_0_u_ring\/output_clock: 2 sinks beyond 30 um of its driver at (343.4, 81.6), copy clock_leaf_copy_6 at (308.1, 84.8)
   ring_clk long leaves: 5 split with 6 driver copies and 1 drivers moved

================================ ============= =============
Clock tree stage, build B's      E12 (build B) R29c
placed top
================================ ============= =============
``ring_clk`` balance target (SS) 390.7 ps      409.7 ps
``ring_clk`` early groups, rnd 1 30            105
Balance buffers                  262           360
Hold buffers                     1,619         1,628
Cells                            25,744        25,857
Clock power at TT                4.44 mW       4.48 mW
Setup / hold (ps)                -7.8 / +0.6   -7.8 / +0.6
================================ ============= =============

The copies load the tree nets above them with up to 65 um more wire, and
the ring's latest port group moved 19 ps later on the estimated wires,
which cost 98 balance buffers on ring groups. A series buffer on each far
group, tried first, moved the target to 439.2 ps and cost 294. Whether
the split leaves stay under 60 ps once routed is read on the release
build, not on this trial, which was not routed. An earlier version of
the first paragraph of this section's source said the sign-off had
passed ``clocks``; that was wrong.

Not done
--------

Release 1.1 has not landed. The power target was not read on build B
(its sign-off had not written its figures), and no top of either build is
signed off. The hold buffers of the routed top were not sorted by cause,
and the clock tree picture of build B was not committed.
