.. ============================================================================
.. r23_tile_repeat.rst : repeatable rebuild of the tile
.. ============================================================================

R23 Repeatable rebuild of the tile
==================================

Run R23 rebuilds ``dmap_tile`` from empty build folders with ``make
final-tile views-tile`` at the Makefile's 4 threads, compares the builds
stage by stage, and repeats the builds after a fix of the flow scripts. In
R22 the tile rebuilt in a clean clone had the netlist of R21's kept build,
but its two scan-out buffers stood in the other order and some extracted
capacitances and FF arcs differed in the fifth digit.

How the builds were compared
----------------------------

``scripts/repeat_check.py`` (``openroad -python -exit
scripts/repeat_check.py FIRST SECOND``) writes DEF from each stage's
database with OpenROAD and compares byte for byte, by SHA-256, the
synthesized netlist, every ``.odb`` and its DEF, the fill stage's guides,
the final netlist, ``6_final.spef``, ``6_final.gds``, the LEF and the three
Liberty views. It names the first differing line or byte of each file and
fails on a difference or a missing file. Its bad-input cases
(``tests/cases/repeat_check/run_case.sh``) edit the fifth digit of one
capacitance in a copy of a build's SPEF (``spef_digit``) or remove the
copy's FF view (``view_missing``). The stage logs were compared with
``diff`` after the run times, memory figures and folder names were masked.

Before the fix
--------------

On commit 74abbcb the tile was built twice in this clone (A and B), and
once in a second clone of the same commit with one more environment
variable of 100 characters, which no tool reads (P). The table below
compares them with each other and with the tile of the release 1.0
baseline build, made in another clone.

=================== ============================== ==================================
Builds              Files that differ (of 23)      First difference
=================== ============================== ==================================
A and B             2: ``6_final.spef``,           ``*DATE`` line of the SPEF header
                    ``6_final.gds``                and the GDS header dates
A and baseline      2, the same                    the same
A and P             15: every stage's ``.odb``     ``3_place.odb`` at byte 1,249,307,
                    from placement on, DEF from    then ``5_route.def`` at line 17,707
                    the detailed route on, final   (``NEW M2 ( 29961 7875 )`` against
                    netlist, SPEF, GDS, the three  ``( 30501 7875 )``)
                    Liberty views
=================== ============================== ==================================

Placement gives the same DEF in A and P, and so does the clock tree stage,
but not the same database. The eight scan-out buffers that
``flow/lib/cts.tcl`` inserts have the same names in every build, since
``insert_buffer`` appends the same running number to each (367 to 374,
chain 7 first, because ``get_ports`` lists the bus from its MSB). They
take other database slots in ``4_cts.odb``, as the table below shows.

=========== ====================================== ======================================
Build       ``scan_out_buffer`` by slot, in order  Slots
=========== ====================================== ======================================
A           3371, 4370, 5369, 0374, 6368, 1373,    317, 5674, 5676 to 5681
            7367, 2372
P           0374, 4370, 1373, 5369, 2372, 6368,    5674 to 5681
            3371, 7367
=========== ====================================== ======================================

The first stage log that differs is the route's (``DRT-0186``, the wires
handed to each worker), because the detailed router takes the nets in
database order. The wires then differ, and with them the extraction and
the views. Between A and P, 2,510 of the 5,555 values of the SS view
differ, by up to 4.37 ps (``label_data[11]`` clock to output), and by up
to 1.85 ps at FF.

Cause
-----

``remove_dead_ties`` (``flow/lib/scan.tcl``), the last step of the place
stage, destroys the nets that the scan stitch left behind without a load
(the eight old ``scan_out`` nets and ``scan_tie_low``) and their nine tie
cells. It took them in the order of ``lsort -unique`` on their object
handles. A handle reads ``_1045ae9897550000_p_odb__dbNet``, the pointer's
bytes in memory order, so the sort follows the low bytes of heap
addresses. These move with the size of the environment, which Tcl, for
one, copies into ``::env`` at start. The database gives each freed slot to
a later new object, the last freed first, so the order of destruction
decides the slots of the cells and nets that the clock tree stage adds,
and from there the router's net order. The place stage with a printout added, run with BUILD paths of
three lengths, took the nine nets in three orders, two of them::

  scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_tie_low scan_out[0] scan_out[2] scan_out[4] scan_out[6]
  scan_tie_low scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[1] scan_out[3] scan_out[5] scan_out[7]

