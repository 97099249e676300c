.. ============================================================================
.. r19_top_signoff.rst : rebuild from committed files, first sign-off of a clean top
.. ============================================================================

R19 Top: rebuilt from committed files and signed off on a clean route
=====================================================================

R19 rebuilt both levels from an empty build folder on commit 7d4ee31's flow
(``make final-tile views-tile``, then ``make place-top route-top
final-top views``; tile at 4 threads, top at 8), then ran ``signoff run`` on
each level and the project's own checks on the final databases.

Repeatability
-------------

The rebuild repeated R18 exactly: the same clock tree and repair at global
route, the same detailed route (9,087, 1,192, 582, 3 and 0 markers after its
five iterations, 51 minutes on an otherwise idle machine) and the same
finish report (setup +40.7 ps at SS, hold -17.8 ps at FF on 63 endpoints,
-122.8 ps in all, 3,183 hold buffers).

Sign-off
--------

``signoff run signoff/dmap_tile.toml -j 4``: SIGNOFF PASS, 28 checks
passed, with R05's figures (setup +92.8 ps, hold +13.4 ps).

``signoff run signoff/dmap_top.toml -j 8``: SIGNOFF FAIL (22 checks passed).
Routing, DRC and LVS are clean and setup passes: the checks that failed on
these items failed only because their rows from R12 still stood in
``signoff/pending``, which now drops them. The misses that remain:

================================ ================================================
Item                             Figure (R19)
================================ ================================================
hold, func and shift, FF         -4.9 ps, 8 of 15,369 endpoints, scan_in[7] to
                                 u_feeder/word_data[4] SI
removal, TT and FF               -4.6 / -8.8 ps, rst_n to the core reset
                                 synchronizer's RESETN pins
output hold, FF                  -24.1 ps, 8 of 684, ring_out_data
clock slew, TT                   100.8 ps against 60 ps, 21 of 6,884 pins
slew, SS                         9 pins over 320 ps, worst 339.4 ps (ring chain
                                 scan inputs)
static IR drop, VSS              170.7% at u_feeder/_0996_ (383.2, 102.06 um),
                                 the band's top row: VSS floating there
record                           no row for the top in runs/signoff.csv
================================ ================================================

Figures from the same run: setup +53.4 ps, 32,124 timed endpoints, die area
54,459 um2 (goal at most 55,000), 19,805 synthesized cells, total power
133.4 mW. DRC ran on 115 of the die's 574 windows, as the tool chooses.

Project checks on the final databases: label latency 6 registers on every
path (PASS), scan shift of 9 chains and 13,092 elements (PASS), Vt mix
(tile RVT 95.3%, SLVT 0.2%; top RVT 88.0%, SLVT 0.5%, PASS), layout targets
(PASS, 9 checks). Clock report: clk port-register skew +33.2 ps at SS and
+20.9 ps at FF against the specification's 30 ps; tiles 138 to 148 ps ahead
of the register mean at SS. Flat timing, the four-state reset check and
the hand-off SDC case were not run in R19.

The ECO stage's detailed route
------------------------------

R18's ECO round reported 326,064 markers at 30% of its first iteration. On
the routed tile (4 threads, scratch copies) the cause was isolated:

============================================================= ============
Test on the routed tile                                       Markers, iteration 0
============================================================= ============
detailed_route again, the route stage's guides, nothing changed 57
the same after extract_parasitics in that session              50,003 at 50%
ECO round, 169 cells changed, extraction in that session      123,620
ECO round, 169 cells changed, extraction in its own session   184 (76 after iteration 1)
============================================================= ============

Extraction in the session that then runs the detailed router leaves that
router with wires it does not take as routed. ``flow/lib/eco.tcl`` now
extracts in a session of its own (``flow/lib/extract.tcl``), gives the
router the route stage's guides for every net that keeps its wire, and
routes again a net whose pin the router reports without an access point
(DRT-1231, seen in both tests on untouched nets). The top's ECO round with
this script (60 hold and 7 slew buffers, 131 nets) reached 1,187 and 1,013
markers after two iterations, then stopped on DRT-1231 and started again
with that net destroyed; its second try reached 2,200 and 2,026 markers after two
iterations and stopped on DRT-1231 again (u_ring/g_hop[7].pass_register[32]
SE, reported in the first try too), and the run was stopped there as not
converging. ``eco_rounds`` stays 0 and the sign-off above is of the
unrepaired route. Why pins of untouched flops lose their access points in a
second routing session is not known.
