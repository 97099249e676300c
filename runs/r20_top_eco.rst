.. ============================================================================
.. r20_top_eco.rst : grid rail fix and repair rounds on the routed top
.. ============================================================================

R20 Top: supply rail at the band top and repair on the routed database
======================================================================

R20 rebuilt both levels from an empty build folder (tile at 4 threads, top
at 8) with two changes against R19: the band's rows end one row height
below the tiles' halo, and the top runs the repair stage on its routed
database (``flow/lib/eco.tcl``). Three ECO variants were run on the same
routed top. The tile gave ``SIGNOFF PASS`` again (28 checks, setup
+92.8 ps, hold +13.4 ps).

Supply rail
-----------

R19 read 170.7% static drop on VSS at (383.2, 102.06 um). The top row of
the band ended at y = 102.060 um and the tiles' halo began at 102.064 um,
where the band's M5 and M6 straps stop. The VSS rail on that row edge
overlapped the straps by 13 nm, too little for a V2 to V4 stack, so the
rail and every cell on it floated. The floorplan now removes rows that end
less than one row height below the halo (373 rows are left). On the new
floorplan every M2 rail segment of VDD (516) and VSS (523) has a V2 stack,
and sign-off read:

=============== ================= =================
Rail            R19               R20a
=============== ================= =================
VDD             passes            1.77% (12.4 mV)
VSS             170.7% (1.19 V)   1.56% (10.9 mV)
=============== ================= =================

Routed top
----------

