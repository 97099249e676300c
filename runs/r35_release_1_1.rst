.. ============================================================================
.. r35_release_1_1.rst : release 1.1 sign-off from an empty build folder
.. ============================================================================

R35 Release 1.1 sign-off from an empty build folder
===================================================

Run R35 is ``make signoff RELEASE=1`` of commit 68495ab, run in a clone of
``main`` made for it at 02:31 UTC on 2026-12-26, whose ``build/`` did not
exist when the command began. Nothing was copied into the clone. The tile
ran at 4 threads and the top at 14, as the ``Makefile`` pins them. Commit
68495ab differs from 669267e, the commit of run R34, only in the README,
the run records and ``signoff/pending``. No stage of the flow reads them,
and the sign-off reads ``signoff/pending`` only to mark a failed check as
open.

An earlier start of the same command, of commit 013df8a (which also
differs from 669267e only in documents), began at 23:55 UTC on 2026-12-25
in a clone of its own with an empty build folder. The machine was shut
down during its repair stage, and none of its results were kept.
Before that stage its tile, and its top from synthesis to the routed database and
its SPEF, had the same SHA-256 as R34's files.

Steps
-----

The steps and times that ``scripts/signoff.sh`` printed, from 02:31 to
05:38 UTC:

.. code-block:: text

     pass  tile_build                  701 s
     pass  vt_tile                     136 s
     pass  top_build                  6749 s
     pass  tile_signoff                532 s  (in the background)
     pass  vt_top                      531 s
     pass  tile_vt_signoff             552 s  (in the background)
     pass  clock_tile                   24 s
     pass  clock_top                    75 s
     pass  clock_report_case             9 s
     pass  clock_picture                36 s
     pass  clock_picture_case            1 s
     pass  flat_timing                 245 s
     pass  flat_timing_case              9 s
     pass  view_flat                   219 s
     pass  view_flat_case               36 s
     pass  reset_x                       1 s
     pass  reset_x_case                  1 s
     pass  vt_mix                        2 s
     pass  layout_targets                6 s
     pass  label_latency                 9 s
     pass  label_latency_case            8 s
     pass  scan_shift_tile               7 s
     pass  scan_shift_case              18 s
     pass  scan_shift_top              472 s
     pass  top_signoff                1588 s  (in the background)
     pass  path_classes                 47 s
     pass  path_classes_case            13 s
     pass  shift_hold_tile              19 s
     pass  shift_hold_top              209 s
     pass  shift_hold_case              13 s
     pass  shift_hold_mode_case         13 s
     pass  power_breakdown               8 s
     pass  power_breakdown_case          0 s
     pass  vt_mix_eco                    3 s
     pass  flat_timing_eco             236 s
     pass  top_vt_signoff             1631 s  (in the background)
     pass  power_breakdown_vt           10 s
     pass  views                       670 s
     pass  views_check                 583 s
     pass  views_check_case             47 s
     pass  handoff_sdc_case             62 s

     tile_signoff     SIGNOFF PARTIAL dmap_tile (not signed off): 25 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record; not run: mutants, drc, faults
     tile_signoff     SIGNOFF PASS dmap_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     top_signoff      SIGNOFF PARTIAL dmap_top (not signed off): 27 passed; not applicable: frozen, antenna, rebuilt, record; not run: mutants, drc, faults
     top_signoff      SIGNOFF PASS dmap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     tile_vt_signoff  SIGNOFF PARTIAL dmap_tile_vt (not signed off): 26 passed; not applicable: macros, antenna, rebuilt, levels, record; not run: mutants, drc, faults
     tile_vt_signoff  SIGNOFF PASS dmap_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
     top_vt_signoff   SIGNOFF PARTIAL dmap_top_vt (not signed off): 28 passed; not applicable: antenna, rebuilt, record; not run: mutants, drc, faults
     top_vt_signoff   SIGNOFF PASS dmap_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

   41 passed, 0 failed

Each configuration's first line is its ``--record`` run, which leaves out
``drc`` and ``mutants`` by design and so reads ``PARTIAL``; the second is
its ``--release`` run.

Databases against R34
---------------------

The R34 record gives the first eight hex digits of the SHA-256 of six of
its files. R35's files give the same:

=============================== ================== ==================
File                            R34                R35
=============================== ================== ==================
``dmap_tile/6_final.odb``       7d29df84...        7d29df84...
``dmap_top/1_synth.v``          5907e5e8...        5907e5e8...
``dmap_top/2_floorplan.odb``    b4cb1fad...        b4cb1fad...
``dmap_top/3_place.odb``        b66c58b9...        b66c58b9...
``dmap_top/4_cts.odb``          babf6b13...        babf6b13...
``dmap_top/5_1_fill.odb``       8d746bdf...        8d746bdf...
=============================== ================== ==================

R34's later databases were not kept, so from the detailed route on R35 is
compared with R34 by its figures: the repair stage's readings, the
sign-off's recorded figures (``runs/signoff.csv``) and the project checks'
reports, below.

The top's repair stage
----------------------

The top's build took 6,749 s at 14 threads: synthesis to the global
route and fill until 03:00 UTC, the detailed route until 03:25 (25.5
minutes), then the two repair rounds, each in a session of its own, and
the finish until 04:37. Each round started with the same readings as
R34's and made the same edits:

