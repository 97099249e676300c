.. ============================================================================
.. r30_release_1_1.rst : the release 1.1 build
.. ============================================================================

R30 Release 1.1 build
=====================

Run R30 is one ``make signoff`` of commit 801878d in a fresh clone with an
empty build folder, the tile at 4 threads and the top at 8, started at
06:11. Commit 801878d is build B of R29 with the lockup net names of commit
6432e1b, the repair stage that stops after round 2 when the rest is met
(commit 282d1c2), and the split of long ``ring_clk`` leaves at the clock
tree stage (R29c). The ``signoff run --record`` and ``--release`` runs
were started beside ``make signoff``, each with its own ``--out``, as soon
as their inputs were written.

Tile
----

``make final-tile`` took 1,380 s. The tile's ``6_final.odb``,
``6_final.spef``, ``6_final.gds``, ``6_final.v`` and its four views have
the SHA-256 of builds A and B of R29 (``dmap_tile_ss.lib`` 0eb2fc71...,
``dmap_tile_ff.lib`` fc95e3b0..., ``dmap_tile.lef`` 3ede5643...), so the
tile of R23 rebuilt byte for byte in a third clone. Its sign-off:

.. code-block:: text

   06:45:04 tile_signoff: SIGNOFF PASS dmap_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   07:00:03 tile release: SIGNOFF PASS dmap_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, up to the repair stage
---------------------------

The top's ``3_place.odb`` equals build B's (SHA-256 75a1ade1...), and its
``4_cts.odb`` equals trial R29c's (a703c095...): the clock tree stage
split the same five ``ring_clk`` leaves and put in 360 balance buffers and
1,628 hold buffers. The global route stage added 315 hold buffers (build
B: 309), and the detailed route took 3,921 s to 0 violations.

On the routed top before the repair stage (``5_route.odb`` and its SPEF):

* no ``ring_clk`` clock pin is over 60 ps of slew at TT (build B: 12, up
  to 88.5 ps at this point and 92.6 ps at sign-off); 20 ``clk`` pins are,
  up to 108.5 ps, which the repair stage's clock split serves as in build
  B, whose sign-off found no ``clk`` pin over;
* the ``clk`` data port registers lie -4.5 to +36.7 ps from the mean at
  SS (``u_feeder/word_valid`` latest) and -2.8 to +23.0 ps at FF, and the
  ``ring_clk`` ones -11.4 to +18.9 ps at SS;
* the tiles' clock pins lie at 208.6 to 238.5 ps at SS, 29.9 ps apart
  (build B 29.2 ps);
* every SRAM is clocked at least 150.8 ps ahead of its launching registers
  at SS; no clock cell is without a load.

The repair stage's first session read setup +35.4 ps, hold -12.4 ps, 22
slew misses and 38 clock nets over 55 ps at SS, and removed 24 balance
buffers ahead of late port registers.

Repair stage and final top
--------------------------

