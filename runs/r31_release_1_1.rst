.. ============================================================================
.. r31_release_1_1.rst : the fourth release 1.1 build
.. ============================================================================

R31 Release 1.1 build of commit fb45be2
=======================================

Run R31 is one ``make signoff`` of commit fb45be2 in a fresh clone with an
empty build folder, the tile at 4 threads and the top at 8, started at
14:43 UTC on 2026-12-24. Commit fb45be2 is R30's commit 801878d with the
repair and finish stages reading the constraints again after each SPEF
(commit 897702f, design review RV5-7), the SPEF reads of the clock reports
that stop on a warning (commit 5806c0e), ``dmap_top_vt``'s ``frozen``
exceptions without the three patterns that matched no change in R30, and
``make signoff`` running the tile's Vt ECO and its sign-off during the
top's build. The ``signoff run --record`` and ``--release`` runs were
started beside ``make signoff``, each with its own ``--out``, as soon as
their inputs were written.

Tile
----

``make final-tile`` took 1,321 s and ``make vt-tile`` 287 s. The tile's
``6_final.odb`` has the SHA-256 of R29 and R30 (7d29df84...), so the tile
rebuilt byte for byte in a fourth clone. Its runs:

.. code-block:: text

   15:18:19 tile_signoff: SIGNOFF PASS dmap_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   15:22:49 tile_vt_signoff: SIGNOFF PASS dmap_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   15:31:46 tile release: SIGNOFF PASS dmap_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   15:34:31 tile_vt release: SIGNOFF PASS dmap_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Top up to the repair stage
--------------------------

The top's ``3_place.odb`` (75a1ade1...), ``4_cts.odb`` (a703c095...) and
``5_route.odb`` (29e62da4...) equal R30's: commit fb45be2 changes nothing
ahead of the repair stage. The detailed route took 69 minutes at 8
threads, beside the tile's sign-off runs.

Repair stage
------------

Round 1 (16:50 to 18:12) started from setup +35.4 ps and hold -18.6 ps
at FF (R30's round 1: -12.4 ps; the port budgets now take the register
picked on extracted wires), removed 24 balance buffers ahead of late
``clk`` port registers and made 40 clock driver copies. After its hold
repair the first reset synchronizer flop's clear pin read +10.4 ps of
removal and the second's -0.9 ps, which got no delay cell: the cell's
setup guard read every path through the pin's net driver, among them
paths of the other loads of ``rst_n`` at 14.7 ps of setup, while the
second flop's own paths had 67.3 ps. A reading of the routed top with its
SPEF and then the constraints, one corner a session as the sign-off
reads, gave -0.8 ps at that pin before the round.

Round 2 (18:12 to 19:37), in a session of its own, started from setup
+6.7 ps, hold -32.5 ps and 3 slew misses (R30: -0.3, -32.3 and 3), removed
30 balance buffers ahead of late port registers, and ended at setup
+8.1 ps, hold +0.9 ps at FF and no slew miss, its route at 0 violations;
the stage stopped after round 2. The second synchronizer flop's clear pin
read +1.7 ps of removal at the start of round 2, after round 1's clock
driver copies, and still got no delay cell (guard 6.7 ps). ``make
final-top`` ended at 19:40 (the top's build 16,168 s, R30 14,615 s).

Final top
---------

From the finish stage's report and ``scripts/clock_report.tcl`` in ``make
signoff`` (final database and SPEF):

=================================== ============== ================ ================ ========
Figure                              Limit          R30              R31              Result
=================================== ============== ================ ================ ========
Hold buffers (``hold*`` at top)     at most 1,991  2,114            2,096            miss
Flow's setup at SS / hold at FF     0 / 0          +28.0 / +3.9     +8.1 / +0.9      met
``clk`` port registers at SS        30 ps          -34.7 / +43.7    -34.8 / +44.0    miss
``clk`` port registers at FF        30 ps          -18.2 / +25.2    -18.5 / +24.9    met
``ring_clk`` port registers SS, FF  30 ps          -19.1 / +22.0,   -13.7 / +23.0,   met
                                                   -13.7 / +15.8    -8.8 / +16.7
Tile clock pins at SS               26 ps apart    209.5 to 256.1   209.1 to 256.5   miss
SRAM advance at FF                  at least 60    62.9 ps (least)  62.9 ps (least)  met
Clock cells without a load          0              0                0                met
=================================== ============== ================ ================ ========

The ``clk`` port registers at SS run from ``u_packer/llr_data[369]``
(-34.8 ps) to ``u_label_port/label_data[82]`` (+44.0 ps), the late end
behind the label port's column gates as in R30.

The top's clock tree at SS, drawn by ``make clock-picture`` from this
build (tree cells and leaf nets coloured by arrival):

.. image:: r31_top_clock_tree.png

Trial R31a: the delay cell guard
--------------------------------

Trial R31a ran the repair stage of commit f7fe148's working tree, at 4
threads, on R31's routed top (``5_route.odb``, the same as R30's). Its
round 1 made the same port-skew trim and clock driver copies as R31's, and
its delay cells differed in one: the second synchronizer flop's clear pin
got an HB1 (its own paths at 67.3 ps of setup, against 40 ps that an HB1
needs) and read +11.6 ps of removal at FF after it; the first flop's read
+9.7 ps (guard 17.3 ps, no cell). R31a was stopped in round 1's detailed
route to give its cores to R31's sign-off runs, so it has no routed or
signed-off figure.

Sign-off
--------

At the time of writing (20:20) ``make signoff`` was in its sign-off runs:
the top's run had passed its first 26 checks, among them ``slack`` (48 of
48 items: the removal that R30 missed passes), ``clocks`` (16 of 16) and
``mutants``, and the top's Vt ECO had ended (1,151 s). The ``--record``
and ``--release`` runs of the top and of ``dmap_top_vt`` were still
running.

Flat timing (``scripts/flat_timing.sh``, both final netlists and SPEFs)
failed func setup at SS by 7.5 ps, on the assertion path of ``rst_n``
through the first synchronizer flop's clear pin to the second's D pin:

.. code-block:: text

   func   slow         -7.5       -7.5        5.3        0.0            0   198s  FAIL
   rst_n (in) 890.2 > hold7153 (HB4) 997.2 > hold6315 1034.4 > input115 1068.9
     > u_core_reset/stage_1/QN 1170.2 > u_core_reset/hold7841 (HB4) 1255.3
     > _10_ 1271.5 > stage_2/D; required 1264.1; input budget against a
     reference register at 416.8 ps

The HB4 ``hold7841`` on the second flop's D pin comes from the hold
repair, and the flat session's reference register for ``rst_n``'s budget
is clocked 416.8 ps after the source at SS (the sign-off's SS reference
in R30: 401.6 ps), so flat timing reads this path about 15 ps tighter than
the sign-off, whose ``slack`` passed. Release 1.1 is therefore not signed
off by this build: one project check fails.

Later, at 20:30: the top's run of ``make signoff`` ended ``SIGNOFF FAIL
dmap_top (not signed off): 29 passed; failed: record``, the record failing
because the figures moved (cell area 4,728.3 against 5,142.8 um2, power
131.21 against 134.26 mW, setup +9.1 against +33.1 ps), which the
``--record`` run writes. The ``dmap_top_vt`` run failed ``frozen`` on one
name, ``hold*``, which matched no change: R31's Vt ECO moved no hold
buffer (R30's moved two). The ``--record`` and ``--release`` runs were
stopped with the session.
