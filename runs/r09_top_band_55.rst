.. ============================================================================
.. r09_top_band_55.rst : top rebuilt on a 55 um band
.. ============================================================================

R09 Top rebuilt on a 55 um band
===============================

After R08 the band was raised from 39 to 55 um (54.832 um on the tile grid)
and the top was rebuilt from synthesis with ``make final-top`` (THREADS=8)
on the working tree of commit 5d290d6 plus that setting. The run was stopped
in the second iteration of detailed routing, before it converged.

Placement and clock tree
------------------------

No cell stands north of the tile row any more, and the rows beside the SRAMs
are less crowded. The table below gives the cell area in 5 um bins after
placement, before the clock tree.

============== ================= ===============
Rows (um)      Mean of bins      Worst bin
============== ================= ===============
0 to 5         14%               41%
10 to 15       39%               77%
40 to 45       44%               93%
45 to 50       47%               100%
50 to 55       31%               67%
North of tiles no cells          
============== ================= ===============

Placement gave +147.8 ps of setup at SS. The clock tree took 2,377 balance
buffers. Hold repair stopped short this time, on the ring's input ports:

.. code-block:: text

       final |       0 |     496 |            0 |    +2.4% | -144.747 | -3763.492 | u_ring/input_data[24]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The route stage's repair on global-route parasitics then left 8.3 ps:

.. code-block:: text

       final |       0 |       6 |            0 |    +0.3% |  -8.312 | -12.635 | u_ring/input_data[24]$_DFF_P_/SI

Detailed route
--------------

The table below compares the detailed route with R08.

=============================== ============ ============
Figure                          R08          R09
=============================== ============ ============
Band height                     39 um        55 um
Violations after iteration 1    25,096       18,265
Second iteration, 30 to 40%     20,731       14,361
=============================== ============ ============

The violations fell by a quarter, so crowding was only part of the cause.
The rows under the tile pins (40 to 55 um) now hold the densest logic, and
the global route takes the full capacity of M2 and M3 (R08), which is tested
below.

Global route with layer adjustments
-----------------------------------

A scratch global route of this run's clock-tree database was made with the
capacity of M2 and M3 reduced by half and of M4 to M7 by a quarter. It
still ended without overflow, at about 10% usage on each layer:

.. code-block:: text

   M2             1001054         99240            9.91%             0 /  0 /  0
   M3             1260610        139111           11.04%             0 /  0 /  0
   M4             1463465        168939           11.54%             0 /  0 /  0
   Total          7181863        584021            8.13%             0 /  0 /  0

So the global route is not short of tracks even at those settings, and the
detailed router fails inside single bins, where the cells stand at 90% to
100% after the clock and hold buffers are legalized beside their loads and
leave no room for pin access on M2. This was not tried further.

Next
----

The rows under the tile pins need room for pin access: cell padding in the
top's legalization, a lower density there, and fewer hold buffers (the core
chains are ordered by location, not by clock leaf, and 4,870 hold buffers
serve their hops). Global-route overflow cannot judge these, so a short
detailed route with its report after the first iteration is the measure. The hold miss on the ring's
input ports needs an ECO or a delay cell at the port buffer.
