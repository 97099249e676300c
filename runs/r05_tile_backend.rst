.. ============================================================================
.. r05_tile_backend.rst : tile clock tree, routing and full sign-off
.. ============================================================================

R05 Tile clock tree, routing and sign-off
=========================================

The placed tile of R03 was taken through the clock tree, routing and
finishing by the new stages ``cts``, ``route`` and ``final``
(``make final-tile``, THREADS=4), and its views are now written from
``6_final.odb``. A build from synthesis took 41 s for synthesis, 22 s for
the floorplan, 50 s for placement, 85 s for the clock tree, 1,554 s for routing,
62 s for finishing and about 70 s for the four views. Each
``signoff run signoff/dmap_tile.toml -j 4`` took 11 to 14 minutes. The
figures come from commit ef582a3. A rebuild on commit 542f703, whose flow
files differ from it only in two comments, gave the same ``6_final.odb``
byte for byte, and ``make signoff-tile`` on it gave SIGNOFF PASS again.

.. image:: r05_tile_routed.png

The routed tile above shows the standard cells as a density map and the
pins in red. The light corner at the north-west end holds fill and taps with
16 logic cells among them.

Clock tree
----------

The tree on ``clk`` is built from LVT BUFx12, BUFx8 and BUFx4 cells, with
clock wires estimated on M5. It has 93 buffers on the root net and the six
gated branches, 72 dummy loads and 7 delay buffers. The SDC is then read
again with ``clock_tree_built`` set, so the port delays count from the
register nearest the mean arrival, and setup and hold are repaired at SS and
FF in one session. The table below gives the tree as sign-off measures it,
each arrival taken midway between early and late.

============================== ========== ========== ==========
Figure                         SS         TT         FF
============================== ========== ========== ==========
Mean arrival at the registers  185.2 ps   134.2 ps   105.6 ps
Port registers off the mean    10.9 ps    10.5 ps    10.1 ps
Clock pin slew                            20.7 ps
Insertion in the timing view   140.0 to   102.7 to   81.7 to
                               175.2 ps   130.6 ps   105.4 ps
============================== ========== ========== ==========

The registers' arrivals span 19.8 ps (``clock_skew_ns``), and no port
register comes near the limit of 47 ps. The flow's own tree report, with the
5% derates applied, spreads the SS arrivals over 161.3 to 209.8 ps.

Before any repair, 69 endpoints missed hold. They are the 59 data
inputs and the 8 ``scan_in`` ports, whose minimum input delay of 0 counts
from the mean arrival while their registers are clocked later, and two scan
hops. Repair with a hold margin of 15 ps took 169 endpoints:

.. code-block:: text

   [INFO RSZ-0046] Found 169 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 319 hold buffers.

Repair after global routing added 4 more, so the tile holds 323 hold
buffers. The hold check at the SI pin of SDFHx1 is timed in ``func`` as
well, with ``scan_en`` held at 0, so the repair in ``func`` covers the
chains and no pass with the shift SDC was needed. Sign-off's ``shift`` mode
reports the same worst hold as ``func`` at every corner, +13.4 ps at FF on
the hop from ``level_distance[39]`` to ``difference_magnitude[6]/SI``.

Routing and finishing
---------------------

Global routing is followed by a repair on its parasitics, which found no
setup miss. Every gap is then filled (6,045 fill and decap cells of the
three flavours) ahead of detailed routing, because the decap cells carry M1
inside and the router must keep its vias clear of them. Detailed routing on
M2 to M6 ended clean in its fifth iteration and took 23 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1745.
   [INFO DRT-0199]   Number of violations = 230.
   [INFO DRT-0199]   Number of violations = 131.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

ASAP7's technology LEF has no antenna rules, so ``check_antennas`` reports
0 net and 0 pin violations without checking anything, and sign-off prints
``antenna`` as not applicable.

The database, the DEF and the netlist are written before extraction. The
GDS is streamed by KLayout with a copy of the platform's ``.lyt`` that names
the LEFs by absolute path, because KLayout resolves relative paths from the
DEF's folder and would drop the vias with only a warning. The cells stay
instances of the kit's GDS, and sign-off finds every wire, via and pin of
the database in it.

Sign-off
--------

The first full run failed two checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 94 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dmap_tile: run once with --record, and commit it
   SIGNOFF FAIL dmap_tile (not signed off): 25 passed; failed: electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The ports are buffered in placement before the chains are stitched, so each
``scan_out`` port was moved onto the QN net of its chain's last flop, which
also feeds logic. The clock-tree stage now puts a BUFx2 ahead of each
``scan_out`` port before the tree is built. Both failures were listed in
``signoff/pending`` for that run. The next run, with the buffers, wrote
``runs/signoff.csv`` by ``--record``, and the two rows were then removed.

That run left 6.2 ps of hold at FF, and a block reads a few ps worse when
the top is timed flat, so the hold margin of the repairs was raised from
10 to 15 ps. After the new build and a second ``--record``, the last run
reads:

.. code-block:: text

   SIGNOFF PASS dmap_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The table below gives the sign-off figures of the three builds. Slack is
positive at every corner in both modes, so the TNS is 0 throughout.

============================== ============ ============== ==============
Figure                         first run    scan-out bufs  hold margin 15
============================== ============ ============== ==============
Setup WNS, func, SS            +93.5 ps     +92.2 ps       +92.8 ps
Setup WNS, func, FF            +355.2 ps    +355.5 ps      +350.7 ps
Hold WNS, SS                   +33.8 ps     +33.4 ps       +43.3 ps
Hold WNS, TT                   +17.7 ps     +17.3 ps       +25.3 ps
Hold WNS, FF (func and shift)  +7.9 ps      +6.2 ps        +13.4 ps
Hold buffers                   218          215            323
Ports without a buffer         8            0              0
Placed cells (no fill, taps)   6,093        6,096          6,204
Cell area                      834.0 um2    833.8 um2      841.7 um2
Utilization                    63.2%        63.2%          63.8%
Wire length                    17,905 um    17,834 um      18,151 um
Router violations              0            0              0
DRC markers judged             0            0              0
Power at TT (workload)         3.368 mW     3.360 mW       3.385 mW
IR drop, worst rail            0.27%        0.24%          0.25%
Verdict                        FAIL         FAIL (pending) PASS
============================== ============ ============== ==============

Of the 3.385 mW, 0.851 mW is clock power and 1.5 uW leakage. The worst
drop is 1.72 mV on VSS against the tile's limit of 1.0%.

Not checked
-----------

No simulation shifts through the chains of the final netlist. Sign-off
compares it with the synthesized netlist and the RTL with ``scan_en`` at 0
only, and does not trace chains. ASAP7 has no LVS deck, so LVS traced the
metal to the cells' pins and extracted no device, and 5,062 DRC markers in
10 rules that stock blocks also break were not judged. The drop is static,
with the supplies ideal at the tile's M6 pins. The views are not judged
against the layout, and the tile has not been timed flat inside the top.
