.. ============================================================================
.. r11_top_route_density.rst : top routed after lowering the band's density
.. ============================================================================

R11 Top routed after lowering the band's density
================================================

The top was rebuilt from synthesis with ``make final-top`` (THREADS=8) on
the files of commit 346ab5b, which changed four things against R09:

* rows stand only in the band (199 rows; 366 rows north of it removed), so
  the top has 4,410 taps and endcaps instead of 7,090 and no fill or rails
  where it places no cell;
* placement aims at a density of 55% instead of 70%;
* every cell is padded by one site on each side in every legalization;
* hold repair may use the platform's HBxp67 delay cells (RVT).

The router was bounded at 20 iterations. The run was stopped in its fourth
iteration, since each iteration took 30 to 45 minutes and the count fell
slowly after the second. The tile, rebuilt from placement with the changed
scripts, gave the same DEF, netlist, SPEF and views byte for byte, and
``signoff run signoff/dmap_tile.toml`` passed again (SIGNOFF PASS, setup
+92.8 ps, hold +13.4 ps).

Placement and clock tree
------------------------

============================== ============ ============
Figure                         R09          R11
============================== ============ ============
Setup WNS after placement, SS  +147.8 ps    +85.9 ps
Worst 5 um bin after placement 100%         89%
Cells after the clock tree     33,911       30,833
Hold buffers after the tree    6,958 (R07)  3,753
Leaf-balance buffers           2,377        2,626
Setup WNS after the tree, SS   +13.2 ps     +1.1 ps
Hold WNS after the tree, FF    -144.7 ps    +2.9 ps
Worst 5 um bin after the tree  not read     93%
============================== ============ ============

The delay cells halved the hold buffers and repaired the ring's input ports,
which R09 could not reach (-144.7 ps). The lower density cost 62 ps of setup
at placement, which repair at the tree took back to +1.1 ps. Rows 40 to
50 um, under the tile pins, still hold the densest logic: mean 55% and worst
bin 93% after the tree (cell area without padding).

Global route and repair
-----------------------

.. code-block:: text

   corner      setup wns    setup tns     hold wns     hold tns
   slow             -8.1        -17.8          9.1          0.0
   fast            197.8          0.0         -1.0         -1.0

Repair on global-route parasitics then gave setup +10.3 ps (8 cells
resized) and hold +4.5 ps at FF (242 more hold buffers).

Detailed route
--------------

The router's pin access took 30 s instead of 7 to 12 minutes, since the
north rows are gone.

=========== ========== ============ ===================================
Iteration   Time       Violations   Rows 40 to 55 um
=========== ========== ============ ===================================
0           37:43      16,294       not written
1           44:50      3,401        2,838 (83%)
2           29:41      2,712        2,526 (93%)
=========== ========== ============ ===================================

After the second iteration the south pins hold 32 markers (R08: about 800
after its first) and the rest lie in the strip between the SRAM tops
(38.2 um) and the tile pins (56.8 um), densest under tiles 1 and 2 (x 60 to
160 um). Most are M2 and M4 end-of-line keep-out, M2 shorts and M3 spacing,
between signal nets (1,732) and between signals and the supply (427).

.. image:: r11_top_drc_iter2.png

The picture shows the clock-tree placement with the markers of the second
iteration in magenta.

Supply rails
------------

``signoff run --only grid`` on this run's filled database found the VDD rail
at the top of the band's last row cut off (706 pins). The power grid
generator leaves out the via stacks from that rail to the M5 straps, because
their landing would reach 7 nm into the tiles' halo. A script that copies
the stacks of the rail below, one rail pitch up, and extends the straps to
them made the check pass (7 of 7 items). It now runs before the clock tree
(commit 8219a22).

Next
----

The strip between the SRAM tops and the tile pins is 18.6 um tall, 14.6 um
of rows once the halos are taken off, and it holds the gearboxes, the
tile-pin nets and most clock and hold buffers. The SRAM pairs stand in the
middle of the band; set lower, they would leave more height under the tile
pins, with the port registers reaching the south pins through the gaps
between the columns. That is a floorplan change, to be judged by a short
detailed route (probe R13).
