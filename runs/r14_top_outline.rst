.. ============================================================================
.. r14_top_outline.rst : top placed on the outline derived at RTL freeze
.. ============================================================================

R14 Top placed on the 404.2 x 134.733 um outline
================================================

The first outline (464.8 x 154.9 um) was sized for a 112 um tile. With the
tile at 29.43 um its 68 um strip north of the tiles held only the grid, while
R12 left 12,167 of its 16,327 router markers in rows 40 to 55 um, between
the SRAM tops and the tile pins. The outline is now set by the eight SRAM
columns (specification, sections 7.1 and 8.1): 404.2 x 134.733 um
(54,459 um2), the tile row at the top of the core (y = 104.064 um), a
102.06 um band below it, and the SRAM pairs 10 um above the south edge. The
pin-order file was written again for the new edge, in the same spine order.
The run used the committed RTL of R12 (THREADS=8), through placement.

The floorplan checker passed (9 checks) and its self-test ran 15 cases with
0 misses, among them the new ``die_narrow`` case (a 400 um die puts column
7's SRAM B and its halo at 402.97 um, past the core's 398.92 um).

The table compares placement with R12's (R11's flow and placement) and the
R13 probe. Bins are 5 um squares of cell area over the free row area.

============================== ============ ============ ============
Figure                         R12          R13 probe    R14
============================== ============ ============ ============
Die                            72,013 um2   72,013 um2   54,459 um2
Setup WNS after placement, SS  +85.9 ps     +117.3 ps    +96.0 ps
Worst 5 um bin                 89%          73%          66%
Bins at 60% or more            34           20           9 of 1,470
Bins at 70% or more            n/a          n/a          0
Design area (with macros)      21,168 um2   21,466 um2   21,380 um2
============================== ============ ============ ============

.. image:: r14_top_placed.png

The logic now stands in loose groups under each tile and along the south
pins (rows 0 to 10 um, mean 20%), and no bin reaches 70%. The strip that
failed in R12 is gone: 72 um lie between the SRAM tops and the tile pins.

The static drop check could not run on the placed database: ``signoff run
--only ir`` stopped with "extraction found no routed net", because the power
figure needs extracted parasitics. The drop on the new outline (review
RV2-3) is therefore judged on the first routed database. No global or
detailed route was run on R14, because the next run (R15) changes the RTL
(the gearbox enables, specification section 5.1) and repeats placement.
