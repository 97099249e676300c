.. ============================================================================
.. r21_top_closure.rst : repair stage with shift hold, port margins and skew trim
.. ============================================================================

R21 Top: sign-off after the repair stage's shift, port and skew passes
=======================================================================

R21 ran the repair stage (``flow/lib/eco.tcl``) again on R20's routed top
(``build/dmap_top/5_route.odb``, the same routed database as R20c) with
three changes, each aimed at one of R20c's misses, and signed the result
off. The tile, its Vt ECO and every stage before the repair stage were not
changed. The stage ran at 8 threads through ``make final-top``
(84 minutes), the finish stage in 69 s.

What changed in the repair stage
--------------------------------

============================== ============================================ ===============================
R20c miss                      Cause found                                  Change
============================== ============================================ ===============================
hold -1.7 ps at FF (func),     The SDC sets port budgets against the        Endpoints of paths from data
``scan_in[5]`` to a gearbox    register nearest the mean clock arrival,     inputs or to outputs get delay
SI; the flow read +4.6 ps      picked when it is read. Sign-off reads one   cells up to a port margin of
                               corner a session and picked                  12 ps, not 0.
                               ``g_column[1].skid[16]`` at FF; the flow,
                               with both corners loaded, picked a register
                               6.6 ps later at FF. Same SPEF, same path:
                               ``sta`` with the flow's session read +5.0 ps,
                               sign-off -1.6 ps.
hold -9.2 ps at FF (shift),    The flow and the stage read the func         A shift pass: test mode held at
``rst_n`` to ``u_core_reset/`` constraints only; in shift, ``test_mode``    1 (scan enable stays 0, since at
``stage_3`` D                  bypasses the synchronizer and ``rst_n``      1 it holds the clock gates' SE
                               reaches ``stage_3`` through a NAND2 and an   pin and OpenSTA then times no
                               OA21 whose path is constant in func.         gated register), delay cells
                                                                            only, with setup read in both
                                                                            settings.
port skew +43.8 ps at SS       64 ``llr_data`` output registers sat behind  Before the round's global
(clk)                          chains of leaf-balance buffers, 40.6 to      route, a leaf group with a port
                               43.8 ps after the clk mean, and the clock    register more than 22 ps late
                               split added about 10 ps.                     at SS loses its last
                                                                            leaf-balance buffer, if no port
                                                                            register then falls below -22.
============================== ============================================ ===============================

The delay cells now go on the load pin nearest the endpoint along its
shortest path whose setup allows one, and their setup guard also reads the
paths through the drivers of that pin's net. A trial of the new procedures
on R20c's final database (in a scratch session, not routed) showed why each
is needed:

* With the guard read in the shift setting alone, an HB4 on ``stage_3`` D
  took func setup to -164.8 ps: in func the path from ``rst_n`` through
  ``stage_2``'s clear pin to ``stage_3`` had 19.6 ps left, and it is blocked
  at the bypass gate in shift. Read in both settings, the cell went on the
  OA21's other input (``u_core_reset/_09_/B``), whose path is constant in
  func.
* Walking the path from its start, the first version put cells on the
  launch clock's buffers; the walk now starts at the endpoint and stops at
  the first clock pin.
* An output port was taken as a load pin; ports now take no cell of their
  own, and an endpoint whose hold a cell did not raise is left.
* Destroying a removed buffer's output net after ``global_route
  -start_incremental`` stopped the first R21 attempt at the round's end
  with GRT-0234 after 16 minutes; the trim now runs before the incremental
  route starts, and the destroyed nets' old guides are dropped.

Rounds
------

===== ===================================== ============= ===================================
Round Changes                               Router        Flow after the round (extracted)
===== ===================================== ============= ===================================
1     15 balance buffers removed, 23 clock  9,150 > 1,324 setup -2.4 ps, hold -14.1 ps (start
      driver copies, 129 delay cells; 587   > 699 > 18    of round 2)
      cells changed                         > 0
2     8 balance buffers removed (the        8,964 > 1,264 setup +17.5 ps at SS, hold +1.8 ps
      ``llr_data`` groups at +36 to +44 ps  > 589 > 20    at FF, shift hold +1.8 ps, 0 slew
      after the copies were routed), 2      > 0           violations
      delay cells, 1 in the shift pass;
      119 cells changed
===== ===================================== ============= ===================================

The shift pass found nothing in round 1 and one endpoint in round 2; the
func pass's port margin took most of round 1's 129 delay cells (``u_feeder``
word registers, ring input registers and ``scan_in`` hops at 5 to 12 ps).
``u_core_reset/stage_2`` RESETN read 3.5 ps of removal in round 1 and got no
cell, since the path through its flop to ``stage_3`` had 30.6 ps of setup;
after round 2 the flow read +19.0 ps there at FF.

Sign-off
--------

``signoff run signoff/dmap_top.toml -j 7 --record`` wrote the top's 15
figures to ``runs/signoff.csv`` and failed only on the two pending rows
that nothing failed under any more (hold and record). With those rows
removed, the second run of the same database gave the verdict below.

=========================== ================= =================
Item                        R20c              R21
=========================== ================= =================
Verdict                     FAIL (25 passed)  PASS (30 passed)
Setup, func SS              +38.8 ps          +33.1 ps
Hold, func FF               -1.7 ps (1)       +1.8 ps
Hold, shift FF              -9.2 ps (2)       +1.8 ps
DRC, LVS, routing           clean             clean
Power                       134.3 mW          134.26 mW
=========================== ================= =================

Project checks on R21
---------------------

======================= ========================================= =======
Check                   Result                                    Verdict
======================= ========================================= =======
Flat timing (both       func SS setup +19.0, FF hold +1.8 ps;     PASS
netlists and SPEF)      shift SS hold +30.2, FF hold +4.2 ps
Clock report, clk       port skew +22.7 ps SS, +15.8 ps FF        PASS
Clock report, ring_clk  port skew +46.7 ps SS, +27.9 ps FF        FAIL
Scan shift, top         9 chains, 13,092 elements                 PASS
Label latency           6 registers on every path, limit 8        PASS
Four-state reset        no control output unknown in 200 cycles   PASS
Vt mix                  top RVT 87.4%, SLVT 0.5%                  PASS
Layout targets          9 checks                                  PASS
======================= ========================================= =======

The clk registers arrive 450.6 to 498.9 ps at SS (mean 472.5 ps) and
261.6 to 296.2 ps at FF (mean 276.7 ps); the tiles' clock pins 131.2 to
157.1 ps ahead of the clk mean at SS. The ring's port registers stay 46.7 ps
after the ring mean at SS: the first round's split of slow ring leaf nets
(a leaf net at 172.6 ps of slew took five copies) moved the ring's inner
groups earlier (ring mean 368.5 ps before the round, 340.8 ps after), and
those port registers hang on the gated input-clock tree, which has no
leaf-balance buffer to remove. That item stays in ``signoff/pending``.

What was not run
----------------

The clock-tree stage's leaf balance, which sets the target that the trim
corrects afterwards, was not changed. The tiles' clock pins are 131 to
157 ps ahead of the clk mean at SS, against a mean insertion of 166 ps in
the tile's SS view, so the tiles' registers arrive 9 to 35 ps after the
top's mean; the tree was not balanced again for that.
