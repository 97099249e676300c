.. ============================================================================
.. r25_power_baseline.rst : power and area of release 1.0 by cell class
.. ============================================================================

R25 power and area baseline of release 1.0
==========================================

Run R25 is release 1.0's rebuild of commit 74abbcb, ``make signoff`` in a
clone of that commit. Both levels and both Vt ECOs were
rebuilt, and ``signoff run`` gave ``SIGNOFF PASS`` on ``dmap_tile`` (28
checks), ``dmap_tile_vt`` (29), ``dmap_top`` (30 checks, setup +33.7 ps,
hold +1.7 ps, power 134.25 mW) and ``dmap_top_vt`` (31 checks, setup
+12.9 ps, hold +1.9 ps, power 133.98 mW).
``scripts/power_breakdown.py`` splits each run's power at TT on the
workload (``build/signoff/NAME/power/instances.tsv``) and the cells of its
final database by level and by cell class. ``make power-breakdown`` ran it
on copies of R25's four databases and sign-off folders, and passed on all
four.

How the cells are counted
-------------------------

Every instance of the power table is matched to one instance of the
database, with the same master, and is counted once. The SRAMs and tiles
are the level's macros. The sign-off adds power to both: each tile gets
its own run's ``power_mw`` (3.385 mW on ``dmap_tile``), and each SRAM the
2.5 mW of ``power.macro_mw`` in the top's locked limits, on top of its
typical-only Liberty. These additions show in the total alone, so a
macro's internal, switching and leakage columns hold its view's share.

Each of the level's own cells takes the first rule that it matches, in
this order: physical-only cells (fill, decap, taps), the clock tree by
name (``sram_clock_buffer_*``, ``clock_balance_*``, ``delaybuf_*``,
``clock_split_*``, ``clkload*``, ``clkbuf_*``), clock gates (``ICG*``),
other cells on the clock network traced from ``clk`` and ``ring_clk``,
registers (``scan_lockup_*``, then flops and latches by master), hold
buffers (``hold*``, ``mend_hold_*``, then delay cells ``HB*``), port
buffers (``input*``, ``output*``, ``scan_out_buffer_*``), repair buffers
(``place*``, ``wire*``, ``load_slew*``, ``rebuffer*`` and the other
names of the resizer) and the rest as other logic. A name rule matches at
the start of any level of a hierarchical name. The only cells that matched
rules of two classes were two ``wire*`` buffers that the tree's repair
placed on clock nets, ``wire5038`` and ``wire5039``, which count with the
clock tree. The breakdown stops with an error on a duplicated, missing or
unparsed row, an unknown column, a missing file, or shares that do not add
up to the run's ``power_mw`` and its internal, switching and leakage
figures within one part in a million.

Top level
---------

The table below splits ``dmap_top`` by level, with the leakage and total
of ``dmap_top_vt`` (the top after its Vt ECO, with the tiles after theirs)
in the last two columns. The ECO changes no count or area.

=================== ====== ========== ============= ============== ============ ========== =================== ==========
Item                Cells  Area (um2) Internal (mW) Switching (mW) Leakage (uW) Total (mW) After: leakage (uW) Total (mW)
=================== ====== ========== ============= ============== ============ ========== =================== ==========
dmap_tile           8      11324.7    0.000         0.000          0.000        27.083     0.000               26.899
fakeram7_128x64     16     5778.4     45.904        0.080          2062.400     88.046     2062.400            88.046
own standard cells  29888  5141.5     12.188        6.914          18.743       19.120     14.335              19.036
physical-only cells 129617 27114.0    0.000         0.000          0.000        0.000      0.000               0.000
=================== ====== ========== ============= ============== ============ ========== =================== ==========

