.. ============================================================================
.. r24_tile_views.rst : R24 tile views against flat timing
.. ============================================================================

R24 tile views against flat timing
==================================

Run R24 writes the tile's timing views again from release 1.0's tile
(run R22's ``6_final.odb`` and SPEF, not rebuilt) and times release 1.0's
top netlist and SPEF with them, pin by pin, against flat timing of the same
top with the tile netlists and SPEFs. The top was not rebuilt.

Cause
-----

R12 found the views optimistic against flat timing at every tile pin class.
Scratch sessions on R22's tile found four causes.

* ``write_timing_model`` ignores ``set_timing_derate``. A model written with
  the SDC's derates and one written without them are the same file. The top
  derates the model's delay arcs but no check arc, so each input constraint
  lacks 5% of the tile's data path and of its capture clock (12.7 ps on
  ``in_format`` at SS).
* Each input constraint is one scalar at the slew that the session has at
  the port, which is none without a driving cell. The top's wires deliver
  up to 290 ps at SS, and 100 ps of data slew moves ``in_format``'s setup
  constraint by 29 ps.
* Each clock-to-output arc comes from the late analysis at no clock slew,
  while the top delivers 15 to 33 ps at ``clk`` at SS and 8 to 22 ps at FF,
  in two groups of four tiles.
* Each pin carries the high end of its capacitance, where flat timing loads
  the top's driver with the low end in the early analysis, and each output
  carries the tile's own wire to the port, which its arcs already include.

Fix
---

``flow/lib/views.tcl`` now calls ``write_table_view``
(``flow/lib/view_tables.tcl``) for the tile. It writes the model at a
reference clock slew, then times the tile with every port at zero delay
against the clock edge, over a grid of 11 clock slews and 14 data slews,
and writes for each port:

* setup and hold constraints from the tile's derated analysis, as tables of
  clock slew and data slew,
* clock-to-output delay and slew without derates, as tables of clock slew
  and load, from the late analysis in the SS and TT views and the early
  analysis in the FF view,
* the capacitance range of each input, and a range from none to the model's
  value on each output.

``scripts/tile_view.py`` puts these tables into the model. The FF view adds
0.1 ps to each hold constraint and takes it from each early arc, because the
view ends a net that crosses the tile edge in a pin capacitance. Without it
hold at FF read up to 0.06 ps better with the view. The settings and their
reasons are in ``flow/dmap_tile/setup.tcl``.

With the tile alone in a wrapper, on an earlier grid of 5 clock and 6 data
slews, the new views matched the tile netlist within 1 ps in setup at SS and
hold at FF at the slews tried (SS: 13 and 30 ps at ``clk`` with 30 and
250 ps at the data pins, FF: 8 and 25 ps with 20 and 100 ps). Derate-free
tables at zero slew equal ``write_timing_model``'s values within 0.05 ps.

Comparison
----------

``scripts/view_against_flat.py`` runs ``scripts/flat_timing.tcl`` in ``sta``,
one thread and one corner a session, once with the views (``TILE_VIEW``) and
once flat, in ``func`` and ``shift``, and writes each tile pin's worst setup
and hold slack in both (``PIN_SLACKS``). CRPR is off for the pin table in
both analyses, because the timer's slack at a pin inside a path carried
another path's CRPR credit (on a scratch netlist of R22's top after its
clock tree, ``u_tile_0/in_valid`` read 193.2 ps of hold where its worst path
had 154.3 ps). Paths from and to the top's ports are left out
in both, because the port budgets count from the mean clock arrival of all
registers, 486.0 ps flat and 471.6 ps with views at SS. Of the 1,264 timed
tile pins, 1,256 are compared in ``func``. The other eight, all at
``u_tile_7``, have no path in either analysis once port paths are left out.

The table below gives view minus flat slack over the compared pins, in ps.
A positive figure means the view reads better than flat timing.

========= ======== ============= ================= =================
Mode      Corner   Check         Before (R22)      After (R24)
========= ======== ============= ================= =================
``func``  SS       setup         +3.1 to +69.4     -1.2 to +0.9
``func``  FF       hold          -17.7 to +9.7     -2.0 to -0.0
``func``  SS       hold          -29.3 to +18.4    -0.2 to +18.1
``func``  FF       setup         +1.5 to +38.0     -0.1 to +9.7
``shift`` SS       setup         +4.4 to +55.6     -0.1 to +0.5
``shift`` FF       hold          -10.7 to +9.4     -1.3 to -0.1
========= ======== ============= ================= =================

The next table gives the same difference by pin class, at the two target
checks, in ps.

