================================
miu_tile: first routing, run 3
================================

Run 3 took the tile of RTL 3585e15 (flow ad3fd5a, final stage 94f473b) from
synthesis to GDS with four threads for each stage and six for the router. It
is the first run of the tile to a GDS.

1. Global route
===============

The earlier run 2 derated M2 to 0.5 and M3 to 0.3 and overflowed by one track
in 57 global-route cells along the tile's pin edge, where the link nets turn
along the edge. The incremental route after repair then stopped::

  [ERROR GRT-0232] Routing congestion too high.

Run 3 derates M2 to 0.3, M3 to 0.25 and M4 to M6 to 0.15. Global routing
then finished without overflow.

=====  ========  =======  =======
Layer  Resource  Demand   Usage
=====  ========  =======  =======
M2     227,579   108,074  47.5%
M3     337,895   207,875  61.5%
M4     291,989   55,828   19.1%
M5     273,662   74,254   27.1%
M6     187,196   13,877   7.4%
=====  ========  =======  =======

Timing on global-route parasitics at SS and FF, before and after the
stage's repair, is listed below.

=====================  =============  ============
Figure                 Before repair  After repair
=====================  =============  ============
Setup WNS              -54.3 ps       -9.7 ps
Setup TNS              -8,594.9 ps    -104.7 ps
Setup endpoints        361            23
Hold WNS               -20.7 ps       +5.1 ps
Utilization            62.7%          62.8%
=====================  =============  ============

All 23 setup endpoints are u_tx/up_data_q bits on the path from the up_grant
input, whose budget leaves 511 ps after the 600 ps external delay. Hold
repair for that input's minimum delay of 0 put five hold buffers on the same
path, which the setup repair then cannot remove::

  600.0 1026.1 v input external delay
   30.2 1073.9 v hold4275/Y (BUFx2_ASAP7_75t_L)
   ...
  -9.7   slack (VIOLATED)

2. Detailed route
=================

The router took 4 h 33 min on six threads, most of it in the first three
iterations, and ended with no violation after 17 iterations. The violations
were mostly M3 spacing and end-of-line keep-outs on M2 and M4.

=========  ==========  =======
Iteration  Violations  Elapsed
=========  ==========  =======
0          16,674      37 min
1          3,758       59 min
2          3,486       52 min
3          916         36 min
4          354         17 min
5 to 9     245 to 105  42 min
10 to 16   26 to 0     23 min
=========  ==========  =======

The violations after iteration 2 by kind and layer are listed below.

=============  ===  ===  ===  ===  ===  ===  ===  ===
Kind           M2   M3   V3   M4   V4   M5   V5   M6
=============  ===  ===  ===  ===  ===  ===  ===  ===
Metal spacing  60   731  0    113  0    76   0    25
eolKeepOut     498  240  0    374  0    126  0    12
Short          107  237  2    120  3    56   1    2
EOL            110  73   0    67   0    22   0    3
CutSpcTbl      0    0    84   0    68   0    20   0
=============  ===  ===  ===  ===  ===  ===  ===  ===

check_antennas found no net or pin violation. The routed tile has 265,734 um
of wire and 507,301 vias.

3. Final stage
==============

The final stage first stopped twice. The filler placer needs fill cells of
each threshold flavour in use (DPL-0050, no fillers found for SLVTN), and the
netlist writer called a procedure of the stock flow that this flow does not
load. Both are fixed in the stage script. Timing after extraction, in the
flow's own session at SS and FF, is listed below.

=====================  =============
Figure                 Final
=====================  =============
Setup WNS              -16.0 ps
Setup TNS              -90.9 ps
Setup endpoints        21
Hold WNS               +2.5 ps
=====================  =============

The 21 setup endpoints are again u_tx/up_data_q bits behind the up_grant
input. The tile's timing views give a clock-tree path of 297.1 to 376.9 ps
at SS and 176.6 to 227.6 ps at FF. The global-route stage was started again
by mistake with another thread count and stopped, so its database no longer
exists, and the final stage was run from the routed database with the
earlier stages held (make -o).

