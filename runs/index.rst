.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

Implementation runs
===================

Each run that decided something has a record in this folder. The table
gives the stage each run reached and its figures at SS in ``func``; hold
before the clock tree is with ideal clocks and is not judged. DRC is not run
before detailed routing, so its column is empty until then.

===== ============ ========== ============ ========== ============== ========== ====== ====== ============ ===================
Run   Level        Commit     Stage        WNS (ps)   TNS (ps)       Hold (ps)  Overf. DRC    Area (um2)   Record
===== ============ ========== ============ ========== ============== ========== ====== ====== ============ ===================
R01   dmap_tile    (working)  synthesis                                                       714.7        r01_tile_synthesis
R02a  dmap_top     (working)  placement    -370.5     -765,129       -124.8                   21,447       r02_flow_constraints
R02b  dmap_top     (working)  placement    +111.7     0              -126.2                   21,305       r02_flow_constraints
R03a  dmap_tile    (working)  placement    +150.3     0              +12.7                    814          r03_scan_stitching
R03b  dmap_tile    39dad83    placement    +126.6     0              -9.9                     795          r03_scan_stitching
R04   dmap_top     39dad83    global route +131.9     0              -137.5     0             21,168       r04_top_placement
R05   dmap_tile    ef582a3    sign-off     +92.8      0              +13.4      0      0      841.7        r05_tile_backend
R06   dmap_top     (working)  clock tree   +11.9      0              +3.8       0             22,708       r06_top_clock_tree
R07   dmap_top     5c66ca2    clock tree   -2.5       -2.5           +4.8                     22,849       r07_top_clock_balance
R08   dmap_top     5c66ca2    detailed rte +12.5      0              -8.5       0      25,096 22,849       r08_top_route_band
R09   dmap_top     (working)  detailed rte +11.3      0              -8.3       0      18,265 22,743       r09_top_band_55
R10   dmap_top     (scratch)  placement    +147.7     0              -132.1                   21,466       r10_top_padding_probe
R11   dmap_top     346ab5b    detailed rte +10.3      0              +4.5       0      2,712  22,578       r11_top_route_density
R12   dmap_top     f34560f    sign-off     -35.2      -78.1          -15.8      0      16,327 22,608       r12_top_signoff
R12   dmap_tile    f34560f    sign-off     +92.8      0              +13.4      0      0      841.7        r12_top_signoff
R13   dmap_top     (scratch)  clock tree   +12.5      0              -17.3                    22,464       r13_top_sram_low
R14   dmap_top     (working)  placement    +96.0      0              -100.2                   21,380       r14_top_outline
R15   dmap_top     4fc1a4a    detailed rte +10.6      0              +2.0       0      12,186 22,414       r15_top_route_load
R16   dmap_tile    98eed0e    Vt ECO       +61.9      0              +13.4      0      0      841.7        r16_tile_vt_eco
R17   dmap_top     3fa315d    detailed rte +5.7       0              +5.8       0      9,567  22,440       r17_top_views_router
R18   dmap_top     44048e5    detailed rte +12.7      0              +2.6       0      0      22,109       r18_top_routed
R19   dmap_top     7d4ee31    sign-off     +53.4      0              -4.9       0      0      22,109       r19_top_signoff
R19   dmap_tile    7d4ee31    sign-off     +92.8      0              +13.4      0      0      841.7        r19_top_signoff
R20   dmap_tile    10e3fca    sign-off     +92.8      0              +13.4      0      0      841.7        r20_top_eco
R20a  dmap_top     10e3fca    sign-off     +7.3       0              -14.1      0      0      22,228       r20_top_eco
R20b  dmap_top     (working)  ECO route    +14.5      0              +4.1       0      0                   r20_top_eco
R20c  dmap_top     (working)  sign-off     +38.8      0              -9.2       0      0      22,240       r20_top_eco
R21   dmap_top     7fd3dcd    sign-off     +33.1      0              +1.8       0      0      22,372       r21_top_closure
R21   dmap_tile    (working)  Vt ECO       +61.9      0              +13.4      0      0      849          r21_vt_handoff
R21   dmap_top     (working)  Vt ECO       +10.6      0              +1.8       0      0      22,372       r21_vt_handoff
R22   dmap_tile    5efa03a    sign-off     +92.8      0              +13.4      0      0      841.7        r22_clean_signoff
R22   dmap_top     5efa03a    sign-off     +33.7      0              +1.7       0      0      22,371       r22_clean_signoff
R22   dmap_tile    5efa03a    Vt ECO       +61.9      0              +13.4      0      0      849          r22_clean_signoff
R22   dmap_top     5efa03a    Vt ECO       +12.9      0              +1.9       0      0      22,371       r22_clean_signoff
R23   dmap_tile    09ed65c    sign-off     +94.8      0              +13.0      0      0      841.7        r23_tile_repeat
R24   dmap_top     6017164    tile views   +34.1      0              +1.7                                 r24_tile_views
R25   dmap_top     74abbcb    sign-off     +33.7      0              +1.7       0      0      22,371       r25_power_baseline
R26   dmap_top     74abbcb    path report  +34.1      0              +1.7                                  r26_path_classes
R27a  dmap_top     (working)  clock tree   +10.8      0              +5.7                     22,007       r27_top_clock_tree
R27b  dmap_top     (working)  sign-off     +36.5      0              +4.6       0      0      22,032       r27_top_clock_tree
R28   dmap_top     (working)  clock tree   -7.8       -7.8           +0.6                     21,859       r28_top_tree_recovery
R29a  dmap_top     2a85889    clock tree   -11.9      -11.9          +2.4                     22,088       r29_release_builds
R29a  dmap_top     2a85889    detailed rte +30.0                     -22.0      0      0                   r29_release_builds
R29b  dmap_top     38daed7    repair       +34.0      0              +4.6       0                          r29_release_builds
R29c  dmap_top     801878d    clock tree   -7.8       -7.8           +0.6                     21,871       r29_release_builds
R30   dmap_tile    801878d    sign-off     +94.8      0              +13.0      0      0      841.7        r30_release_1_1
R30   dmap_top     801878d    sign-off     +50.4      0              -5.6       0      0      21,958       r30_release_1_1
R31   dmap_tile    fb45be2    sign-off     +94.8      0              +13.0      0      0      841.7        r31_release_1_1
R31   dmap_top     fb45be2    repair       +8.1       0              +0.9       0      0      21,958       r31_release_1_1
R31a  dmap_top     (working)  repair rd 1                            +11.6                                r31_release_1_1
R32   dmap_tile    2ee83a1    sign-off     +94.8      0              +13.0      0      0      841.7        r32_release_1_1
R32   dmap_top     2ee83a1    sign-off     +22.8      0              +5.3       0             4,749.1      r32_release_1_1
R33   dmap_tile    2e5640d    sign-off     +94.8      0              +13.0      0      0      841.7        r33_release_1_1
R33   dmap_top     (mixed)    sign-off     +2.4       0              +4.9       0             4,770.5      r33_release_1_1
R33c  dmap_top     28ca85b    repair rd 1  +57.4      0              -25.1      0                          r33_release_1_1
R34   dmap_tile    669267e    sign-off     +94.8      0              +13.0      0      0      841.7        r34_release_1_1
R34   dmap_top     669267e    sign-off     +31.9      0              +4.0       0      0      4,753.1      r34_release_1_1
R35   dmap_tile    68495ab    sign-off     +94.8      0              +13.0      0      0      841.7        r35_release_1_1
R35   dmap_top     68495ab    sign-off     +31.9      0              +4.0       0      0      4,753.1      r35_release_1_1
===== ============ ========== ============ ========== ============== ========== ====== ====== ============ ===================

