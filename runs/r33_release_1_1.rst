.. ============================================================================
.. r33_release_1_1.rst : release 1.1 build with the core reset mend
.. ============================================================================

R33 Release 1.1 build of commit 215cb66
=======================================

Run R33 is ``make signoff RELEASE=1`` of commit 215cb66 in a fresh clone,
the tile at 4 threads and the top at 14. Commit 215cb66 is R32's commit
2ee83a1 with:

* the core reset mend (commit cc8c97d): the label port and the packer stay
  in reset while ``rst`` or ``tile_reset``, a register copy of the tiles'
  own reset register, is high, so that a reset of one cycle in test mode
  lets no label or LLR of a word accepted before it out;
* the locked testbench with its ``core_reset`` run (six one-cycle
  ``rst_n`` pulses in full-rate traffic with ``test_mode`` high);
* ``ring_rst_n``'s hold exceptions limited to the ring reset
  synchronizer's clear pins and the paths through their clear arcs, and,
  in ``shift``, the ring inputs' budget for ``ring_rst_n`` in place of the
  941 ps bound, so that the test-mode bypass to the third flop is timed
  for setup and hold (commits cc8c97d and 215cb66);
* up to 12 passes of delay cells in the repair stage's shift pass (commit
  ff88e27);
* the top's flow at 14 threads in place of 12.

The RTL mend, on the bench
--------------------------

``signoff run signoff/dmap_top.toml --only lock,design,bench`` with the
locked testbench:

.. code-block:: text

   RTL of 24f5399:  FAIL  bench  15 of 16 items passed
                    fail run/test=core_reset: BENCH FAIL after 12 errors, after:
                    ERROR clk edge 999, ring edge 188: label_valid high with no labels due
   RTL of cc8c97d:  PASS  bench  16 of 16 items passed

With ``coverage`` and ``mutants`` the top passed all five checks
(``mutants`` 2 of 2 items, 258 s), and the tile's bench 14 of 14.

Two builds stopped at the repair stage
--------------------------------------

The first build started from commit cc8c97d (ff88e27 for its repair
stage), with ``ring_rst_n`` at a zero input delay against the ideal
``ring_clk`` edge and its 941 ps bound on every path from it in both
modes. The tile came out byte for byte as in R29 to R32 (``6_final.odb``
7d29df84...), and both tile configurations passed their ``--release``
runs. On the top's clock tree database the bypass path read -362.7 ps of
hold at FF in ``shift`` (``ring_clk`` at the third flop 273.6 ps, 150 ps
of hold uncertainty, 71.2 ps of data path through one HB4), and the
repair stage's first round began at:

.. code-block:: text

   eco: setup 57.4 ps, hold -25.1 ps, shift hold -437.3 ps, 29 slew violations, 42 clock nets over 55 ps

The worst shift hold there is not broken down by endpoint in the log. An
HB4 gives 40.9 ps at FF on the bypass and 87 to 106 ps at SS, so the delay
that its hold at FF needs against the ideal edge exceeds what the 941 ps
bound leaves at SS: the path could not be met under those constraints,
and the build was stopped in round 1. Commit 215cb66 gives ``ring_rst_n``
the ring inputs' budget in ``shift`` (50% of the period, minimum 0 against
the mean arrival), as ``rst_n`` has the core's, and ``func`` the same
reference for its zero delay, so that the flow's shift pass times the
path as ``shift`` does. Read on the first build's routed top with pin
loads only (no wire parasitics), one constraint file a session:

==================================== ================= ==================
Reading at the third flop's D        Setup at SS (ps)  Hold at FF (ps)
==================================== ================= ==================
``shift``, ideal edge and bound      +763.1            -271.1
``shift``, ring inputs' budget       +4,636.8          -111.6
``func`` with ``test_mode`` at 1     +491.5            -137.8
==================================== ================= ==================

and ``func``'s worst setup stayed at +131.0 ps.