4. Open
=======

The M3 demand of 61.5% at global route is where the router spends its time,
and the lower M2 derating that cleared the edge overflow moved more wiring
onto M2 and M3 in the tile's interior. The next run should derate M2 and M3
more in the interior than along the pin edge. The 21 up_grant endpoints are
left for the ECO stage on the routed database, where the hold buffers on that
path can be resized against the routed parasitics.

Run 4: the rebuild of 9642599
=============================

Run 4 took the same RTL (freeze 8863322) from synthesis to GDS again on a
new build folder, with the flow of commits c79a987 to 9642599: shift-mode
hold repair of scan_en at global route, the ECO stage, and the early views
for the top. Stages up to the tree used four threads and the router ten.

Global route, and the interior derating that was dropped
--------------------------------------------------------

Following section 4 of run 3, a first try derated the interior (north of a
10 um band along the pin edge) harder than the edge. The region values of
0.45 on M2 and 0.4 on M3 apply on top of the layer's own 0.3 and 0.25, so
the interior was derated to 0.62 and 0.55. The demand on M2 and M3 fell by
15% (92,244 and 175,711 against 108,074 and 207,875), but 50 gcell edges
still overflowed after 50 extra iterations (12 on M3, 10 on M5, 28 on M6),
setup before repair read -93.5 ps at 432 endpoints and hold -61.3 ps, repair
inserted 328 hold buffers, and the incremental route after repair was still
dropping clock rules for congestion after 10 minutes. The run was stopped
and the flow returned to one derating over the whole tile (452ac93)::

  Total          1318321        459908           34.89%             0 /  0 /  0
  wns before repair  -54.3 ps, hold -20.7 ps
  wns after repair    -9.0 ps, hold  +5.1 ps; 110 hold buffers in func, 4 in shift

Detailed route
--------------

On ten threads the router ended with no violation after 1 h 54 min (run 3:
4 h 33 min on six), with 3,899 violations after iteration 1, 3,441 after
iteration 2, 608 after iteration 3 and 350 after iteration 4. The route log
of this run was overwritten by a stage that was started again by mistake
and stopped at once; the database was restored from a copy, and the figures
above are those read from the log while the router ran.

ECO stage
---------

On extracted parasitics the routed tile read -21.5 ps of setup at 43
endpoints and +0.7 ps of hold in both modes, so the shift-mode repair at
global route had cleared the scan_en hold miss of pass 2. The ECO split one
clock leaf over 60 ps at TT, repaired 9 slew nets and 7 cells (+10.2 ps on
estimates for the touched nets) and took the wires off 36 nets. Its
detailed route then printed "pin not visited" for about 7,000 untouched
nets and stopped with a crash (exit -11). A second try with the route
stage's layer adjustments and pin access in the ECO session ended the same
way. A third try ran a full global route (with those adjustments and pin
access) before the incremental one: its detailed route printed no "pin not
visited", but after its first iteration it reported broken connectivity on
6,598 nets (dn_data[0] among them) and ended without writing a database. The ECO stage
is off for the tile (``miu_tile_ECO = 0``) until it routes; the final stage
takes the routed database as it is.

Final stage and views
---------------------

The flow's own timing after extraction (SS and FF) read -15.9 ps of setup
at 25 endpoints and +1.7 ps of hold. The routed views give a clock-tree path
of 296.2 to 377.5 ps at SS and 175.9 to 228.5 ps at FF. The early views
written after the tree, on which the top was built, gave 297.8 to 364.4 ps
and 175.7 to 217.0 ps: the routed tile's latest flops are 13.1 ps (SS) and
11.5 ps (FF) later than the top allowed for.

Why the up_grant endpoints miss
-------------------------------