With the flow's own command line, an extra variable of 1 or 40 characters
left ``3_place.odb`` as it was, and one of 100, 200 or 400 characters
changed it. Builds A, B and the baseline agree, so their environments gave
the same order.

Two more files differ in every build. ``write_spef`` writes the time of
day into ``*DATE``, and KLayout stamps the time into the GDS library and
every structure header. The top's finish stage hashes the tile's GDS, so
it ran again after every rebuild of the tile.

Fix
---

* ``remove_dead_ties`` takes the nets in name order.
* ``write_parasitics`` (``flow/lib/common.tcl``) writes the SPEF with an
  empty ``*DATE``, in the finish stage, the views and the ECO stage's
  extraction session.
* The finish stage clears the dates of the 86 GDS headers (BGNLIB and
  BGNSTR) after KLayout has written them. The GDS differs from one written
  before the fix only in those bytes, and KLayout reads it back.

After the fix
-------------

On the fix, the tile was built twice in this clone from empty folders (C
and D) and once with the 100-character variable (E). The table below
compares them.

=================== ============================== ==================================
Builds              Files that differ (of 23)      Result
=================== ============================== ==================================
C and D             none                           ``repeat_check: PASS, 23 files
                                                   identical``, and every stage log
                                                   the same but yosys's run times
C and E             none                           ``repeat_check: PASS, 23 files
                                                   identical``, logs as for C and D
=================== ============================== ==================================

The views folders of C, D and E, with the views' SPEF and SDC files, are
identical too. The place stage alone, run again on the fix with the extra
variable at 1, 40, 100, 200 and 400 characters, wrote the same
``3_place.odb`` each time. ``signoff run signoff/dmap_tile.toml -j 4`` on
build C gave ``SIGNOFF PASS dmap_tile: 28 passed`` (lock 3 of 3). Both
bad-input cases of the repeat check failed as expected::

  repeat_check: final      6_final.spef             differs at line 18914: '6 *6481:A 1.02787e-05' against '6 *6481:A 1.02797e-05'
  repeat_check: views      views/dmap_tile_ff.lib   missing build/repeat_check/cases/view_missing/dmap_tile/views/dmap_tile_ff.lib

The tile's database changes
---------------------------

The fix changes the tile. Its netlist and its placement are those of
release 1.0, but its database slots from placement on, and so its detailed
route, extraction and views, differ from the release's. The table below
compares C with build A, which is byte-identical to the release 1.0
baseline apart from the dates, and whose sign-off figures are the
baseline's.

========================== =================== =====================================
Figure                     A (release 1.0)     C (fix)
========================== =================== =====================================
Placement, clock-tree DEF                      as in A
Final netlist                                  as in A
Routed wire length         18,151 um           18,123 um
Vias                       57,243              56,998
Setup at SS (sign-off)     +92.8 ps            +94.8 ps
Hold at FF (sign-off)      +13.4 ps            +13.0 ps
Power (sign-off)           3.3854 mW           3.3856 mW
``clk`` pin, SS view       3.2907 fF           3.2968 fF
``clk`` insertion, SS view 152.48 to 179.21 ps 152.56 to 179.26 ps
SS view values                                 2,350 of 5,555 changed, up to 2.78 ps
FF view values                                 2,345 of 5,555 changed, up to 1.08 ps
LEF view                   same                same
========================== =================== =====================================

Every stage of the top hashes the tile's views, and ``flow/lib/common.tcl``
(every stage) and ``flow/lib/scan.tcl`` (placement) are its inputs as
well, so the top must be rebuilt from synthesis on these views, and both levels and both
Vt ECOs signed off again, before these views are used.

What was not checked
--------------------

* The top was not rebuilt on the new tile, and neither Vt ECO was run.
* Builds ran at 4 threads only. Other thread counts were not tried.
* The tile's eco stage runs again at each ``make`` that reaches it,
  because ``file copy`` keeps the routed database's time on its copy,
  which is then older than its hash file. It writes the same bytes, so no
  later stage runs again. This was not changed.
