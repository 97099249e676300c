.. ============================================================================
.. r13_top_sram_low.rst : probe with the SRAM pairs set low in the band
.. ============================================================================

R13 Probe: SRAM pairs set low in the band
=========================================

R11 and R12 left nearly all router violations in the 18.6 um strip between
the SRAM tops (38.2 um) and the tile pins (56.8 um). This probe repeated the
top's floorplan and placement on a scratch copy of commit 946d0e1 (THREADS=8)
with one line changed in ``flow/dmap_top/floorplan.tcl``: the SRAM pairs
stand at y = 6.0 um instead of the middle of the band (16.6 um), so the strip
between the SRAM tops and the tile pins is 29.2 um tall and the rows along
the south pins end 4 um up, at the SRAMs' 2 um halo. The flow files on main
were not changed.

The table compares the cell area in 5 um bins after placement with R12's
placement (same flow otherwise).

============================== ============ ============
Figure                         R12          R13
============================== ============ ============
Setup WNS after placement, SS  +85.9 ps     +117.3 ps
Worst 5 um bin                 89%          73%
Bins at 60% or more            34           20
Rows 40 to 45 um, mean / worst 44% / 75%    38% / 71%
Rows 45 to 50 um, mean / worst 46% / 89%    33% / 67%
Rows 30 to 40 um, mean         4% to 11%    14% to 25%
Rows 0 to 5 um, mean / worst   14% / 30%    34% / 50%
============================== ============ ============

.. image:: r13_top_sram_low.png

The logic under the tiles now spreads over five bands of rows instead of
three, and setup at placement gained 31 ps. The port registers along the
south pins stand denser (mean 34%) in their 4 um strip.

The probe was taken on through the clock tree (``make cts-top`` in the
scratch copy):

============================== ============ ============
Figure                         R12          R13
============================== ============ ============
Setup WNS after the tree, SS   +1.1 ps      +12.5 ps
Hold WNS after the tree, FF    +2.9 ps      -17.3 ps
Hold buffers                   3,753        3,953
Leaf-balance buffers           2,626        2,170
Worst 5 um bin                 93%          85%
Bins at 80% or more            13           5
Rows 40 to 45 um, mean         54%          46%
Rows 45 to 50 um, mean         55%          37%
============================== ============ ============

Hold repair stopped short at the core reset synchronizer's clear pin
(removal from ``rst_n`` into ``u_core_reset/stage_1``, -17.0 ps), where R12
ended at +2.9 ps; that path needs its own fix before this floorplan can be
taken further.

Whether this lets the router converge is not known: no global or detailed
route was run on this probe. It is the floorplan change to try next, judged by the
router's count after its first iterations.