The setup misses are all u_tx/up_data_q bits, which sit on the tile's
ungated register tree (DR-01) behind a chain of 17 delay buffers that the
tree builder added to balance it against the gated tree with its two clock
gates. The two branches scale differently with the corner. On global-route
parasitics at SS these flops are clocked at 375.2 ps against the registers'
mean of 425.3 ps, so the up_grant budget loses 50 ps; at FF they are clocked
at 229.9 ps against 148.4 ps for the gated u_tx entry registers that feed
them, so hold repair puts buffers on their D pins, which the up_grant path
then crosses (up to five hold buffers on one path). Balancing the ungated
branch with cells that scale like the clock gates is the next change to
the tile's tree; the ECO stage cannot take the buffers out while the
corners disagree.

Run 5: steps ahead of global routing (d8c4046)
==============================================

Run 5 started from the run-4 tree database (unchanged) with the tile's
steps ahead of global routing (``flow/miu_tile/route_global.tcl``), which
answer the three open items of pass 3 and the SLVT flops. Sequential SLVT
cells are kept out of the repair. The three clock leaves over 38 ps at SS on
placement parasitics were split with a copy of their driver, so that no sink
gains a stage (on an experiment build, a split with an added buffer read
-10.9 ps of setup on the FMA paths that these leaves launch, against -4.1 ps
with the copy). The 274 hold buffers on up_grant paths
with less than 30 ps of setup slack were taken out, and hold was repaired
again with a 30 ps setup margin, which inserted 500. Slew was repaired with a
20% margin (15 buffers in 8 nets). The table compares the stage with run 4.

==============================  =============  =============
Figure                          Run 4          Run 5
==============================  =============  =============
Setup before global routing     +2.4 ps        -4.1 ps
Overflow after global routing   0              0
Setup before repair (grt)       -54.3 ps       -60.4 ps
up_data_q setup before repair   -40.9 ps       not among the 329 misses
Hold before repair (grt)        -20.7 ps       -26.2 ps
Setup after repair (grt)        -9.0 ps        +0.5 ps
Hold after repair (grt)         +5.1 ps        +5.0 ps
Hold buffers at global route    114            209
Utilization                     62.8%          63.1%
SLVT cells                      not counted    219 (0.4%), no new flops
==============================  =============  =============

Global routing dropped the non-default rule of clknet_0_clk_regs to clear
its overflow. Its congestion report before the extra iterations put the
overflow at the tile's south-west pin edge, among the dn_data and u_rx nets.

The detailed route did not converge. On ten threads it left 4,939
violations after iteration 1 (run 4: 3,899), 1,660 after iteration 3 (run
4: 608) and then fell slowly, to 417 after iteration 16, with most
iterations running on one thread in a few windows::

  iteration   0      1      2      3      4      8      12     16     17     18
  violations  17744  4939   4296   1660   1219   1003   580    417    2285   892

The violations after iteration 18 were mostly end-of-line keep-outs on M4
(172) and M5 (91), metal spacing on M3 (81) and shorts on M3 (66). The run
was stopped after 3 h 10 min, in iteration 19, so that the session could end
between runs; no routed database was written, so the windows that held the
violations were not located. The build folder was returned to the run-4
databases, on which pass 3 was recorded.

The likely cause is the extra hold buffers: the re-repair with a setup
margin put about four buffers on each of the 113 endpoints that it had to
fix, against 274 shared ones before, and the stage ended with about 320
more hold buffers than run 4 (226 from the re-repair and 95 more at global
route) in a tile whose M3 was already 62% used. The next run
should keep the re-repair to the up_grant endpoints and judge the stage at
global route by the local demand at the pin edge as well as by overflow.

Run 6: the tile on the spine floorplan
======================================

