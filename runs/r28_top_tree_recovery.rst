.. ============================================================================
.. r28_top_tree_recovery.rst : clock tree cells and hold margin of the top
.. ============================================================================

R28 Top clock tree cells and hold margin
========================================

Run R28 holds the second and third attempts on the power and area targets
of release 1.1. Both were judged at the clock tree stage on the placed top
of release build A, commit 2a85889 (run R29), which carries the tile
of R23, the views of R24 and the tree and chain order of R27. The trials
ran ``flow/lib/cts.tcl`` at 3 threads from that build's ``3_place.odb``.

The placed top and the tile views that every trial read:

============================== ==========================================================
File                           SHA-256
============================== ==========================================================
``dmap_top/3_place.odb``       ``75a1ade17cfb9d927c22685c9fc0c776881634935479447f7b2396b71d038975``
``dmap_tile.lef``              ``3ede56437306238d93e0294fc82a3a07c02b70b4b6675a479af11c742f5b2f8f``
``dmap_tile_ss.lib``           ``0eb2fc71abfb877aa2414b47fbcc2e2f0084dd99b59b354701b684886cfe63c9``
``dmap_tile_tt.lib``           ``4663753c4582dd2ff286e28d83a6a9ff7f17128214e1415e05e3359fe5d935f8``
``dmap_tile_ff.lib``           ``fc95e3b04d6915d6f716f8dfd68163f311aff06c983da56747d2baac29e427a2``
============================== ==========================================================

Cause
-----

On the release build's clock tree stage the tree held 595 dummy loads
(``clkload*``), 1,073 tree buffers and 873 leaf-balance buffers, against
516 balance buffers in R27's trial E5 on release 1.0's views. The tree
builder's dummy loads slow the leaves that it balances, so the latest port
group, the target of the leaf balancing, rose to 429.4 ps at SS and every
other group was padded up to it. The tree buffers are BUFx12 on 987 cells
and BUFx8 on 86, and 793 of them drive fewer than five loads. The leaf
balancing used BUFx8 on groups of 1 to 15 clock pins.

The clock tree stage repaired hold to 10 ps on placement parasitics, and
the repair stage then repairs to 5 ps on the extracted ones. In R27's
routed trial the repair stage added 119 hold buffers to the stage's
1,883, so most of the hold buffers are placed at the clock tree stage.

Trials
------

Each trial changed the settings of ``flow/dmap_top/clock.tcl`` or the tree
builder's options. The power is that of the top's own cells at TT from
``report_power`` with placement parasitics and the default activity (the
sign-off uses the workload), and reads to 0.1 mW. The slacks are the
stage's own, before the repair stage.

======= ================================================ ======== ======= ====== ====== ======== ====== ========= =========
Trial   Change                                           Target   Balance Hold   Cells  Setup SS Hold   Clock mW  Own mW
======= ================================================ ======== ======= ====== ====== ======== ====== ========= =========
base    commit 2a85889 (the release build, 8 threads)    429.4    873     1,940  27,295 -11.9    +2.4   5.98      18.0
E6      no dummy loads                                   411.8    521     1,922  26,375 +15.8    +5.1   5.16      17.2
E7      E6 with BUFx4 balance buffers                    411.8    478     1,941  26,302 +18.4    -2.2   4.78      16.8
E8      E6 with hold repaired to 5 ps                    411.8    521     1,764  26,138 +15.8    +3.1   5.16      17.2
E9      E7 with hold repaired to 5 ps                    411.8    478     1,770  26,103 +18.4    -2.2   4.78      16.8
E10     E9 with BUFx4 as the tree buffer                 431.2    361     1,502  25,760 -11.2    +1.6   4.62      16.6
E11     E9 with the buffer list BUFx8 and BUFx4          401.6    207     1,635  25,773 +14.1    -9.4   4.40      16.2
E12     E9 with BUFx4 leaf buffers (committed)           416.7    262     1,619  25,744 -7.8     +0.6   4.44      16.4
E13     E9 with BUFx8 leaf buffers                       401.6    207     1,635  25,773 +14.1    -9.4   4.40      16.2
E14     E12 with a BUFx8 root buffer                     443.6    486     1,896  26,248 +8.0     +2.1   3.95      15.8
E15     E12 with BUFx4 as root and the list BUFx8, BUFx4 520.0    916     2,575  27,394 +10.4    -11.0  3.79      15.9
======= ================================================ ======== ======= ====== ====== ======== ====== ========= =========

The root buffer option sets the buffer of every branch level of each
gated tree, so E14 and E15 slowed the whole tree and raised the target.
E11 and E13 gave the same tree. In E7, E9, E11 and E13 one removal check
at the core reset synchronizer's first flop stays short at FF after the
stage (-2.2 and -9.4 ps), which the repair stage's delay cells mend on
every build. E12 was committed as the second and third attempts together
(commit 38daed7): no dummy loads and BUFx4 leaf buffers (attempt 2,
cells and clock power), BUFx4 balance buffers, and hold repaired to 5 ps
at the clock tree stage (attempt 3, hold buffers).

At the stage, E12 reads the ``clk`` port registers from -5.6 to +31.7 ps
of the mean at SS (``u_feeder/word_data[72]`` latest) and from -1.6 to
+18.9 ps at FF, and the tiles' clock pins at 244.5 to 264.4 ps at SS
(19.9 ps apart). The base reads +0.9 to +26.1 ps at SS and its tile pins
lie 18.7 ps apart. The repair stage trims late port groups at 22 ps.

Not checked
-----------

No trial was routed on its own. The committed settings are built by the
second release build, build B of run R29, and its routed figures stand in
that record.
