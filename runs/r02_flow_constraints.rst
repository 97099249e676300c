.. ============================================================================
.. r02_flow_constraints.rst : scan enable in the flow's constraints
.. ============================================================================

R02 Scan enable in the flow's constraints
=========================================

The first placements of both levels read the functional SDC with the case
analysis on ``scan_en`` removed, so that shift paths would be repaired with
the functional clock. The top's placement report (``make place-top``,
THREADS=4) then showed every failing path starting at ``scan_en``:

.. code-block:: text

   worst slack max -370.5
   tns max -765129.4
   u_tile_0/scan_en (dmap_tile)          640.98 1011.53 -370.55 (VIOLATED)
   u_label_port/label_data[15]$_DFF_P_/SE  822.50 1114.23 -291.73 (VIOLATED)

These are not real paths. In ``func`` the enable is held at 0, and in
``shift`` it is timed against a 10 ns clock. Repair would have spent
buffers and upsizing on them, so the flow now reads the functional SDC as it
is, with the case analysis in place. The same placement then met timing.

========================= ================== ===================
Figure (SS, func, placed) scan_en left free  case analysis kept
========================= ================== ===================
WNS                       -370.5 ps          +111.7 ps
TNS                       -765,129 ps        0
Hold (ideal clocks)       -124.8 ps          -126.2 ps
========================= ================== ===================

A side effect followed in R03: with the enable held constant, repair no
longer buffered its net. Hold before the clock tree is not judged.