Run 6 builds the tile of RTL 8863322 on the outline of the hub spine (flow
f85aba5): 190.350 x 54.000 um at 58% of 5,810.2 um2 of synthesized cells,
every signal pin and clk on M6 on the east edge (295 pins on 589 free
tracks, clk at y = 27.024 um against the edge's middle at 27.0 um) and a
corridor up to y = 6.0 um along the south edge with routing obstructions on
M4 and M6. The grid reaches the rows through M3 straps, so the corridor holds
no M4 or M6 shape, which scripts/check_floorplan.py confirms (corridor/empty)
along with the rest of its tile rules at global placement (59.7%).

Global placement met timing on ideal clocks (+23.2 ps, hold +38.5 ps). The
tree stage met setup and hold (0.0 ps, +5.0 ps) at 63.6% after 1,401 hold
buffers. The early view gives a clock-tree path of 286.1 to 358.8 ps at SS
on placement parasitics.

A global route of the tree database outside the flow, with the tree's
double-spacing rules on its root nets, had not cleared its overflow after 20
extra iterations, dropped one rule and started its iterations again, and
was stopped after more than 20 minutes. With the clock nets on the default
rule the same route ended with no overflow after five extra iterations, so
the tile now routes its clock nets with the default rule
(miu_tile_GRT_NO_NDR). The flow's global route then ended with no overflow.
The wide tile moves the demand to the horizontal layers:

=====  ===============  ===============
Layer  Run 4 usage      Run 6 usage
=====  ===============  ===============
M2     47.5%            64.7%
M3     61.5%            40.5%
M4     19.1%            56.2%
M5     27.1%            9.3%
M6     7.4%             40.2%
=====  ===============  ===============

=============================  =============  =============
Figure (global route, SS/FF)   Before repair  After repair
=============================  =============  =============
Setup WNS                      -125.0 ps      -3.3 ps
Setup endpoints missed         553            3
Hold WNS                       -21.4 ps       +5.0 ps
Utilization                    63.6%          63.7%
=============================  =============  =============

A tree built on the same placement outside the flow with the SLVT versions
of the tree's buffers brought the tile's flops from 373 to 416 ps to 333 to
373 ps after the clock port (SS, placement parasitics), about 40 ps, with
the two root gates left LVT. It is not in the flow: the tile was already
routing, and the specification's plan keeps clock buffers LVT.

ECO stage, fourth try
=====================

The fourth try ran the ECO stage on a copy of the pass-3 tile's routed
database (run 4), outside the flow, on five threads. The earlier crashes did
not come from the nets that the ECO touched. extract_parasitics rewrites
every wire of the block, ordered from its driver and split at each branch,
which changed the segments of 8,984 of 48,397 nets. A detailed route in the
same session then took those nets as broken and routed them again over their
old wires, which gave the "pin not visited" lines and the 1.6 million
violations. Two short runs on the same copy showed it::

  detailed_route alone                      167 violations at 30% of pass 0
  extract_parasitics, then detailed_route   650,590 violations at 30% of pass 0

Each database is now extracted in an openroad session of its own, and the
stage writes its database before the final extraction. The repair split one
clock leaf, fixed 9 slew nets, resized 7 cells and added 7 hold buffers, and
the router then took the wires off 36 nets and ended with no violation after
7 iterations (1 h 55 min, 17.8 GB). check_antennas found nothing, every net
was routed and a separate open check found no pin left apart.

=====================  ======================  ======================
Figure                 Before the ECO          After the ECO
=====================  ======================  ======================
Setup SS, func         -21.5 ps, 43 endpoints  -21.8 ps, 44 endpoints
Hold SS                +5.7 ps                 +4.7 ps
Hold FF                +0.7 ps                 +2.5 ps
Slew pins over limit   16                      0
=====================  ======================  ======================

Setup did not move: the up_grant paths to u_tx/up_data_q come back to the
same miss once routed, where the long net of u_tx/place3371 (fanout 55)
adds about 91 ps. The stage stays off at the tile until a repair reaches that
path, since it costs about 2 h a run.

The run-6 detailed route (eight threads) converged like run 4 at first and
then stalled on a few windows::

  iteration   0      1     2     3    4    5    10   then
  violations  17438  3893  3450  540  361  251  91   35, 28, 23, 66 and down to 14

It had 14 violations left after iteration 56. Iteration 57 ran on one
thread for over two hours, and the stage then ended after its 64th iteration
with the 14 violations (4 h 16 min, 15.4 GB peak), so a routed database of
the spine tile was written after all.

Run 6: the 14 violations and the ECO stage
==========================================

All 14 violations are shorts between an M4 via pad and the corridor's M4
obstruction, at y = 0.05 to 2.62 um. Each one is the foot of an M5 wire that
leaves the corridor upward: the corridor blocks M4 and M6 but not M5, and a
wire on M5 can reach the cells there only through an M4 pad. The router's
guides gave these nets M5 in the corridor, and no amount of rip-up could put
the pad anywhere legal::

  violation type: Short
    srcs: obstruction:  obstruction:  net:net4874
    bbox = (3.7330, 0.4800) - (3.8170, 0.5040) on Layer M4

  net4874:  M3 (3.744, 0.483) - (3.762, 0.738), V3 and V4 at (3.75, 0.49),
            M5 (3.744, 0.480) - (3.768, 7.452) up to M6 above the corridor

The ECO stage was switched on for the tile with two additions (flow/lib/eco.tcl,
flow/miu_tile/eco.tcl): the wires of every net that the route stage's
violations name are taken off and routed again, and the tile's corridor gets
an M5 obstruction for that route, so the nets leave it on M3. On routed
parasitics the tile stood at -102.6 ps before the ECO, not at the -3.3 ps of
global route. The launching flop of the worst path is clocked 80.7 ps after
the capturing one, and the routed tree spreads over 352.8 to 495.9 ps at SS
against 286.1 to 358.8 ps on placement parasitics. The repair fixed 17 slew
nets, resized 75 cells, added 35 hold buffers, and the incremental route
then took the wires off 246 nets.

=====================  ======================  ======================
Figure (SS, func)      Routed, before the ECO  After the ECO
=====================  ======================  ======================
Setup WNS              -102.6 ps               -75.2 ps
Setup endpoints        180                     80
Hold WNS               -13.4 ps, 14 endpoints  -13.9 ps, 4 endpoints
Routing violations     14                      247
=====================  ======================  ======================

The route did not converge. It stood at 247 violations from the 40th to the
64th iteration, 82 of them in the corridor at x = 140 to 160 um, where the
reciprocal unit's nets that had used M5 now crowd M2 and M3 (97 shorts, 75
end-of-line keep-outs, 43 spacings). The stage took 54 minutes. The
database is not used further, and the tile was not signed off on it.

