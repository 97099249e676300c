.. ============================================================================
.. r16_tile_vt_eco.rst : Vt recovery ECO of the closed tile
.. ============================================================================

R16 Tile Vt recovery ECO
========================

``make vt-tile`` was run on commit 98eed0e (THREADS 4). It reads the closed
tile of R05 and R12 (``build/dmap_tile/6_final.odb`` with its
``6_final.spef``), swaps cells between Vt flavours in place and writes the
database, DEF, netlist, GDS, SPEF and the four views to
``build/dmap_tile_vt/``. The ECO took 68 to 107 s, the finish stage 44 s
and the views 51 s. ``signoff run signoff/dmap_tile_vt.toml -j 4 --out
build/signoff/dmap_tile_vt`` then gave SIGNOFF PASS.

Vt flavours at closure
----------------------

The flow files, the stage logs and the kit's folders were read to see which
flavours closure could choose from. Every stage from the floorplan on reads
the Liberty of ``vt_list`` (RVT, LVT and SLVT, all five families) and the
cell LEFs of the same three, at SS before the tree and at SS and FF from
the tree on. ``dont_use_cells`` bars the Q flops and the fractional drives
by size, in every flavour alike. Synthesis maps to RVT only
(``synth_vt``), the tree's buffers are set to LVT in the tile's clock file,
and the dummy loads are chosen by the tree builder from all three. The
repair move sequence in both ``repair_timing`` runs includes
``VTSwapSpeed``, but neither found a setup miss, so no Vt swap was made by
repair. The LVT and SLVT cells of the closed tile are the port and repair
buffers that ``buffer_ports`` and ``repair_design`` placed, the tree, its
dummy loads and 211 fill and decap cells.

The kit ships a fourth flavour, the SRAM Vt (``*_ASAP7_75t_SRAM``, with
Liberty, LEF and GDS), which no stage reads. It is the slowest and leaks
least (BUFx2 at TT leaks 28 pW, against 139 pW in RVT), so setup closure
lost no faster choice, but closure did not have every flavour of the kit.
The ECO keeps to the three flavours of the product's Vt mix, because
``scripts/vt_mix.py`` fails a cell of any other flavour.

The ECO
-------

Timing is read with both corners in one session from the closed tile's
SPEF. That SPEF equals sign-off's own extraction of the same database line
for line below the header, and the SPEF written after the ECO differs from
it only in the cell names of the swapped instances. Every swap must keep
setup at 10 ps or more at SS and FF, hold at the flow's 15 ps or at the
closed tile's own figure where that is lower (13.4 ps at FF), and add no
slew or capacitance violation. A clock cell moves only if no register's
clock arrival moves by more than 2 ps at SS or FF, because the top is
timed and balanced against the tile's views, which carry its insertion
delay. Fill and decap cells have no Liberty view and no leakage figure, and
keep their flavour. The table below gives the moves of each round.

===== ======================================= ===== ===== ===== ======================
Round Cells                                   Move  From  To    Cells and reason
===== ======================================= ===== ===== ===== ======================
1     data cells with 40 ps of setup slack    down  LVT   RVT   228, batch kept bounds
2     data cells left, one at a time                            none left
3     dummy loads of the tree                 down  LVT   RVT   30, batch kept bounds
3     dummy loads of the tree                 down  SLVT  RVT   20, batch kept bounds
4     tree buffers, one at a time             up    RVT   LVT   101, arrival moved
===== ======================================= ===== ===== ===== ======================

The 228 data cells are BUFx2, BUFx3 and BUFx6f buffers at the ports and
from repair. Each of the 101 tree buffers (BUFx12 and BUFx8 on the root,
the gated branches and the seven delay buffers) was tried in RVT and moved
back at once, because its registers' clock arrival moved by 4.0 to 12.1
ps (median 9.2 ps). Swapping the whole tree moved the mean arrival at SS
from 185.2 to 226.1 ps and took hold at FF to 11.0 ps in a trial session.
The largest arrival move that the ECO kept is 0.39 ps. Setup at SS lost
31 ps, on the path from ``scale[26]`` through ``place300``, a BUFx2 that
repair placed ahead of a fanout of 13, which now takes 96 ps in RVT.

