.. ============================================================================
.. r12_hold_causes.rst : hold and leaf-balance buffers of run R12 by cause
.. ============================================================================

R12 Hold and leaf-balance buffers by cause
==========================================

The top of run R12 carries 3,928 hold buffers after its clock tree stage
(3,753 of them at the top level, the count that the stage report gives) and
2,626 leaf-balance buffers. Together they are a fifth of its 31,108 cells.
``scripts/hold_causes.tcl`` follows each chain of these buffers forward to
the paths it serves and sorts it into one class. It was run on R12's
``4_cts.odb`` (placement parasitics) and ``6_final.odb`` with
``6_final.spef``, one corner a session, at SS and FF.

1 Classes
---------

A hold chain takes the class of the worst hold path through it, tested in
the order of the table below. A leaf-balance chain takes the class of the
first role that one of the registers behind it plays, in the order ring,
reset, port input, port output, SRAM input, tile input, tile output, so a
group with one port register counts as a port group. Chains that fit no
class stop the script. The bare slack is the worst slack less the cell
delay of every hold buffer on the path, which is an estimate since the
buffers' wires stay.

The table gives the classes of ``4_cts.odb`` at FF.

=================================== ======== ====== ========= ======== ========
Class                               Hold     Area   Balance   Hold     Bare
                                    buffers  um2    buffers   ps       ps
=================================== ======== ====== ========= ======== ========
Reset synchronizers                 12       1.2    6         +1.5     -117.3
Register ring (``ring_clk``)        240      24.5   589       -8.0     -185.2
Port inputs                         469      47.9   121       +9.9     -59.5
Port outputs                        0        0      280       n/a      n/a
SRAM inputs                         0        0      196       n/a      n/a
Scan hops                           1,989    203.0  0         +10.9    -42.6
Top registers into tile inputs      0        0      177       n/a      n/a
Tile outputs into top registers     2        0.2    264       +53.7    +11.1
Tile clock pins                     n/a      n/a    40        n/a      n/a
Top registers, other                1,216    124.1  953       +35.2    -11.4
Total                               3,928    400.9  2,626
=================================== ======== ====== ========= ======== ========

At SS the same database gives 1,953 scan hops and 1,252 others, since a
few chains have a different worst path there. The ring's -8.0 ps differs
from the stage's +2.9 ps because the stage times both corners in one
session, which moves the port budgets' reference register.

Half of the hold buffers serve scan hops and a third serve paths between
top registers. No hold buffer serves an SRAM input or a tile input, and two
serve the tiles' outputs. Of the balance buffers only 401 sit ahead of
``clk`` port registers, which the 30 ps skew limit is about. 1,630 delay
``clk`` groups without a port register, the tiles among them.

2 Clock arrivals
----------------

Arrivals are midway between early and late, on the rising edge, with the
SDC's derates. The tile's flops are its pin plus the insertion of its
timing view (``min_clock_tree_path`` to ``max_clock_tree_path``), and the
tree column is the arrival at the input of the first balance buffer ahead
of the tile, where the tree builder left it. The table gives
``4_cts.odb``.

================================= ============== ==============
Figure                            SS             FF
================================= ============== ==============
clk registers, mean (5,733)       547.7          317.8
clk registers, min to max         530.1 to 569.1 303.4 to 339.4
Port registers (1,029)            535.9 to 562.8 309.8 to 332.2
Port registers, mean              548.1          320.0
Gearbox clock gates (48)          354.3 to 472.6 207.3 to 275.4
Gearbox clock gates, mean         421.7          243.9
Tile insertion (view)             140.0 to 175.2 81.7 to 105.4
Tile clock pins                   378.4 to 399.7 216.9 to 238.0
Tiles ahead of the clk mean       148.0 to 169.3 79.8 to 100.9
Tile flops, mid, against the mean -11.7 to +9.7  -7.4 to +13.7
Tree builder's tile arrival       236.7 to 280.3 141.2 to 157.5
Tree builder's tiles ahead        267.3 to 311.0 160.3 to 176.6
Balance stages ahead of a tile    5 to 7         5 to 7
================================= ============== ==============