Two causes remain, and both need a new tile run rather than an ECO. The
corridor's 22 rows route on M2 and M3 alone, so the corridor must block M5
from the floorplan on and hold fewer cells. The tree's routed spread of
143 ps comes from the root gate (ICGx1, 75.8 ps at SS with a 154.7 ps slew
into two buffers) and from 13 delay buffers on the ungated branch
(delaybuf_20 to delaybuf_32, 190 ps), which the builder added to match the
slow gated branch::

  clk (in)                  36.4
  clkbuf_0_clk              29.0
  delaybuf_20 ... 32        14.4 to 17.0 each, 13 in a row
  clkbuf_1_1__f_clk         16.3
  u_rx/_387_/GCLK           23.3
  ...  u_rx/downlink_data_q[97]/CLK at 352.8 ps

Runs 7 and 8: the corridor closed to M5 and thinned
===================================================

Both runs start from the run-6 netlist with the tile's root gates as
ICGx4 (flow/lib/cts.tcl) and the corridor's M5 obstruction in the
floorplan, since the guides had to know of it. Run 7 changed only those.
Its first global route ended with no overflow, but the incremental route
after repair did not fit::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With M5 gone, the corridor's cells reach the rest of the tile on M2 and M3
alone. Run 8 takes every other pair of rows out of the corridor (rows 2 and
3 of each four up to y = 6.0 um), so that those rows' M2 tracks carry wires
and the corridor holds half the cells. The core, the outline and the 58.4%
at floorplan are unchanged. The placer saw 82.5% of the remaining rows
taken, against 78.3% in run 7.