====== ============= ===================================== ================================
Round  Time (UTC)    Start                                 Edits
====== ============= ===================================== ================================
1      03:25-03:58   setup +57.4, hold -25.1, shift hold   58 clock driver copies, slew
                     -224.6 ps, 29 slew misses, 42 clock   repair; 87 cells changed, every
                     nets over 55 ps                       net routed again
2      03:58-04:35   setup +63.5, hold -39.4, shift hold   43 balance buffers removed, 24
                     -235.9 ps, 0 slew misses              delay cells, an HB1 on stage_2's
                                                           clear pin, four HB4 on the ring
                                                           reset bypass; 185 cells changed
====== ============= ===================================== ================================

The stage ended at setup +27.9 ps at SS, hold +4.0 ps at FF in both
settings, no slew miss, 2,302 hold buffers (``hold*``) and 25 clock nets
over 55 ps, as in R34. R34's rounds took 70 minutes each at the same
thread count and R35's 33 and 36 minutes; the cause of the difference was
not traced. Beside R35, the machine ran ``.ci/run`` once, from 02:33 to
02:40 UTC during the tile's build, and the layout picture script during
the sign-off steps.

Sign-off
--------

The ``--record`` runs passed every check that they run and wrote
``runs/signoff.csv`` byte for byte as committed from R34 (``git status``
in the clone showed no change), so every recorded figure of the four
configurations is R34's. The ``--release`` runs:

.. code-block:: text

   SIGNOFF PASS dmap_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmap_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dmap_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

The top's slack in ``slack``, worst of each kind:

.. code-block:: text

   setup/func/SS     0.031883 ns (at least 0), rst_n to u_core_reset/stage_3$_DFF_P_/D
   hold/func/FF      0.003979 ns (at least 0), u_commit/pending_slots[46]$_SDFF_PP0_/QN to u_feeder/active_slots[106]$_DFF_P_/SI
   recovery/func/SS  0.19228 ns (at least 0), rst_n to u_core_reset/stage_1$_DFF_PN0_/RESETN
   removal/func/FF   0.013961 ns (at least 0), rst_n to u_core_reset/stage_2$_DFF_PN0_/RESETN

=========================== ================ ================
Figure (``dmap_top``)       R34              R35
=========================== ================ ================
Setup at SS                 +31.9 ps         +31.9 ps
Hold at FF                  +4.0 ps          +4.0 ps
Port skew at SS, ``clk``    +43.1 ps         +43.1 ps
Port skew at SS, ring       +42.8 ps         +42.8 ps
Power on the workload, TT   131.84 mW        131.84 mW
Cell area                   4,753.1 um2      4,753.1 um2
Top's own cells             27,059           27,059
Top's own power, TT         16.70 mW         16.70 mW
=========================== ================ ================

The layout picture of the top's final database is byte for byte R34's
(``scripts/layout_picture.py`` at 800 pixels).

Project checks
--------------

Flat timing (``scripts/flat_timing.sh``), the same figures as R34's:

.. code-block:: text

   mode   corner  setup wns  setup tns   hold wns   hold tns  unannotated   time  result
   func   slow         12.9        0.0       13.9        0.0            0    77s  pass
   func   fast        234.6        0.0        4.0        0.0            0    69s  pass
   shift  slow        465.3        0.0       31.7        0.0            0    51s  pass
   shift  fast        709.5        0.0       11.1        0.0            0    45s  pass

Flat timing of the ECO netlists passed with +3.4 ps of setup at SS and
+4.0 ps of hold at FF. From ``scripts/clock_report.tcl`` at SS, the
``clk`` registers arrive at 279.2 to 491.6 ps (mean 392.6 ps) and the
``ring_clk`` ones at 285.0 to 440.8 ps (mean 370.9 ps); the ``clk`` port
registers lie from -19.7 to +43.1 ps of their mean
(``u_label_port/label_data[33]`` latest) and the ``ring_clk`` ones from
+0.2 to +42.8 ps (``u_ring/input_data[31]``). At FF the ranges are -9.2 to
+19.6 ps and +4.7 to +26.4 ps. The tiles' clock pins lie from 235.8 to
264.5 ps at SS. The scan shift passed on 9 chains and 13,110 elements,
the shift hold on 13,119 hops (worst +4.0 ps at FF, chain 4 into
``u_feeder/active_slots[106]``), the label latency at 6 registers on every
path, and the Vt mix at RVT 97.5% (tile) and 89.5% (top) after the ECOs.
The power breakdown counts 27,059 cells of the top's own at 16.70 mW of
131.84 mW. The hand-off views passed their checks: at SS setup within
+1.21 ps and hold 0 to 1.23 ps below the netlist, at FF within +1.16 ps
and 0 to 1.06 ps, the companions' delays 8.22 to 39.58 ps (SS) and 4.80
to 18.44 ps (FF) below the views', and the models pessimistic at the
resets by 757.36 ps (``ring_rst_n``) and 157.02 ps (``rst_n``) at SS. Every
other step in the list above passed, each bad-input case among them.

.. image:: r35_top_final.png

``make signoff RELEASE=1`` ended with 41 steps passed and none failed,
from 02:31:18 to 05:38:27 UTC (3 hours 7 minutes). The hand-off views of
release 1.1 are those of this run. Not run: the hold buffers by cause
(``scripts/hold_causes.tcl``), which ``make signoff`` does not call. The
top's databases after the detailed route, the views and the hand-off SDC
files were compared with R34's by their figures only, since R34's files
were not kept.