On the routed ``6_final.odb`` with its SPEF the hold buffers number 4,170,
with 545 on port inputs, 2,045 (SS) or 2,078 (FF) on scan hops and 17 on
tile outputs. The table below gives that database's worst hold per class
and its arrivals.

================================= ============== ==============
Figure, ``6_final.odb``           SS             FF
================================= ============== ==============
Hold, reset synchronizers         +32.8          -14.8
Hold, register ring               +137.1         -4.1
Hold, port inputs                 +27.5          -12.4
Hold, scan hops                   +57.5          +3.7
Hold, top registers, other        +49.4          +21.9
clk registers, mean               512.9          299.9
clk registers, min to max         488.0 to 547.7 283.3 to 328.0
Port registers, min to max        488.0 to 542.8 283.3 to 323.3
Gearbox clock gates, mean         392.8          229.7
Tile clock pins                   340.8 to 383.7 197.8 to 232.2
Tiles ahead of the clk mean       129.2 to 172.0 67.7 to 102.1
Tile flops, mid, against the mean -14.4 to +28.4 -8.6 to +25.9
Tree builder's tiles ahead        253.4 to 308.9 153.5 to 177.8
================================= ============== ==============

The tiles are not clocked ahead of their insertion on R12. The 50 to 80 ps
excess was R06's, before the leaf balancing, and at R12 the tiles stand
129 to 172 ps ahead at SS against an insertion of 140.0 to 175.2 ps. The
excess is still built by the tree builder, which leaves each tile 110 to
150 ps earlier than its insertion needs, and the leaf balancing then takes
it back with 5 to 7 BUFx8 stages a tile (40 cells).

3 Cause
-------

The tree builder's log shows the 8 tile pins and 133 other sinks, which
in this reading are the clock gates, on one macro tree (``Clock net "clk"
for macros has 141 sinks``) and the 155 ungated
registers on another, and balanced the two with 82 delay buffers. It
balances to the gates' clock pins, while the registers behind a gate arrive
later by the gated branch, about 126 ps at SS for the gearboxes. The latest
leaf groups are therefore gated registers, and the balancing's target is
the latest group:

.. code-block:: text

   clk leaf balance, round 1: 702 groups 394.1 to 542.2 ps, target 542.2, 692 early
   ring_clk leaf balance, round 1: 223 groups 389.3 to 502.7 ps, target 502.7, 213 early
   leaf balance: 2626 buffers

Every other group, the tiles included, is delayed by up to 148 ps in BUFx8
steps of about 22 ps. The tiles are the earliest group, since the tree
builder also subtracts their insertion from the gate level. The steps form
clock path that no neighbour shares, and the 5% early and late derates on
it widen the hold window of every hop between leaves. This is where the
scan hops' and other register pairs' buffers come from.

The lines involved are ``clock_tree_synthesis`` in the clock tree stage,
which is given no ``-balance_levels``, and in the top's clock settings
``balance_clock_leaves``, whose target is the maximum over all groups
(``set target [expr {max($target, [lindex $leaf 0])}]``), with
``balance_tolerance`` 10 and ``leaf_arrivals``, which counts a tile at its
pin plus the mean insertion.

4 Proposed fix
--------------

The tree builder should build the gated branches before the top tree and
balance to the registers behind the gates. ``clock_tree_synthesis
-balance_levels`` gives the ungated and macro branches the gates' depth and
is the first setting to try. With that the leaf balancing should aim at the
port registers' mean rather than the latest group, and buffer only groups
that hold port registers or a tile, which need it for the 30 ps limit and
the tile interface. The tiles then need their insertion told once, by the
same rule in the tree builder and in ``leaf_arrivals``. None of this has
been run.

5 Not checked
-------------

The bare slack is an estimate and was not checked by removing the buffers
and timing again. The class rules were checked only by reading paths of
two chains and by the bad inputs of ``tests/cases/hold_causes``. The
proposed fix was not tried.
