.. ============================================================================
.. r22_clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

R22 ``make signoff`` from a clean checkout
==========================================

Run R22 is one ``make signoff`` in a fresh clone of commit 5efa03a, with an
empty build folder, at the Makefile's pinned thread counts (tile 4, top 8).
It builds both levels from the committed RTL and scripts, signs off
``dmap_tile`` and ``dmap_top``, runs both Vt recovery ECOs and their
sign-off, the project checks, the hand-off views and their check, and the
bad-input cases that ``scripts/signoff.sh`` lists. Besides it,
``signoff run --release`` ran on each of the four configurations on the same
build.

What changed before the run
---------------------------

``make signoff`` did nothing before commit 55f75c0: the target was not
phony, and the folder ``signoff/`` made it look up to date ("make:
'signoff' is up to date."). Earlier runs ran the stages one by one. The
target is now phony.

Commit 5efa03a changes two things that R21 left open.

Ring port skew. R21's repair stage split the slow ring leaf nets in its
first round, which moved the ring's inner register groups earlier (ring
mean 368.5 to 340.8 ps at SS), and its second round found the ring's port
registers late behind leaf drivers that are no balance buffers:

===================================== ================== ==================================
Port registers                        at SS, from mean   clock path above the leaf
===================================== ================== ==================================
32 input-data registers               +45.6 to +46.7 ps  ring input clock gate, behind one
                                                         34.3 ps insertion-delay buffer
                                                         that drives the gate alone
``input_valid``, ``ring_out_valid``   +35.3, +33.7 ps    ungated register tree, behind a
                                                         chain of five such buffers (the
                                                         last 23.1 ps)
32 output-data registers              -7.3 to -2.8 ps    ring output clock gate
===================================== ================== ==================================

The repair stage (``flow/lib/eco.tcl``) now moves such a group by the
nearest insertion-delay buffer (``delaybuf_*``) above it that drives one
load alone, weighed over every port register below that buffer. A scratch
session on R21's final database (``5_3_eco.odb`` with its SPEF, the new
procedure run once, no routing or repair after it) removed those two
buffers and read the ring port skew at +14.3 ps at SS and +11.1 ps at FF
(R21: +46.7 and +27.9 ps), with the removed buffers' nets unextracted.

Hand-off views. R21's views check found the Liberty views 4.5 to 17.6 ps
optimistic in hold at the outputs at FF. The cause: the cell libraries give
each input pin a capacitance range, sta's early analysis loads every net
with the low end of it, and write_timing_model gives each clock-to-output
arc the late analysis's table. On ``llr_data[108]`` at FF, 10.8 ps of the
17.5 ps between the netlist's late and early arrival lies in the clock
tree, the rest in clock-to-Q and the output path. ``make views`` now also
writes ``dmap_top_ss_min.lib`` and ``dmap_top_ff_min.lib``: the model
written on library copies whose ranges are closed to their low end
(``eco/vt_top_min_views.tcl``), whose output arcs ``scripts/min_view.py``
takes into a copy of the corner's view, each table entry the lower of the
two. The views check reads them with ``read_liberty -min``. Both of its
roles now take the design's false hold path from ``ring_rst_n``, from which
the views are written and which is why they have no removal arc. On R21's
views with the companions built in a scratch folder the check passed at
both corners: hold -1.07 to 0.00 ps at FF and -1.20 to 0.00 ps at SS
(model minus netlist, so never optimistic), setup as in R21. The
companions' delays are 4.70 to 17.89 ps below the view's at FF and 8.44
to 38.16 ps at SS. The bad-input case of the check now also raises
``llr_data[0]``'s delays in the SS companion by 20 ps, and failed on both
edited ports as expected (``FAIL setup at sym_data[5]``, ``FAIL hold at
llr_data[0]``, +19.66 ps).

A probe on the tile
-------------------

The same session, run on the tile after its Vt ECO at FF, gave output-arc
delays 3.77 to 8.75 ps below those of the tile's own FF view (most at
``scan_out[6]``). The top's flow and its sign-off time the tiles with that
view, so their hold on paths launched at a tile's outputs can read up to
8.75 ps too high. Flat timing (``scripts/flat_timing.sh``), which times the
tiles' netlists and SPEF in place of the views, is the analysis that sees
those paths as the early analysis has them. The tile's views have no
min-analysis companion, and the top's flow does not read one.

Repeatability
-------------

