====
Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with ideal clocks, 33 ps setup uncertainty, 5% derates on
cells and nets and SDFH scan flops. Hold, overflow and DRC are not measured
before the clock tree and routing. Each record below gives the tool lines,
the diagnosis and the fix.

===============================  =======  =============  =========  ==========  ====  ========  =====  ======================
Run                              Commit   Stage reached  WNS        TNS         Hold  Overflow  DRC    Area (cell / die um2)
===============================  =======  =============  =========  ==========  ====  ========  =====  ======================
miu_fma trial                    4c3f3aa  placement      +22.6 ps   0           n/m   n/m       n/m    1,161 / 2,116
miu_tile first placement, run 3  4db0cd7  placement      +19.0 ps   0           n/m   n/m       n/m    6,029 (synth) / 10,323
munising_miu placement, run 2    4db0cd7  placement      -7.1 ps    -7.1 ps     n/m   n/m       n/m    n/m / 176,484
munising_miu, gated flow         e488a86  placement      -578.5 ps  -73,774 ps  n/m   n/m       n/m    n/m / 176,484
miu_tile, gated flow             06a97dd  placement      +21.1 ps   0           n/m   n/m       n/m    5,928 / 10,323
munising_miu, timing-only place  06a97dd  placement      -32.6 ps   -336.5 ps   n/m   n/m       n/m    8,663 / 176,484
miu_tile run 3, global route     ad3fd5a  global route   -9.7 ps    -104.7 ps   +5.1  0         n/m    n/m / 10,279
miu_tile run 3, final            94f473b  GDS            -16.0 ps   -90.9 ps    +2.5  0         0      n/m / 10,279
munising_miu development place   c1e1299  placement      +32.6 ps   0           n/m   n/m       n/m    n/m / 149,174
munising_miu development tree    c1e1299  clock tree     -478.6 ps  -15,729 ps  -197  n/m       n/m    n/m / 149,174
munising_miu 25.11 strip, tree   be04c1a  global route   -121.0 ps  -539.1 ps   -202  552,272   n/m    8,286 / 149,174
munising_miu 62.1 strip, place   0afb815  placement      -23.6 ps   -23.6 ps    n/m   211,635   n/m    n/m / 164,483
munising_miu 62.1 strip, tree    0afb815  clock tree     -44.2 ps   -44.2 ps    +5.0  n/m       n/m    7,896 / 164,483
munising_miu 62.1 strip, grt     12beb21  global route   -162.0 ps  -1,316 ps   -34   93,474    n/m    n/m / 164,483
munising_miu route views, grt    8779e4f  global route   n/m        n/m         n/m   111,752   n/m    n/m / 164,483
munising_miu east stack, tree    1ae7a5a  clock tree     -359.5 ps  -949.3 ps   +5.0  n/m       n/m    8,018 / 164,526
munising_miu east stack, grt     1ae7a5a  global route   -728.2 ps  -2,589 ps   -75   2,345     n/m    n/m / 164,526
miu_tile run 4, global route     9642599  global route   -9.0 ps    -84.5 ps    +5.1  0         n/m    n/m / 10,279
miu_tile run 4, final            6a10b77  GDS            -15.9 ps   -197.7 ps   +1.7  0         0      6,247 / 10,279
munising_miu early views, tree   9642599  clock tree     -355.4 ps  -917.2 ps   +5.0  n/m       n/m    n/m / 164,526
munising_miu early views, grt    9642599  global route   -110.7 ps  -213.6 ps   -49   2,194     n/m    n/m / 164,526
munising_miu first route, final  6a10b77  GDS            -108.9 ps  -1,394 ps   -81   2,194     9504   8,034 / 164,526
miu_tile run 5, global route     d8c4046  global route   +0.5 ps    0           +5.0  0         n/m    n/m / 10,279
miu_tile run 5, detailed route   d8c4046  route stopped  n/m        n/m         n/m   0         892    n/m / 10,279
miu_tile run 6, global route     f85aba5  global route   -3.3 ps    -5.9 ps     +5.0  0         n/m    n/m / 10,279
miu_tile run 6, detailed route   f85aba5  routed         n/m        n/m         n/m   0         14     n/m / 10,279
miu_tile run 6, ECO              cf7233f  ECO            -75.2 ps   -2,104 ps   -14   0         247    n/m / 10,279
miu_tile run 7, grt              cf7233f  grt failed     -86.1 ps   n/m         -9.5  0         n/m    n/m / 10,279
miu_tile run 8, global route     cf7233f  global route   -16.0 ps   -27.2 ps    -0.2  0         n/m    n/m / 10,279
miu_tile run 8, detailed route   cf7233f  routed         -47.3 ps   n/m         -5.8  0         0      n/m / 10,279
miu_tile run 8, ECO              cf7233f  ECO            -91.4 ps   -1,264 ps   -20   0         106    n/m / 10,279
miu_tile run 9, global route     7ea81a0  global route   -0.5 ps    -0.5 ps     +4.5  0         n/m    n/m / 10,279
miu_tile run 9, detailed route   7ea81a0  routed         -71.6 ps   n/m         -9.7  0         0      n/m / 10,279
miu_tile run 9, ECO and signoff  c25361a  GDS            -46.4 ps   -211.5 ps   +4.9  0         0      n/m / 10,279
miu_tile run 10a, ECO 2 rounds   (draft)  ECO            -68.8 ps   -178.4 ps   -2.9  0         0      n/m / 10,279
miu_tile run 10, ECO, signoff    cd7d1bb  GDS, PASS      +10.9 ps   0           +5.0  0         0      6,305 / 10,279
munising_miu spine D, place      f85aba5  placement      -0.9 ps    -0.9 ps     n/m   n/m       n/m    n/m / 148,615
munising_miu spine D, grt        f85aba5  global route   -299.5 ps  -5,899 ps   -89   84,497    n/m    n/m / 148,615
munising_miu spine E, tree       5503e41  clock tree     -140.5 ps  -1,232 ps   +5.0  n/m       n/m    n/m / 148,615
munising_miu spine E, grt        5503e41  global route   -574.2 ps  -19,710 ps  -39   13,763    n/m    n/m / 148,615
munising_miu spine F, place      region   place failed   -2,953 ps  -10,979 ps  n/m   n/m       n/m    n/m / 148,615
munising_miu spine G, grt        cf7233f  global route   -602.1 ps  -14,358 ps  -52   12,493    n/m    n/m / 148,615
munising_miu spine H, grt        cf7233f  global route   -270.7 ps  -7,490 ps   -155  9,095     n/m    n/m / 148,615
munising_miu spine I, grt        column   global route   -156.9 ps  -1,721 ps   -16   1,222     n/m    n/m / 150,892
munising_miu spine J, grt        c25361a  global route   n/m        n/m         n/m   276       n/m    n/m / 150,892
munising_miu spine K, tree       (draft)  clock tree     -15.3 ps   -15.3 ps    +5.0  n/m       n/m    8,306 / 150,892
munising_miu spine K, grt        (draft)  grt stopped    -1,087 ps  -212.1 ns   -442  1,972     n/m    n/m / 150,892
munising_miu spine J0, grt 0 it  5ea3274  global route   -66.1 ps   -534.3 ps   -2.0  32,354    n/m    n/m / 150,892
munising_miu spine L, grt 0 it   (draft)  global route   -25.3 ps   -73.2 ps    -32   58,915    n/m    n/m / 150,892
munising_miu spine M, grt 0 it   ad73ed3  global route   -53.9 ps   -242.8 ps   -3.0  17,291    n/m    n/m / 150,892
munising_miu spine Mc, grt 0 it  (draft)  global route   -63.2 ps   -287.2 ps   -5.2  19,213    n/m    n/m / 150,892
munising_miu spine M, grt        ad73ed3  global route   -352.6 ps  -8,848 ps   -65   188       n/m    n/m / 150,892
munising_miu spine Q, tree       (draft)  clock tree     -141.2 ps  -4,455 ps   +5.0  n/m       n/m    n/m / 150,892
munising_miu spine N, tree       bebf9e0  clock tree     -140.5 ps  -695.4 ps   +5.0  n/m       n/m    n/m / 150,892
munising_miu spine N, grt        bebf9e0  global route   -307.8 ps  -3,707 ps   -69   299       n/m    n/m / 150,892
munising_miu spine O, grt        (draft)  global route   -173.2 ps  -1,771 ps   -61   169       n/m    n/m / 151,146
munising_miu spine N0, grt 0 it  bebf9e0  global route   -55.6 ps   -347.4 ps   -9.0  20,803    n/m    n/m / 150,892
munising_miu spine P0, grt 0 it  (draft)  global route   -38.9 ps   -336.0 ps   -0.9  19,627    n/m    n/m / 150,892
munising_miu spine R, tree       49012ce  clock tree     +8.0 ps    0           +5.0  n/m       n/m    n/m / 150,946
munising_miu spine R, grt        49012ce  global route   -203.2 ps  -4,623 ps   -88   233       n/m    n/m / 150,946
munising_miu spine R0, grt 0 it  ba2639e  global route   -12.1 ps   n/r         n/r   19,358    n/m    n/m / 150,946
munising_miu spine S8, grt 0 it  (draft)  global route   +10.4 ps   n/r         n/r   20,546    n/m    n/m / 150,946
munising_miu spine S9, grt 0 it  (draft)  global route   +2.7 ps    n/r         n/r   14,529    n/m    n/m / 150,946
munising_miu spine S10 grt 0 it  (draft)  global route   -21.5 ps   n/r         n/r   16,111    n/m    n/m / 150,946
munising_miu spine S9, grt       (draft)  global route   -285.8 ps  -984.1 ps   -204  340       n/m    n/m / 150,946
munising_miu spine S10, grt      (draft)  global route   -54.8 ps   -301.8 ps   -122  350       n/m    n/m / 150,946
munising_miu spine S11, grt      (draft)  global route   -77.9 ps   -175.6 ps   -54   265       n/m    n/m / 150,946
munising_miu spine S12, grt      c892cee  global route   +5.9 ps    0           -24   213       n/m    n/m / 150,946
munising_miu spine S13, grt      (draft)  global route   -15.6 ps   -15.6 ps    -59   239       n/m    n/m / 150,946
munising_miu spine S15, grt      (draft)  global route   -28.4 ps   -28.4 ps    -51   240       n/m    n/m / 150,946
munising_miu spine S16, grt      (draft)  grt, EST-0104  +5.9 ps    0           -24   213       n/m    n/m / 150,946
munising_miu spine S17, grt      defddaa  global route   +2.5 ps    0           -17   130       n/m    n/m / 150,946
munising_miu spine S18, grt      (draft)  global route   -383.8 ps  -2,199 ps   -37   161       n/m    n/m / 150,946
munising_miu spine S19, grt      (draft)  global route   -8.8 ps    -8.8 ps     -8.1  119       n/m    n/m / 150,946
munising_miu spine S20, grt      (draft)  global route   +3.1 ps    0           -6.0  130       n/m    n/m / 150,946
munising_miu spine S21, grt      (draft)  global route   -85.1 ps   -372.7 ps   -4.4  112       n/m    n/m / 150,946
munising_miu spine S22, grt      (draft)  RSZ-0060       n/m        n/m         n/m   n/m       n/m    n/m / 150,946
munising_miu spine S23, grt      (draft)  global route   -0.4 ps    -0.4 ps     -8.5  0         n/m    n/m / 150,946
munising_miu spine F1, grt       55156dd  GRT, repaired  +0.7 ps    0           +5.1  0         n/m    n/m / 150,946
munising_miu spine F1, route     55156dd  route stopped  n/m        n/m         n/m   0         6399   8,119 / 150,946
munising_miu F1 3 it, signoff    16a4798  GDS, signoff   -12.7 ps   -53.2 ps    -25   0         13770  8,119 / 150,946
munising_miu spine S24, 3 it     (draft)  route stopped  n/m        n/m         n/m   0         11365  n/m / 150,946
munising_miu spine G1, grt       f8d878b  GRT, repaired  -1.7 ps    -1.7 ps     +5.0  0         n/m    8,122 / 150,946
munising_miu spine G1, route     f8d878b  route stopped  n/m        n/m         n/m   0         5264   n/m / 150,946
munising_miu G1 5 it, signoff    f8d878b  GDS, signoff   -34.5 ps   -269.5 ps   -1.5  0         6737   8,122 / 150,946
munising_miu spine G2, route     (draft)  route stopped  n/m        n/m         n/m   0         n/m    n/m / 150,946
munising_miu spine G3, grt       cd9fc2c  GRT, repaired  +6.6 ps    0           +5.0  0         n/m    n/m / 150,946
munising_miu G3 5 it, signoff    cd9fc2c  GDS, signoff   -37.5 ps   -268.0 ps   +0.8  0         6291   n/m / 150,946
munising_miu spine E1, route     (draft)  route stopped  n/m        n/m         n/m   0         5884   n/m / 151,001
munising_miu spine H1, grt       a0712e0  GRT, repaired  +12.2 ps   0           +5.0  0         n/m    n/m / 151,001
munising_miu H1 5 it, signoff    a0712e0  GDS, signoff   -11.4 ps   -20.8 ps    -0.7  0         5912   8,150 / 151,001
munising_miu spine E2, route     (draft)  route stopped  n/m        n/m         n/m   0         3244   n/m / 151,001
munising_miu spine I1, grt       c353b9e  GRT, repaired  +31.2 ps   0           +5.0  0         n/m    n/m / 151,074
munising_miu I1 5 it, signoff    c353b9e  GDS, signoff   +16.3 ps   0           -0.0  0         8654   8,167 / 151,074
munising_miu spine T1, grt       2e53118  GRT, repaired  +11.6 ps   0           +5.1  0         n/m    n/m / 151,074
munising_miu spine T1, route     2e53118  route stopped  n/m        n/m         n/m   0         6463   n/m / 151,074
munising_miu spine J1, grt       2e53118  GRT, repaired  +2.0 ps    0           -0.3  0         n/m    n/m / 151,074
munising_miu J1 5 it, signoff    2e53118  GDS, signoff   -20.1 ps   -37.9 ps    -1.6  0         5590   8,224 / 151,074
munising_miu spine T2, route     (draft)  route stopped  n/m        n/m         n/m   0         5326   n/m / 151,074
munising_miu spine K1, grt       (draft)  GRT, repaired  +17.5 ps   0           +2.4  0         n/m    n/m / 151,074
munising_miu spine K2, grt       (draft)  GRT, repaired  +3.6 ps    0           +3.0  0         n/m    n/m / 151,074
munising_miu spine K3, grt       f9fe8ff  GRT, repaired  +15.6 ps   0           +4.5  0         n/m    n/m / 151,074
munising_miu spine K3, route     f9fe8ff  route stopped  n/m        n/m         n/m   0         445    n/m / 151,074
munising_miu spine K3, ECO       (draft)  ECO            +11.2 ps   0           +4.9  0         11545  n/m / 151,074
munising_miu K3 10 it, signoff   f9fe8ff  GDS, signoff   -32.1 ps   -32.1 ps    -5.8  0         449    8,222 / 151,074
munising_miu spine T3, grt       251f5ee  GRT, repaired  -5.2 ps    n/r         +15   0         n/m    n/m / 151,074
munising_miu spine T3, route     251f5ee  route stopped  n/m        n/m         n/m   0         13662  n/m / 151,074
munising_miu spine T4, grt       18b704a  GRT, repaired  -15.5 ps   n/r         +14   0         n/m    n/m / 151,074
munising_miu spine L1, grt       18b704a  GRT, repaired  +11.2 ps   0           +15   0         n/m    8,406 / 151,074
munising_miu spine L1, route     18b704a  route stopped  n/m        n/m         n/m   0         438    n/m / 151,074
munising_miu spine L1, ECO       18b704a  ECO, swaps     +5.1 ps    0           +1.5  0         n/m    n/m / 151,074
munising_miu L1 10 it, signoff   18b704a  GDS, signoff   +5.3 ps    n/r         +1.8  0         n/r    8,406 / 151,074
munising_miu spine T5, grt       cdc551d  GRT, repaired  +15.5 ps   n/r         +12   0         n/m    n/m / 151,074
munising_miu spine T6, grt       cdc551d  GRT, repaired  +0.3 ps    n/r         +7    0         n/m    n/m / 151,074
munising_miu spine T7, grt       f2a5403  GRT, repaired  +26.0 ps   n/r         +12   0         n/m    n/m / 151,074
munising_miu spine T8, grt       cdc551d  GRT, overflow  n/m        n/m         n/m   3,210     n/m    n/m / 151,074
munising_miu spine T7, route     f2a5403  route stopped  n/m        n/m         n/m   0         6872   n/m / 151,074
munising_miu spine L2, grt       f2a5403  GRT, routed    -205.9 ps  n/r         -34   0         n/m    n/m / 151,074
===============================  =======  =============  =========  ==========  ====  ========  =====  ======================

