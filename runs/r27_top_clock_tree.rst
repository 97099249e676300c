.. ============================================================================
.. r27_top_clock_tree.rst : top clock tree and core chain order
.. ============================================================================

R27 Top clock tree and core chain order
=======================================

Run R27 restructures the clock tree of ``dmap_top`` and stitches the core
scan chains again after it. The trials were made on release 1.0's placed
top (``3_place.odb`` of the rebuild of commit 74abbcb, with release 1.0's
tile views), by the clock tree stage alone at 2 threads, and one of them
(trial E3) was taken on through routing, the repair stage and the finish
stage at 7 and 8 threads and signed off. The tile views of runs R23 and
R24 were not used, so no figure here is one of release 1.1.

Cause
-----

A scratch script walked the ``clk`` tree of release 1.0's clock tree stage
at SS, with placement parasitics. The tree builder put the eight tiles and
the 133 clock gates on one macro tree and balanced every branch to the
tiles' insertion from their views (152 to 179 ps at SS). It inserted 71
delay buffers, nine of them in series ahead of the free registers' tree,
and four on each branch to a clock gate. The leaf balancing then took the
latest port group, at 533.8 ps, as its target and added 1,153 buffers.
The path to ``u_tile_4`` shows the pattern: the tree reaches the tile row
at 244 ps, and five balance buffers take the pin to 410 ps.

.. code-block:: text

   clkbuf_0_clk           BUFx12  (204.0,62.9)   in  53.4
   clkbuf_1_1_0_clk       BUFx8   (239.1,62.9)   in 110.6
   clkbuf_1_1_1_clk       BUFx8   (284.5,63.5)   in 151.4
   clkbuf_2_3__f_clk      BUFx12  (292.0,80.2)   in 192.9
   clkbuf_leaf_15_clk     BUFx12  (249.9,101.0)  in 243.9
   clock_balance_* (5)    BUFx8   (227,101)      in 284.0 to 382.9
   u_tile_4/clk                                     409.7

The root stands 63 um from the ``clk`` pin, whose driving cell in the
constraints is a BUFx2, so the root's input already arrives at 46 to 53 ps.

Fix
---

``flow/dmap_top/clock.tcl`` now takes the tiles' clock pins off ``clk``
before the tree, as it did for the SRAMs. After the tree, a BUFx12 at the
``clk`` pin drives the root and a chain of eight BUFx12 along the SRAM row
(``sram_spine_*``), one at each SRAM pair. Each tile gets a BUFx12 at a
tap of the tree that arrives its mean insertion plus 40 ps ahead of the
latest port group at SS, and the leaf balancing then pads the tile's group
as before. The SRAM chain's nets join the SRAM taps' candidates, because
with the earlier registers the outer SRAMs found no branch early enough
(trial E1: advance at FF -3.0 and -7.3 ps on ``g_column[0].u_sram_a`` and
``g_column[7].u_sram_b``).

``flow/lib/scan_order.tcl`` stitches the core chains again once the leaves
are balanced. In each column the scan flops of the eight chain segments
are grouped by the leaf net on their clock pin, the groups are dealt to
the segments by height, and each segment takes its groups west to east
and ends at the column's tile. A hop whose capturing clock arrives more
than 20 ps after the launching one at FF, between rising-edge elements,
takes a falling-edge lockup flop.

.. code-block:: text

   scan order: 4917 core flops, hops between clock leaves 3606 before, 613 after, 10 lockups

Trials at the clock tree stage
------------------------------

Each trial ran ``flow/lib/cts.tcl`` on the same placed top. The table
below gives, from each stage log and report, the target of ``clk``'s leaf
balancing at SS (its latest port group), the tree builder's delay buffers
on ``clk``, the leaf-balance buffers, the hold buffers at the end of the
stage, the cells without taps and the stage's worst slacks with placement
parasitics.

