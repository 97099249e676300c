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