Round 1 (08:10 to 09:24) ended at setup -0.3 ps, hold -32.3 ps and 3
slew misses; round 2, in a session of its own, ended at setup +28.0 ps,
hold +3.9 ps and no slew miss, and the stage stopped after round 2.
``make final-top`` ended at 10:38 (the top's build 14,615 s).

The final top, from the database, ``scripts/clock_report.tcl``,
``scripts/hold_causes.tcl`` at FF on the final SPEF and the power
breakdown of the sign-off run:

=================================== ============= ================ ========
Figure                              Limit         R30              Result
=================================== ============= ================ ========
Hold buffers (``hold*`` at top)     at most 1,991 2,114            miss
Placed cells                        at most 26,900 26,683          met
Top's own power on the workload, TT at most 16.25 16.075 mW        met
``clk`` port registers at SS        30 ps         -34.7 / +43.7    miss
``clk`` port registers at FF        30 ps         -18.2 / +25.2    met
``ring_clk`` port registers SS, FF  30 ps         -19.1 / +22.0,   met
                                                  -13.7 / +15.8
Tile clock pins at SS               26 ps apart   209.5 to 256.1   miss
SRAM advance at FF                  at least 60   62.9 ps (least)  met
Clock cells without a load          0             0                met
=================================== ============= ================ ========

The final top's hold buffers by cause, from ``scripts/hold_causes.tcl``
at FF on the final SPEF (it counts every ``hold*`` instance, the
hierarchical ones inside the top's modules too, and the repair stage's
``mend_hold`` cells, so its total of 2,454 is above the 2,114 counted as
``hold*`` at the top; "hold ps" is the worst hold with the buffers, "bare
ps" with each chain's buffers taken as wire):

.. code-block:: text

   class                             chains   hold  area um2  balance  area um2    total    hold ps    bare ps
   reset synchronizers                    8     14       1.4        1       0.1       15       -9.4     -121.9
   register ring (ring_clk)             131    270      27.6      122      12.5      392       18.9     -157.4
   port inputs                          393    396      40.4       13       1.3      409        0.1      -59.9
   port outputs                           8      8       0.8       42       4.3       50       74.3       37.4
   SRAM inputs                            0      0       0.0        0       0.0        0          -          -
   scan hops                            373    375      38.3        0       0.0      375       18.5      -37.4
   top registers into tile inputs         0      0       0.0       18       1.8       18          -          -
   tile outputs into top registers        4      4       0.4       19       1.9       23       54.0       13.4
   tile clock pins                        0      0       0.0       13       1.3       13          -          -
   top registers, other                1321   1387     141.6       78       8.0     1465       21.7      -15.2
   total                               2238   2454     250.5      306      31.2     2760

"Top registers, other" holds 1,387 of the 2,454: register-to-register
paths inside the top whose clock arrivals differ by more than their data
delay at FF. It is the largest class, as it was in R27's trial. The reset
synchronizers' -9.4 ps with their buffers is the removal path of the
sign-off's miss below, read with the flow's reference register.

The top's clock tree at SS, drawn by ``make clock-picture`` from this
build (tree cells and leaf nets coloured by arrival):

.. image:: r30_top_clock_tree.png

Sign-off of the top
-------------------

``make signoff``'s run of ``signoff/dmap_top.toml`` ended ``SIGNOFF FAIL``
with 28 checks passed (``clocks`` 16 of 16: no clock pin over 60 ps at
TT) and two failed:

.. code-block:: text

   FAIL  slack        44 of 48 items passed, 168 s
           fail removal/func/TT: -0.002908 ns (at least 0), rst_n to u_core_reset/stage_1$_DFF_PN0_/RESETN; 1 of 2 endpoints miss
           fail removal/func/FF: -0.005576 ns (at least 0), rst_n to u_core_reset/stage_1$_DFF_PN0_/RESETN; 1 of 2 endpoints miss
           (the same in shift)
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 4728.8, recorded as 5142.8 (within 103)
           fail power_mw: 131.22, recorded as 134.26 (within 2.69)

``record`` fails because the figures moved with the new tree, which a
``--record`` run writes. The removal miss is the release's blocker. The
sign-off times ``rst_n`` against the register nearest the ``clk`` mean,
which ``at_mean_arrival`` picks when the constraints are read; the
sign-off reads them after the SPEF and picks
``u_label_port/label_data[55]`` (203.6 ps at FF), while the first reset
synchronizer flop is clocked at 238.9 ps. The flow's sessions
(``load_corners`` in ``flow/lib/corners.tcl``) read the constraints right
after the database, before any parasitics, so each picks its reference on
arrivals without wires: the repair stage's round 2 read this path at
+2.8 ps after its last delay cell, and the finish stage's report at
-9.4 ps. Release 1.1 is therefore not signed off by this build.

End of the build
----------------

``make signoff`` ended with 38 steps passed and 2 failed (flat timing,
views against flat, scan shift, label latency, path classes, shift hold,
power breakdown and the Vt ECOs passed):

.. code-block:: text

   tile_signoff     SIGNOFF PASS dmap_tile: 28 passed
   top_signoff      SIGNOFF FAIL dmap_top (not signed off): 28 passed; failed: slack, record
   tile_vt_signoff  SIGNOFF PASS dmap_tile_vt: 29 passed
   top_vt_signoff   SIGNOFF FAIL dmap_top_vt (not signed off): 29 passed; failed: frozen, record

``signoff run --release`` passed on ``dmap_tile`` and ``dmap_tile_vt``
and failed on ``dmap_top`` (slack). The ``--record`` and ``--release``
runs of ``dmap_top_vt`` were stopped, and ``runs/signoff.csv`` was not
rewritten. ``frozen`` on ``dmap_top_vt`` fails because three of its
``frozen.except`` patterns (``*rebuffer*``, ``*max_cap*``, ``clkload*``)
match no change: the tree of R28 has no dummy loads, and the top's Vt ECO
made no such cells. Commit fb45be2 takes the three patterns out of
``signoff/dmap_top_vt.toml``; ``hold*`` matched two changed cells in this
build, so a build whose Vt ECO moves no hold buffer fails ``frozen`` the
same way.
Commit 897702f makes the repair and finish stages read the SDC again after
the SPEF; it has not been built. Release 1.0 stays the signed-off release.
