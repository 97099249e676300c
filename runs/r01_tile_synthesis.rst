.. ============================================================================
.. r01_tile_synthesis.rst : first syntheses of the tile and its outline
.. ============================================================================

R01 Tile synthesis and outline
==============================

The tile was synthesized (``make synth-tile``, yosys with the SS RVT
libraries) twice while its RTL was completed, and the second result set the
outline. The summary report of the second run reads:

.. code-block:: text

   design                     dmap_tile
   cells                      5673
   flops                      778
   clock gates                6
   cell area um2              714.7
   area with scan flops um2   771.5

The first run, on an earlier lane that still had adders in the LLR tree,
gave 18,348 cells and 2,099 um2 and a 48.1 x 81.27 um outline. The lane was
then rebuilt on distances in units of 32 relative to each hard decision,
where a group of dimensions joins by an XOR and a minimum, and the scale
became a threshold table, so no adder or multiplier remains.

The result is a quarter of the planned 24,000 cells. The plan was corrected
and nothing was padded. The outline follows from 771.5 um2 at 58%: a core
46.98 um wide (48.1 um less 0.54 um margins) and 105 rows of 0.27 um, so the
die is 48.1 x 29.43 um.

======================= =========== ============
Figure                  Plan        R01
======================= =========== ============
Cells                   24,000      5,673
Area with scan flops    3,120 um2   771.5 um2
Outline                 48.1 x 112  48.1 x 29.43
======================= =========== ============

The top keeps the 3:1 outline of 464.8 x 154.9 um, whose width the eight
SRAM pairs set, so the tile row now stands on the band and the strip north
of it holds only the power grid. Not checked in this run: timing, which
needs placement (R02).
