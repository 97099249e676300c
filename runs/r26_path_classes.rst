.. ============================================================================
.. r26_path_classes.rst : path classes and scan hop hold of the top
.. ============================================================================

R26 Path classes and scan hop hold of the top
=============================================

Run R26 times the top of release 1.0, rebuilt from commit 74abbcb by
``make signoff`` (the build of run R22's commit), with two new reports. The
path class report (``scripts/path_classes.sh``) gives the worst ``func``
path of each class, setup at SS and hold at FF. The scan hop hold report
(``scripts/shift_hold.sh``) times every hop of the nine scan chains at FF in
``shift``. Both were developed on the rebuilt tile first and then run on the
rebuilt top, one corner a session in sta.

1 Inputs
--------

Both reports read the libraries, derates and constraints of
``scripts/flat_timing.tcl``, whose loading now stands in
``scripts/flat_design.tcl``. The derates are those of the committed SDC
(5% early and late, 10% on the SRAM). The parasitics are the flow's own
extraction, not the sign-off's.

============= ============================================ ===========================================
Report        Netlists                                     Parasitics
============= ============================================ ===========================================
Path classes  top ``6_final.v``, tiles by their Liberty    top ``6_final.spef``
              views at SS and FF, as the sign-off does
Scan hop hold top and tile ``6_final.v``, flat             top ``6_final.spef``, tile ``6_final.spef``
                                                           merged at each of the eight tiles
============= ============================================ ===========================================

Every loaded net was annotated (15 nets without loads left out, as in flat
timing). On the top the path class report took about 3 minutes (its two
sessions side by side) and the scan hop hold report 3 minutes 15 seconds.

2 Path classes
--------------

A path's class follows from the kinds of its start and end: a port, a top
register, a tile pin, an SRAM pin or a clock gate enable. The classes cover
every pair of kinds, and the report fails when a path of the top 20 falls in
none or when the design's worst path is missing from the class table. The
"no scan" columns leave out paths that end on a scan pin (a flop's SI or SE,
a lockup, a tile's ``scan_in`` or a ``scan_out`` port), which ``func`` does
not use but still times.

The table below gives each class's worst path. Register names drop the
``u_packer/`` prefix where it is marked with a ``.../``.

============================= ======== =============================================== ======== ===============================================
Class                         Setup SS Worst setup path                                Hold FF  Worst hold path
============================= ======== =============================================== ======== ===============================================
Register to register          +121.8   ``.../fill[8]`` to ``.../drops[15]/D``          +1.7     ``.../g_column[3].skid[22]`` to
                                                                                                ``.../g_position[6].u_gearbox/out_data[0]/SI``
  no scan                     +121.8   same                                            +7.2     ``u_ring_reset/stage_2`` to ``stage_3/D``
Input to register             +34.1    ``scan_in[3]`` to                               +9.2     ``scan_in[7]`` to ``u_feeder/word_data[0]/SI``
                                       ``.../g_column[0].skid[0]/SI``
  no scan                     +43.7    ``rst_n`` to ``u_core_reset/stage_3/D``         +11.4    ``rst_n`` to ``u_core_reset/stage_2/RESETN``
                                                                                                (removal)
Register to output            +179.1   ``.../llr_data[62]`` to ``llr_data[62]``        +19.5    ``u_ring/ring_out_data[26]`` to the port
Input to output               none                                                     none
Into the tiles                +191.5   ``u_feeder/strobe`` to ``u_tile_7/in_format``   +46.1    ``u_feeder/word_data[71]`` to
                                                                                                ``u_tile_1/in_sym[23]``
Out of the tiles              +155.9   ``u_tile_7`` to ``scan_out[6]``                 +28.5    ``u_tile_3/scan_out[3]`` to
                                                                                                ``.../llr_valid/SI``
  no scan                     +444.2   ``u_tile_1/llr_data[1]`` to                     +39.8    ``u_tile_7/label_data[0]`` to
                                       ``.../g_position[2].u_gearbox/out_data[1]/D``            ``u_label_port/label_data[112]/D``
Into the SRAM pins            +146.9   ``.../g_column[0].address_a[5]`` to             +33.7    ``.../g_column[3].write_data[62]`` to
                                       ``g_column[7].u_sram_a`` ``addr_in[5]``                  ``g_column[3].u_sram_a`` ``wd_in[62]``
Out of the SRAM pins          +418.0   ``g_column[3].u_sram_b`` ``rd_out[39]`` to      +75.5    ``g_column[1].u_sram_b`` ``rd_out[41]`` to
                                       ``.../g_column[3].buffer[103]/D``                        ``.../g_column[1].buffer[105]/D``
Into clock gate enables       +86.6    ``u_feeder/strobe`` to ``u_entry_gate`` ENA     +69.6    ``ring_in_valid`` to ``u_ring/u_input_gate`` ENA
Between macros                none                                                     none
============================= ======== =============================================== ======== ===============================================

Where the "no scan" row is missing, the class's worst path is already
functional. The worst setup path is the one that R22's sign-off reported,
``scan_in[3]`` into the SI pin of ``u_packer/g_column[0].skid[0]``, here at
+34.1 ps (sign-off in R22: +33.7 ps). It is a scan-input path, which
``func`` times because the SI checks of the scan flops do not depend on
``scan_en``. The worst functional setup path is the ``rst_n`` budget into
the core reset synchronizer at +43.7 ps. The worst hold path, +1.7 ps, is a
scan hop, and so are all 20 worst hold paths. The worst functional hold
path is +7.2 ps inside the ring reset synchronizer. Hold of the paths into
the tiles and out of them rests on the tiles' FF view, which has no
min-analysis companion (README, "What is open or weak").

The 20 worst setup paths at SS, by class:

==== ======================= ======== ===== =========================================================================
Rank Class                   Slack ps Scan  Start and end
==== ======================= ======== ===== =========================================================================
1    input to register       +34.1    yes   ``scan_in[3]`` to ``.../g_column[0].skid[0]/SI``
2    input to register       +41.6    yes   ``scan_in[0]`` to ``.../g_column[0].buffer[193]/SI``
3    input to register       +43.7    no    ``rst_n`` to ``u_core_reset/stage_3/D``
4    input to register       +44.2    no    ``rst_n`` to ``u_core_reset/stage_2/D``
5    input to register       +69.0    yes   ``scan_in[1]`` to ``.../g_column[0].buffer[198]/SI``
6    into clock gate enables +86.6    no    ``u_feeder/strobe`` to ``u_feeder/u_entry_gate`` ENA
7    into clock gate enables +86.8    no    ``u_core_reset/reset`` to ``u_commit/g_scale[7].u_gate`` ENA
8    into clock gate enables +88.4    no    ``sym_valid`` to ``u_feeder/g_column[7].u_gate`` ENA
9    input to register       +94.1    no    ``llr_gap`` to ``.../gap_pin/D``
10   input to register       +97.7    yes   ``scan_in[5]`` to ``.../g_position[0].u_gearbox/out_data[23]/SI``
11   into clock gate enables +98.8    no    ``sym_valid`` to ``u_feeder/g_column[1].u_gate`` ENA
12   input to register       +100.1   yes   ``scan_in[6]`` to ``.../g_position[0].u_gearbox/held[12]/SI``
13   input to register       +101.1   yes   ``scan_in[2]`` to ``.../g_column[0].buffer[222]/SI``
14   input to register       +103.4   no    ``sym_data[210]`` to ``u_feeder/word_data[210]/D``
15   input to register       +106.2   no    ``sym_data[84]`` to ``u_feeder/word_data[84]/D``
16   input to register       +110.0   no    ``sym_data[372]`` to ``u_feeder/word_data[372]/D``
17   into clock gate enables +115.7   no    ``sym_valid`` to ``u_feeder/g_column[0].u_gate`` ENA
18   input to register       +115.8   yes   ``scan_in[4]`` to ``.../g_column[0].skid[31]/SI``
19   input to register       +116.8   no    ``sym_data[206]`` to ``u_feeder/word_data[206]/D``
20   input to register       +118.6   no    ``sym_data[85]`` to ``u_feeder/word_data[85]/D``
==== ======================= ======== ===== =========================================================================

The 20 worst hold paths at FF are all in the class register to register,
and all are scan hops into an SI pin in ``u_packer``:

==== ======== =====================================================================================
Rank Slack ps Start and end (all under ``u_packer/``)
==== ======== =====================================================================================
1    +1.7     ``g_column[3].skid[22]`` to ``g_position[6].u_gearbox/out_data[0]/SI``
2    +2.8     ``g_column[2].skid[48]`` to ``g_position[5].u_gearbox/out_data[21]/SI``
3    +3.4     ``g_column[2].buffer[56]`` to ``g_column[2].write_data[4]/SI``
4    +5.3     ``g_column[1].buffer[17]`` to ``g_column[1].buffer[112]/SI``
5    +5.4     ``g_column[2].buffer[28]`` to ``g_column[2].write_data[6]/SI``
6    +5.4     ``g_column[2].skid[35]`` to ``g_position[5].u_gearbox/out_data[16]/SI``
7    +5.5     ``g_column[1].buffer[222]`` to ``g_column[1].buffer[67]/SI``
8    +5.7     ``g_column[2].write_data[59]`` to ``g_position[5].u_gearbox/out_data[26]/SI``
9    +5.9     ``g_column[1].buffer[216]`` to ``g_column[1].write_data[11]/SI``
10   +6.0     ``g_position[11].u_gearbox/out_data[29]`` to ``g_column[5].skid[41]/SI``
11   +6.0     ``g_position[10].u_gearbox/out_data[18]`` to ``g_position[10].u_gearbox/held[2]/SI``
12   +6.0     ``g_column[7].write_data[43]`` to ``g_column[7].buffer[166]/SI``
13   +6.4     ``g_position[11].u_gearbox/out_data[12]`` to ``g_column[5].skid[53]/SI``
14   +6.6     ``g_position[10].u_gearbox/out_data[17]`` to ``g_column[5].skid[22]/SI``
15   +6.6     ``g_position[11].u_gearbox/out_data[6]`` to ``g_column[5].skid[38]/SI``
16   +6.7     ``g_column[3].skid[54]`` to ``g_position[7].u_gearbox/out_data[10]/SI``
17   +6.7     ``g_column[5].buffer[78]`` to ``g_column[5].buffer[218]/SI``
18   +6.7     ``g_column[2].skid[43]`` to ``g_position[5].u_gearbox/out_data[11]/SI``
19   +6.7     ``llr_data[6]`` to ``g_column[0].buffer[69]/SI``
20   +6.7     ``g_column[1].buffer[37]`` to ``g_column[1].skid[34]/SI``
==== ======== =====================================================================================

3 Scan hop hold in shift
------------------------

``scripts/scan_shift.py --hops`` traces the chains as the scan shift
simulation does and writes each hop, from the launching clock pin (or
``scan_in`` port) to the capturing SI or lockup D pin (or ``scan_out``
port). The report checks that every hop is a connection in the timing graph
and that every chain flop has SE at 1, and then takes the worst hold path
into each capturing pin, which must start at the hop's launching pin.

The top has 13,101 hops: 12,461 between flops, 502 into or out of a lockup,
120 across a tile scan pin and 18 at the ports. With the committed
``shift`` constraints 12,979 of them have no timed path, and only 122 are
timed (worst +12.5 ps, chain 6). Each of the 12,979 has a register behind a
clock gate at one end that sta does not clock.

The cause is the clock gate. ``shift`` holds ``scan_en`` at 1, which holds
every ICG's SE pin at 1, and sta then passes only the falling edge through
the gate. Of the 12,847 chain registers behind a gate, the 12,305 rising-edge
flops are unclocked in sta. The 542 falling-edge ones (297 negative-edge
flops of the ring chain and 245 lockups) are clocked, but 541 of them sit next
to an unclocked flop, so their hops are untimed too. One gated register has
all its hops timed. The tile shows the same on its own: 781 of its 786 hops
are untimed, and flat timing's tile ``shift`` hold at FF (+22.0 ps) is
the worst of the five that are left.

The report therefore times the untimed hops again with ``scan_en`` released
and case analysis 1 on the SE pin of every scan flop (12,841 pins), which
leaves the gates' SE pins free and the gates open, as they are while
shifting. It fails on a hop that stays untimed, on an unclocked register
that is behind no gate, and on negative hold. On the top every hop was
timed that way:

===== ====== ===================== ==========
Chain Hops   Untimed with the SDC  Worst ps
===== ====== ===================== ==========
0     1,488  1,456                 +6.7
1     1,495  1,487                 +5.3
2     1,491  1,490                 +5.9
3     1,503  1,482                 +3.4
4     1,490  1,475                 +8.9
5     1,495  1,481                 +1.7
6     1,491  1,486                 +6.0
7     1,504  1,504                 +7.6
8     1,144  1,118                 +42.0
===== ====== ===================== ==========

The worst hop is +1.7 ps at FF, chain 5 hop 604, from
``u_packer/g_column[3].skid[22]`` to the SI pin of
``u_packer/g_position[6].u_gearbox/out_data[0]``. By kind the worst hops
are +1.7 ps between flops, +8.8 ps at the ports (``scan_in[7]``), +25.8 ps
across a tile scan pin (``u_tile_3`` into ``u_packer/llr_valid``) and
+4,825 ps at the lockups, whose hops have half a shift period. No hop is
negative. The report ended with::

  shift_hold: shift.fast 12847 gated registers, 12305 of them unclocked with constraints/dmap_top.shift.sdc
  shift_hold: shift.fast 12979 hops untimed with the constraints: gated register unclocked
  shift_hold: shift.fast worst hop timed with the constraints +12.5 ps, chain 6 hop 40
  shift_hold: shift.fast 12979 of 12979 untimed hops timed with the clock gates' SE released
  shift_hold: shift.fast worst hop +1.7 ps, chain 5 hop 604, u_packer/g_column[3].skid[22]$_DFF_P_/CLK > u_packer/g_position[6].u_gearbox/out_data[0]$_DFF_P_/SI
  shift_hold: shift.fast pass

``build/shift_hold/top/reports/shift.fast.rpt`` lists every hop and, for
every gated register, whether it is clocked and its hops timed, with the
constraints and with SE released.

4 Which analysis covers the gated registers
-------------------------------------------

================================== ============================== ======================================
Analysis                           Gated registers' scan hops     Read in this run
================================== ============================== ======================================
Flat timing, ``shift``             not timed: the same            the tile's flat timing (+22.0 ps
                                   constraints in sta             from 5 hops); the top's not run
Repair stage, shift pass           timed with ``scan_en`` at 0,   read in ``flow/lib/eco.tcl``, not
                                   where the gates pass the       run
                                   clock
Sign-off, ``shift`` mode           timed                          worst ``shift`` hold at FF of the
                                                                  rebuild, both levels
Scan shift simulation              shifted at zero delay, no      run on the tile only (pass)
                                   hold
Scan hop hold report (this run)    timed with SE released         every hop, both levels
================================== ============================== ======================================

The sign-off's ``shift`` hold at FF of this rebuild
(``build/signoff/dmap_top/timing/shift/FF/hold.rpt``) names the same worst
hop at the same slack, +1.7 ps from ``skid[22]`` to ``out_data[0]``, with
the launching clock through ``GCLK`` of a gate. On the tile its worst
``shift`` hold at FF, +13.4 ps from ``level_distance[39]`` to the SI pin
of ``difference_magnitude[6]``, is also this report's worst tile hop. The
gap is therefore in the project's own timing: flat timing's ``shift``
sessions leave out nearly every scan hop of both levels. With ``scan_en``
at 0 in place of 1, the tile's 778 SI pins all have a timed hold path
(worst +13.4 ps), so a ``shift`` SDC with ``scan_en`` at 0 leaves no hop
untimed. It does drop the hold checks that the library conditions on SE,
and the report refuses it for that reason.

5 Bad-input cases
-----------------

Each case below was run and failed with the expected message:

===================================== ===== =====================================================================
Case                                  Level Message
===================================== ===== =====================================================================
``shift_hold`` ``foreign_hop``        top   ``FAIL hop 1.3: no path from u_packer/g_column[0].buffer[115]$_DFF_P_/CLK
                                            to u_packer/g_column[0].buffer[70]$_DFF_P_/SI in the timing graph``
``shift_hold`` ``scan_en_low``        top   ``FAIL 12841 chain flop(s) not shifting (SE not at 1)``
``shift_hold`` ``foreign_hop``,       tile  as at the top (778 flops not shifting in ``scan_en_low``)
``scan_en_low``
``shift_hold`` ``scan_in_false``      tile  ``FAIL 8 hop(s) untimed, first 0.0 (no timed path with the gates open)``
``shift_hold`` ``missing_pin``        tile  ``FAIL hop 0.5: no_such_flop/SI is not in the timing graph``
``shift_hold`` ``unparsed_line``      tile  ``FAIL ...hops.txt:11: unparsed line``
``shift_hold`` ``missing_file``       tile  ``FAIL missing hop list``
``path_classes`` ``inner_start``      top   ``FAIL 1 of the top paths in no class, first input100/Y () to
                                            u_ring/input_data[27]$_DFF_P_/D``, worst setup -262.9 ps outside
                                            every class
``path_classes`` ``inner_start``      tile  as at the top (4 paths, -179.9 ps)
``path_classes`` ``missing_netlist``  tile  ``FAIL missing input(s)``
===================================== ===== =====================================================================

``foreign_hop`` launches one hop from a flop of another chain, which is the
chain description with a hop that does not exist. ``scan_en_low`` is the
``shift`` SDC with ``scan_en`` at 0. ``scan_in_false`` adds a false path
from the scan inputs, which leaves hops untimed for a reason other than the
gates. The flat timing cases ``tight_clock`` and ``missing_file`` ran again
after its loading moved to ``scripts/flat_design.tcl`` and failed as
expected, and flat timing's four tile reports were unchanged to the byte.

6 What was not checked
----------------------

* The sign-off's own extraction was not read: both reports use the flow's
  SPEF, and the sign-off's figures above were read from its reports.
* The path classes were timed with the tiles' views only. The tile FF view
  has no min-analysis companion, so hold into and out of the tiles may read
  up to 8.8 ps high (run R22's probe). The scan hop report times the tile
  boundary flat.
* The release of SE on the gates is the report's own model of the gate
  while shifting. It reproduced the sign-off's worst ``shift`` hold on both
  levels, but no other hop was compared one by one.
* The Vt ECO netlists were not timed by either report, and neither
  report ran at SS.
