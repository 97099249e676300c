.. ============================================================================
.. design_review.rst : review findings against the plan and their cover
.. ============================================================================

=================================
Eryngium-DMAP design review table
=================================

1. Findings
===========

The plan was reviewed by reading, before design work, by working concrete
cases through it. Each finding below has a failing case that was shown on the
plan, and the plan and the specification were corrected for every one. The
last column names the testbench run (``+test=NAME`` of ``tb/dmap_tb.sv``) or
the layout run that covers it. DR-13 to DR-17 come from a second reading of
the plan, done the same way, and RV2-1 to RV2-3 from a reading of the outline
that was derived again at RTL freeze. RV3-1 to RV3-5 come from a reading of
release 1.0, RV4-1 to RV4-5 from a reading of the plan for release
1.1, RV5-1 to RV5-5 from a reading of the release 1.1 work as it
landed, and RV5-6 to RV5-8 from the sign-off reports of its release
builds (runs R29 to R31).

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - A forbidden beat at an odd cycle delays word r in SRAM A to c+2, so one ``llr_gap`` costs two beats and the FIFO overflows after about 6,800 cycles of mixed traffic.
     - A read-ahead buffer per column, filled in each SRAM's read phase (sized again by DR-15).
     - ``gaps``, ``workload``
   * - DR-02
     - high
     - A column-wide gearbox puts symbol 1's LLR 0 on group 0's pins and shifts every later Gray word by 10 LLRs.
     - One gearbox per symbol position, packing 7 or 8 LLRs into that position's own 32-bit slice.
     - ``slots``, ``workload``
   * - DR-03
     - high
     - A core reset inside an input gap misses gated registers, so 56 stale bits lead the first word after reset.
     - Every clock-gate enable of a stateful group is its activity or the core reset.
     - ``core_reset``
   * - DR-04
     - high
     - A ring reset alone flips a toggle request, and the core loads reset shadows.
     - Four-phase handshake, load only on a rising request, and each side ignores the other's handshake while the other is in reset.
     - ``ring_reset``, ``reset_race``
   * - DR-05
     - high
     - After a core reset the words run on the default scale until a ring round trip reloads it.
     - Configuration is cleared only while both resets are asserted, and the first accepted edge (E5) is stated.
     - ``core_reset``
   * - DR-06
     - medium
     - A table committed mid-pattern changes the format mid-pattern, or is copied from shadows that are being rewritten.
     - A commit loads a pending table, which becomes active at the next pattern start, and shadow writes are refused while a commit is open.
     - ``slots``, ``ring``
   * - DR-07
     - medium
     - A buffered 50 ps SRAM clock advance is 25 ps at FF, and up to 1,168 SRAM inputs miss hold.
     - The advance is sized at FF (at least 60 ps).
     - run R07: advance 60.4 to 118.5 ps at FF, no hold buffer on an SRAM input, worst SRAM input hold +30.2 ps with placement parasitics (run R06 had one SRAM 1.8 ps short of 60 ps); run R12, routed and extracted with 5% derates: SRAMs 67 to 145 ps ahead at FF, worst SRAM input hold +37.9 ps, no hold buffer on an SRAM input (the route is not clean: 16,327 router violations)
   * - DR-08
     - medium
     - 150 ps ring hold uncertainty needs about 4,000 hold buffers.
     - Ring stages alternate clock edges, and shadows load from a stage of the other edge.
     - run R07: met at the clock tree, no hold buffer on a path inside the ring (R06 had 10,723 from the ring scan chain's same-edge hops, now alternated with 251 lockup flops); 659 on the ring's port paths; run R12, routed and extracted with 5% derates: worst FF hold into the ring's registers +26.4 ps, ``ring_out_data`` output hold -7.3 ps (port budget, listed as a miss)
   * - DR-09
     - medium
     - 0.11 um2 a cell leaves too little for scan flops, so the tile runs near 67%.
     - Plan at 0.13 um2 a cell and derive the outlines from the first synthesis.
     - runs R01 and R03: 5,673 cells, 58.6% at the floorplan
   * - DR-10
     - medium
     - The packer slice between the SRAMs is nearly full.
     - Only SRAM-facing registers sit in the slice, under a soft blockage.
     - run R06: slices hold at most 14.5% of their free area after hold repair, no global-route overflow at the slice mouths; run R12 (routed): cells fill 2.6% to 4.8% of each slice, no global-route overflow
   * - DR-11
     - low
     - A partial slice waits for input, so a bench that waits for every LLR times out.
     - The specification states that a partial slice waits and is never padded, and the bench ends with trailing input.
     - ``slots``, ``workload``
   * - DR-12
     - low
     - Port registers with synchronous reset keep ``label_valid`` high after ``rst_n`` falls.
     - The specification states the edge (K3) at which both valids fall, moved later by DR-16.
     - ``core_reset``
   * - DR-13
     - high
     - A COMMIT sent right after a write to node 8 reaches node 0 first, and the core loads before the write arrives, so tile 7 keeps its old scale.
     - The commit word is marked at node 0, each node locks as it passes, and the request is raised after node 8.
     - ``ring``
   * - DR-14
     - high
     - A ring reset alone clears the shadows, so the next commit of one new scale zeroes the other seven scales and the slot table.
     - Shadows are cleared only while both resets are asserted.
     - ``ring_reset``
   * - DR-15
     - high
     - With G = 3 and a backlog, a two-word buffer must withhold a read, the SRAM phase is lost and one gap costs two beats (0.8 instead of 0.9 words a cycle, overflow in about 3,400 cycles).
     - The read-ahead buffer holds every read in flight plus two words, and a place is reserved when each read is issued.
     - ``gaps``
   * - DR-16
     - medium
     - An asynchronous reset assertion reaches synchronous resets and gate enables with no setup, so some flops reset a cycle later and a pending table loads partly.
     - Two more flops after each asynchronous-assertion synchronizer, and only their output drives resets, input masking and gate enables.
     - assertion timed through the synchronizer's clear arcs (+190.9 ps at SS after placement, R04), ``core_reset`` (K3)
   * - DR-17
     - medium
     - Eight slices released from reset on different edges start on different words.
     - ``rst_n`` is released synchronously to ``clk`` with a 470 ps budget.
     - recovery and removal at the first synchronizer flop at sign-off

   * - RV2-1
     - medium
     - A 400 um die at a 50 um column pitch leaves the outer tiles and SRAMs, and the outer halos, outside the core, so placement fails.
     - The width is seven tile pitches, one SRAM pair, the outer halos and the core margins (404.2 um, section 8.1 of the specification), and the floorplan stops on any tile or SRAM outside the core.
     - floorplan check ``outline`` (case ``die_narrow``), run R14
   * - RV2-2
     - low
     - A fixed 95 um band puts a reshaped 35.37 um tile 0.30 um past the core on a 133.33 um die, and the floorplan stops.
     - The band is what the die leaves below the tile row, its halo and the margin, and the tile row stands at the top of the core.
     - floorplan check ``tile_row``, run R14
   * - RV2-3
     - open
     - The same power on a die of three quarters the area can raise the static drop from R12's 1.60% to about 2.16%, over the top's 2.0% share.
     - The specification states the feed points, and the grid is checked on the first placed database of the new outline.
     - ``signoff run --only ir`` on the first routed database of the new outline (on R14's placed database it stops, since the power figure needs extracted wires)
   * - RV3-1
     - low
     - The README named a release tag that the repository as landed does not carry, so release 1.0 could not be identified.
     - The README's release table names each release by commit, date and signing run.
     - README, section Releases
   * - RV3-2
     - high
     - The tile views read setup into the tile 13 to 78 ps and hold out of it up to 12 ps better than flat timing (R12), so a top repaired against them could fail flat.
     - The views carry slew tables, derated input constraints, capacitance ranges, and early clock-to-output tables in the FF view.
     - ``scripts/view_against_flat.py``, run R24: setup at SS within +0.9 ps, hold at FF never optimistic, on R22's top; the top is not yet rebuilt on these views
   * - RV3-3
     - medium
     - Two tile rebuilds at one thread count gave different databases, so the top's tree and repair read different views.
     - The place stage destroys the stitch's dead nets in name order, and the SPEF and GDS carry no date.
     - ``scripts/repeat_check.py``, run R23: four builds byte-identical
   * - RV3-4
     - medium
     - The top Vt ECO's ``[frozen]`` exceptions named eight gates by hand, which a rebuild renames.
     - Both Vt ECOs move only the cells that their configuration's exceptions name, read from the configuration.
     - ECO on R22's rebuilt top: no synthesized gate moved and the sign-off's ``frozen`` check passes, 28 of 28 items (run R27); a full sign-off of a rebuild is open
   * - RV3-5
     - medium
     - The worst func setup path is a scan path that func does not use, and the shift mode leaves most scan hops untimed in sta.
     - Path classes and a shift hold report of every hop, with the gated registers' hops timed with the scan enable released; no func exception was added.
     - ``scripts/path_classes.sh``, ``scripts/shift_hold.sh``, run R26
   * - RV4-1
     - medium
     - The tile's view, rebuild and recovery fixes rewrite the views that the top's tree and hold repair read.
     - The top's runs record the tile view hashes that they used.
     - runs R24 and R27 (R27 used release 1.0's views)
   * - RV4-2
     - high
     - A func exception on scan paths would remove the flow's only scan-hop hold repair.
     - No func exception on scan paths; every hop's hold at FF in shift is reported.
     - ``scripts/shift_hold.sh``, run R26
   * - RV4-3
     - medium
     - An insertion target on the all-register mean pulls against port skew and the SRAM advance.
     - No insertion target; the clock report gives the latest port group, the mean and every SRAM's advance.
     - ``scripts/clock_report.tcl``, run R27
   * - RV4-4
     - high
     - A tile-launched hop repaired to +1.7 ps on a view 5 ps optimistic reads -3.3 ps flat.
     - As RV3-2.
     - run R24, view minus flat on every tile pin
   * - RV4-5
     - medium
     - Reordering the ring chain makes same-edge hops against 150 ps of hold uncertainty, and the check rejected a lockup beside a tile scan pin.
     - The ring chain keeps its order; the check accepts a lockup fed by a tile's scan output or feeding its scan input.
     - floorplan check case ``lockup_tile_data``; shift hold report (R26); scan shift simulation of the reordered chains is open
   * - RV5-1
     - high
     - The sign-off's port skew read 45.1 ps on R27's trial while the clock report, which gave only the late side of the data port registers, read +27.2 ps.
     - The clock report gives the earliest and the latest register of each clock at SS and FF, for the data ports and for every port, with their names.
     - ``scripts/clock_report.tcl``, run R29; the routed top of build B reads +34.3 ps before its repair stage, and the sign-off's figure is compared in R29. Run R30's final top reads -34.7 / +43.7 ps at SS and -18.2 / +25.2 ps at FF for ``clk``: the 30 ps stays open at SS
   * - RV5-2
     - high
     - The tiles' flops were clocked 1 to 68 ps after the top registers' mean at SS in R27's trial, against 10 to 36 ps in release 1.0.
     - Traced on the release builds: each tile hangs on a tap 32 to 98 um away and is padded by up to five balance buffers to within 10 ps below the target on placement parasitics, and routing moves the pins apart (build A 10.3 ps, build B 29.2 ps at SS before the repair stage).
     - run R29; run R30's final top: 209.5 to 256.1 ps at SS, 46.6 ps apart; the spread stays open where it exceeds 26 ps
   * - RV5-3
     - high
     - The repair stage crashed in the router at the start of its second round in one session.
     - Each round runs in an openroad session of its own (``flow/lib/eco.sh``); the README lists the fault with its lines.
     - run R29, one session a round in the build log
   * - RV5-4
     - medium
     - Two buffers of the SRAM chain drove nothing.
     - The chain's end buffers without a load are removed once the SRAMs are hung, and the clock report counts clock cells without a load.
     - run R29: two removed at the clock tree stage of both builds, 0 left
   * - RV5-5
     - medium
     - Three ring scan inputs reached 327.5 ps at SS after the repair stage, against 320 ps.
     - The repair stage repairs slew once more after its delay cells, reports every slew miss, and runs another round while any is left, up to three rounds.
     - run R29, electrical check of the sign-off
   * - RV5-6
     - high
     - Build B of R29 failed the sign-off's clock slew at TT: 12 ``ring_clk`` pins on one leaf read up to 92.6 ps against 60 ps, because the router keeps leaf nets on the signal layers and that leaf's sinks lay up to 78 um from its driver.
     - At the clock tree stage each ``ring_clk`` leaf sink more than 30 um from its driver gets a copy of the driver beside it, on the driver's input net, or the driver moves when no sink is near it (``split_long_leaves`` in the top's clock script).
     - trial R29c; run R30: no ``ring_clk`` pin over 60 ps at TT on the routed top, and the sign-off's ``clocks`` check 16 of 16
   * - RV5-7
     - high
     - R30's sign-off failed removal on ``rst_n`` into the first reset synchronizer flop by 2.9 ps at TT and 5.6 ps at FF, while the repair stage read +2.8 ps on the same path: the port budgets take their reference register when the constraints are read, and the flow read them before the parasitics, the sign-off after.
     - The repair and finish stages read the constraints again after each SPEF (``budgets_on_parasitics`` in the flow's corner library), so their port budgets use the sign-off's reference register. A delay cell's setup guard reads only the paths that the cell slows (the load pin's and its cell's outputs'), so that the second synchronizer flop's clear pin can take one.
     - R30's final database: the finish stage's reading of that path goes from -9.43 to -5.93 ps, the sign-off's -5.58 ps. Run R31 (with the first fix): the second flop's removal read -0.9 ps after round 1's hold repair and got no delay cell; trial R31a (with both) puts an HB1 there and reads +11.6 ps in round 1. Run R32 (both fixes): round 1 puts an HB1 on the second flop's clear pin and an HB4 on the first's
   * - RV5-8
     - high
     - R31's flat timing failed func setup at SS by 7.5 ps on the path from ``rst_n`` through the first reset synchronizer flop's clear arc and a hold buffer to the second flop's ``D``, read against the flat session's reference register for the ``rst_n`` budget, about 15 ps later than the sign-off's.
     - The path is false: the clear arc carries only an assertion, which clears the second flop too. Both modes' constraints remove it with its argument (integration notes, section 6.1); the release and the assertion through the second flop's clear stay timed.
     - R31's netlists with the exception: flat func setup at SS +48.9 ps, the sign-off's ``sdc``, ``exceptions``, ``constrained`` and ``slack`` pass; run R32

2. Notes on the cover
=====================

DR-07, DR-08 and DR-10 are covered by layout runs that record the hold
buffers by cause and the slice utilization. Run R06 built the top's first
clock trees. The SRAM advance works, and the slices stay open. In R06 the
ring scan chain put same-edge flops next to each other, so each of its 890
hops needed about 150 ps of added hold delay. Run R07 alternates the edges
along the chain and puts a falling-edge lockup flop into each of the 251
hops left between rising-edge flops, and no hold buffer then serves a path
inside the ring. These figures come from the clock-tree stage with
placement parasitics. Run R12 measured them again on the first routed and
extracted top, whose detailed routing is not clean (16,327 router
violations, 955 shorts in the layout's netlist), so they stand until a
clean route repeats them.

DR-16 and DR-17 cannot be shown by a zero-delay simulation. They are covered
by the timing of the ``rst_n`` input budget: the constraints enable the
timer's clear arcs, so the assertion path from ``rst_n`` through the clear of
the first two synchronizer flops to the third is checked, and the release is
checked as recovery and removal at the first two. At SS after placement the
assertion path has +190.9 ps, recovery +371.5 ps and removal +39.2 ps, with
ideal clocks. Both corners with the clock tree are judged at sign-off. Run
R12's sign-off, on a routed but unclean top, passed recovery and removal at
SS, TT and FF; removal at the first synchronizer flop had +33.1, +9.7 and
+1.1 ps, so the FF margin is thin.