The route stage repeated R19's course: the tree took 1,153 leaf-balance and
3,450 hold buffers, and the detailed router went 8,944 > 1,281 > 607 > 25
> 0 markers in 45 minutes. The flow's own extraction of the routed top read
setup +50.2 ps at SS, hold -13.7 ps at FF (``ring_out_data[17]``, the core
reset synchronizer's clear pins at -5.6 ps and packer scan inputs), 9 slew
violations, and 28 clock nets with a load slew over 55 ps at SS.

Repair stage
------------

Each round repairs on the extracted database and then removes every signal
and clock wire, so that the router starts from guides: the route stage's
guides for nets whose cells did not change and new global-route guides for
the rest. On the routed tile, with nothing changed, this route went
1,709 > 241 > 147 > 1 > 0 markers and moved setup from +92.8 to +94.1 ps
and hold from +13.4 to +13.0 ps, so a full route from guides costs the
tile no timing. R19's rounds, which kept the wires of unchanged nets, had
stopped twice on DRT-1231.

A round also does the following:

* Clock nets whose worst load slew is over 55 ps at SS get copies of their
  buffer at groups of far loads, fed from the buffer's input net. A net
  behind an ICG, a port or a non-buffer is not split.
* ``repair_design`` repairs slew to 10% under the Liberty limit.
* After ``repair_timing -hold``, an endpoint still under 0 ps gets a delay
  cell ahead of its pin, the largest of HB4 to HB1 that its setup or
  recovery slack can take at SS. ``repair_timing -hold`` inserted only 4
  buffers on the top and stopped with RSZ-0064 at the reset synchronizer.

The variants, each from the same routed database:

===== ============================ ================== =============== ================
Run   Round                        Router markers     Flow, after     Sign-off
===== ============================ ================== =============== ================
R20a  one, with clock split        8,962 > 1,235 >    setup -7.8,     FAIL, hold FF
                                   620 > 25 > 1 > 1   hold -14.1 ps   -14.1 ps (61
                                   > 0, 39 min                        endpoints)
R20b  one, without clock split     9,062 > 1,259 >    setup +14.5,    not run
                                   624 > 22 > 0       hold +4.1 ps,
                                                      1 slew
R20c  two, clock split in the      round 2: 9,091 >   setup +25.0,    FAIL, hold FF
      first                        1,213 > 622 > 36   hold +4.6 ps,   -1.7 ps (1) and
                                   > 0, 36 min        0 slews         shift -9.2 ps
===== ============================ ================== =============== ================

R20a put in 24 buffer copies on 12 clock nets, 37 slew buffers, 4 hold
buffers and 2 delay cells. Sign-off then passed clock slew at TT (42.97 ps
against 60 ps, R19 100.8 ps), slew at SS (292 ps against 320 ps, R19 339
ps), removal (+9.8 ps at FF, R19 -8.8 ps), output hold (+9.4 ps at FF, R19
-24.1 ps) and the grid, with setup +7.3 ps at SS. Hold failed at FF on 61
endpoints in packer column 1 (-14.1 ps, ``buffer[48]`` QN to
``buffer[177]`` SI). The cause is in the clock path: ``clkbuf_leaf_33_clk``
went from 24.4 to 42.8 ps at FF, because the copies hung on its net added
their input wires to it, and the round's hold repair ran before those wires
existed. On the tile, a copy behind an ICGx1 had moved the gate from 15 to
34 ps in the same way, which is why nets fed by anything but a buffer are
not split. The +7.3 ps of setup is the path from ``rst_n`` through the
clear pin of ``stage_2`` to ``stage_3``, which the HB2 delay cell on that
clear pin lengthened: the slack of the clear pin itself (87.8 ps) leaves
out paths through the flop.

R20b's database was lost: the stage's script was edited while the run read
it, and the run stopped with a Tcl error after its route and extraction.
Its flow figures are listed for comparison only.

A round that splits clock nets is therefore followed by a second round,
which repairs on the routed copies (R20c).

R20c
----

R20c's first round is R20a's to the marker. Its second round repaired on
the routed copies: 4 slew buffers, 108 hold buffers and two more HB2 delay
cells on the synchronizer's clear pins, 115 cells changed, and the route
from guides took 36 minutes (9,091 > 1,213 > 622 > 36 > 0). Setup repair in
that round resized one cell on the ``rst_n`` path through ``stage_2``. The
database was finished and signed off (``signoff run signoff/dmap_top.toml
-j 7``): SIGNOFF FAIL, 25 checks passed. DRC, LVS and routing are clean.

========================= ================= ================= =================
Item                      R19               R20a              R20c
========================= ================= ================= =================
Setup, func SS            +53.4 ps          +7.3 ps           +38.8 ps
Hold, func FF             -4.9 ps (8)       -14.1 ps (61)     -1.7 ps (1)
Hold, shift FF            -4.9 ps (8)       -14.1 ps (61)     -9.2 ps (2)
Removal, FF               -8.8 ps           +9.8 ps           passes
Output hold, FF           -24.1 ps          +9.4 ps           passes
Clock slew, TT            100.8 ps          43.0 ps           42.8 ps
Slew, SS                  339.4 ps (9)      292.4 ps          passes
Static IR drop            170.7% (VSS)      1.77%             1.77%
Placed cells              29,219            29,703            29,817
========================= ================= ================= =================

The two misses left:

* ``scan_in[5]`` to ``u_packer/g_position[0].u_gearbox/out_data[23]`` SI,
  -1.7 ps at FF in func. The flow's extraction read +4.6 ps, so the
  round's 5 ps margin does not cover the difference from sign-off here.
* ``rst_n`` through the clear pin of ``stage_2`` to ``stage_3`` D, -9.2 ps
  at FF, in the shift mode only. The flow and its repair stage read the
  func constraints alone, so a hold path that only the shift mode times is
  never repaired.

Flat timing (``scripts/flat_timing.sh``, both netlists and SPEF) passes in
func at SS and FF (setup +25.7 ps, hold +4.6 ps) and fails in shift (hold
-8.0 ps at SS, -8.5 ps at FF, the shift-only reset path). The four-state
reset check (``scripts/reset_x.sh``) passes. Project checks on R20c's databases: label latency 6 registers (PASS), scan
shift of 9 chains and 13,092 elements (PASS), Vt mix (tile RVT 95.3%, SLVT
0.2%; top RVT 87.3%, SLVT 0.5%, PASS), layout targets (PASS, 9 checks). The
clock report reads clk port-register skew +43.8 ps at SS and +28.6 ps at FF
(R19 +33.2 and +20.9), ring_clk +48.8 and +29.5 ps, against the
specification's 30 ps: the driver copies moved the registers they serve
against the mean, and the leaf balance ran before them.

What was not run
----------------

The hand-off views (``make views``) were not written from R20c. The Vt
recovery ECO of the top refused R20a's database, whose flow setup (-7.1 ps
at SS in the finish report) is short of its 10 ps margin, and was not run
on R20c. R20c was made by the ECO script of this commit in a scratch copy
and brought into the build folder with its finish stage run by hand; a
second copy with a changed guard for delay cells was stopped in its first
round, and the guard was not kept.