The tile rebuilt in the clean clone has the same netlist as the kept build
of R21 (same SHA-256), but its database differs: two scan-out buffers are
created in the other order (``scan_out_buffer_6368`` and ``_7367``), the
extracted capacitances differ in the fifth digit on some nets, and its FF
view differs by 0.0014 ps on some arcs. The top of R22 is therefore timed
against slightly different tile views than R21's and is not expected to
repeat R21's figures exactly.

First invocation (commit 5efa03a)
---------------------------------

``make signoff`` ran from 03:48 to 07:16, steps and times as
``scripts/signoff.sh`` printed them (``build/signoff_checks/``):

======================= ========= =============================================
Step                    Time (s)  Result
======================= ========= =============================================
tile_build              653       pass
top_build               8,761     pass: detailed route 2,467 s (0 violations),
                                  repair stage 5,342 s, finish 74 s
tile_signoff            321       ``SIGNOFF PASS`` dmap_tile, 27 checks; lock
                                  N/A (the clone had no lock beside it then)
vt_tile                 140       pass
clock_tile, clock_top   24, 64    see below
flat_timing             244       ``FLAT TIMING PASS``
reset_x, vt_mix,        1 to 12   pass, each bad-input case failed as expected
layout_targets,
label_latency,
scan_shift_tile
scan_shift_top          375       ``SCAN_SHIFT PASS dmap_top: 9 chains, 13092
                                  elements``
top_signoff             871       ``SIGNOFF PASS`` dmap_top, 30 checks
vt_top                  1,374     pass
tile_vt_signoff         385       ``SIGNOFF PASS`` dmap_tile_vt, 29 checks
vt_mix_eco              2         pass
flat_timing_eco         203       ``FLAT TIMING PASS``
top_vt_signoff          734       ``SIGNOFF PASS`` dmap_top_vt, 31 checks
views                   68        FAIL: make took the views' pattern rule
                                  (``dmap_top_%.lib``, stem ``ss_min``) for
                                  ``dmap_top_ss_min.lib``
views_check, both cases 0         FAIL: no views
======================= ========= =============================================

Repair stage of the top (``build/dmap_top/logs/eco.log``): on entry setup
+50.2 ps and hold -13.7 ps in both settings, 9 slew misses and 28 clock
nets over 55 ps. Round 1 removed 15 leaf-balance buffers, made 23 clock
driver copies and 131 delay cells, changed 583 cells; the router went
8,884 > 1,188 > 649 > 28 > 0. Round 2 removed 12 leaf-balance buffers and
the two ring insertion-delay buffers (the log's count of 14 "balance
buffers removed" holds both kinds)::

  eco: ring_clk port registers behind u_ring/u_input_gate/delaybuf_7_ring_clk at +47.6 to +48.7 ps, the buffer (34.8 ps) is removed
  eco: ring_clk port registers behind delaybuf_14_ring_clk at +34.6 to +36.4 ps, the buffer (23.1 ps) is removed

and made 2 + 1 delay cells (func, shift); the router went 9,022 > 1,216 >
622 > 25 > 1 > 0. After it: setup +18.6 ps, hold +1.7 ps in both
settings, no slew miss; 3,982 hold buffers.

Clock report (``scripts/clock_report.tcl``, one corner a session):

========= ====== ========= ======== ======= ======= ========= =========
Clock     Corner Registers Mean ps  Min ps  Max ps  Port regs Port skew
========= ====== ========= ======== ======= ======= ========= =========
clk       SS     5,733     472.4    451.3   498.2   1,029     +21.3
ring_clk  SS     1,151     339.4    284.2   390.9   66        +21.5
clk       FF     5,733     276.7    262.1   296.2   1,029     +15.1
ring_clk  FF     1,151     205.6    171.2   234.5   66        +15.3
========= ====== ========= ======== ======= ======= ========= =========

Both clocks are within the specification's 30 ps (R21: ring_clk +46.7 ps
at SS and +27.9 ps at FF). The tiles' clock pins are 73.7 to 91.6 ps ahead
of the clk mean at FF, the SRAMs' 60.4 to 185.3 ps.

Sign-off of the top (``build/signoff/dmap_top/report.json``): setup
+33.7 ps at SS (``scan_in[3]`` to ``u_packer/g_column[0].skid[0]``), hold
+1.7 ps at FF in ``func`` and ``shift`` (``u_packer/g_column[3].skid[22]``),
removal +11.4 ps at FF, clock slew 42.8 ps at TT, slew 286.7 ps at SS,
IR drop 1.77% (VDD) and 1.56% (VSS), 0 router and DRC violations, LVS
pass, power 134.3 mW, 29,888 placed cells. The sign-off's own port-skew
items read 25.7 ps (clk) and 21.5 ps (ring_clk) at SS.