The second build (commit 215cb66, top from its floorplan at 11:43 UTC,
the tile taken over from the first, whose inputs had not changed) reached
the repair stage at 12:47 with shift hold at -121.2 ps. Round 1's shift
pass put an HB4, an HB3 and two HB1 on the third flop's D and then stopped:

.. code-block:: text

   eco: u_ring_reset/stage_3$_DFF_P_/D, hold -164.0 ps, setup 219.1 ps, HB4xp67_ASAP7_75t_R as mend_hold_10 at u_ring_reset/stage_3$_DFF_P_/D
   eco: u_ring_reset/stage_3$_DFF_P_/D, hold -121.8 ps, setup 133.4 ps, HB3xp67_ASAP7_75t_R as mend_hold_12 at u_ring_reset/stage_3$_DFF_P_/D
   eco: u_ring_reset/stage_3$_DFF_P_/D, hold -94.7 ps, setup 67.9 ps, HB1xp67_ASAP7_75t_R as mend_hold_13 at u_ring_reset/stage_3$_DFF_P_/D
   eco: u_ring_reset/stage_3$_DFF_P_/D, hold -83.8 ps, setup 41.6 ps, HB1xp67_ASAP7_75t_R as mend_hold_14 at u_ring_reset/stage_3$_DFF_P_/D
   eco: u_ring_reset/stage_3$_DFF_P_/D, hold -72.9 ps, keeps 15.3 ps of setup at most and gets no delay cell

The setup that stopped it was ``func``'s: the 941 ps bound, now counted
from the reference register's arrival, also covered the path from
``ring_rst_n`` through the second flop's clear arc to the third flop's D,
which the cells on that D slow too. The build was stopped in round 1.
Commit 2e5640d bounds only the wire to the two clear pins and times the
paths through the clear arcs as ``ring_clk`` paths; on the second build's
routed top (pin loads only) the third flop's D then reads +4,417.9 ps of
setup in ``func`` and the clear pins keep +668.4 ps.

The constraints are the only input that changed between commits 215cb66
and 2e5640d. Taking ``func``'s ``ring_rst_n`` paths to have positive setup
slack and no hold check in both before the repair stage, the second
build's stages up to the detailed route were kept: their hash files were
rewritten with 2e5640d's constraints, and its repair stage started again
from its routed database at 13:24 UTC. A separate build of commit 2e5640d
from its floorplan to the route stage, run beside it, showed that
assumption to be wrong at the clock tree stage:

================== ======================= =======================
Database           215cb66 (this build)    2e5640d (separate)
================== ======================= =======================
``2_floorplan``    b4cb1fad...             b4cb1fad...
``3_place``        b66c58b9...             b66c58b9...
``4_cts``          76b3f8d8...             babf6b13...
hold buffers       1,982                   1,983
hold at FF         -4.2 ps                 +4.8 ps
================== ======================= =======================

With 215cb66's bound on every path from ``ring_rst_n``, the clock tree
stage's hold repair left ``u_ring_reset/stage_2`` D at -6.5 ps
(RSZ-0064); with 2e5640d's it put one more hold buffer there. So R33's
top is a mixed build: its floorplan and placement are those of commit
2e5640d, its clock tree, route and detailed route come from commit
215cb66's constraints, and its repair stage and everything after from
2e5640d's. ``make`` of commit 2e5640d from an empty build folder makes a
different database from the clock tree stage on; that build was not run
to its end.

The tile
--------

The tile's stages took about 16 minutes in the first build (its route
848 s) and its Vt ECO about 3 minutes. The tile's ``6_final.odb`` has the SHA-256 of R29 to R32
(7d29df84...), and its later builds reran only the tile's no-op repair
stage. With the lock in place (a second release run of each, after the
first two had found no lock), the tile's release runs read:

.. code-block:: text

   SIGNOFF PASS dmap_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmap_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top
-------

