.. ============================================================================
.. r34_release_1_1.rst : release 1.1 build of commit 669267e
.. ============================================================================

R34 Release 1.1 build of commit 669267e
=======================================

Run R34 is ``make signoff RELEASE=1`` of commit 669267e, the tile at 4
threads and the top at 14, in the build folder of build R33c. That folder
was not empty when R33c began. Its clone was made at 15:31 UTC from
commit 4021b13 and brought to 28ca85b 37 s later, while the top's
synthesis ran; the tile's build (its files dated 10:02 to 10:18 UTC) had
been copied in from R33's build, and R33c built the top from synthesis on.
The clone was brought to 7816a6c, a change of the R33 record alone, at
15:49 UTC, while the top's route stage ran. From R33c's inputs to
669267e only the repair stage's inputs changed (``flow/lib/eco.tcl``, the
new ``flow/dmap_top/shift.tcl`` and its line in the ``Makefile``) and,
after the layout, the hand-off SDC writer, so ``make`` kept the tile and
the top's stages up to the detailed route by their hash files. R34a, the
same command at commit 2528858, ran the repair stages and everything after
them, and failed only in the hand-off views step. Commit 669267e mends the writer, and R34 then ran the whole
command again on R34a's databases.

A second build of commit 2528858 in an empty folder, beside R34, gave the
same databases byte for byte up to the route stage's, and was stopped in
its detailed route to give R34 the machine:

=============================== ==================
Database                        SHA-256 (both)
=============================== ==================
``dmap_tile/6_final.odb``       7d29df84...
``dmap_tile`` views (4 files)   identical
``dmap_top/1_synth.v``          5907e5e8...
``dmap_top/2_floorplan.odb``    b4cb1fad...
``dmap_top/3_place.odb``        b66c58b9...
``dmap_top/4_cts.odb``          babf6b13...
``dmap_top/5_1_fill.odb``       8d746bdf...
=============================== ==================

The detailed route and the stages after it were not repeated from an
empty folder.

Causes and fixes
----------------

R33 failed on the port skew at SS, on flat timing of ``rst_n`` through
``u_core_reset/stage_2``'s clear arc, and on the top's Vt ECO, which
refused to start. Commit 2528858 changes the repair stage:

* The trim of late port registers takes the registers that the sign-off's
  port skew takes: every register that a data port reaches, the scan
  chains' end flops and the reset synchronizers included. R33's two
  misses, ``u_packer/g_position[0].u_gearbox/held[14]`` (+50.1 ps) and
  ``out_data[28]`` (+48.0 ps), are the first flops of the chains behind
  ``scan_in[6]`` and ``scan_in[5]``, which the trim had left out.
* A round that copies clock drivers repairs slews only and leaves the
  trim and the timing repair to the next round. R33's round 1 put its
  delay cells on estimated clock arrivals. It read 91.3 ps of setup on
  the ``rst_n`` clear-arc path when it put an HB2 on stage_2's clear pin,
  and the routed database after the round read 9.4 ps.
* Delay cells keep 20 ps of setup above paths from input ports. Flat
  timing takes the port budgets from the register nearest the mean of all
  registers, the tiles' included, and on R33 that register was 13.2 ps
  later at SS than the sign-off's (435.4 against 422.2 ps).
* The shift setting of the repair stage gives ``ring_rst_n`` a minimum
  input delay of 90% of the mean ``ring_clk`` arrival at FF and the shift
  period as its bound, in place of ``func``'s zero delay on the ideal edge
  and 941 ps. On R33c's routed top the bypass to the third ring reset
  flop then reads -129.5 ps at FF, against -342.1 ps on the ideal edge.

In R34a the hand-off SDC writer stopped with ``no reason in
constraints/dmap_top.func.sdc for set_false_path -hold``. ``write_sdc``
writes each of ``ring_rst_n``'s two hold exceptions with ``[list
[get_pins {a}] [get_pins {b}]]``, which the writer did not match with the
source's single ``get_pins``, and the second exception stands right below
the first, under their shared comment. Commit 669267e reads both forms as
one sorted list and gives a command right below another that one's
reason. On R34a's databases the writer then passed all six sessions.

The top's repair stage
----------------------

====== ============= ===================================== ================================
Round  Time (UTC)    Start                                 Edits
====== ============= ===================================== ================================
1      18:21-19:31   setup +57.4, hold -25.1, shift hold   58 clock driver copies, slew
                     -224.6 ps, 29 slew misses, 42 clock   repair; 87 cells changed, every
                     nets over 55 ps                       net routed again
2      19:31-20:41   setup +63.5, hold -39.4, shift hold   43 balance buffers removed, 24
                     -235.9 ps, 0 slew misses              delay cells, an HB1 on stage_2's
                                                           clear pin, four HB4 on the ring
                                                           reset bypass; 185 cells changed