========== ======================================= ======== ======= ======== ====== ====== ======== ========
Trial      Change                                  Target   Delay   Balance  Hold   Cells  Setup SS Hold
========== ======================================= ======== ======= ======== ====== ====== ======== ========
1.0        release 1.0 (8 threads)                 533.8    71      1,153    3,450  29,086 -4.4     +6.3
E1         tiles off the tree, tapped early        422.5    23      523      2,375  27,418 +12.4    +4.6
E1c        E1 with the SRAM chain from the pin     422.5    23      523      2,544  27,490 +13.1    +1.9
E2         E1c with a buffer at the ``clk`` pin    410.8    23      516      2,517  27,453 +10.8    +5.7
E3         E2 with the core chains by clock leaf   410.8    23      516      1,883  26,819 +10.8    +5.7
E5         E3 with lockups over 20 ps (committed)  410.8    23      516      1,876  26,822 +10.8    +5.7
========== ======================================= ======== ======= ======== ====== ====== ======== ========

E1 is not a candidate, since two SRAMs lost their advance at FF (-3.0 and
-7.3 ps). In E1c the SRAM chain hung on the port's own net and slowed
every register by about 30 ps, which the buffer at the pin in E2 removed.
E5 put 10 lockup flops into the chains and gave the same stage figures as
E3 within 7 hold buffers. The trial that was routed is E3, made before the
lockups were added.

``scripts/hold_causes.tcl`` at FF on the stage's databases sorts the hold
buffers by the paths that they serve:

============================== ============ =========
Class                          Release 1.0  E3
============================== ============ =========
scan hops                      1,372        292
top registers, other           1,537        1,041
port inputs                    396          395
register ring (``ring_clk``)   215          215
reset synchronizers            12           12
tile outputs into top          0            1
total                          3,532        1,956
============================== ============ =========

The mean ``clk`` arrival of the registers at FF fell from 305.3 to
242.6 ps with placement parasitics, and the port registers' from 313.7 to
251.4 ps.

Routed trial
------------

Trial E3 was routed from its clock tree stage in the same clone: global
route 77 s and detailed route 3,801 s at 7 threads to 0 violations, then
the repair stage. The repair stage's first round (3,315 s) ended at setup
-26.9 ps and hold -8.0 ps with 21 balance buffers removed ahead of late
port registers. At the start of its second round the session stopped:

.. code-block:: text

   eco: 22 balance buffers removed ahead of late port registers
   Signal 11 received
    2# odb::dbNet::getNonDefaultRule() in /usr/local/bin/openroad.bin
    3# grt::GlobalRouter::computeTrackConsumption(...)
    7# grt::GlobalRouter::startIncremental() in /usr/local/bin/openroad.bin

The second round was then run in a session of its own from the first
round's database and SPEF, with a copy of ``flow/lib/eco.tcl`` whose only
changes are the database it loads and the round it starts at (3,393 s at
8 threads): 33 cells changed, the router went to 0 violations, and the
stage ended at setup +37.1 ps, hold +4.6 ps in both modes and 3 slew
violations. The finish stage took 111 s. The flow itself still runs every
round in one session, so this fault is open; release 1.0's rebuild did
the same in its second round without a fault.

The table below compares the routed trial with release 1.0's rebuild
(runs R25 and R26, the same figures as R22). Clock figures are
``scripts/clock_report.tcl`` on the final database and SPEF, one corner a
session; tree cells and wire are ``scripts/clock_wire.py``; the hold
buffers are the repair stage's count of ``hold*`` names at the top of the
hierarchy, as R22 counted them.

================================== ================ ================
Figure                             Release 1.0      Trial E3
================================== ================ ================
Placed cells (sign-off)            29,888           27,057     
Hold buffers, ``hold*`` at top     3,982            2,002
clk mean at SS / FF (ps)           472.4 / 276.7    373.9 / 222.5
clk latest port group SS / FF      493.6 / 291.5    401.0 / 240.2
clk port skew SS / FF (ps)         +21.3 / +15.1    +27.2 / +18.0
ring_clk port skew SS / FF (ps)    +21.5 / +15.3    +20.3 / +14.2
Nearest SRAM advance at FF (ps)    60.4             67.3
clk tree cells, routed wire        2,733, 21.6 mm   2,042, 20.7 mm
Flow setup / hold at the end (ps)  +18.6 / +1.7     +37.1 / +4.6
================================== ================ ================

Every SRAM's advance on its launching registers at FF, from the clock
report (ps):