The second build's floorplan to detailed route took 64 minutes at 14
threads (placement 9, clock tree 4, route stage 3, detailed route 44
minutes, 0 violations). The repair stage from 13:24 UTC:

====== ============= ===================================== ================================
Round  Time          Start                                 Edits
====== ============= ===================================== ================================
1      13:24-14:22   setup +57.8, hold -25.6, shift hold   24 balance buffers removed, 58
                     -121.2 ps, 28 slew misses, 42 clock   clock driver copies, 9 delay
                     nets over 55 ps                       cells, 6 in the shift pass (five
                                                           HB4 on the bypass); 397 cells
                                                           changed
2      14:22-15:19   setup +9.4, hold -19.8 ps, shift      61 cells changed, 154 nets
                     hold -19.8 ps, 0 slew misses          routed again
====== ============= ===================================== ================================

The stage ended after round 2 at setup +5.3 ps at SS, hold +4.9 ps at FF
in both settings, no slew miss and 25 clock nets over 55 ps. ``make
final-top`` took 6,795 s from the restart of the repair stage.

The top's ``--record`` run, with commit 2e5640d's constraints:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): ring_rst_n
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.050077 ns (at most 0.04705), u_packer/g_position[0].u_gearbox/held[14]$_DFF_P_/CLK at 0.4408, mean 0.3907; 2 of 1039 port registers over
   FAIL  sdc          22 of 23 items passed
         fail input_delay/func: ring_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
   figures: ... cell_area_um2=4770.5 wire_length_um=3.5708e+05 power_mw=131.82 ... setup_slack_ns=0.002394 hold_slack_ns=0.004912 ... exceptions=19 excepted_endpoints=947
   SIGNOFF FAIL dmap_top (not signed off): 24 passed; failed: clocks, sdc, constrained; not applicable: frozen, antenna, rebuilt, record; not run: mutants, drc, faults

``slack`` passed 48 of 48 items, and ``bench`` (16), ``gatesim`` (24),
``equiv``, ``lvs``, ``routing``, ``electrical``, ``power`` and ``ir``
passed. The committed constraints give ``func`` commit cc8c97d's form for
``ring_rst_n``: a zero input delay against the ideal edge, the 941 ps
bound on every path from it, and the hold exceptions at the clear pins and
through the clear arcs. With them, ``signoff run --only
sdc,constrained,exceptions`` on R33's database passes all three (19
exceptions, 950 excepted endpoints).

The top's Vt ECO refused the closed top:

.. code-block:: text

   Error: vt_top.tcl, 225 the closed top already breaks setup at slow (-1.7 ps), so it is not closed for this ECO

so ``dmap_top_vt``, its sign-off, the hand-off views and their checks were
not made. The ECO had read the constraints before the SPEF, so its port
budgets were set against a reference register picked without wires. Read
again after the SPEF, as the repair stage and the sign-off do, the same
top reads +5.3 ps with the tile's Vt views. The ECO now does that, and on
R33's top it then stops at its own 10 ps start margin:

.. code-block:: text

   Error: vt_top.tcl, 231 the closed top already breaks setup at slow (5.3 ps), so it is not closed for this ECO

Project checks
--------------