R30's top hold figure is the sign-off's ``hold_slack_ns``, which is the
removal of ``rst_n`` at the first reset synchronizer flop at FF. R31's top
row gives the flow's figures after the repair stage, and R31a's hold is
the second synchronizer flop's removal at FF after round 1's delay cells,
before that round's route. R32's top row gives its record run's figures
(every check but DRC and mutants; the DRC column stays empty). R33's top
row gives its record run's figures. That top is a mixed build, with the
clock tree and route stages from commit 215cb66's constraints and the
repair stage from commit 2e5640d's. R33c's row gives the
flow's reading at the start of its first repair round; that build was
not finished. R34's rows are the sign-off's release runs. R34 kept the
tile and the top's stages before the repair stage from build R33c, a
clone of commit 4021b13 (brought to 28ca85b during the top's synthesis) with R33's
tile build copied in, whose inputs to those stages are those of commit
669267e. R35's rows are the sign-off's release runs of ``make signoff
RELEASE=1`` of commit 68495ab in a fresh clone whose build folder started
empty; R35 signs off release 1.1.

Runs marked "(working)" were made on the working tree before the commit that
holds their change, and R10 and R13 were made on scratch copies with one
setting that the flow does not have. For R08, R09 and R11 the WNS and hold are those after
repair at global route, and the DRC column is the router's count after its
first iteration (R08, R09) or third (R11); none of them finished detailed
routing. R12's top was routed once by design (``route_iterations`` 0); its
DRC column is the router's count, and its WNS, TNS and hold are the
sign-off's at SS (TNS from the flow's own extraction). Area is the design
area that OpenROAD reports, which for the top includes the eight tiles and
16 SRAMs (17,103 um2).

R20b's figures are the flow's own extraction after its route; its database
was lost before the finish stage. R20c was made with the ECO script of the
commit that holds its record, run on a scratch copy of the routed top.

``r12_flat_against_views`` times R12's databases flat and with the tile's
Liberty views, and traces the difference in setup to views written
without the tile's wires.

``r12_hold_causes`` sorts R12's hold and leaf-balance buffers by the paths
they serve (``scripts/hold_causes.tcl``): about half the hold buffers serve
scan hops, and 1,630 balance buffers delay leaf groups that hold no port
register.

``r26_path_classes`` times the top of release 1.0, rebuilt, by path class
and the hold of every scan hop in ``shift``. Its WNS and hold are the path
class report's, with the tiles' views and the flow's SPEF. It finds 12,979
of the 13,101 scan hops untimed in sta's ``shift`` mode, where the clock
gates pass no rising edge, and times them with the gates open (worst
+1.7 ps at FF).

``r27_top_clock_tree`` takes the tiles and SRAMs off the tree builder's
``clk`` net, taps them early, and stitches the core chains again by clock
leaf. R27a is trial E3 at the clock tree stage on release 1.0's placed top,
R27b the same trial routed and signed off (``SIGNOFF FAIL`` on three SS
slew pins, and on ``levels`` and ``record`` for the scratch clone); its
second repair round ran in a session of its own after a crash.

R28 is trial E12 of the clock tree stage on build A's placed top, the
settings that build B took. R29a is build A, whose figures after detailed
routing are the repair stage's reading on extracted parasitics; it was
stopped in the repair stage. R29b is build B after its repair stage, in
the flow's reading; its sign-off failed gate simulation on the lockup net
names and the clock slew at TT on one leaf of the ring. R29c is the clock
tree stage of commit 801878d, which splits long ``ring_clk`` leaves, on
build B's placed top.

``r25_power_baseline`` splits the sign-off power and the cell area of
release 1.0's rebuild (R25) by level and cell class, before and after the
Vt ECOs (``scripts/power_breakdown.py``).
