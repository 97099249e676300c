.. ============================================================================
.. r18_top_routed.rst : leaf balancing for port registers, first clean route
.. ============================================================================

R18 Top: leaf balancing for the port registers, and a clean detailed route
==========================================================================

R18 took R17's placement through the clock tree with the leaf balancing of
commit 44048e5 (port-register and tile groups within 10 ps of the latest of
them, other groups within 30 ps), then global routing with repair and
detailed routing in a stage of its own (THREADS=8 throughout). The detailed
route was started from the global route's database and guides, which is the
split that commit 6f665fa made. The stages ran in a scratch copy of the
build and their databases were taken into the build folder with hashes of
the committed files.

The clock tree against R17's, on the same placement, at FF (hold buffers
by the paths they serve, ``scripts/hold_causes.tcl`` on each ``4_cts.odb``):

=================================== ============ ============
Figure                              R17          R18
=================================== ============ ============
Leaf-balance buffers                2,075        767
Hold buffers (all levels)           3,426        3,133
  on scan hops                      1,339        984
  on the register ring              224          210
  on port inputs                    397          397
  on other top registers            1,454        1,530
Cells after the tree                29,891       28,288
Setup / hold after the tree         +5.7 / +5.8  -1.7 / +5.5
Register mean at FF                 310.1 ps     297.2 ps
Port registers at FF                302 to 322   295 to 315
Tile flops against the mean, FF     -1 to +8 ps  +7 to +16 ps
=================================== ============ ============

Padding every leaf group to the latest one had lengthened the unshared clock
paths that the scan hops' hold repair pays for; bringing only the port
registers and tiles to 10 ps of the target and the rest to 30 ps took 1,308
balance buffers and 293 hold buffers out. The port registers stay within
+-10 ps of each other, 0 to 18 ps above the mean of all registers at FF.

Repair at global route met setup (-11.9 to +12.7 ps) and put in 137 hold
buffers, which left the core reset synchronizer's clear pin at +2.6 ps at
FF (7.4 ps short of the 10 ps margin).

Detailed routing converged with no bound on its iterations:

========= ========== ==========
Iteration Markers    Minutes
========= ========== ==========
0         9,087      25.3
1         1,192      32.6
2         582        13.8
3         3          6.4
4         0          0.4
========= ========== ==========

Iterations 0 and 1 shared the machine with a 4-thread tile build. After
iteration 1 the markers lay on M2 (588), M3 (219), M4 (185) and M6 (115),
249 of them at the south pins and 364 over AO222x2 cells, which have 0.4
markers a cell against 0.04 for a scan flop. 124,541 fill cells went in
after the route, and the antenna check found nothing.

The ECO stage then extracted the routed top: setup +40.7 ps at SS, hold
-17.8 ps at FF on 63 endpoints (-122.8 ps in all) and 9 slew violations.
Its first round put in 7 slew buffers and 60 hold buffers, changed 67 cells
and rerouted their 131 nets, but its detailed route reported 326,064 markers
at 30% of the first iteration and was stopped. The cause was not found in
the time left, so ``eco_rounds`` is 0 and the routed database goes to the
finish stage unchanged, with the FF hold misses left open.
