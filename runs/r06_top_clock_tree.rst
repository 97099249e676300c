.. ============================================================================
.. r06_top_clock_tree.rst : first clock trees of the top
.. ============================================================================

R06 First clock trees of the top
================================

The top's clock trees were built on a copy of the placed top of R04, with
``flow/lib/cts.tcl`` as it stood on the working tree and the block
procedures of ``flow/dmap_top/clock.tcl`` called before and after the tree
(THREADS=4). The tile views were those written from the routed tile. The
stage stopped in hold repair, so the top has no ``4_cts.odb`` yet. Hold
repair was then completed on a scratch copy with a higher buffer limit,
and that copy was routed globally but not in detail.

Tile views
----------

The tile views in place before this run had been written from the placed
tile, whose clock net had no buffers. Their clock pin read 0 ps on the
shortest path and 753.8 ps on the longest at SS, which would have clocked
each tile far too early. ``clock.tcl`` now stops the stage on a view whose
shortest insertion is 0. The views written from the routed tile give:

.. code-block:: text

   tile insertion ss  140.0 to  175.2 ps
   tile insertion ff   81.7 to  105.4 ps

Clock trees
-----------

The tree builder puts macros and clock gates on one tree and the free
registers on another, and matches them with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 141 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 155 sinks.
   [INFO CTS-0033] Balancing latency for clock ring_clk
   [INFO CTS-0036]  inserted 19 delay buffers
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 63 delay buffers

The 141 macro sinks are the 8 tiles and 133 clock gates, and all but 155
of the 5,733 ``clk`` registers lie behind those gates. The registers of one
gated branch lie within a few ps of each other, but the branches differ by
up to 117 ps at SS. The table below gives the registers' arrivals, each taken midway
between early and late, against their mean, and the arrival at the tiles'
clock pins, before hold repair.

=========================== ================ ================
Figure                      SS               FF
=========================== ================ ================
clk, registers              435.4 to 552.1   250.4 to 345.2
clk, mean                   485.3 ps         279.5 ps
clk, port registers, worst  +56.8 ps         +30.5 ps
clk, port registers > 30 ps 518 of 1,029     15 of 1,029
ring_clk, registers         416.9 to 512.5   252.8 to 299.6
ring_clk, port registers    +23.6 ps         +20.1 ps
Tile clock pins             246.6 to 277.1   141.3 to 170.1
Tiles ahead of the clk mean 208.2 to 238.6   109.4 to 138.3
=========================== ================ ================

The port registers miss the 30 ps limit at SS by up to 26.8 ps. The worst
is ``u_feeder/word_data[244]``. The tiles are driven ahead of the mean by 50
to 80 ps more than the mean of their insertion at SS, and by 15 to 45 ps
more at FF, so the tile flops are clocked before the top's registers.

SRAM clocks
-----------

With the SRAM clock pins left on ``clk``, the tree builder put them on the
tiles' macro tree. Hung afterwards on the nearest early branch of the
register tree, without a buffer, the long wire loaded that branch and an SRAM was
clocked after its registers:

.. code-block:: text

   113.21  441.35 ^ u_packer/g_column[1].u_sram_a/u_ram/clk (fakeram7_128x64)
  -158.24   slack (VIOLATED)

Each SRAM now gets its own BUFx12 at a tap on a free-running net of the
tree that arrives at least 60 ps plus a 30 ps allowance ahead of the mean
of its launching registers at FF. The tap is moved to an earlier net while
the measured advance falls short, four passes at most. The taps lie 6.7 to
137.5 um from the SRAMs, and the table below gives the advances.

================================= ============== ==============
Figure                            FF             SS
================================= ============== ==============
SRAM advance on its registers     58.2 to 107.4  107.2 to 224.8
Launching registers, mean         261.4 to 291.6 449.2 to 509.3
================================= ============== ==============

Only ``g_column[7].u_sram_b`` stays short of 60 ps at FF (58.2 ps). Its
registers sit at the east end, where the earliest nets of the tree are far
from the SRAM. The SRAM inputs met hold by skew at both corners before any
hold buffer was placed (worst +40.8 ps), and no hold buffer was placed on
them afterwards.

Hold repair
-----------

Before repair, 3,831 endpoints failed hold. The table below sorts the
3,012 of them that are register data pins, SRAM and tile inputs or output
ports. The other 819 were not sorted.

========================== =========== ==============
Endpoints failing hold     Count       Worst (ps)
========================== =========== ==============
ring_clk SI                890         -222.5
ring_clk D                 38          -195.6
clk SI                     552         -137.6
clk D                      1,500       -86.9
Output ports               32          -51.0
SRAM and tile inputs       0
========================== =========== ==============