====== ============= ===================================== ================================

Round 2's guard read the clear pin as follows:

.. code-block:: text

   eco: u_core_reset/stage_2$_DFF_PN0_/RESETN, hold -1.0 ps, setup 45.2 ps, HB1xp67_ASAP7_75t_R as mend_hold_1 at u_core_reset/stage_2$_DFF_PN0_/RESETN
   eco: u_core_reset/stage_2$_DFF_PN0_/RESETN, hold 11.3 ps, keeps 12.5 ps of setup at most and gets no delay cell

The stage ended after round 2 at setup +27.9 ps at SS, hold +4.0 ps at FF
in both settings, no slew miss, 2,302 hold buffers (``hold*``) and 25
clock nets over 55 ps. Round 2's trim read the latest port registers at
+58.2 ps (``clk``) and +69.5 ps (``ring_clk``) before it removed their
balance buffers. ``make final-top`` took 8,420 s in R34a. The top's Vt ECO
accepted the top, raised 2,463 cells to RVT and ended at +13.6 ps of setup
at SS with the tile's Vt views.

Sign-off
--------

The ``--record`` runs passed every check that they run, and wrote the
same ``runs/signoff.csv`` as R34a's. The ``--release`` runs:

.. code-block:: text

   SIGNOFF PASS dmap_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmap_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dmap_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

The top's port skew in ``clocks``:

.. code-block:: text

   port_skew/func/SS/clk: 0.043119 ns (at most 0.04705), u_label_port/label_data[33]$_DFF_P_/CLK at 0.4357, mean 0.3926; 0 of 1039 port registers over
   port_skew/func/SS/ring_clk: 0.042814 ns (at most 0.25), u_ring/input_data[31]$_DFF_P_/CLK at 0.4137, mean 0.3709; 0 of 66 port registers over

The top's worst setup at SS is the ``rst_n`` clear-arc path to
``u_core_reset/stage_3``, now through an HB1 (34.0 ps at SS) on stage_2's
clear pin, and its worst hold at FF is stage_2's removal.

=========================== ================ ================
Figure (``dmap_top``)       R33              R34
=========================== ================ ================
Setup at SS                 +2.4 ps          +31.9 ps
Hold at FF                  +4.9 ps          +4.0 ps
Port skew at SS, ``clk``    +50.1 ps         +43.1 ps
Port skew at SS, ring       not read         +42.8 ps
Power on the workload, TT   131.82 mW        131.84 mW
Cell area                   4,770.5 um2      4,753.1 um2
Wire                        357,080 um       356,796 um
=========================== ================ ================

Project checks
--------------

Flat timing (``scripts/flat_timing.sh``):

.. code-block:: text

   mode   corner  setup wns  setup tns   hold wns   hold tns  unannotated   time  result
   func   slow         12.9        0.0       13.9        0.0            0   112s  pass
   func   fast        234.6        0.0        4.0        0.0            0   122s  pass
   shift  slow        465.3        0.0       31.7        0.0            0    60s  pass
   shift  fast        709.5        0.0       11.1        0.0            0    48s  pass

The ``func`` setup at SS is the ``rst_n`` path to ``u_core_reset/stage_3``
(-10.8 ps in R33). Flat timing of the ECO netlists passed with +3.4 ps of
setup at SS and +4.0 ps of hold at FF. The other steps of
``scripts/signoff.sh`` passed as well, each with its bad-input case where
it has one: the clock report and picture, the tile views against flat
timing, the four-state reset check, the Vt mix, the layout targets, the
label latency, the scan shift of both levels, the path classes, the shift
hold of every hop (worst +4.0 ps at FF), the power breakdowns, and the
hand-off views with their checks.

From ``scripts/clock_report.tcl`` at SS, the latest ``clk`` port register
is ``u_label_port/label_data[33]`` at +43.1 ps, behind a leaf of
``u_label_port``'s column 2 with no balance buffer above it, and the
latest ``ring_clk`` one is ``u_ring/input_data[31]`` at +42.8 ps. Both
are within the sign-off's limits and miss the specification's 30 ps. The
tiles' clock pins lie from 235.8 to 264.5 ps at SS.

From ``scripts/power_breakdown.py``, the top places 27,059 cells of its
own (2,302 ``hold*`` buffers at the top level and 28 ``mend_hold`` cells),
and they take 16.70 mW of the 131.84 mW. Release 1.1's targets of 1,991
hold buffers, 26,900 placed cells and 16.25 mW are missed.

.. image:: r34_top_final.png

``make signoff RELEASE=1`` ended with 41 steps passed and none failed.
Not run or not read: the second build's detailed route and later stages,
and the hold buffers by cause (``scripts/hold_causes.tcl``).
