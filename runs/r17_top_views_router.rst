.. ============================================================================
.. r17_top_views_router.rst : tile views with wires, lighter router load
.. ============================================================================

R17 Top on tile views with wires and a lighter router load
==========================================================

R17 rebuilt the top from synthesis (commit 3fa315d, THREADS=8) on the tile
views written again with the tile's wires (flat against views, run R12), so
the tile's insertion at SS rose from 140.0 to 175.2 ps to 152.5 to
179.2 ps. The top's rails were joined by one V1 cut every 0.54 um, fill was
left until after detailed routing, and global routing kept part of each
layer free (M2 0.5, M3 0.3, M4 0.2, above 0.15). Placement, the clock tree,
global routing with repair and the first detailed-route iteration were run;
the router was stopped in its second iteration, because R18 changed the
clock tree on the same placement.

The table compares the stages with R15.

=================================== ============ ============
Figure                              R15          R17
=================================== ============ ============
Setup WNS after placement, SS       +74.7 ps     +80.1 ps
Worst 5 um bin after placement      69%          69%
Setup / hold after the tree         +15.8 / +3.5 +5.7 / +5.8
Hold buffers after the tree         3,366        3,351
Leaf-balance buffers                1,915        2,075
Cells after the tree                29,737       29,891
Router V1 / M1 shapes               3,450,670 /  325,222 /
                                    1,365,397    736,678
Router memory, peak                 25.3 GB      13.4 GB
Markers after iteration 0           12,186       9,567
Time of iteration 0                 34 min       23 min
=================================== ============ ============

The first iteration ran beside another 8-thread run for part of its time.
Its markers were again mostly on M2 (1,947 to be checked again, 1,833
end-of-line keep-outs, 626 shorts) and on M3 (1,118 to be checked again).
Halving the router's memory did not make an iteration much shorter, so its
time goes into the markers themselves rather than into its shape queries.
The clock tree still padded 678 of its 700 leaf groups to the latest one;
R18 changes that.
