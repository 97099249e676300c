.. ============================================================================
.. r32_release_1_1.rst : the fifth release 1.1 build
.. ============================================================================

R32 Release 1.1 build of commit 2ee83a1
=======================================

Run R32 is one ``make signoff RELEASE=1`` of commit 2ee83a1 in a fresh
clone with an empty build folder, the tile at 4 threads and the top at 12,
started at 21:08 UTC on 2026-12-24. Commit 2ee83a1 is R31's commit fb45be2
with:

* the delay cell guard of the repair stage that reads only the paths that
  the cell slows (commit f7fe148, trial R31a);
* ``dmap_top_vt``'s ``frozen`` exceptions without ``hold*``, which matched
  no change in R31 (commit 03f4142);
* a false path in both modes' constraints from ``rst_n`` through the first
  reset synchronizer flop's ``QN`` to the second flop's ``D`` (the path on
  which R31's flat timing failed; argument in the integration notes,
  section 6.1);
* the top's flow at 12 threads in place of 8;
* ``make signoff RELEASE=1``, which makes each sign-off a ``--record`` run
  without ``drc`` and ``mutants`` followed by a whole ``--release`` run.

The exception on R31's databases
--------------------------------

Before the build, the exception was tried on R31's final netlists and
SPEFs, in a scratch copy of R31's clone with the new constraints:

* ``scripts/flat_timing.sh --modes func``: func setup at SS from -7.5 ps
  to +48.9 ps, hold at SS +5.3 ps unchanged;