n/m: not measured at that stage; n/r: measured but not recorded. The tile's run-6 route row gives the
router's count at the end of its 64 iterations. The tile's detailed-route
rows give the routed timing before the ECO stage, and the ECO rows the
stage's own timing on extracted parasitics. Runs G and H are the route views
and rows of cf7233f on the 52% column. Run I (row "column") widens the
logic column to 32.414 um at a placement density of 0.72; its commit
follows in the spine run record. The spine rows' grt timing is before
repair at that stage. Run F's region was not committed (its row names the
change instead of a commit). The top's rows from be04c1a on are with the
tree built (WNS after the tree stage, or at global route before repair) and
give the overflow of a global route without extra iterations, except the
12beb21 row (three extra iterations), the route-view row (20) and the east
stack's global route (8). The rows from 9642599 on build the top on the
tile's early views; their final rows give the flow's own timing at SS and FF
after extraction, and the DRC column there is the router's count. Hold is in ps. The 25.11 um strip row's tree is from be04c1a with the
legalization fallback of 0afb815. The tile's run-5 route row gives the router's count after
iteration 18, where the run was stopped. From G1 on the top is built on the tile's routed views.
G1's route row gives the count after iteration 7 of an uncapped route that
was stopped, and its signoff row a route stopped after five iterations with
the ECO off, whose DRC column is sign-off's count. G2 was stopped after the
router's first iteration, whose count (226,964) equalled G1's; G3's signoff
row is set up as G1's. E1 runs H1's files on the tile's early views, with
the router stopped after five iterations on six threads. H1 is built from an
empty folder with the router stopped after five iterations by the
configuration and the ECO off; its signoff row is a full sign-off run (drc
and lvs included), whose DRC column is the routing check's count. E2 is H1
with a 1.566 um channel between the SRAM stack and the east tiles, its
router stopped after five iterations on six threads. I1 is H1's flow on the
dispatcher RTL of c353b9e, built and signed off as H1; its hold is -0.5 fs
at one endpoint. T1 is the floorplan of 2e53118 (a 1.566 um channel between
the stack and the east tiles) on the tile's early views, its router on seven
threads; J1 is the same commit built from synthesis on the routed views and
signed off as I1, with its DRC column the routing check's count. T2 is
J1's global route detailed-routed again with the grid's M3 via pads
blocked 7 nm wider, by a script outside the flow. K1 to K3 start from J1's tree
stage with the top's global-route hook changed: K1 takes M7 to 3 um inside
the tiles' pin edges, K2 and K3 also carry the tiles' obstruction over the
gcells that hold the pin edges (K3 as committed); K1's and K2's routers were
stopped in their first iteration. K3's route row is the router's count
after ten iterations, its ECO row the ECO stage's own timing on extracted
parasitics and its router's count, and its signoff row a full sign-off run
with the ECO off, whose DRC column is the routing check's count. T3 and T4
are the top from its floorplan on the tile's early views, T3 with the hold
and repair margins of 251f5ee and T4 with the seam derate of 18b704a added;
T3's router was stopped after its first iteration. L1 is 18b704a built from
the top's floorplan on the tile's routed views; its ECO row is the swap
stage's own timing on extracted parasitics, and its signoff row holds the
figures that sign-off's record check wrote, whose routing count was not
read. T5 to T8 are the top from its floorplan on
the tile's early views: T5 is cdc551d, T6 adds M5 derated to 0.6 along the
stack's west edge and T8 adds it to T7, neither committed, and T7 is the
flow of f2a5403, whose port-buffer hook and M6 derate T7 ran before the
commit. T7's route row is the router's count after its third
iteration, where the session ended. L2 is f2a5403 built from the top's
floorplan on the tile's routed views; its row gives the global route before
repair, whose repair the session's end stopped.