=============================  ===============  ===============
Figure                         Run 6            Run 8
=============================  ===============  ===============
Global route overflow          0                0
Setup at global route          -3.3 ps          -16.0 ps
Hold at global route           +5.0 ps          -0.2 ps
Utilization after the router   63.7%            63.1%
Detailed route passes          64               7
Violations after each pass     17438, 3893,     16013, 2877,
                               3450, 540 ...    2238, 96, 32,
                               14 at the end    32, 0
Detailed route time            4 h 16 min       34 min
Peak memory                    15.4 GB          24.3 GB
=============================  ===============  ===============

Run 8 routed clean on eight threads. Its global-route slack of -16.0 ps is
on estimated parasitics and goes to the ECO stage.

The root gate at ICGx4 cut the latest flop of the tree's estimate from
426.0 to 391.6 ps, but the builder still balances the ungated branch with
delay buffers, 34 of them against 40 in run 6.

Run 8: the ECO stage and sign-off
=================================

On routed parasitics run 8 stood at -47.3 ps of setup and -5.8 ps of hold,
the worst paths again inside one FMA pipe between flops whose clocks differ
by about 75 ps (438.3 against 363.8 ps). The ECO stage split one clock leaf
(clknet_leaf_9_gated_clk_regs, over 60 ps at TT) and added the split's two
buffers to the launching flops' clock, which put 37.5 ps more on it. Its
incremental route then ended at 106 violations after 64 passes, around the
split leaf. Sign-off on that database (signoff run, four jobs, outside the
flow's output folders) took 24 minutes::

  SIGNOFF FAIL miu_tile (not signed off): 23 passed; failed: record; open: slack, clocks, electrical

=========================  ==============================================
Check                      Run 8 after the ECO
=========================  ==============================================
slack                      setup func SS -91.4 ps at 51 endpoints (FMA a_q
                           to bypass_value_1_q); hold FF -20.3 ps at 7
clocks                     clock slew at TT 105.34 ps at 11 of 5,389 pins
electrical                 slew over 0.32 ns at 53 pins, worst 0.4256 ns
                           in u_opfile
drc, lvs, routing, ir      pass
record                     fails, since runs/signoff.csv holds pass-3
                           figures
=========================  ==============================================

The layout checks pass on the spine tile for the first time, the corridor
rows included. The ECO's violations did not reach sign-off's drc, which
allows what a stock block has. Timing and the clock slew come from the tree:
leaves of 20 flops over up to 40 um spread by about 20 ps once routed and
broke the TT slew limit, and the stage's split makes the spread worse. Run 9
builds the tree with leaves of at most 16 flops within 20 um.

Run 9: smaller clock leaves
===========================

Run 9 rebuilds the tree of run 8's placement with leaves of at most 16 flops
within 20 um (flow/lib/cts.tcl) and routes it on eight threads.

=============================  ======================  ======================
Figure                         Run 8                   Run 9
=============================  ======================  ======================
Setup at global route          -16.0 ps                -0.5 ps
Hold at global route           -0.2 ps                 +4.5 ps
Detailed route passes          7 (34 min)              6 (29 min)
Setup routed, before the ECO   -47.3 ps                -71.6 ps, 78 endpoints
Hold routed, before the ECO    -5.8 ps                 -9.7 ps, 14 endpoints
Clock leaves over 60 ps at TT  1 (split by the ECO)    0
ECO: routing violations left   106                     0
ECO: setup, func SS            -91.4 ps                -47.9 ps, 17 endpoints
ECO: hold                      -20.3 ps                +5.0 ps
=============================  ======================  ======================

The ECO needed no clock split, routed clean in its first attempt and met
hold in both modes. Setup still misses inside one FMA pipe, where the
launching flops are clocked 73.5 ps after the capturing ones on routed
parasitics (437.2 against 363.7 ps). The two clock paths part below the
gated root buffer: the launch side's level-3 buffer drives 13 leaves and
45.9 fF and its leaf 21.6 fF, the capture side's 10 leaves and 32.8 fF and
a leaf of 8.5 fF. The tree builder balanced them on its own wire estimate,
and the routed clock wires load the buffers far more unevenly::

  clkbuf_3_4_0_gated_clk_regs   BUFx8    45.9 fF  63.4 ps  (launch)
  clkbuf_leaf_14_gated_clk_regs BUFx12f  21.6 fF  51.3 ps
  clkbuf_3_5_0_gated_clk_regs   BUFx8    32.8 fF  49.5 ps  (capture)
  clkbuf_leaf_25_gated_clk_regs BUFx12f   8.5 fF  33.3 ps

The GDS stage failed once on this build: KLayout reads every LEF beside the
DEF, and the tile's folder now held both abstracts of miu_tile. The stage's
technology file now turns that off (flow/flow.mk).

Sign-off of run 9
=================

Sign-off on run 9 after its first ECO (24 minutes on six jobs) ended::

  SIGNOFF FAIL miu_tile (not signed off): 23 passed; failed: clocks; open: slack, electrical

The clocks check failed only because its pending row was no longer needed:
the clock slew at TT, open since pass 3, is met. Setup missed by 47.9 ps at
17 endpoints, and hold was met in both modes at every corner. Slew missed at
15 pins, all clock-gate SE pins on the scan_en net (0.3628 ns at SS). The
flow repaired slew in func mode only, where scan_en is a constant, so that
net was never repaired. The ECO stage now runs repair_design in shift mode
as well. Run again on run 9's routed database, it found 6 more slew
violations there, added 2 buffers, routed clean and ended at -46.4 ps of
setup (16 endpoints) and +4.9 ps of hold.

On that database sign-off's slew misses fell to 10 pins, worst
u_opfile/_20971_/SE at 0.3341 ns at SS. The repair works on estimated
parasitics with a 10% margin, and the routed scan_en net still loads the
last gates beyond the limit. The net needs a buffer tree of its own before
routing, repaired in shift mode at placement and global route, which is not
in the flow yet.

Sign-off on the database of the second ECO (13 minutes on eight jobs,
recorded in runs/signoff.csv)::

  SIGNOFF OPEN miu_tile (not signed off): 24 passed; open: slack, electrical

==================  ======================  ======================
Check               Run 9, first ECO        Run 9, second ECO
==================  ======================  ======================
slack               setup -47.9 ps, 17      setup -46.4 ps, 16
clocks              pending row unneeded    pass
electrical          slew 15 pins, 0.3628    slew 10 pins, 0.3341
drc, lvs, ir        pass                    pass
verdict             FAIL                    OPEN
==================  ======================  ======================

Both open items stand in signoff/pending with their figures.

Run 10: the ECO in rounds
=========================

Run 10 is run 9's routed database (commit cd7d1bb; the stages up to the
detailed route are unchanged, so their stamps stand) with a new ECO stage.
Three findings on run 9 shaped it:

