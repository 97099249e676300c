.. ============================================================================
.. r07_top_clock_balance.rst : top clock tree with lockups and leaf balancing
.. ============================================================================

R07 Top clock tree with ring lockups and leaf balancing
=======================================================

R06 left two causes open at the top's clock tree: the ring scan chain's
same-edge hops, which took 10,723 hold buffers, and the spread of the gated
branches of ``clk``, which put port registers up to 56.8 ps from the mean.
This run rebuilt the top from synthesis with the fixes below, through
``make cts-top`` at commit 5c66ca2 (THREADS=8). A scratch run of the same
stage at 6 threads gave the same figures.

Ring scan chain
---------------

The ring has 572 rising-edge and 320 falling-edge scan flops. The chain now
alternates the edges, each list taken west to east, and the 251 hops left
between two rising-edge flops each take a falling-edge lockup flop:

.. code-block:: text

   scan: 251 lockup flops on the ring chain
   scan: ring chain of 572 rising-edge and 320 falling-edge flops, 252 surplus

Leaf balancing
--------------

After the tree, the loads of each leaf net are grouped by active edge, and
each group more than 10 ps before the latest group at SS gets a BUFx8 ahead
of it, one stage a round. A first trial grouped by net alone, with BUFx4
steps and a target at the 99th percentile. It brought ``clk`` within range
but left ``u_ring/ring_out_valid`` 41.0 ps early, because its leaf also
carried falling-edge flops, whose edge leaves the tree about 40 ps later,
and its BUFx4 steps overshot the target by up to 34 ps. The run kept edges
apart and used BUFx8 steps of about 20 ps:

.. code-block:: text

   clk leaf balance, round 1: 699 groups 394.2 to 533.0 ps, target 533.0, 682 early
   ring_clk leaf balance, round 5: 197 groups 503.8 to 531.1 ps, target 513.7, 0 early
   leaf balance: 2746 buffers

Results
-------

The table below compares the stage with R06. Arrivals are midway between
early and late, with placement parasitics, and the port-register column is
the worst register on a port path against the clock's mean.

=============================== ================ ================
Figure                          R06              R07
=============================== ================ ================
clk registers at SS             435.4 to 552.1   503.3 to 561.9
clk port registers, SS / FF     +56.8 / +30.5    -13.6 / +14.2
ring_clk port registers, SS/FF  +23.6 / +20.1    -22.4 / -13.9
Tiles ahead of clk mean, SS     208.2 to 238.6   148.1 to 169.2
Tiles ahead of clk mean, FF     109.4 to 138.3   76.9 to 96.8
SRAM advance at FF              58.2 to 107.4    60.4 to 118.5
Hold repair                     stopped, 6,068   complete, 6,423
Hold WNS at SS / FF (stage)     -158.9 (either)  +4.8 / +9.4
Setup WNS at SS (stage)         +22.0            -2.5
Balance buffers                 0                2,746
=============================== ================ ================

The tiles' mean insertion in their timing views is 157.6 ps at SS and
93.5 ps at FF, so each tile's flops are now clocked within about 12 ps of
the top's registers at SS. The setup miss is the gating check at
``u_feeder/g_column[7].u_gate/u_icg/ENA``, which the route stage repairs.

Hold buffers by cause
---------------------

The table below sorts the 6,958 hold buffers of the stage by the endpoints
they drive and the startpoints that reach them (DR-08).

================================= ========== ==========
Hold buffers by cause             R06        R07
================================= ========== ==========
ring_clk registers, internal      10,723     0
ring_clk registers from ports     570        659
clk registers, internal           3,421      4,870
clk registers from ports          1,344      1,361
Output ports                      65         68
SRAM inputs                       0          0
================================= ========== ==========

No hold buffer serves a path inside the ring, so DR-08 is met at this stage.
The ring's port paths need buffers because the ports' minimum input delay
of 0 meets the full 150 ps hold uncertainty. Most ``clk`` buffers serve scan
hops between flops on different leaves, where the remaining skew and the
5% derate on the unshared part of the tree exceed a flop's clock-to-output
delay at FF. The chains are ordered by location, not by leaf, which was not
tried.
