.. ============================================================================
.. r21_vt_handoff.rst : Vt recovery ECOs, leakage record and hand-off views
.. ============================================================================

R21 Vt recovery ECOs, TT leakage and the hand-off set
=====================================================

After the top's sign-off of run R21 (``runs/r21_top_closure.rst``), the Vt
recovery ECOs ran on the closed databases as ``make vt-tile`` and
``make vt-top``, each level was signed off again in its ECO configuration,
and ``make views`` wrote the hand-off set from the top's ECO database.

Tile
----

``make vt-tile`` rebuilt the tile's ECO (its inputs' hashes had changed
since R16) at 4 threads: 49 s for the ECO, 32 s to finish. It moved 228
cells LVT to RVT in its first batch, 30 LVT and 20 SLVT cells to RVT in
the third round, and moved 101 clock cells back to LVT whose swap moved a
clock arrival; the largest clock arrival move kept is 0.39 ps. Setup at SS
went from +92.8 to +61.9 ps, hold at FF stayed +13.4 ps. ``signoff run
signoff/dmap_tile_vt.toml -j 4`` gave ``SIGNOFF PASS`` (29 checks;
leakage goal 0.00103 mW against at most 0.00152 mW).

Top
---

``make vt-top`` ran the ECO at 8 threads in 1,244 s, timed with the tile's
ECO views, and finished in 64 s. Its report
(``build/dmap_top_vt/reports/eco_vt.rpt``):

===== ====================================== ======= ===============================
Round Move                                   Cells   Reason
===== ====================================== ======= ===============================
1     LVT to RVT, SLVT to RVT (batch)        2,387   every bound kept
1, 2  back to LVT or SLVT                    29      setup at SS
3     SLVT and LVT to RVT                    372     every bound kept
3     back to LVT or SLVT                    72      hold at FF
4     clock cells to RVT, one at a time      2,334   all moved back: clock arrival
                                                     moved by more than 2.0 ps
===== ====================================== ======= ===============================

Flow setup went from +19.7 to +10.6 ps at SS, hold stayed +3.8 ps (SS) and
+1.8 ps (FF), and the largest clock arrival move kept is 0.29 ps over 6,908
clock pins. ``scripts/vt_mix.py`` on all cells of the top level: RVT 87.4%
to 89.1%, SLVT 0.5% to 0.4%. Besides the port, repair and hold buffers, the
ECO moved three capacitance buffers (``max_cap*``), one wire buffer inside
``u_ring`` and eight synthesized gates, which the configuration's
``[frozen]`` exceptions now name; the first sign-off attempt failed only on
those names and was stopped.

``scripts/flat_timing.sh`` on both ECO netlists and their SPEF passes in
both modes: func setup +10.6 ps at SS and hold +1.8 ps at FF, shift hold
+43.3 ps at SS and +13.4 ps at FF.

Leakage at TT
-------------

``scripts/leakage_record.py`` (OpenSTA at TT in OpenROAD, one database a
session, no parasitics, default activity); the SRAM and whole-block rows rest
on the SRAM's typical-only view and are estimates:

============================================= =========== ========== =======
Item                                          Before (uW) After (uW) Change
============================================= =========== ========== =======
dmap_tile, one instance                       1.638       1.083      -33.9%
dmap_top, standard cells                      19.318      14.856     -23.1%
dmap_top, 16 SRAMs (estimate)                 2,062.400   2,062.400  0.0%
whole block, top and 8 tiles (estimate)       2,094.823   2,085.918  -0.4%
============================================= =========== ========== =======

The SRAMs' leakage from their typical-only model is 98.5% of the block's,
so the ECOs move the whole block by 0.4%.

Hand-off set
------------

``make views`` wrote the LEF (4 s), the SS and FF Liberty views (38 s and
40 s, one corner a session), the plain SDC of both modes (each read back
and timed against its source at SS, TT and FF: pass) and the leakage
record into ``build/handoff/``. ``scripts/handoff_check.sh`` then opened
the set:

* KLayout read the GDS (one top cell ``dmap_top``, 404.2 x 134.733 um) and
  the LEF (the same outline, 1,119 signal pins, equal to the netlist's port
  bits): pass.
* ``sta`` timed each Liberty view in a wrapper and the netlist with its SPEF
  under the same port constraints, without derates. Setup agrees within
  +1.12 ps (SS) and +1.00 ps (FF) at every data port but ``rst_n`` and
  ``ring_rst_n``, where the model is 72 to 497 ps pessimistic. Hold agrees
  exactly at every input, and at the outputs the model reads hold higher
  than the netlist: by 4.5 to 17.6 ps at FF (label 9.5 to 12.7, LLR 10.9 to
  14.2, ring 10.6 to 17.6, scan 4.5 to 15.5 ps) and by up to 37.9 ps at SS,
  on 676 of 684 outputs at FF over the 5 ps tolerance. The model has no
  removal arc for ``ring_rst_n``. The check fails.

The output hold difference comes from the model's clock-to-output arcs:
each has one table, which matches the netlist's latest arrival (setup
within about 1 ps), so the earliest arrival that hold needs is not in the
view. This is listed in ``signoff/pending`` (``handoff_views``) and in the
integration notes; hold at the block's outputs must be timed with the
netlist and its SPEF. The bad-input cases fail as expected: the Liberty
with ``sym_data[5]``'s setup loosened by 100 ps fails on that port, and the
plain SDC with ``sym_data[5]``'s budget moved by 20 ps fails its read-back.