The top's own cells draw 19.12 mW of the block's 134.25 mW, and the
SRAMs and tiles 115.13 mW (the sign-off's ``macro_power_mw``). R22 gave
134.3 mW and 115.1 mW, which leaves the same 19.2 mW to the top's own
cells within rounding. After both Vt ECOs the block draws 133.98 mW
(R22: 134.0 mW), the top's own cells 19.04 mW and each tile 3.362 mW. The
top's own cells split by class as follows.

============================================= ====== ========== ============= ============== ============ ========== =================== ==========
Item                                          Cells  Area (um2) Internal (mW) Switching (mW) Leakage (uW) Total (mW) After: leakage (uW) Total (mW)
============================================= ====== ========== ============= ============== ============ ========== =================== ==========
clock tree: SRAM clock buffers                16     3.7        0.095         0.282          0.056        0.377      0.056               0.377
clock tree: leaf-balance buffers              1126   197.0      1.939         0.877          3.688        2.820      3.688               2.820
clock tree: insertion-delay buffers           84     19.6       0.464         0.190          0.296        0.655      0.296               0.655
clock tree: clock driver copies               23     5.1        0.086         0.017          0.075        0.104      0.075               0.104
clock tree: dummy loads of the tree           619    64.4       0.287         0.000          2.425        0.289      0.446               0.245
clock tree: root and branch buffers           1075   246.2      2.641         1.203          5.226        3.848      5.226               3.843
clock tree: clock gates                       170    44.6       0.121         0.048          0.049        0.168      0.049               0.168
clock tree: other cells on clock nets         2      0.3        0.002         0.002          0.041        0.004      0.041               0.004
clock tree                                    3115   580.9      5.635         2.619          11.855       8.266      9.876               8.216
registers: lock-up flops                      251    73.2       0.004         0.000          0.050        0.004      0.050               0.004
registers: flops and latches                  6633   2425.8     4.864         0.816          1.958        5.682      1.958               5.682
registers                                     6884   2499.0     4.868         0.816          2.008        5.686      2.008               5.686
hold buffers: from repair_timing -hold        4165   425.1      0.203         0.260          0.140        0.463      0.119               0.463
hold buffers: delay cells of the repair stage 134    13.5       0.014         0.009          0.003        0.023      0.003               0.023
hold buffers                                  4299   438.6      0.217         0.269          0.143        0.486      0.122               0.485
port and repair buffers: port buffers         1106   80.8       0.227         0.905          0.856        1.133      0.083               1.118
port and repair buffers: repair buffers       2525   462.6      0.231         1.434          2.852        1.667      1.283               1.647
port and repair buffers                       3631   543.5      0.457         2.339          3.708        2.800      1.366               2.765
other logic                                   11959  1079.5     1.010         0.871          1.030        1.882      0.963               1.883
physical-only cells                           129617 27114.0    0.000         0.000          0.000        0.000      0.000               0.000
============================================= ====== ========== ============= ============== ============ ========== =================== ==========

The clock tree is 8.27 mW, 43% of the top's own power, and the registers
5.69 mW. These agree with the sign-off's own ``clock_power_mw`` and
``sequential_power_mw`` to the last digit. The leaf-balance buffers cost
2.82 mW and 197 um2, and the hold buffers 0.49 mW and 439 um2. The top's
Vt ECO takes the own cells' leakage on the workload from 18.74 to
14.34 uW: 1.98 uW in the dummy loads of the tree and 2.34 uW in the port
and repair buffers. The tree's other buffers and its gates keep their
leakage.

Counts against R22
------------------

The top places 29,888 standard cells of its own, fill, decap and taps
aside, which is R22's figure and the sign-off's ``placed_cells``. The
macros are not in that count.

The breakdown finds 4,299 hold buffers, before and after the Vt ECO, where R22 recorded 3,982. The
difference lies in what is counted. The flow's corner report
(``flow/lib/corners.tcl``) matches ``hold*`` on the whole instance name,
so it counts the 3,982 that sit at the top of the hierarchy, the same
number as in R22 and in R25's repair-stage log (``hold buffers 3982``).
Another 183 ``holdN`` buffers sit inside modules (64 in the gearboxes,
50 in ``u_packer``, 50 in ``u_ring``, 11 in ``u_ring_reset``, 8 in the
commit synchronizers), and the repair stage added 134 delay cells named
``mend_hold_N``. The 3,982 therefore agree with R22.

Tile
----

The tile has no macro. Its 6,204 cells draw 3.385 mW before its Vt ECO and
3.362 mW after it, and 6,308 fill, decap and tap cells come on top. The
table below gives its cells by class before the ECO and the leakage and
total after it. The ECO changes no count or area.

======================================= ===== ========== ============= ============== ============ ========== =================== ==========
Item                                    Cells Area (um2) Internal (mW) Switching (mW) Leakage (uW) Total (mW) After: leakage (uW) Total (mW)
======================================= ===== ========== ============= ============== ============ ========== =================== ==========
clock tree: insertion-delay buffers     7     1.6        0.044         0.008          0.025        0.052      0.025               0.052
clock tree: dummy loads of the tree     72    10.3       0.073         0.000          0.304        0.073      0.010               0.055
clock tree: root and branch buffers     94    19.1       0.378         0.337          0.286        0.715      0.286               0.712
clock tree: clock gates                 6     1.6        0.006         0.004          0.002        0.010      0.002               0.010
clock tree                              179   32.6       0.501         0.349          0.616        0.851      0.322               0.829
registers: flops and latches            778   283.6      1.072         0.148          0.216        1.221      0.216               1.221
registers                               778   283.6      1.072         0.148          0.216        1.221      0.216               1.221
hold buffers: from repair_timing -hold  323   23.5       0.045         0.019          0.028        0.065      0.028               0.065
hold buffers                            323   23.5       0.045         0.019          0.028        0.065      0.028               0.065
port and repair buffers: port buffers   150   10.9       0.028         0.047          0.105        0.075      0.011               0.074
port and repair buffers: repair buffers 140   23.4       0.008         0.060          0.160        0.068      0.062               0.067
port and repair buffers                 290   34.4       0.036         0.106          0.265        0.143      0.074               0.141
other logic                             4634  467.6      0.538         0.568          0.393        1.106      0.393               1.106
physical-only cells                     6308  490.2      0.000         0.000          0.000        0.000      0.000               0.000
======================================= ===== ========== ============= ============== ============ ========== =================== ==========

The ECO takes the tile's leakage on the workload from 1.518 to 1.032 uW,
most of it in the dummy loads of the tree (0.304 to 0.010 uW), the rest in
the port and repair buffers. The clock tree is 25% of the tile's power.

Bad-input cases
---------------

``tests/cases/power_breakdown/run_case.sh`` edits a copy of a run and
expects the breakdown to fail. All six cases failed as expected on
``dmap_tile``, and ``total_off`` and ``duplicated_row`` also on
``dmap_top``::

  power_breakdown: FAIL signoff/dmap_tile.toml: .../instances.tsv line 12514: instance _326_ is listed twice
  power_breakdown: FAIL signoff/dmap_tile.toml: instances.tsv of dmap_tile leaves out 1 instances of the database (['_326_']) and holds 0 that it has not ([])
  power_breakdown: FAIL signoff/dmap_top.toml: the shares add up to 134.2497 mW, .../report.json gives power_mw 135.5922

What R25 does not show
----------------------

* ``make signoff`` with the new steps (``power_breakdown``,
  ``power_breakdown_case``, ``power_breakdown_vt``) has not run: R25 is
  release 1.0's flow, and the steps were run by hand on its results.
* Every SRAM figure is an estimate: the Liberty view is typical only, and
  2.5 mW of each SRAM's 5.5 mW is the fixed figure of the limits.
* Power is at TT on the bench's workload only, with glitches not counted.