* ``signoff run signoff/dmap_top.toml --only
  sdc,exceptions,constrained,slack``: all four pass (``slack`` 48 of 48),
  setup +62.5 ps (R31's whole run: +9.1 ps, on this path), hold +1.3 ps,
  ``exceptions`` 18;
* ``scripts/handoff_sdc.sh --modes func --corners "ss ff"`` on R31's
  ``dmap_top_vt``: the plain SDC carries the exception with its comment,
  and it times as the sourced one (``HANDOFF SDC PASS``).

Tile
----

``make final-tile`` took 1,387 s and ``make vt-tile`` 323 s. The tile's
``6_final.odb`` has the SHA-256 of R29 to R31 (7d29df84...). Its record
runs ended ``SIGNOFF PARTIAL`` (``drc`` and ``mutants`` not run, as
intended) and its release runs:

.. code-block:: text

   SIGNOFF PASS dmap_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmap_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The record runs moved the tile's rows of ``runs/signoff.csv`` within 2%
(hold 13.38 to 13.03 ps, setup 92.8 to 94.8 ps, wire length 18,151 to
18,124 um).

Top up to the repair stage
--------------------------

At 12 threads the top's placement differs from R31's (8 threads). The
stages took: synthesis and floorplan to 21:38, placement 18 minutes,
clock tree 8 minutes, global route 3 minutes, detailed route 54 minutes
(R31: 69 at 8 threads; its first pass took 18.5 minutes against 25).

================================= ============ ============
Figure                            R31          R32
================================= ============ ============
Hold buffers after the tree       1,628        1,847
Setup at SS after the tree        -7.8 ps      +13.1 ps
Hold buffers added at global rte  315          69
Repair stage start: setup / hold  +35.4/-18.6  +57.0/-22.4
================================= ============ ============

R31's -7.8 ps after the tree was the ``rst_n`` path that the exception
now removes.

Repair stage
------------

Each round runs in an openroad session of its own and routes every net
again from its guides.

====== ============= ================================ ===============================
Round  Time          Start                            Edits
====== ============= ================================ ===============================
1      23:04-00:01   setup +57.0, hold -22.4 ps,      29 balance buffers removed, 47
                     14 slew misses, 39 clock nets    clock driver copies, 23 delay
                     over 55 ps                       cells; 553 cells changed
2      00:01-00:55   setup +22.0, hold -24.6 ps,      20 balance buffers removed; 22
                     0 slew misses                    cells changed
3      00:55-02:02   setup +24.1, hold +5.2 ps,       slew repair; 6 cells changed,
                     3 slew misses                    12 nets routed again
====== ============= ================================ ===============================

Round 1's delay cells include an HB1 on the second synchronizer flop's
clear pin (guard 62.9 ps) and an HB4 on the first's (272.9 ps); R31's
round 1 gave the second flop's pin none. Round 2 ended with setup
+24.1 ps and hold +5.2 ps at FF in both modes, but its route left three
ring scan paths over the 320 ps slew limit at SS:

.. code-block:: text

   u_ring/g_hop[1].pass_register[27]$_DFF_P_/SI       330.5 ps
   u_ring/g_scale[3].u_node/_144_/A                   328.9 ps
   u_ring/g_scale[3].u_node/node_data[24]$_DFF_N_/QN  328.9 ps

so the stage ran a third round, which resized or buffered six cells and
routed every net again as the others do (about 60 minutes, 12 of them
beside a CI run on the same machine). It ended at setup +23.8 ps at SS and
hold +5.3 ps at FF in both modes, with no slew miss, and ``make
final-top`` passed at 02:05 (15,772 s; R31 16,168 s at 8 threads with
two rounds). The finish stage reads 2,109 hold buffers at the top
(R31 2,096; target at most 1,991).

Top sign-off: the record run
----------------------------

The top's ``--record`` run (every check but ``drc`` and ``mutants``) ended
at 02:12:

.. code-block:: text

   SIGNOFF PARTIAL dmap_top (not signed off): 27 passed; not applicable: frozen, antenna, rebuilt, record; not run: mutants, drc, faults

``slack`` passed 48 of 48 items, ``clocks`` 16 of 16, ``electrical`` 13 of
13, ``exceptions`` 3 of 3 (18 exceptions), ``lvs``, ``routing``,
``equiv``, ``rtl``, ``gatesim``, ``bench``, ``power`` and ``ir`` all
passed. Its figures beside the rows of ``runs/signoff.csv`` that it
replaced (release 1.0's):

=============================== ============ ============
Figure                          1.0 record   R32
=============================== ============ ============
Setup slack at SS               +33.1 ps     +22.8 ps
Hold slack at FF                +1.8 ps      +5.3 ps
Cell area of the top's cells    5,142.8 um2  4,749.1 um2
Power on the workload at TT     134.26 mW    131.36 mW
Wire length                     368,382 um   362,286 um
Exceptions / excepted ends      16 / 956     18 / 958
=============================== ============ ============

The hold slack is above the +1.7 ps floor that the recovery targets set.

Project checks and the clock report
-----------------------------------

Flat timing (``scripts/flat_timing.sh``, both final netlists and SPEFs)
passed in ``make signoff`` at 02:32:

.. code-block:: text

   mode   corner  setup wns  setup tns   hold wns   hold tns  unannotated   time  result
   func   slow         10.5        0.0       26.5        0.0            0   149s  pass
   func   fast        232.3        0.0        5.3        0.0            0   128s  pass
   shift  slow        421.6        0.0       39.5        0.0            0    83s  pass
   shift  fast        691.5        0.0        9.8        0.0            0    84s  pass

From ``scripts/clock_report.tcl`` on the final top (R31 beside it):

=================================== ============== ================ ================ ========
Figure                              Limit          R31              R32              Result
=================================== ============== ================ ================ ========
Hold buffers (``hold*`` at top)     at most 1,991  2,096            2,109            miss
``clk`` data port registers at SS   30 ps          -34.8 / +44.0    -20.1 / +28.4    met
``clk`` data port registers at FF   30 ps          -18.5 / +24.9    -10.0 / +14.9    met
``clk`` all port registers, SS, FF  30 ps                           +40.6, +26.3     miss (SS)
``ring_clk`` port registers SS, FF  30 ps          +23.0, +16.7     -5.3 / +20.1,    met
                                                                    -1.9 / +18.4
Tile clock pins at SS               26 ps apart    209.1 to 256.5   209.2 to 259.4   miss
Clock cells without a load          0              0                0                met
=================================== ============== ================ ================ ========

The latest ``clk`` register among all ports' registers at SS is
``u_packer/g_position[0].u_gearbox/held[12]`` (+40.6 ps); the sign-off's
``clocks`` check passed 16 of 16 items. The SRAM advance, the placed
cell count and the power breakdown were not yet read when this was
written. The top's clock tree at SS (``make clock-picture``):

.. image:: r32_top_clock_tree.png

Where the build stands
----------------------

At 02:35 UTC, 5 h 27 min after the start, ``make signoff RELEASE=1`` was
in its last part: the tile's and ``dmap_tile_vt``'s record and release
runs had passed, the top's and ``dmap_top_vt``'s ``--release`` runs (the
top's DRC takes about 40 minutes) and the remaining project checks
(path classes, shift hold, power breakdown, Vt mix, the ECO netlists'
flat timing, views and their checks) were running. Its result is not in
this record, and ``runs/signoff.csv`` keeps release 1.0's rows. Release 1.0 stays the signed-off release until a build of
release 1.1 passes every sign-off and project check and is recorded.
