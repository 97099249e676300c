.. ============================================================================
.. r15_top_route_load.rst : new outline through the tree and first route pass
.. ============================================================================

R15 Top on the new outline: clock tree and the router's load
============================================================

R15 took the R14 outline with the gearbox and label gates on their own
tiles' valids (commit 4fc1a4a) from synthesis through the clock tree, global
route with repair, and the first iteration of detailed routing (THREADS=8).
For the route the working tree dropped the bound on the router's iterations
(landed in a74ff98), and the router was stopped during its second
iteration. The tile views were still those written without the
tile's wires (run R12, flat against views).

The table compares the stages with R12 and the R13 probe.

=================================== ============ ============ ============
Figure                              R12          R13 probe    R15
=================================== ============ ============ ============
Setup WNS after placement, SS       +85.9 ps     +117.3 ps    +74.7 ps
Worst 5 um bin after placement      89%          73%          69%
Setup WNS after the tree, SS        +1.1 ps      +12.5 ps     +15.8 ps
Hold WNS after the tree, FF         +2.9 ps      -17.3 ps     +3.5 ps
Hold buffers after the tree         3,753        3,953        3,366
Leaf-balance buffers                2,626        2,170        1,915
Cells after the tree                30,833       30,433       29,737
Worst 5 um bin after the tree       93%          85%          83%
Router markers after iteration 0    16,327       not routed   12,186
=================================== ============ ============ ============

.. image:: r15_top_cts.png

After the tree the top's registers arrive at 518 to 553 ps at SS (mean
536.2 ps) and 296 to 319 ps at FF. The tile clock pins arrive at 372 to
392 ps at SS, which with the views' mean insertion of 157.6 ps puts the
tiles' flops at 530 to 550 ps, so the tiles were not clocked ahead of the
top's registers on this outline. Every hold check across the tile pins met
by 47 ps or more at FF. Two tile clock pins in four see 38 ps of slew at SS
and the others 15 ps, and 84 tile inputs see more than 100 ps after the
tree (worst ``u_tile_7/in_format``, 338.5 ps, before repair at global route).

Repair at global route met setup (-29.6 to +10.6 ps, at the packer's write
gate enables) and left hold at +2.0 ps after 231 hold buffers, the worst at
the core reset synchronizer's clear pin.

The first iteration of detailed routing took 34 minutes and 25.3 GB at
peak. Its markers by layer:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    233      0    187      0      3      0
    EOL                  0    422      0    134      0     87      0     12      0      3
    Metal Spacing        4    302      0    666      0    788      0     54      0    476
    Recheck              6   1890      0   1099      0    226      0     46      0      3
    Short                0   1293     49    308     11    347     14     34      0      0
    eolKeepOut           0   2469      0    475      0    450      0     54      0      9

The router's log gives the cause of its time. Fill went in ahead of the
route (125,438 fill and decap cells in a band that is 40% full), and the
rail via arrays joined M1 and M2 along every row, so its region query held
3,450,670 V1 shapes and 1,365,397 M1 shapes, against 66,234 or fewer on
every other layer. The rail cuts alone were 3.35 million. Global routing kept
no track free on any layer, and 63% of the wire went to M2 and M3, where 71%
of the markers are.

The next run fills after detailed routing, joins the rails by one cut every
0.54 um, keeps part of each layer free in global routing (M2 0.5, M3 0.3,
M4 0.2, M5 to M7 0.15), and uses the tile views written with the tile's
wires. The static drop on the new outline could not be judged, since the
route did not finish.
