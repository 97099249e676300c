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
3      00:55-        setup +24.1, hold +5.2 ps,
                     3 slew misses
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

so the stage ran a third round, which routes every net again as the
others do (about 55 minutes).

Where the build stands
----------------------

At 01:05 UTC the top's repair stage was in round 3; the top's sign-off,
its Vt ECO and the project checks had not started. Release 1.0 stays the
signed-off release until a build of release 1.1 passes every sign-off and
project check.