Records
=======

- ``miu_fma_trial.rst``: the FMA pipe alone, synthesized and placed before
  the tile was built.
- ``first_synthesis.rst``: cell, flop and clock-gate counts of both levels.
- ``fma_pipes.rst``: the FMA_PIPES choice from synthesis and the schedule.
- ``miu_tile_place.rst``: the tile's outline and placement.
- ``munising_miu_place.rst``: the top's die plan, the legaliser failure at
  the job port and the collector select path.
- ``flow_gates.rst``: the stage gates and what the first gated runs found.
- ``munising_miu_routability.rst``: why the top is placed for timing only.
- ``floorplan_outline.rst``: arrangements that would bring the top nearer
  52% utilization, by arithmetic from the measured areas.
- ``miu_tile_cts.rst``: the tile's clock tree, port budgets after the tree
  and the chain order.
- ``miu_tile_route.rst``: the tile's global and detailed routing, runs 3
  to 10, the ECO stage's rounds and the tile's sign-off (PASS on run 10).
- ``munising_miu_cts.rst``: the top's first clock trees, why they miss
  their targets, and the placed trunk that replaced them.
- ``munising_miu_route.rst``: the top's first global routes, the strip's
  wire count and the 62.1 um strip.
- ``signoff_pass1.rst``: the first ``signoff run`` of every check at both
  levels.
- ``signoff_pass2.rst``: the first ``signoff run`` on the routed tile.
- ``signoff_pass3.rst``: ``signoff run`` on the routed tile of run 4 and on
  the first routed top, with the own checks on the same builds.
- ``munising_miu_spine.rst``: the top on the hub spine floorplan to global
  route, its clock trunk, the corridor fix of the route views, the job
  input region that failed, and the trials on chain pins, uplinks and strap
  widths (runs R to S10).
- ``munising_miu_rtl.rst``: why the top's RTL comparison fails, and the
  synthesis change that keeps the RTL's register names.
- ``munising_miu_spine_route.rst``: the top's global route without
  overflow (runs S19 to S23), the trace of EST-0104 and repair at global
  route (F1), and the routing that follows.
