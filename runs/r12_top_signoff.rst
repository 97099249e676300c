.. ============================================================================
.. r12_top_signoff.rst : first make signoff of both levels
.. ============================================================================

R12 First ``make signoff`` of both levels
=========================================

``make signoff`` was run once end to end on commit f34560f (THREADS: tile
4, top 8; sign-off jobs: tile 4, top 8). It rebuilt what its inputs had
changed (the top from its clock tree on, since commit 8219a22 changed the
top's clock file), took both levels to GDS, ran ``signoff run`` on the tile
beside the top build and on the top beside the project checks. It is the
first run that takes the top to GDS and through its whole sign-off. The
top's detailed routing was bounded to its first iteration, so the top's GDS
is dirty and its misses are listed in ``signoff/pending``.

Build
-----

=============================== ============================================
Stage                           Result
=============================== ============================================
Tile                            up to date (rebuilt in R11's tile check)
Top clock tree                  same figures as R11: 3,753 hold buffers,
                                setup +1.1 ps SS, hold +2.9 ps FF; the VDD
                                rail at 54.81 um joined by 258 vias
Top global route and repair     setup +10.3 ps SS, hold +4.5 ps FF
Top detailed route (1 pass)     16,327 violations, 37 minutes, 323,110 um
Top finish (flow extraction)    setup -35.2 ps SS, hold -15.8 ps SS and FF
Top build, all stages           3,253 s
Hand-off views (``make views``) 125 s: GDS 64 MB, LEF, Liberty SS and FF,
                                netlist, SPEF, both SDC, pin order
=============================== ============================================

The router's markers lie where R11's did: 12,167 of 16,327 in the rows
40 to 55 um under the tile pins, 1,503 at the south pins (which R11's second
iteration took down to 32), and 1,307 in rows 10 to 15 um.

.. image:: r12_top_final.png

The final top with the router's markers in magenta.

Sign-off of the tile
--------------------

``signoff run signoff/dmap_tile.toml``: SIGNOFF PASS, 27 passed (551 s),
with the figures of R05 (setup +92.8 ps, hold +13.4 ps, 3.385 mW).

Sign-off of the top
-------------------

``signoff run signoff/dmap_top.toml``: SIGNOFF FAIL, 21 checks passed,
2,309 s on 8 jobs, most of it in the DRC's 151 windows. The figures:

============================== ============================================
Figure                         R12
============================== ============================================
Placed cells                   31,108 (cell area 5,376 um2, 32.0% with macros)
Setup slack, func SS           -35.2 ps (3 endpoints); TT +163.2, FF +230.3
Hold slack, SS / TT / FF       -15.8 / -13.8 / -15.8 ps
Port skew                      29.9 ps (limit 30)
Clock slew at TT               93.5 ps (limit 60)
Power, workload                135.3 mW (115.1 mW of it in the macros: SRAMs
                               and tiles)
Static IR drop                 1.60% (11.2 mV), limit 2.0%
Router violations (layout)     11,779
DRC deck violations            1,636
LVS shorts                     955
Mutants caught                 100%, control 95%
Coverage                       100% of lines and branches
============================== ============================================

The failing checks were routing, drc, lvs, slack, clocks, electrical and
record, each now a row of ``signoff/pending`` with its figure, and equiv
and rtl. The last two stopped on the configuration: the tiles' rewired
``scan_in`` pins had been listed as inserted ports, which the command
refuses, since ports name top-level ports only. Holding the pins low in
the comparison instead (commit 1ac3ac8), ``--only equiv`` and ``--only
rtl`` passed 6 of 6 each on R12's final database. Passed: lock, design,
bench, coverage, mutants, gatesim, size, structure, crossings, placement,
macros, grid, parasitics, power, ir, corners, sdc, constrained, exceptions,
levels and goals.

Project checks
--------------

============================ ====== ==============================================
Step                         Result Figures
============================ ====== ==============================================
Clock report, tile           pass   report only
Clock report, top            pass   port skew clk +29.9 / +23.5 ps, ring_clk
                                    -11.4 / +15.6 ps (SS / FF, limit 30); SRAMs
                                    124 to 267 ps (SS) and 67 to 145 ps (FF)
                                    ahead of the clk mean; tiles 129 to 172 ps
                                    ahead at SS
Flat timing                  FAIL   func SS setup -55.7 ps, hold -15.8 ps; func
                                    FF hold -15.8 ps; shift passes at SS and FF
Flat timing bad case         pass   the tight clock fails as it must
Four-state reset and case    pass
Vt mix                       pass   tile RVT 95.3%, SLVT 0.2%; top RVT 82.5%,
                                    SLVT 0.4% (before the Vt ECO, which is not
                                    made)
Layout targets               FAIL   the check took the ring chain's 251 lockup
                                    flops for flops outside scan; see below
Label latency and case       pass   6 registers on every path of the final
                                    netlists, limit 8
Scan shift, tile and case    pass   8 chains, 778 flops
Scan shift, top              pass   9 chains, 13,092 elements (ring chain 1,143
                                    with 251 lockups), 496 s
============================ ====== ==============================================

The layout target check was written before the ring chain had lockups. It
now takes a non-scan flop for a lockup when its D comes from a scan flop and
its output reaches only scan inputs, and has a bad case for a lockup-type
flop on no chain (commit 1ac3ac8). Run again on R12's final databases it
passes (9 checks, 251 lockups on chain hops); ``make signoff`` itself was
not run again.

Review items on the routed top
------------------------------

These were read from R12's final database with its own extraction and 5%
early and late derates, the sign-off's.

* DR-07: worst hold at the 1,184 SRAM input pins at FF is +37.9 ps, and no
  hold buffer drives an SRAM input. The SRAMs are clocked 67 to 145 ps ahead
  of the clk mean at FF.
* DR-08: worst hold into the ring's 1,151 registers at FF is +26.4 ps (the
  ring reset synchronizer); the ring's hops alternate edges. The worst
  ``ring_clk`` hold is at the output ports, -7.3 ps (``ring_out_data``
  budget). 42 hold buffers stand in ``u_ring`` and 11 in ``u_ring_reset``;
  the 3,942 at the top level were not sorted by the domain they serve.
* DR-10: the cells inside each column's slice fill 2.6% to 4.8% of it, and
  global routing had no overflow anywhere.

Second run
----------

``make signoff`` was run a second time on commit 1be264b, with the fixed
``[[inserted]]`` entry, the layout target check that knows lockups and the
pending list. Nothing was rebuilt (the build steps took 1 to 3 s). The
tile's ``signoff run`` gave SIGNOFF PASS again (604 s). The top's gave
**SIGNOFF OPEN**: 23 checks passed, equiv and rtl among them (6 of 6 each),
and routing, drc, lvs, slack, clocks, electrical and record open, each with
the same figure as the first run (setup -35.2 ps, hold -15.8 ps, 11,779
router and 1,636 DRC violations, IR 1.60%), so ``signoff/pending`` holds
every miss (1,869 s on 8 jobs). Of the project checks 17 passed, layout
targets among them (251 lockups on chain hops), and flat timing failed with
the top's own misses (func SS setup -55.7 ps, hold -15.8 ps), which stay
listed here and in the README. The whole run took 46 minutes.