- The repair commands time each net that they visit on placement
  estimates, not on the extracted parasitics that the stage reads. One
  round on run 9 read +10.4 ps of setup slack after repair, and the routed
  result missed by 46.4 ps; a second round of the same repair on the first
  round's extraction gained only 3.9 ps (-42.5 ps at 13 endpoints).
- For the same reason repair_design passed over the scan_en net to 86 clock
  gates, which read 352.7 ps of slew at FF on the extraction against 320 ps.
- The worst path, a_q to bypass_value_1_q in FMA pipe 0, has 1,069 ps of
  logic and wire and a capture clock 73.5 ps earlier than its launch clock
  (leaf clkbuf_leaf_25 at 363.7 ps against leaf_14 at 437.2 ps), with 67 ps
  of hold slack and about 970 ps of setup slack on the paths that the
  capturing registers launch.

The stage now runs in rounds (``miu_tile_ECO_ROUNDS = 3``), each in a
session of its own on the database of the round before, and each round
first acts on its extracted timing:

- Each net with a load over the slew limit, in func or shift mode, has its
  loads split at the widest gap, each half behind a BUFx6f at its centre.
- A register that misses setup gets its clock pin behind a chain of BUFx2
  cells, 15 ps each at SS, sized for its miss and 10 ps, but no more than its
  hold slack at its functional inputs and the setup slack of the paths it
  launches allow, less 10 ps. Pins of one leaf that get the same count share
  a chain. A first version, not committed (run 10a in the run table),
  delayed a register only where the whole miss fitted; its round 1 left
  -58.2 ps, its round 2 -68.8 ps, since the worst
  register (67 ps of hold against 71.6 ps of miss) was never delayed while
  its launching registers were.