=============== ================ ================ ================ ================
Pin class       SS setup before  SS setup after   FF hold before   FF hold after
=============== ================ ================ ================ ================
``in_format``   +22.1 to +58.4   +0.0 to +0.1     -11.1 to +4.6    -0.3 to -0.2
``in_scale``    +17.4 to +36.4   -0.1 to +0.1     +0.1 to +8.6     -0.2 to -0.1
``in_sym``      +14.3 to +24.4   -0.1 to +0.0     +4.7 to +9.7     -0.2 to -0.0
``in_valid``    +17.6 to +44.5   -0.0 to +0.1     -10.7 to +5.3    -0.3 to -0.1
``rst``         +17.1 to +55.6   -0.1 to +0.0     -5.5 to +9.4     -0.2 to -0.2
``scan_in``     +32.7 to +69.4   -0.2 to +0.1     -17.7 to -0.2    -0.2 to -0.2
``label_data``  +3.1 to +10.4    -1.2 to +0.2     +3.3 to +6.4     -1.0 to -0.2
``label_valid`` +4.3 to +10.3    +0.1 to +0.4     +0.8 to +3.3     -1.3 to -1.0
``llr_data``    +4.2 to +10.9    -0.1 to +0.8     +1.9 to +5.4     -2.0 to -0.3
``llr_format``  +4.8 to +10.8    +0.5 to +0.6     +2.1 to +4.7     -1.3 to -1.2
``llr_valid``   +4.7 to +10.6    +0.4 to +0.5     -0.8 to +1.7     -0.9 to -0.7
``scan_out``    +4.3 to +11.1    -0.0 to +0.9     +2.1 to +6.7     -1.0 to -0.3
=============== ================ ================ ================ ================

Every tile reads within the same ranges (setup at SS -1.2 to +0.9 ps, hold
at FF -2.0 to -0.0 ps after). No pin is more than 5 ps optimistic in setup
at SS, and none is optimistic in hold at FF, in either mode. The run before
the fix fails both targets (895 and 1,176 pins in ``func``).

The cost is in the checks that each view does not serve. The SS view reads
hold at SS out of the tile 6.5 to 18.1 ps high, and the FF view reads setup
at FF out of the tile 4.4 to 9.7 ps high. The worst tile-pin slack there is
+69.6 ps (hold at SS) and +474.2 ps (setup at FF) with the views, and
+53.3 ps and +474.1 ps flat, with CRPR off.

The whole-top figures of the sessions, with CRPR on and port paths in, are
the same with the old and the new views.

======== ======== ================ ================ ================
Mode     Corner   Check            Views            Flat
======== ======== ================ ================ ================
``func`` SS       setup WNS        +34.1            +20.2
``func`` FF       hold WNS         +1.7             +1.7
``shift`` FF      hold WNS         +2.7             +11.1
======== ======== ================ ================ ================

The 13.9 ps between the two setup figures lies on the path from the
``scan_in[3]`` port to ``u_packer/g_column[0].skid[0]``, whose input budget
counts from the other mean arrival. No tile pin is on it.

Clock insertion and hashes
--------------------------

The top's tree balances each tile pin by the mean of the views'
clock-tree-path values at SS. The new views give them at the mean clock slew
of the eight tile pins (23 ps at SS, 14 ps at FF, 18 ps at TT), so the next
top build will clock the tiles 6.8 ps earlier at SS. The next table gives the
values, rise and fall, in ps.

====== ======================= ======================= ======================= =======================
View   Min before              Min after               Max before              Max after
====== ======================= ======================= ======================= =======================
SS     152.48 / 169.06         159.27 / 175.91         179.21 / 212.39         186.00 / 219.21
TT     111.93 / 117.99         116.89 / 123.51         133.25 / 146.44         138.19 / 151.96
FF     89.14 / 90.73           92.46 / 94.64           107.86 / 111.89         111.17 / 115.79
====== ======================= ======================= ======================= =======================

The views' SHA-256 hashes are listed below. A second writing of the SS view
gave the same file.

====== ==================================================================== ====================================================================
View   Before (R22)                                                         After (R24)
====== ==================================================================== ====================================================================
SS     1d33bcd43c3f7c92a9831c3806de32e7f42fbf5cb720ac6878594abed40e8990     e07770d7c57030b89e0c9ff917f03faaf3d0cd20667bec144cba7a03862fcccd
TT     2883267d555ff1c50f9972c06c398b09a71f9a7e4b91fc423cf17eba51a67030     fc7b69fc3fecbca699c92d8230f326bfd5e00d11becc92f86f531aa64f473772
FF     de5c73d9344d2cdba8a136a21e345bbe6a351a291c383107ec8f704ae061b795     c9279350499137be20eb8a590e9fc8b5c54970c58081020cf0f1b4831637b7e9
====== ==================================================================== ====================================================================

Bad input
---------

``tests/cases/view_against_flat/run_case.sh`` makes ``label_data[0]``'s
clock-to-output arc 20 ps faster in the SS view and compares again at SS in
``func``, reading the flat sessions above. It failed as it must:

::

    FAIL func slow setup: 8 pins more than 5 ps optimistic: u_tile_3/label_data[0] +20.87

Open and not checked
--------------------

* In ``shift``, 24 pins (``in_format``, ``llr_format`` and some scan pins)
  are timed by the view only, because the view is written in ``func`` and
  keeps arcs that the scan enable turns off inside the tile.
* The top was not rebuilt on the new views, and no ``signoff run`` was made
  with them. The views were written outside ``make``, from copies of R22's
  tile files. The Vt-ECO tile's views, the top's hand-off views and TT were
  not compared.
* Pins that reach only the top's ports, and every port path, are left out
  of the comparison.
* The hold guard covers a residual of 0.06 ps measured on this top only.