Repair with the library's buffer limit stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 3831 endpoints with hold violations.
       final |       0 |    6068 |            0 |    +2.6% | -158.910 | -78805.180 | u_ring/g_scale[8].u_node/store$_SDFF_NP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

A scratch repair with ``-max_buffer_percent 80`` inserted 16,579 hold
buffers and left one removal check at FF:

.. code-block:: text

   corner      setup wns    setup tns     hold wns     hold tns
   slow             11.9          0.0          3.8          0.0
   fast            225.9          0.0        -14.3        -14.3
   hold buffers 16123

The table below gives the cause of the 16,123 hold buffers that the stage
report counts, taken from the endpoints each buffer drives and the
startpoints that reach it.

================================= ==========
Hold buffers by cause             Count
================================= ==========
ring_clk registers                10,723
ring_clk registers from ports     570
clk registers                     3,421
clk registers from ports          1,344
Output ports                      65
SRAM inputs                       0
Tile inputs                       0
================================= ==========

Almost every ring flop fails hold at its scan input. The ring chain of R03
runs the falling-edge flops together and the rising-edge ones together, so
most hops join two flops on the same edge, and each then needs the full
150 ps of hold uncertainty in buffers. The alternating edges of the ring
stages only protect the functional paths. The hold checks at SI are
reported with ``scan_en`` held at 0, and in ``shift`` they are the chain's
own hold. The core chains fail at SI, and the ``clk`` registers at D, by
the skew between gated branches.

Results
-------

The table below compares the stage before and after repair.

======================== ============== =================== ===================
Figure                   after tree     library repair      repair at 80%
======================== ============== =================== ===================
WNS at SS                -15.8 ps       +22.0 ps            +11.9 ps
TNS at SS                -16.0 ps       0                   0
WNS at FF                +214.8 ps      not reported        +225.9 ps
Hold WNS at SS           -222.5 ps      -158.9 ps (either)  +3.8 ps
Hold WNS at FF           -192.3 ps      not reported        -14.3 ps
Hold TNS at FF           -134,323 ps    -78,805 ps (either) -14.3 ps
Hold buffers             0              6,068 (stopped)     16,579
Design area              not reported   not reported        22,708 um2
======================== ============== =================== ===================

The library's repair gives its hold figures over both corners, marked
"either". The setup miss after the tree is the gating check at
``u_feeder/g_column[0].u_gate/u_icg/ENA``, which repair closed by seven Vt
swaps.

Slices and global route
-----------------------

The slice between the SRAMs of each pair is 14.0 um wide. It held 0 to 20
cells after placement, and the hold buffers brought it to the figures in
the table below, as a share of its free area (the slice less the SRAM halos
and taps).

======== ======= ============ ===========
Column   Cells   Area (um2)   Free area
======== ======= ============ ===========
0        59      8.8          3.9%
1        401     31.8         14.2%
2        391     32.6         14.5%
3        308     26.2         11.7%
4        231     21.3         9.5%
5        274     23.2         10.3%
6        301     25.8         11.5%
7        199     16.0         7.2%
======== ======= ============ ===========

A global route of the repaired top (M2 to M7) had no overflow on any
layer, at the slice mouths or elsewhere:

.. code-block:: text

   M2             2096171        118823            5.67%             0 /  0 /  0
   M4             1967605        110828            5.63%             0 /  0 /  0
   Total         11543603        451213            3.91%             0 /  0 /  0

The library's route stage was started on the scratch copy. At global route
it read setup -87.3 ps at SS, on the long net into ``u_tile_6/in_format``,
and repair closed it:

.. code-block:: text

   slow            -87.3       -501.6        -52.7     -10339.0
   fast            227.1          0.0        -14.0        -43.9
       final |       2 |      11 |        0 |      0 |     0 |    -0.0% |   12.821 |    -2029.3 |        0.0 |      0 | u_packer/g_column\[7\].u_write_gate/u_icg/ENA
       final |       0 |      12 |            0 |    +0.4% |  -0.077 |  -0.077 | u_core_reset/stage_2$_DFF_PN0_/RESETN

The detailed route was stopped during pin access, so the router's violation
count is not known.

Still to do
-----------

The ring chain must alternate edges hop by hop, or take a lockup latch at
each same-edge hop, before DR-08 can close. The gated branches of ``clk``
must be balanced within 30 ps across the band, and the tiles' advance
brought to their insertion. Neither was tried in this run. DR-07 is met by
the taps, with one SRAM 1.8 ps short of the 60 ps advance, and must be
measured again on the routed top. Not run: detailed routing, the FF corner
on extracted parasitics, IR drop and every sign-off check.