The ECO's own bad case is ``tests/cases/vt_eco/setup_short.sdc``, which
adds 100 ps of setup uncertainty. ``make vt-tile`` runs it each time, and
the ECO refuses it:

.. code-block:: text

   vt_eco: bad case refused: the closed tile already breaks setup at slow (-7.2 ps), so it is not closed for this ECO

Sign-off
--------

``signoff/dmap_tile_vt.toml`` includes the tile's limits and freezes the
ECO's database against the closed one: ports, netlist, clock tree, logic,
placement, pins, pin order, outline and every layer from M1 and V0 to M9
and V9. Only the port and repair buffers and the dummy loads are excepted,
by name pattern. The first run was made with ``--record``, which wrote the
``dmap_tile_vt`` rows of ``runs/signoff.csv`` and gave SIGNOFF PASS with
``record`` not applicable. The second run, without it, compared them:

.. code-block:: text

   PASS  frozen       28 of 28 items passed, 68 s
           note: netlist: frozen.except allows 278 changes
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dmap_tile_vt: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

The frozen check counted 278 cells resized, none added, removed or moved,
and no net rerouted. The signed-off files were written before the ECO's
start check and some comments were added. ``make vt-tile`` on 98eed0e then
wrote the database, GDS, netlist, DEF and Liberty views again, equal byte
for byte. The table below compares the sign-off figures of the closed
tile (R12) with those after the ECO.

============================== ============ ============
Figure                         Closed       After ECO
============================== ============ ============
Setup WNS, func, SS            +92.8 ps     +61.9 ps
Setup WNS, func, FF            +350.7 ps    +350.7 ps
Hold WNS, SS                   +43.3 ps     +43.3 ps
Hold WNS, TT                   +25.3 ps     +25.3 ps
Hold WNS, FF (func and shift)  +13.4 ps     +13.4 ps
Mean clock arrival, SS         185.2 ps     185.1 ps
Register clock skew            19.8 ps      19.9 ps
Port registers off the mean    10.9 ps      10.9 ps
Clock pin slew at TT           20.7 ps      20.5 ps
Power at TT (workload)         3.385 mW     3.362 mW
IR drop, worst rail            0.25%        0.24%
DRC markers judged             0            0
============================== ============ ============

Leakage
-------

Both leakage figures are sign-off's ``leakage_power_mw`` at TT on the
workload run, in the same sign-off version and settings. The closed tile's
figure is from ``signoff run signoff/dmap_tile.toml --only power
--out build/signoff/dmap_tile_before`` on ``build/dmap_tile/6_final.odb``,
and it equals R05's. The ECO's is from the run above on
``build/dmap_tile_vt/6_final.odb``. The Vt counts are from
``openroad -python -exit scripts/vt_mix.py`` on the same two databases,
taps, fill and decap included. The SS figures are OpenSTA's in the ECO's
session, with its default activity.

============================== ============ ============
Figure                         Closed       After ECO
============================== ============ ============
Leakage at TT                  1.518 uW     1.032 uW
Leakage at SS (ECO session)    17.67 uW     14.08 uW
RVT cells                      11,922       12,200
LVT cells                      560          302
SLVT cells                     30           10
Vt mix (RVT, LVT, SLVT)        95.3, 4.5,   97.5, 2.4,
                               0.2%         0.1%
============================== ============ ============

TT leakage fell by 32% (``leakage_kept`` 0.680). The table below splits it
by the cells that ``power/instances.tsv`` of the two runs lists.

============================== ======= ============ ============
Cells                          Count   Closed       After ECO
============================== ======= ============ ============
Data buffers moved to RVT      228     213.4 nW     21.7 nW
Dummy loads moved to RVT       50      302.0 nW     7.6 nW
Tree buffers left in LVT       101     310.5 nW     310.5 nW
All other cells                12,133  692.7 nW     692.7 nW
============================== ======= ============ ============

The tree buffers now hold 30% of the tile's leakage. Moving them needs the
top's tree rebalanced to the tile's new insertion delay, which is left to
the top's ECO.

Not checked
-----------

The ECO reads func timing only. Shift and TT were judged by sign-off alone.
The lock check was not applicable, because the worktree in which sign-off
ran has no ``../shared/lock`` beside it. The SRAM Vt flavour was not tried,
and the top has not been timed with the ECO's views. Its build still reads
the closed tile's views and GDS.