Flat timing (``scripts/flat_timing.sh``, both final netlists and SPEFs,
commit 2e5640d's constraints):

.. code-block:: text

   mode   corner  setup wns  setup tns   hold wns   hold tns  unannotated   time  result
   func   slow        -10.8      -10.8       25.1        0.0            0    73s  FAIL
   func   fast        225.2        0.0        4.9        0.0            0    78s  pass
   shift  slow        465.2        0.0       32.4        0.0            0    54s  pass
   shift  fast        709.3        0.0       11.4        0.0            0    63s  pass

The failing path is ``rst_n`` through the second core reset flop's clear
arc to the third flop's D. It passes the HB2 (55.8 ps at SS) that round 1
put on the second flop's clear pin, where the round read 91.3 ps of setup.
The flat session takes ``rst_n``'s budget from the clock pin of
``u_label_port/label_valid`` (435.4 ps), and the third flop is clocked at
373.6 ps. Ahead of the clear pin the path passes ``hold7841`` (an HB4,
108.6 ps at SS) and ``hold7032`` on ``rst_n``'s input, from the clock tree
stage's hold repair. The sign-off's ``slack`` check passed with its own reference.

From ``scripts/clock_report.tcl`` at SS:

=================================== ============== ================ ========
Figure                              Limit          R33              Result
=================================== ============== ================ ========
``clk`` data port registers         30 ps          -19.5 / +44.7    miss
``clk`` all port registers          30 ps          +50.1            miss
``ring_clk`` port registers         30 ps          +1.0 / +24.4     met
Tile clock pins                     26 ps apart    235.7 to 263.3   miss
Clock cells without a load          0              0                met
=================================== ============== ================ ========

The latest data port register is ``u_label_port/label_data[33]``, and the
latest of all is ``u_packer/g_position[0].u_gearbox/held[14]``. The repair
stage's port-skew trim read, at SS:

.. code-block:: text

   round 1 start: clk mean 386.7 ps, latest port register +34.4 ps; ring_clk mean 400.5 ps, +25.4 ps; 24 balance buffers removed
   round 2 start: clk mean 392.9 ps, latest port register +44.9 ps; ring_clk mean 373.6 ps, +68.7 ps; 33 balance buffers removed

Round 1's 58 clock driver copies and its route moved port registers late,
and round 2's route left them where the sign-off read them. The stage's end
test reads setup, hold, shift hold, slew and clock slew, not port skew. The top's
clock tree at SS (``make clock-picture``):

.. image:: r33_top_clock_tree.png

Not run or not read on R33: the hold buffer count, the placed cell count,
the power breakdown, the path classes, shift hold of every hop, the ECO
netlists' flat timing, the views and their checks, and the top's
``--release`` runs.

A clean build of the current constraints (R33c)
-----------------------------------------------

At 15:31 UTC a build of commit 4021b13 (28ca85b from its clock tree stage
on, with the repair stage's 20 ps setup margin) started in a fresh clone
from R33's tile, to read what the repair stage does with the committed
constraints. Its clock tree stage gave 1,983 hold buffers, the same number
as the separate build of commit 2e5640d. Its detailed route took 2,845 s.
Round 1 of its repair stage began at 16:38 with the first build's reading
(setup +57.4 ps, hold -25.1 ps, shift hold -437.3 ps, 29 slew misses).
Its shift pass times the bypass against the ideal ``ring_clk`` edge:

.. code-block:: text

   eco: u_ring_reset/stage_3$_DFF_P_/D, hold -389.2 ps, setup 500.9 ps, HB4xp67_ASAP7_75t_R as mend_hold_8 at u_ring_reset/stage_3$_DFF_P_/D
   ...  (five more HB4 and two HB1)
   eco: u_ring_reset/stage_3$_DFF_P_/D, hold -103.9 ps, keeps 17.1 ps of setup at most and gets no delay cell

So the repair stage puts eight delay cells on the path, where ``shift``
needed five HB4 in R33, and keeps reading it as a miss. The stage will
then run all three rounds. ``repair_timing -setup`` found no setup
violation at 20 ps in round 1. The build was still in round 1 when this
record was written.

Where this leaves release 1.1
-----------------------------

R33 is not signed off. For a release, a build from an empty folder of the
current commit must pass. Before that build, three things need fixing:

* the port skew at the packer's gearbox registers and the label port;
* the flat setup on ``rst_n`` through the core reset synchronizer's clear
  arc;
* enough setup margin at the top for its Vt ECO, which starts only from
  10 ps at SS with the tile's Vt views. Commit 28ca85b raises the repair
  stage's setup margin from 5 to 20 ps for that.

Release 1.0 stays the signed-off release.
