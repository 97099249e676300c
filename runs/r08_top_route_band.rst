.. ============================================================================
.. r08_top_route_band.rst : top detailed route on the 39 um band
.. ============================================================================

R08 Top detailed route on the 39 um band
========================================

The route stage of the top was started on the clock tree of R07 (commit
5c66ca2, THREADS=8). Global routing and its repair passed, but detailed
routing did not converge, and the run was stopped in its second iteration.

Global route and repair
-----------------------

Repair on global-route parasitics closed setup and left one removal check
at the core reset synchronizer:

.. code-block:: text

   slow            -36.0        -48.4        -20.9      -1552.6
   fast            233.6          0.0        -21.5      -1988.4
       final |       1 |       2 |        0 |      0 |     0 |    -0.0% |   12.493 |    -2125.1 |        0.0 |      0 | u_feeder/g_column\[7\].u_gate/u_icg/ENA
       final |       0 |      96 |            0 |    +0.5% |  -8.504 | -11.152 | u_core_reset/stage_2$_DFF_PN0_/RESETN

Detailed route
--------------

The first iteration took 52 minutes on 8 threads and left 25,096
violations, where the tile's took under 6 minutes on 4 threads and left
1,745. The second iteration reached 30% in 20 minutes with 20,731 left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25096.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 20731 violations.

Cause
-----

The cell area of the clock-tree database was summed in 5 um bins. The rows
beside the SRAMs, above and below them in the 39 um band, averaged 52% to
61% and reached 95% to 98% in places, and the top's own logic had spilled
north through the channel between tiles 0 and 1: 2,280 cells stood north
of the tile row (ring node 0, commit and slot tables, 285 balance buffers),
with bins of 100% to 105% above that channel.

============== ================= ===============
Rows (um)      Mean of bins      Worst bin
============== ================= ===============
0 to 5         52%               83%
5 to 10        29%               95%
30 to 35       61%               98%
35 to 39       60%               77%
75 to 80       27%               105%
============== ================= ===============

The band had been sized for the first placement, before the 2,746 balance
buffers and 6,958 hold buffers of R07 were added. The strip north of the
tile row was empty, so the band was raised to 55 um at no cost to the
outline, and the top was rebuilt from synthesis (R09).

Violations
----------

A scratch copy of the same route stage was run for its first iteration
only, with the router's report written, and gave the same 25,096
violations. The table below sorts them by kind and layer.

=================================== ======= =========
Kind                                Layer   Count
=================================== ======= =========
End-of-line keep-out                M2      4,680
Short                               M2      3,352
Recheck                             M2      2,193
End-of-line keep-out                M4      1,824
Recheck                             M3      1,443
Metal spacing                       M4      1,437
End-of-line keep-out                M3      1,385
Metal spacing                       M3      1,339
=================================== ======= =========

Of the 25,096, 17,670 lie in the rows from 30 to 40 um, between the SRAM
tops and the tile pins, and 5,003 in the port rows below 10 um. Most are
between two signal nets (13,362) or on one signal net (6,069), and 1,996
involve a supply rail. The violations therefore follow the crowded rows and
not the macros' pins.

The flow's global route sets no layer adjustment, so global routing took
the full track capacity of M2 and M3 in rows where the cells' own pins use
much of it, and reported no overflow where detailed routing could not
finish. The platform's own scripts reduce every layer's capacity by 25%.
