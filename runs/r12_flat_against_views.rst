.. ============================================================================
.. r12_flat_against_views.rst : R12 flat timing against the tile views
.. ============================================================================

R12 flat timing against the tile views
======================================

On run R12 the top's sign-off read the func SS setup at -35.2 ps and flat
timing at -55.7 ps. Both were timed again here in ``sta``, with one thread
and one corner a session, on R12's top netlist and SPEF from the flow's own
extraction. The flat sessions read the tile's netlist and its SPEF at each
copy, as the flat timing check does. The hierarchical sessions read the
tile's Liberty views in place of its netlist, as the sign-off does. The
sign-off's own top SPEF gives the same -35.2 ps with the views.

Cause
-----

The tile views had no wire parasitics in them. The views are written in a
session that runs ``extract_parasitics`` on the routed tile and then
``write_timing_model``, but extraction fills the database only, and the
timer still saw every net as a bare pin load. The same session reports
this:

::

    no SPEF read:          Found 6273 unannotated drivers.
    tile SPEF read back:   Found 72 unannotated drivers.

Without wires, the tile's clock insertion, clock-to-output and input
constraints all come out short. The two worst paths of the top start in
``u_tile_0`` and end at the gearbox clock-gate enables of positions 13 to
15. The table below splits the ``llr_format`` path to position 14 at SS
into its parts, in ps. The clock arrives at the tile pin at 394 ps in both
analyses, and the path outside the tile, the capture clock (1244.6 ps at
the gate), 30 ps of uncertainty, 8.5 ps of CRPR and 5% derates are the same
in both.

================================= ========= ========= ==========
Part, tile clk pin to ``llr_format`` Flat      Old view  New view
================================= ========= ========= ==========
Clock insertion to the flop       176.7     (in arc)  (in arc)
Clock to QN, inverter             110.5     (in arc)  (in arc)
Output buffer to the port         63.9      (in arc)  (in arc)
Tile arc, clk pin to port         351.1     324.1     349.5
Wire to the first top buffer      19.4      16.2      16.2
Path slack                        -55.7     -23.8     -50.4
================================= ========= ========= ==========

Written again with the SPEF read back, the view's clock insertion on the
``llr_format`` flop rises from 156.5 to 172.5 ps and its clock-to-output
from 294.5 to 320.2 ps at a 5 fF load (both derated, tile alone). The
clock-tree attributes of the SS view go from 140.0 to 152.5 ps (shortest)
and 175.2 to 179.2 ps (longest). The model's tables are written without the
5% derate and the top applies it once, as flat timing does, so no derate
is lost or doubled on the arcs. CRPR, the tile port SPEF and the output
load came out the same in both analyses.

The remaining 4 to 5 ps on this path is the clock slew at the tile's clk
pin. The views are written with no driving cell, so the clock enters the
tile with no slew, while the top delivers 12.8 to 12.9 ps at six tiles and
29.3 and 32.5 ps at ``u_tile_4`` and ``u_tile_5`` (SS). The tile's first
clock buffer is 4 ps slower flat than in the view.

Fix
---

``flow/lib/views.tcl`` writes the extracted SPEF beside the views and reads
it back before ``write_timing_model``. Since the views' rule depends on that
file, the next ``make`` writes all three views again. Note that the top's
clock tree balances each tile pin by the insertion read from the view, so
the views must be written again before the next top run.

Results
-------

Each figure in the next table is the worst slack through a tile pin, over
all 1,243 signal pins of the eight tiles, in ps. Optimism is the view's
slack less the flat slack on the same pin, so a positive figure means the
view reads better than flat timing.

========== ============ ============ ============ =============== ===============
Corner     Check        Flat worst   View worst   Optimism inputs Optimism outputs
========== ============ ============ ============ =============== ===============
SS, old    setup        -55.7        -35.2        +1.4 to +77.7   +11.5 to +67.7
SS, new    setup        -55.7        -50.4        +13.1 to +78.4  -9.4 to +12.4
FF, old    setup        +313.5       +326.3       -2.1 to +53.0   +7.5 to +34.6
FF, new    setup        +313.5       +308.7       +5.7 to +49.4   -5.0 to +6.9
SS, old    hold         +63.9        +46.9        -38.1 to +33.5  -43.9 to +1.2
SS, new    hold         +63.9        +76.1        -38.2 to +19.9  +4.1 to +22.8
FF, old    hold         +22.2        +11.8        -17.2 to +20.0  -22.8 to -0.7
FF, new    hold         +22.2        +27.1        -17.3 to +10.9  +1.2 to +12.4
========== ============ ============ ============ =============== ===============

With the new views, setup out of the tile is within 3 to 5 ps of flat
timing at the six tiles with a 13 ps clock and 9 to 12 ps at ``u_tile_4``
and ``u_tile_5``. Other terms remain, and the new views do not close them:

* Setup into the tile still reads 13 to 78 ps better than flat timing. The
  model's input constraints are scalars written with no slew at the data
  ports, while the top's wires deliver up to 327 ps (``u_tile_7/in_format``
  at SS, whose first buffer inside the tile then takes 85 ps). Even at low
  slew 13 ps remain, about the 5% early derate on the tile's 150 to 180 ps
  capture clock, which the model's constraint does not seem to carry.
* Hold out of the tile now reads 1 to 12 ps better than flat timing at FF.
  The view has one table an arc, from the late arrival, and the top times
  hold from it with the early derate. Before the fix the missing wires
  hid this, and hold out of the tile read pessimistic.
* Hold into the tile reads up to 10.9 ps better at FF.

An SS view written with ``set_input_transition 13`` on ``clk`` (a scratch
copy of the views script, not committed) was also tried. Setup out of the
six tiles with a 14 ps clock then came within 1.4 ps of flat timing, and
the worst path read -54.3 ps, but ``u_tile_4`` and ``u_tile_5`` (33 and
37 ps of clock slew with the new views) stayed 5 to 8.5 ps optimistic.
Setup into the tiles and hold out of them became 3 to 4 ps more optimistic.
One slew cannot serve all eight tiles, so the top's tree should deliver
the same slew to every tile pin first. FF and TT were not tried.

Until these are closed, flat timing (``scripts/flat_timing.sh``) is the
check for every path that crosses the tile boundary, and the top's own
slack with the views is not.

Hold inside the tile
--------------------

The tile's own sign-off has +13.4 ps of hold at FF and +43.3 ps at SS, both
on register-to-register paths, and ``sta`` reads the same on the tile's
netlist and SPEF alone. Flat at FF, the worst hold between registers of one
tile is +13.36 to +13.40 ps in each of the eight copies, on the same
``difference_magnitude[6]`` scan input, so flat analysis takes nothing of
the tile's margin here. The top's common clock path is removed by CRPR and
the tile's own tree is the same in both analyses. The worst setup inside
each copy is +513.4 ps at FF, as alone. SS was not read flat inside the
tile.

Not checked
-----------

TT was not timed. The views were written again in a scratch folder from
R12's tile database, not by ``make``, and the top was not built or signed
off with them, so its clock tree has not been balanced to the new
insertion. No ``signoff run`` was made, and the sign-off's own top SPEF was
read only to repeat the -35.2 ps. Shift mode was not compared.
