.. ============================================================================
.. r10_top_padding_probe.rst : top placement with cell padding
.. ============================================================================

R10 Top placement with cell padding
===================================

The placement stage of R09 was repeated on a scratch copy of its floorplan
(commit 884cf74, THREADS=8) with one line added after the database is
loaded, ``set_placement_padding -global -left 1 -right 1``, to see whether a
site of padding on each side of every cell takes the crowded bins under the
tile pins below 90% before the buffers of the clock tree come in. The flow
files were not changed.

The table below compares the cell area in 5 um bins with R09's placement.

======================== ============ ============
Figure                   R09          R10
======================== ============ ============
Bins at 90% or more      2            0
Bins at 80% or more      11           12
Rows 40 to 45 um, worst  93%          83%
Rows 45 to 50 um, worst  100%         89%
Rows 40 to 50 um, mean   44% to 47%   44% to 47%
Setup WNS at SS          +147.8 ps    +147.7 ps
======================== ============ ============

Padding lowers the worst bins by about 10 points at no cost in setup, but
the rows under the tile pins stay at the same mean. The clock tree, the
route and the detailed router's count were not run on this placement, so
whether it is enough is not known.
