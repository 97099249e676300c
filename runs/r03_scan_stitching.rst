.. ============================================================================
.. r03_scan_stitching.rst : scan chains, tie cells and the scan-enable tree
.. ============================================================================

R03 Scan stitching and the scan-enable tree
===========================================

With SI tied low at the floorplan, the tie repair gave every scan flop its
own tie cell (793 in the tile), which put the placed tile at 61% instead of
58%. The chains are now stitched by location right after global placement
(``flow/lib/scan.tcl``), SI hangs on a single tie cell until then, and the
unused tie cells are removed:

.. code-block:: text

   scan: 778 core flops in 8 chains, 0 ring flops in one chain
   scan: 9 tie cells removed

The first top placement with stitched chains showed two faults in its
report. The ring chain began on a falling-edge flop, which cannot take
``scan_in[8]`` at half the period, and the scan-enable net was never
buffered, because its case analysis made repair treat it as a constant:

.. code-block:: text

   u_ring/u_node_0/node_data[16]$_DFF_N_/SI (SDFLx1_ASAP7_75t_R) 2286.71 2580.70 -293.99 (VIOLATED)
   u_packer/g_column[7].skid[38]$_DFF_P_/SE  320.00 290034.44 -289714.44 (VIOLATED)

The ring chain is now headed by one rising-edge flop, followed by the
falling-edge flops and then the other rising-edge ones, so every hop at an
edge change moves data by a whole cycle except the first, where the head
and the first falling-edge flop take the same bit. Repair now sees the scan
enable free and restores the case analysis afterwards.

=========================== ============= ============== ============
Figure (SS, func, placed)   tile, SI ties tile, stitched top (R04)
=========================== ============= ============== ============
Cells                       6,448         5,709          see R04
Utilization                 61%           60%            30%
WNS                         +150.3 ps     +126.6 ps      see R04
Scan-enable slew            unbuffered    repaired       repaired
=========================== ============= ============== ============

The tile's utilization is 58.6% at the floorplan, which is where the
specification's 58% applies, and 60% after repair buffers. Not checked: a
shift simulation through the chains, which needs the final netlist.