Flat timing (both final netlists and SPEF): func setup +20.2 ps at SS and
hold +1.7 ps at FF, shift hold +30.6 ps at SS and +11.1 ps at FF. On the
ECO netlists: func setup +10.5 ps, hold +1.9 ps at FF, shift hold +12.5 ps
at FF.

Vt ECOs: the tile's as in R21 (RVT 95.3% to 97.5%, SLVT 0.2% to 0.1%);
the top's moved 2,382 cells to RVT in its first round, 1 in its second
and 370 in its third, moved 108 back for setup at SS or hold at FF, and
moved all 2,324 clock-cell tries back (clock arrival;
``build/dmap_top_vt/reports/eco_vt.rpt``); RVT 87.4% to 89.1%, SLVT
0.5% to 0.4% on all cells of the top level. ``dmap_top_vt``: setup
+12.9 ps at SS, hold +1.9 ps at FF, power 134.0 mW.

``signoff run --release`` on the same build, each with its own ``--out``:
dmap_tile ``SIGNOFF PASS`` (28 checks, lock 2 of 2), dmap_tile_vt
``SIGNOFF PASS`` (29), dmap_top ``SIGNOFF PASS`` (30), dmap_top_vt
``SIGNOFF PASS`` (31). The same four ran again from the repository at
commit dfdedbb, with ``signoff/pending`` removed, on R22's build: the same
verdicts and check counts, the lock compared in each.

Second invocation (commit d83f370)
----------------------------------

Commit d83f370 gives the min-analysis views static pattern rules. The clone
was pulled to it and ``make signoff`` ran again, from 07:20 to 08:07. Every
stage hash was unchanged, so the levels and ECOs were not rebuilt (the build
steps took 1 to 41 s), and every sign-off run and project check ran again:
27 steps passed, 0 failed.

============================ ====================================================
Step                         Result
============================ ====================================================
tile_signoff                 ``SIGNOFF PASS`` dmap_tile, 28 checks (lock 2 of 2)
top_signoff                  ``SIGNOFF PASS`` dmap_top, 30 checks
tile_vt_signoff              ``SIGNOFF PASS`` dmap_tile_vt, 29 checks
top_vt_signoff               ``SIGNOFF PASS`` dmap_top_vt, 31 checks
project checks               as in the first invocation, all pass
views (515 s)                min views at SS 8.37 to 38.19 ps and at FF 4.70 to
                             17.93 ps below the corner's view (most at
                             ``ring_out_data[3]``); plain SDC read back within
                             its tolerance at SS, TT and FF in both modes
views_check (477 s)          ``HANDOFF CHECK PASS``
views_check_case             failed as expected on both edited ports
handoff_sdc_case             failed as expected
============================ ====================================================

Views check, excerpt (``build/handoff_check/ff.compare.rpt``)::

  handoff_compare: 1115 data ports, tolerance 5.0 ps of optimism
  check   ports     model - netlist ps  optimistic  worst port
  setup    1115    -235.95 to     +1.03           0  llr_data[78] (netlist 590.57, model 591.60)
  note: setup at ring_rst_n: the model is 235.95 ps pessimistic (model 4969.27, netlist 5205.22)
  note: setup at rst_n: the model is 72.57 ps pessimistic (model 1040.11, netlist 1112.68)
  hold     1114      -1.07 to     +0.00           0  sym_valid (netlist -162.39, model -162.39)
  handoff_compare: PASS

At SS: setup -497.33 to +1.12 ps, hold -1.20 to 0.00 ps, PASS.

TT leakage (``scripts/leakage_record.py``): tile 1.638 to 1.083 uW
(-33.9%), top cells 19.277 to 14.869 uW (-22.9%), whole block 2,094.8 to
2,085.9 uW (-0.4%, an estimate, since the SRAMs' typical-only model is
most of it).

What R22 does not show
----------------------

* No single invocation on an empty build folder ran all 27 steps: the
  first stopped at the views on the Makefile fault, and the second reused
  the first's build, whose inputs the fix does not touch.
* The hold margin at the top is +1.7 ps at FF (func and shift).
* The tile's views have no min-analysis companion (see the probe above).
* The repair stage's log counts the removed insertion-delay buffers with
  the balance buffers ("14 balance buffers removed" in round 2).