- Repair, legalisation of new and resized cells only, and the incremental
  route follow as before.

The three rounds took 61 minutes on eight threads and routed clean each
time. Timing in the stage's own extraction at SS (hold at SS and FF, func)::

  ==========  ===============  ===============  ==========  ==================
  Round       Setup before     Setup after      Hold after  Acted on
  ==========  ===============  ===============  ==========  ==================
  1           -71.6 ps, 78     -8.1 ps, 3       +0.7 ps     10 slew nets,
                                                            35 clock pins
  2           -8.1 ps, 3       +10.1 ps, 0      +2.2 ps     3 slew nets
  3           +10.1 ps, 0      +10.1 ps, 0      +5.0 ps     2 slew nets
  ==========  ===============  ===============  ==========  ==================

On the final database the scan_en SE pins read 31 ps of slew, and no pin is
over the limit in shift mode at SS, TT or FF (report_check_types on the
stage's extraction).

Sign-off of run 10
==================

With the tile's two pending rows (slack and electrical) taken out, sign-off
on run 10 (12 minutes on twelve jobs, recorded in runs/signoff.csv)
ended::

  SIGNOFF PASS miu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==================  ======================  ======================
Check               Run 9, second ECO       Run 10
==================  ======================  ======================
slack               setup -46.4 ps, 16      pass: setup +10.9 ps,
                                            hold +5.0 ps
electrical          slew 10 pins, 0.3341    pass
clocks              pass                    pass
drc, lvs, ir        pass                    pass
power               16.18 mW                16.24 mW
verdict             OPEN                    PASS
==================  ======================  ======================

The tile is signed off on its own. Its clock latency from the clk pin to
the register clock pins, on the final database with its extracted SPEF, one
corner per session (report_clock_latency in OpenSTA, rise)::

  Corner  Earliest                      Latest                                   Spread
  SS      324.5 ps (u_opfile stored)    484.7 ps (FMA bypass_value_1_q[2])       160.1 ps
  FF      190.0 ps (u_opfile stored)    277.8 ps (FMA bypass_value_1_q[11])      87.9 ps

The latest flops are those that the ECO delayed on purpose (up to four
BUFx2 on their clock pins), so the spread at SS now holds intended skew as
well as the tree's own, and the tile alone is over the 100 ps that the
specification allows over every flop. The insertion-delay target is judged
over the whole macro (scripts/clock_latency.py), which needs the routed
top and was not run. The ungated branch still holds its delay buffers
(DR-01), which this run did not change.

Rebuild of run 10 on a new machine
==================================

The tile was built again from a291c42, whose tile inputs are those of run
10, into an empty build folder with make (four flow threads, eight for the
router and the ECO). Synthesis gave the same 45,752 cells, the detailed route
took 31 minutes and the ECO stage 68, its second round again ending at
+10.1 ps of setup and +2.2 ps of hold in its own extraction. Sign-off on the
result (signoff run on eight jobs, 14 minutes) ended::

  SIGNOFF PASS miu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with the figures of run 10: setup +10.9 ps, hold +5.0 ps, 16.243 mW and
6,304.8 um2 of cells. The record check, not applicable in run 10, passed
its 21 items.