============ ===== ===== ===== ===== ===== ===== ===== =====
SRAM         0     1     2     3     4     5     6     7
============ ===== ===== ===== ===== ===== ===== ===== =====
``u_sram_a`` 90.8  114.3 88.8  118.7 115.3 67.3  110.2 86.4
``u_sram_b`` 92.5  118.1 79.0  109.0 125.7 76.2  110.3 87.0
============ ===== ===== ===== ===== ===== ===== ===== =====

The tiles' pins arrive at 209.0 to 275.9 ps at SS and 132.0 to 165.4 ps
at FF. With the mean insertion of their views (165.8 ps at SS, 98.5 ps at
FF) the tiles' flops are clocked 1 to 68 ps after the top registers' mean
at SS and 8 to 41 ps after it at FF. In release 1.0 they were 10 to 36 ps
after it at SS and 7 to 25 ps at FF (tile pins at 316.2 to 341.9 ps and
185.1 to 203.0 ps). The wider spread of the trial has not been traced;
the repair stage, which copies the drivers of slow leaf nets, is one
candidate. Two buffers of the SRAM chain
(``sram_spine_buffer_0`` and ``_7``) drive nothing, because no SRAM took
the chain's last net on either side.

``scripts/scan_shift.py --level top`` on the trial's netlist shifts all
nine chains (13,092 elements, 520 s).

Sign-off of the trial
---------------------

``signoff run signoff/dmap_top.toml -j 12`` on the trial's databases in the
same clone, with release 1.0's tile files copied in, gave ``SIGNOFF FAIL``:
27 checks passed and three failed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_ring/g_scale[3].u_node/node_data[9]$_DFF_N_/SI 0.3275 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed
         fail dmap_tile: no run of its own has judged this GDS
   FAIL  record       15 of 17 items passed
         fail cell_area_um2: 4802.6, recorded as 5142.8 (within 103)
         fail power_mw: 105.46, recorded as 134.26 (within 2.69)

The slew misses are the three that the repair stage left. ``levels``
failed because the clone held no sign-off run of the tile, and with it
the tiles' 27.08 mW (R25) is missing from ``power_mw``; ``record`` fails
because the figures moved from the recorded ones. Setup at SS was
+36.5 ps and hold at FF +4.6 ps in both modes, against R22's +33.7 and
+1.7 ps. The sign-off's ``port_skew_ns`` figure, which the limits do not
bound, rose from 25.7 to 45.1 ps, over the specification's 30 ps, while
``scripts/clock_report.tcl`` reads the port registers within +27.2 ps of
the mean at SS; the two measures have not been reconciled.

The power of the top's own cells at TT on the workload is the sign-off's
total less the SRAMs' (both runs add 2.5 mW a SRAM from the limits):

=========================== ============ =========== ========
Power (mW)                  Release 1.0  Trial E3    Change
=========================== ============ =========== ========
Clock                       8.27         6.79        -18%
Sequential                  5.69         5.67        0%
Combinational               5.17         4.95        -4%
Top's own cells             19.12        17.40       -9.0%
=========================== ============ =========== ========

Targets of release 1.1
----------------------

On this single trial, against release 1.0's rebuild:

=================================== ============= ============ ========
Target                              Limit         Trial E3     Result
=================================== ============= ============ ========
Hold buffers (``hold*`` at top)     at most 1,991 2,002        miss
Placed cells                        at most 26,900 27,057      miss
Top's own power at TT               at most 16.25 17.40        miss
Port skew, sign-off and report      30 ps         45.1 / 27.2  miss
Every SRAM's advance at FF          60 ps         67.3         met
Hold at FF, sign-off                +1.7 ps       +4.6         met
Setup at SS, sign-off               0             +36.5        met
=================================== ============= ============ ========

This is one attempt, on release 1.0's tile views. Neither the tile of R23
and R24 nor the lockups were in it, and no flat timing, Vt ECO or
``make signoff`` was run on it.

Not checked
-----------

Flat timing, the shift hold report, the path classes and the power
breakdown were not run on the trial. Its hold buffers were not sorted by
cause after routing. The repair stage's crash in one session is not
fixed. TT leakage before and after a Vt ECO does not exist for the trial.

Files
-----

``runs/r27_top_final.png`` is the trial's final layout. The trials ran in
scratch build folders from the working tree of the commits named in the
run table.
