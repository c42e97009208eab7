==========================================
munising_miu: the hub spine floorplan
==========================================

The top of RTL 8863322 was rebuilt on the spine floorplan of the
specification (section "Floorplan") on the tile's early views of run 6
(runs/miu_tile_route.rst), from synthesis to global route, on four threads.
The figures before routing rest on placement parasitics and the SRAM's
typical-only model, so they are estimates. The flow commits are f85aba5
(floorplan, run D), 5503e41 (route views and trunk pads, run E); run F's region was
taken out again after it failed.

1. Floorplan
============

The die is 440.694 x 337.230 um (1.31 : 1, 148,615 um2 against the goal of
at most 151,150 um2). The logic column is 25.664 um wide and the gap 9.952 um
(163.680 to 173.632 um) in both columns. scripts/check_floorplan.py passes
every rule on the power-grid stage, among them::

  PASS outline: 440.694 x 337.230 um, 1.31 : 1 (1.25 to 1.35 wanted)
  PASS macros: 12 tiles, 4 SRAMs in 1 stack column(s), 0 wrongly oriented or not fixed
  PASS channels: 2 tile columns, widest channel 9.952 um (at most 10), 0 overlaps, ...
  PASS pins/bands: 0 job or result pins outside 157.180 to 180.132 um
  PASS pins/spine: 0 chain, scan, clock or reset pins outside the spine, 190.890 to 249.804 um
  PASS utilization: 52.6% of the core that macros leave free (at least 52%), ...

The new rules were each seen to fail on a changed copy of the database: a
tile turned R0 in the east column (macros, channels, pins/bands and
pins/spine), and in the tile a clk pin moved 5 um, an M4 strap piece in the
corridor, an M4 obstruction removed and a pin moved to the north edge
(pins/clock, corridor/empty, corridor/obstruction, pins/side).

2. Placement
============

The top placed at -0.9 ps on ideal clocks (run D). Without regions, the
placer put each unit where the plan puts it, as the centres of their cells
show.

==================  =====  ==========  ========================
Unit                Cells  Area um2    Centre (x, y) um
==================  =====  ==========  ========================
u_dispatch          5,820  2,121.4     202.6, 141.9 (column)
u_kf_index          2,019  729.8       179.0, 190.3 (west gap)
u_kf_store          1,056  386.2       210.0, 137.4 (stack edge)
u_collect FIFO      1,027  374.3       343.7, 168.2 (east gap)
u_cfg_decoder       738    269.0       210.9, 242.7 (column)
u_job_in            729    267.0       83.6, 164.3 (west gap)
==================  =====  ==========  ========================

.. image:: munising_miu_place.png
   :width: 640

3. Clock tree
=============

The trunk runs from the north clk pin down the column to the height of the
gaps. Three builds were made.

=====================================  ==============  ==============  ==============
Figure (SS, placement parasitics)      Shared branch   Own tile        Pads at 22 ps
                                                       branch          after round 1
=====================================  ==============  ==============  ==============
Tile clk pins                          299 to 323 ps   294 to 313 ps   294 to 313 ps
Top registers                          680 to 776 ps   540 to 592 ps   562 to 620 ps
All flops, tiles by their view         597 to 776 ps   540 to 672 ps   562 to 672 ps
Skew over all flops                    178.6 ps        132.0 ps        109.3 ps
Delay buffers in the register pads     1,022           249             about 300
=====================================  ==============  ==============  ==============

The first build drove the tile buffers from the register branch's region
nodes and padded with BUFx4 at an assumed 18 ps a buffer; the pads took more
and overshot. The tile branch is now a path of its own (root, two column
stages, a half node and one buffer per tile row at the stack's west edge),
and pads are rounded down. The path to the tile pins is set by cell delays,
not wire::

  trunk_root           BUFx24   in  21.4  out  59.6   wire 90.1 um
  trunk_column_1       BUFx16f  in  75.1  out 108.2   wire 87.0 um
  trunk_column_2       BUFx24   in 122.8  out 164.1   wire 87.0 um
  trunk_half_N_1       BUFx24   in 180.5  out 221.9   wire 62.1 um
  trunk_tiles_4        BUFx10   in 232.1  out 281.4   wire 23.4 um

Five stages of 33 to 49 ps each at SS, against 10 to 17 ps for each wire,
give about 300 ps to the tile pins, where the budget is 210 ps, and the
tile's own tree takes 286 to 359 ps. The insertion delay is therefore 672 ps
against 600 ps, and both targets of the clock stay open. A tree of the tile
with SLVT buffers gained about 40 ps (runs/miu_tile_route.rst, run 6); the
plan keeps clock buffers LVT, and it is not in the flow. The tile pins spread
by 18.8 ps after trimming, since each row buffer drives a west pin 23 um away
and an east pin 36 um away across the stack.

After the tree and repair, setup at SS was -140.5 ps at 69 endpoints and
hold +5.0 ps (run E). The worst paths end on the enables of clock-gate
copies: a gate copy is clocked about 135 ps before its registers, and the job
port's budget counts from the registers' mean arrival::

  Startpoint: job_valid (input port clocked by clk)
  Endpoint: _61750_ (rising clock gating-check end-point clocked by clk)
  ... -124.7 slack (VIOLATED)

4. Global route
===============

Run D ended with 84,497 gcell edges of overflow after eight extra
iterations, most of it on M6 (64,787) and M4 (10,763) and 45% of it in the
band of the gaps. The congestion report gave the tiles' corridors a
horizontal capacity of 3 or less in 597 of their gcells. The route views of
the macros dropped only the tile's highest obstruction layer (M6) for a
region adjustment; M5 was then the view's highest, and the router took away
the layer above it, M6, over the whole tile, corridor included. The views
now drop every obstruction layer and take each one away by a region
adjustment (run E).

=====  ===========  ===========  ==============  ==============
Layer  Run D usage  Run E usage  Run D overflow  Run E overflow
=====  ===========  ===========  ==============  ==============
M2     59.7%        47.9%        7,169           1,096
M3     66.4%        57.0%        434             57
M4     61.3%        37.5%        10,763          2,454
M5     67.2%        59.9%        743             207
M6     64.0%        49.8%        64,787          9,780
M7     18.6%        18.8%        601             169
Total  41.2%        36.4%        84,497          13,763
=====  ===========  ===========  ==============  ==============

Run E still overflows, so the floorplan is not accepted and the top was not
routed in detail. Nets across the busiest cuts, counted from run E's guides
(nets with a guide on a vertical layer across a horizontal line in the
column and the stack, or on a horizontal layer across a vertical line):

==========================================  ======
Cut                                         Nets
==========================================  ======
Spine at y = 230 um (north quadrants)       1,822
Spine at y = 110 um (south quadrants)       1,764
Spine at y = 150 um (below the gaps)        1,753
Over the stack at x = 233 um                1,953
West gap and corridors at x = 100 um        407
East gap and corridors at x = 340 um        330
==========================================  ======

The map below is scripts/congestion_png.py on run E (an estimate from the
guides, whose per-layer demand matches the router's table to within 78
nets): horizontal layers left, vertical right, white to red up to 100%,
black over it. The horizontal overflow sits at the west end of the band
(x = 0 to 80 um, 43% of it), where the job pins, the skid buffer and its
outputs to the column meet and spill over the tiles beside the gap, and at
the west tiles' pin edges (x = 160 to 250 um, 38%), where each tile's 295
links enter the column. The column itself is busy on M3 and M5 but overflows
little there.

.. image:: munising_miu_grt_congestion.png
   :width: 640

Timing on run E's global route, before any repair at that stage: setup -574.2
ps at 373 endpoints (the worst from u_kf_index.head_pointer_q[1] to a gate
copy's enable), hold -38.6 ps at 212 endpoints, 2,373 slew pins. Repair at
global route stays off at the top while it overflows.

5. Run F: the job input region
==============================

Run F fences u_job_in into 80 um of the west gap next to the column, so that
the job bus runs straight along its tracks from the pins to it instead of
meeting the skid buffer's outputs at the west end.

The run failed at placement. Global placement ended at -2,953.6 ps on
ideal clocks (run D: -0.9 ps at legal placement), and the detailed placer
left 39 of the 729 fenced cells outside the fence, whose rows keep only
about 6 of the gap's 10 um after the 2 um keep-out beside the tiles::

  [WARNING DPL-0008] Region placement check failed (39).
  [ERROR DPL-0033] detailed placement checks failed.

The fence was taken out, so the flow again builds run E. A wider gap is not
open (at most 10 um, DR-19), so a next attempt needs the keep-out beside the
tiles' long edges narrowed in the gap or the skid buffer split between the
gap's two ends.

6. Runs G and H: pin edges and the rows beside the macros
=========================================================

Run E's congestion report puts 3,919 of its 13,528 overflow over the stack
and 2,131 at the west tiles' pin edges. The route views took each obstructed
layer away over the whole macro, the gcells of the macro's own pins
included, so every pin of a tile (M6) and of an SRAM (M4) sat in a gcell
without a track on its layer. The views now stop the adjustment 1.2 um short
of each edge that holds signal pins on that layer (flow/lib/route_global.tcl)::

  route_global: fakeram7_256x256 signal pin edges by layer: M4 W
  route_global: miu_tile signal pin edges by layer: M6 E

Run G, with only that change, ended at 12,493. Most of the overflow was not
at the pins themselves but along the column's two edges, in the tiles'
gcells up to 8 um from the west tiles' pin edge and over the west third of
the stack, where wires that found no room in the column turned off it.
Run G also asked for placement densities of 0.65 and 0.58, and both gave
run E's placement exactly. The placer had overruled them::

  [INFO GPL-0017] Fixed instances area:       138873.786 um^2
  [INFO GPL-0018] Movable instances area:       8602.398 um^2
  [INFO GPL-0019] Utilization:                    96.629 %
  [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.

The rows ended 2 um from every macro (the tap cell halo), which took about
4,350 um2 of the column's and the gaps' rows away, so the placer saw the
hub's cells at 97% of the rows left and packed them to the limit: at the
west end of the gap, the skid buffer's cells filled 90% of the rows between
the keep-outs. The rows now end 0.81 um from the macros (munising_miu_MACRO_HALO).
At 0.54 um, rails within the tiles' 0.6 um grid halo reached no strap
(PDN-0179), and the single rows left between the core's edges and the outer
tiles are removed at the grid stage. Run H then placed at 80.9%.

=====  =================  =================  =================
Layer  Run E overflow     Run G overflow     Run H overflow
=====  =================  =================  =================
M2     1,096              915                712
M3     57                 58                 148
M4     2,454              1,963              2,067
M5     207                113                299
M6     9,780              9,244              5,606
M7     169                200                263
Total  13,763             12,493             9,095
=====  =================  =================  =================

In run H the west end of the band fell from about 6,600 to 3,170 and the
west tiles' edge from 1,758 to 967, but the stack's two edge strips
(x = 218 to 226 um and 244 to 256 um) rose to 2,300 and 2,077. The vertical
layers of the logic column are full along its length (the right half of the
map), and wires that find no vertical track there move onto the stack's M5
and M7, or toward the tiles' M7, with a horizontal jog that the stack's M6
and the tiles' edge gcells cannot take.

7. Run I: a wider logic column
==============================

The column's vertical capacity bounds the spine, and only the column's
width adds to it. The die-area goal leaves room for about 7 um more, so run
I solves the column for 44.4% of the free core instead of 52%: a 32.414 um
column and a 447.444 x 337.230 um die (150,892 um2, 1.33 : 1, 258 um2 under
the goal). The placer diverged at a density of 0.80 and again at 0.72,
where it went back to its best iteration at an overflow of 0.193, and the
detailed placer then moved cells up to 116.7 um::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...   (density 0.80)
  [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.  (density 0.72)
  [WARNING GPL-0999] Revert to iter:  362 overflow: 0.193 HPWL: 815063022

A placement without the timing-driven mode diverged the same way. Even so,
the global route's overflow fell from 9,095 to 1,222 (M6 1,000, M4 156),
left at the column's two edges: 349 at the west tiles' pin edge and 562 over
the stack's west strip, mostly the tiles' uplink nets. The west end of the
gap band is clear. The tree's estimate over all flops is 566.3 to 666.5 ps
(skew 100.1 ps), and setup before repair -156.9 ps, hold -15.6 ps.

The change was reviewed independently (doc/design_review.rst, DR-20 to
DR-29). The review found the specification's 52% target, the floorplan
check and scripts/outline.py out of step with it, 258 um2 of area margin,
the SRAM pins with 0.81 um of clearance, the placer's divergence and a tile
reset path of 450 ps, all of which stand as rows there.

With 30 extra iterations on run I's placement the overflow fell to 383
(M6 364), still along the column's edges, and the flow now takes 30. Repair
at global route on that run spent about 80 minutes in repair_design before
it reached timing repair (WNS -502.5 ps after it) and was stopped, so the
top still goes to the router without repair there. Run J builds the top of
the committed flow (7ea81a0 and later) on the tile's run-9 views. Its tree
reaches all flops in 540.6 to 635.0 ps (skew 94.4 ps, estimates), and its
global route ended at 276 (M2 0, M3 0, M4 14, M5 9, M6 249, M7 4). The spine
is therefore still not accepted.

The review's rows that remain open point at the next fixes: the collector's
quadrant registers beside their tiles (DR-23), 2 um of clearance at the
stack's west edge for the SRAM pins (DR-25) and a placement that converges
in the wider column (DR-26).

8. Run K: fenced quadrant registers
===================================

Run J's placement put each lane's tile drivers (``g_lane[n].beat_data_q``,
the dn_data bus of its three tiles) anywhere along the column: every lane's
fell between y = 45 and 240 um, and a driver of the south-west lane at
y = 254 um reached its tiles 6 to 8 by a global route of several hundred
um (down to the die's south edge on M2 and back up on M7 over the tiles),
189.5 fF and 3.9 ns of slew, which set the global route's -547.9 ps. Run K
fenced, for global placement only, each lane's 128 tile drivers and the
collector's 128 quadrant registers (``lane_q[n]``, DR-23) beside the middle
tile of their quadrant, as section 8.3 of the plan places them: eight fences
of 80 sites by 100 rows (4.32 x 27.0 um), the west quadrants' at the
column's west edge and the east quadrants' at its east edge. The fences were
taken off after global placement, since improve_placement moved 41 of the
1,024 fenced registers out of them and the legaliser's region check then
stopped the stage (as it stopped run F). The flow files were those of
f675800 with the fences added; they were not committed.

Global placement converged for the first time in the wide column (iteration
432, overflow 0.100, no divergence), and each fenced group stayed near its
fence through legalisation, whose largest move was 156.2 um. The tree
brought setup to -15.3 ps (run J: -108.2 ps) with the same clock estimate,
540.5 to 634.7 ps over all flops (skew 94.1 ps).

The global route failed. After 30 extra iterations in 2 h 54 min it ended at
1,972 gcell edges of overflow (M6 1,594, M4 213, M5 80), seven times run J's
276, along the same two edges: 863 in the west tiles' last 31 um before
their pin edge and 640 over the stack's west strip. The nets named most
often were u_collect.up_data (1,351), dn_data (541) and
u_kf_store.even_high (486). On its parasitics the clock reached tile 10 at
757.4 ps (300 ps at the tree), setup was -1,087.4 ps and hold -442.3 ps.
The run was stopped at the start of repair.

Each quadrant's 512 link wires now end in one 27 um stretch of the column's
edge, where run J spread them along the quadrant's 162 um. The router
carries them along the tile edge on M7 over the tiles and turns them in the
gcells of the tiles' pin edge, the same place where run J overflowed. The
fences are therefore not kept. A register beside its own quadrant needs its
links to reach it along the quadrant, not at one point: a fence as tall as
the quadrant, or none, with the lanes' drivers held to their quadrant by a
placement weight, are the next candidates, together with a column that
carries fewer vertical wires.

A quicker comparison followed, on the global route without extra
iterations, which took 8 to 9 minutes instead of 3 hours: run J's tree
database (J0) against trial L, which fences only each lane's tile drivers,
in a strip of 30 sites as tall as the lane's quadrant (162 um) at the
column's edge, again for global placement only. L's placement converged
(iteration 440, +5.4 ps placed) and its tree ended at -104.4 ps::

  ======  ========================  ===============  =========  ==========
  Run     Overflow, 0 iterations    M3 / M5          WNS        Hold
  ======  ========================  ===============  =========  ==========
  J0      32,354                    10,252 / 9,010   -66.1 ps   -2.0 ps
  L       58,915                    26,447 / 17,534  -25.3 ps   -31.9 ps
  ======  ========================  ===============  =========  ==========

The tall fences improved the timing of the lanes' buses, but the vertical
overflow in the column and over the stack nearly doubled. Where the lanes'
other cells went was not measured. L is not kept either. The comparison at
zero iterations is a first judgement only: J's 32,354 fell to 276 with 30
iterations, and L's were not run. Both runs used the
files of 5ea3274, L with its fences added and not committed.

9. Run M: the SRAM stack by record half
========================================

Nets that cross a horizontal cut through the column and the stack were
counted from run J's guides (nets with a guide on M3, M5 or M7 across the
line between x = 189 and 258 um) and named by the register or macro pin
that drives them through buffers, or that a gate's output reaches first.
The write data of the configuration decoder crossed every cut::

  ==============================  ========  ========  ========
  Driver                          y = 230   y = 150   y = 110
  ==============================  ========  ========  ========
  u_cfg_decoder.record_q          355       400       218
  u_dispatch lane beat_data_q     215       228       261
  u_kf_store even_q and odd_q     259       398       302
  fakeram7_256x256 rd_out         71        117       135
  tile up_data                    257       0         287
  all nets                        1,905     1,937     1,918
  ==============================  ========  ========  ========

The stack stood o1, o0, e0 and e1 from south to north. Record bits 511:256
are held by e1 and o1, which stood at the two ends of the stack, so each of
their 256 write wires ran the full 336 um, and the even and odd read data of
that half met across it. Run M stands the SRAMs of each record half next to
each other, o1, e1, e0 and o0 from south to north, with no other change. The
decoder's write data then crosses 257 and 259 nets at the two pair
boundaries (y = 110 and 250 um) and 79 at mid-height, where the 64 bits of
the chain's beat pass to both pairs.

On the global route without extra iterations, run M halves run J's overflow
and takes most of it off the vertical layers. Placement diverged and went
back to its best iteration, as run J's did (GPL-0999, overflow 0.193).

  ======  ===========  ======  ======  ======  ======  =========  ========
  Run     Overflow     M3      M5      M6      M7      WNS        Hold
  ======  ===========  ======  ======  ======  ======  =========  ========
  J0      32,354       10,252  9,010   8,754   3,247   -66.1 ps   -2.0 ps
  M0      17,291       1,913   3,830   9,700   1,180   -53.9 ps   -3.0 ps
  Mc      19,213       2,175   4,201   10,976  1,308   -63.2 ps   -5.2 ps
  ======  ===========  ======  ======  ======  ======  =========  ========

What is left is horizontal, on M6, in the last 18 um of the west tiles before
their pin edge (5,660 between x = 172 and 190 um), over the stack's
west strip (x = 224 to 232 um, 1,950) and inside the east tiles' pin edge
(x = 258 to 262 um, 1,890), together with vertical overflow on M7 over the
west tiles' last 10 um (2,880). The lanes' dn_data nets and the collector's
up_data nets are named most often. The router runs the lane buses along the
west tiles on M7 and turns into the pins through gcells whose M6 the route
view takes away. Trial Mc stopped the route view's opening of M6 at the
tiles' pin edge at 0.6 um instead of 1.2 um, one gcell, which is closer to the
tile's real obstruction (its M6 pins are 0.24 um long). It added 1,922
overflow and is not kept, so the opening is not what sets the overflow.

With the flow's 30 extra iterations (1 h 16 min), run M ended at 188 gcell
edges of overflow (M4 2, M5 14, M6 171, M7 1), against run J's 276 on the
same terms. What is left sits in 48 gcells, 33 of them inside the north-west
tiles within 4 um of their pin edge (x = 186.4 to 190.4 um, y = 240 to
310 um), where the route view leaves the tile no M6. Most are single nets
through a gcell of no capacity: scan wires of the east tiles and the lanes'
dn_data nets, which run down over the west tiles on M7 and turn into the
column there::

  net1080   u_tile_10/scan_out[13] (256.7, 56.5 um) to place11717 (221.8, 270.7 um)
  net9693   place9694 (195.4, 210.7 um) to dn_data[81] of tiles 0, 1 and 2 (x = 190.8 um)

Timing on its global route, before any repair at that stage, was -352.6 ps
(TNS -8,847.6 ps, 92 endpoints) and hold -65.0 ps, against -119.1 ps and
+5.0 ps after the tree. The worst paths end at scan_out ports in func
(u_tile_11/scan_out[14] to scan_out[190], through a BUFx3 that drives
92.2 fF), and the worst inside the block at gate enables (-240.8 ps into
_61723_/ENA, 946.6 ps of slew on a NOR2x2 that drives 71.1 fF). Slew was over
its limit at 1,880 pins, up to 1.93 ns, most of them on nets that the router
took round the column's busy stretches.

Trial Q gave every clock gate one copy for each group of at most 16
registers in a tap's region, without a built subtree, so that a copy's clock
would come only a gate delay before its registers. The copies went from 168
to 985. The copy on the job port's enable path (_61750_) was clocked 38.5 ps
later (444.9 ps against 406.4 ps), but its enable now drove ten times as
many gate pins, and setup after the tree was -141.2 ps against -119.1 ps,
with 2,603 delay buffers added in the four balance rounds (run M: 326). Q is
not kept. It was built on run M's placement with the files of run N below.

10. Run N: scan ports in shift, repair before the router
=========================================================

Run N builds the top of bebf9e0 on run M's floorplan with two changes.
The scan ports are timed for setup in shift alone (func keeps their hold
checks), with the top bench driving junk on scan_in during traffic, and the
top repairs slew, capacitance and setup on placement parasitics with
margins of 30% and 30 ps just before the global route
(flow/munising_miu/route_global.tcl)::

  [INFO RSZ-0034] Found 761 slew violations.
  [INFO RSZ-0038] Inserted 600 buffers in 404 nets.
  [INFO RSZ-0032] Inserted 126 hold buffers.

  ===============================  ============  ============
  Figure                           Run M         Run N
  ===============================  ============  ============
  Setup after the tree             -119.1 ps     -140.5 ps
  Setup before the router          n/m           -118.8 ps
  Setup at global route            -352.6 ps     -307.8 ps
  Endpoints failing setup there    92            57
  Hold at global route             -65.0 ps      -69.3 ps
  Overflow after 30 iterations     188           299
  ===============================  ============  ============

The scan ports no longer set the worst paths, and the slew violations at
global route fell from 1,880 to about 690 pins. What sets setup now, at the
tree and at global route, is the job port's enable into the copies of the
skid buffer's clock gate (_61750_), whose clock pins arrive about 160 ps
before the registers that they clock; at global route the copy at tap S2 is
reached through a BUFx5 that drives 68.2 fF, at 460.9 ps of slew. The
next worst is the collector's output register (-116.6 ps). The overflow is
again at the north-west tiles' pin edge (x = 188 um, 57 gcells) and the
stack's west strip (x = 224 um, 29), 64 of its 98 gcells being one wire
through a gcell of no capacity, and the nets named most often are the
collector's up_data (100), scan_out (28) and scan_in (24). N is not routed
in detail either.

The map below is scripts/congestion_png.py on run N's global route, drawn as
in section 4 (an estimate from the guides). The column's vertical layers are
at or over their capacity along its whole length, and the router spreads
wires onto M7 over the tiles, up to about 100 um west of the column and
60 um east of the stack, from where each wire has to turn back at a pin
edge.

.. image:: munising_miu_grt_congestion_n.png
   :width: 640

The placement picture at the top of the README (runs/munising_miu_place.png)
is run N's.

11. Trials O and P
==================

Trial O builds the skid buffer's head register without its clock gate, as
the idle-power plan lists it among the ungated logic, by unmapping its
enables before synthesis inserts the gates (yosys dffunmap -ce-only on
u_job_in). The top's cells grew from 6,897.8 to 7,044.4 um2, the solved die
came to 151,219 um2 and the floorplan stopped at the area goal, so O capped
the logic column at the goal (33.170 um, a 448.200 x 337.230 um die). Setup
after the tree was -33.6 ps at 137 endpoints (run N: -140.5 ps at 8), the
enable net from job_valid now reaching 363 multiplexers instead of eight
gate copies. After 30 extra iterations its global route ended at 169 gcell
edges of overflow (M6 148), the lowest so far, again at the west tiles' pin
edge (49 of its gcells at x = 188 um), and setup at global route was
-173.2 ps at 139 endpoints, hold -60.6 ps. The worst path now runs from the
hub's reset register at the north end through a NOR2 to cfg_out_valid on
the south edge, 300 um away::

  place10240/Y (BUFx3_ASAP7_75t_L)   91.0 fF   263.4 ps slew
  place10239/Y (BUFx3_ASAP7_75t_L)   463.9 ps
  cfg_out_valid (out)                -173.2 ps slack

The review of these changes (doc/design_review.rst, DR-30 and DR-31) found
that O still misses on the job port and breaks the outline's derivation, so
O is not adopted. The head register that loads from its own state whenever
it is free, named there, is the next candidate. Its files (flow/lib/synth.tcl,
flow/flow.mk, the top's config.mk and floorplan.tcl) were not committed.

Trial P placed the north pins of the south-west tiles' chains (tiles 6 to 8)
over the stack instead of over the logic column, so that their 96 wires run
down over the stack and cross the column on M4 and M6 at their tiles' rows.
On run N's files, at global route without extra iterations:

  ======  ===========  ======  ======  ======  =========
  Run     Overflow     M3      M5      M6      WNS
  ======  ===========  ======  ======  ======  =========
  N0      20,803       3,722   4,991   9,846   -55.6 ps
  P0      19,627       3,217   4,773   9,431   -38.9 ps
  ======  ===========  ======  ======  ======  =========

P took 1,176 gcell edges off, 6% of N's, and was not run with extra
iterations. Its change was not committed.

12. Run R: the head register loads whenever it is free
=======================================================

Run R takes the fix that the review names for DR-30. The skid buffer's head
register loads whenever it is free or being emptied, offered job or not, so
its clock gate's enable comes from head_full_q and the index unit's ready
alone, and job_valid reaches only the occupancy flops. The ports see no
difference, since the head's contents count only while out_valid is high,
and make check passed on it in a clean clone (763 s) with the same mutant
survivors. The top's cells grew by 20.7 um2 to 6,918.5 um2, so the derived
die is 447.606 x 337.230 um (150,946 um2, column 32.576 um). After the tree:

  ===========================  ============  ============
  Figure                       Run N         Run R
  ===========================  ============  ============
  Setup, SS                    -140.5 ps     +8.0 ps
  Failing endpoints            8             0
  Hold                         +5.0 ps       +5.0 ps
  All flops (estimate)         542.2 to      551.7 to
                               635.0 ps      634.8 ps
  ===========================  ============  ============

The worst path after the tree is an enable of a gate copy in the
collector (_62268_, +8.0 ps), and the repair before the router ended at
+3.9 ps. After 30 extra iterations (1 h 8 min) R's global route ended at 233
gcell edges of overflow (M6 213), again at the north-west tiles' pin edge
(59 gcells at x = 188 um) and the stack's west strip (24), with setup at
-203.2 ps (63 endpoints), now from the collector's lane registers into its
output register (u_collect.out_data_q[232]), and hold at -87.9 ps. The
job port no longer appears among the failing paths. R is not routed in
detail either.

13. Trials S1 to S10: chain pins, uplink merge and M7 straps
============================================================

Run R's guides were cut at y = 250 um, through the north-west tiles, and the
nets with a vertical guide were counted by layer and by stretch of x. The
column's vertical layers were full (M3 660, M5 490 and M7 284 nets between
x = 190 and 222 um), while the stack, which has no cells, carried M5 387 and
M7 114 nets and had about 280 free M7 tracks. Over the west tiles the
router ran about 280 nets on M7. Of the top's M7, each pair of 0.544 um
supply straps every 5.4 um took 22%. The trials below were each built from
run R's synthesized netlist to global route on four threads and compared
there without extra iterations (run R: R0). None of their files were
committed except as this section says.

======  ==============================================================  ==========  =========
Trial   Change from run R                                               Overflow    WNS
======  ==============================================================  ==========  =========
R0      none                                                            19,358      -12.1 ps
S1      each tile's chain pins on M7 over its own tile column           34,521      n/r
S2      S1, and the tiles' uplinks merged in OR2 stages in the          38,566      n/r
        collector (kept through synthesis)
S3      the merge alone, stages placed freely                           27,482      n/r
S4      S1 and the merge, stages placed at their tile rows              35,961      n/r
S5      the merge, stages held at their rows through global placement   27,889      n/r
S6      S5 with 0.288 um M7 straps                                      22,122      n/r
S7      S6, stages held until global route                              19,877      n/r
S8      all tile chain pins north over the stack, the top's own pins    20,546      +10.4 ps
        over the column
S9      0.288 um M7 straps, pins as run R                               14,529      +2.7 ps
S10     S8 and S9                                                       16,111      -21.5 ps
======  ==============================================================  ==========  =========

By layer, the narrower straps took the vertical overflow down by half:

======  ======  ======  ======  ======
Trial   M3      M5      M6      M7
======  ======  ======  ======  ======
R0      3,369   4,560   9,287   1,619
S9      1,481   2,253   9,447   738
S10     1,496   2,347   10,370  742
======  ======  ======  ======  ======

In S1 the router took the chains along the north edge to the column, so the
free M7 over the tiles did not carry them; in S2 to S7 the merge of the
uplinks added gates that the placer and the detailed placer pulled back to
the tile-0 row, and held at the rows until global route it only came back
to R0's figure, so the merge was dropped and its module was not committed.
The WNS column is setup at that global route, recorded for R0 and S8 to S10
only; n/r marks a figure that was not recorded.

S9 and S10 were then routed with the flow's 30 extra iterations, on four
threads, from their own trees:

======  ========  =================  ==========  ==========  ==========
Trial   Overflow  By layer           WNS tree    WNS grt     Hold grt
======  ========  =================  ==========  ==========  ==========
R       233       M6 213             +8.0 ps     -203.2 ps   -87.9 ps
S9      340       M6 328, M4 2,      -9.9 ps     -285.8 ps   -203.9 ps
                  M5 6, M7 4
S10     350       M6 311, M4 35,     +0.4 ps     -54.8 ps    -121.9 ps
                  M2 1, M3 1, M5 1,
                  M7 1
======  ========  =================  ==========  ==========  ==========

(The global route took 60 and 68 minutes, the whole stage 78 and 79.) Both
ended above run R, so the count without extra iterations did not predict
the count after them, and neither change is kept. The congestion report of
S9 lists 57 gcells: 45 inside the west tiles' pin edge at x = 186.4 to
189.2 um (the tiles end at 190.89 um and the route view opens their last
1.2 um), each with no capacity and one net, and 12 over the stack's west
strip at x = 225 um, y = 276 to 316 um, with 8 nets on 7 tracks. S10's 217
gcells lie at the same two places, all north of the gaps: 152 inside the
north-west tiles' edge and 65 over the stack's strip, where the west tiles'
chain wires now cross the column. The nets inside the tiles are the
collector's uplinks (u_collect.up_data), the lanes' dn_data nets and the
hub's own nets, which leave a tile pin or the column, turn west into the
tile on M6 and run north or south on the tile's free M7: the column's three
vertical layers are full, and the router prefers one gcell of overflow to a
detour round them. S9's worst setup path at global route is one such net,
place9510 to dn_data[11] of tiles 0 to 2, at 3.3 ns of slew. Hold is before
any repair at that stage (munising_miu_GRT_REPAIR = 0).

14. Runs S11 and S12: the supply grid leaves the column's vertical tracks
=========================================================================

S9's residual is single nets that leave the column's west edge into the
tiles because the column's vertical layers are full, so S11 and S12 give
those layers back from the supply grid. Both start from S9's floorplan and
differ from it in the grid stage only (flow/munising_miu/pdn.tcl):

- S11: of the 0.288 um M7 pairs, only the one at each edge of the logic
  column stays (VSS at x = 190.54 um over the west tiles' pin edge with its
  VDD strap in the halo, and the pair at 222.94 um beside the stack); the
  five pairs between them go. The column's M6 straps reach an edge pair
  within 16.2 um. The router's M7 resource grew by 25,370 (0.9%).
- S12: S11, and the top's M5 pairs (0.12 um, in the column and the gaps)
  every 5.4 um instead of 2.7 um. The SRAMs' own M5 pairs stay every 2.7 um.
  The router's M5 resource grew by 31,640 (2.7%), and its M3 resource by
  24,460, since fewer M2 to M5 via stacks stand in the column.

Placement and the tree are the same as S9's (setup -9.9 ps at 2 endpoints
after the tree, hold +5.0 ps), since the placer does not see the straps.
After 30 extra iterations, on four threads:

======  ========  ======  ========================  ==========  ==========
Run     Overflow  Gcells  By layer                  WNS grt     Hold grt
======  ========  ======  ========================  ==========  ==========
S9      340       57      M6 328, M5 6, M7 4, M4 2  -285.8 ps   -203.9 ps
S11     265       28      M6 260, M5 4, M7 1        -77.9 ps    -53.8 ps
S12     213       10      M6 205, M5 6, M4 2        +5.9 ps     -24.2 ps
======  ========  ======  ========================  ==========  ==========

(Gcells: the entries of the router's congestion report; the cut counts
below are over the guide boxes whose centre lies in each stretch. Global route took
50 and 43 minutes, against S9's 60.) S12 is the first spine run whose global
route meets setup, with no failing endpoint; its worst paths are
u_job_in.spare_full_q (+5.9 ps) and the job_ready port (+20.2 ps). Hold at
global route is before any repair at that stage. Of S12's ten gcells, eight
are inside the north-west tiles' pin edge (x = 188.1 to 189.8 um), each
with no capacity and one net (u_collect.up_data[568], dn_data[89] and six of
the hub's buffered nets), and two over the stack's west strip (x = 225 um,
8 nets on 7 tracks and 7 on 6).

Nets with a guide on a vertical layer across three cuts of S12's global
route (scripts/guide_cuts.py on its guide file, nets counted once per layer
and stretch):

=================================  =========  =========  =========
Stretch and layer                  y = 250    y = 200    y = 110
=================================  =========  =========  =========
Column (x = 190.89 to 223.47), M3  637        576        617
Column, M5                         526        459        491
Column, M7                         343        236        330
Stack (x = 223.47 to 256.72), M5   345        270        454
Stack, M7                          90         47         136
West tiles (x = 140 to 190.9), M7  177        137        150
=================================  =========  =========  =========

The column stays near its capacity on all three layers (about 680, 540 and
420 usable tracks), while the stack has M7 to spare; its wires are the
west tiles' own (the lanes' dn_data to tiles 0 to 2 and 6 to 8, the west
tiles' uplinks), which would cross the column twice to use it. The map
below is scripts/congestion_png.py on S12's global route, drawn as in
section 4 (an estimate from the guides).

.. image:: munising_miu_grt_congestion_s12.png
   :width: 640

Three more trials started from S12, each on four threads:

- S13: S12, and the SRAMs' own M5 pairs every 5.4 um as well. The router's M5
  resource grew by another 19,816, over the stack. After 30 extra iterations
  it ended at 239 gcell edges in 17 gcells, all inside the west tiles' pin
  edge, setup -15.6 ps, hold -59.0 ps. Not kept: the stack's M5 was not
  short.
- S15: S12 with the column's west pair moved one pitch east, from 190.54 um
  (over the west tiles' pin edge) to 195.94 um, so that no M7 strap stands
  within 5.1 um west or 4.9 um east of that edge, where the residual nets look
  for vertical tracks. It ended at 240 in 11 gcells, all inside the
  north-west tiles' edge (x = 188.1 to 189.2 um, y = 241 to 335 um), none
  over the stack; setup -28.4 ps, hold -51.3 ps. Not kept.
- S16: S12 with repair after global route (munising_miu_GRT_REPAIR = 1). Its
  global route repeated S12's exactly (213 in the same 10 gcells, +5.9 ps),
  so the route is repeatable on the same inputs and threads. The repair
  that follows then stopped at its first command::

    [ERROR EST-0104] inconsistent parasitics state
    Error: route_global.tcl, 254 EST-0104

  The tile runs the same repair without error; the top differs in its macros'
  route views, which the stage swaps in before the global route. The cause
  was not traced, and the top keeps GRT_REPAIR = 0.

S17 takes trial P's pin order onto S12's grid: the chains of the
south-west tiles (6, 7, 8) stand north over the stack's west part instead
of over the column, so that their 96 wires run down over the stack and
cross the column at their own rows, out of the column's north half, where
every residual lay (flow/munising_miu/floorplan.tcl; the comment above the
pin order was corrected after the run). Placement and the tree change with
the pins (setup -5.4 ps after the tree, hold +5.0 ps). After 30 extra
iterations (38 minutes) it ended at 130 gcell edges (M6 124, M5 3, M7 3) in
6 gcells, all single nets inside the north-west tiles' pin edge (x = 188.1
to 189.2 um, y = 242 to 294 um), with setup +2.5 ps and hold -16.5 ps.
S17 is kept: the fewest gcells yet, and setup met at global route. Its
placed top, which the README shows:

.. image:: munising_miu_place_s17.png
   :width: 640

S18 puts the pins of S8 and S10 on S12's grid: every tile chain over the
stack and only the top's own pins over the column. It ended at 161 gcell
edges in 34 gcells (M6 147, M7 9, M4 3, M5 2), with setup -383.8 ps at
global route (after +0.4 ps after the tree) and hold -37.1 ps. Not kept.
S14, S12 with 50 extra iterations instead of 30, was still at iteration 48
when this record was written, six minutes an iteration by then; its result
is not recorded.

Between S12, S13 and S15 the final count moves by 10 to 15%, which is as
much as a change of the grid gains here, while all three leave one net in
each of 10 to 17 gcells of no capacity; S17's pin order took it to 6. The residual sits in the north-west
quadrant in every one of them, where the column also carries the 192 scan
wires between the north edge and the west tiles' chains.

The placed top of S12 (scripts/layout_png.py on its placement database):

.. image:: munising_miu_place_s12.png
   :width: 640

S12's static IR drop has not been analysed: its column cells reach M7 over
at most 16.2 um of M6 and their rails reach M5 every 5.4 um instead of
2.7 um. The band floorplan's grid read 0.41% (VDD) and 0.45% (VSS) at
sign-off pass 3 against the top's share of 1.4%. S12's files are those of
the commit that adds this section.

15. Not done
============

The top was not routed in detail on the spine, so routing, DRC, LVS and
routed timing were not measured, and sign-off was not run on it. The clock
figures are on placement parasitics at SS only; FF was not reported. The
lanes' drivers and the collector's quadrant registers were fenced only in
run K, whose global route failed, and the placer's own placement was
otherwise only compared with the plan by unit centres. Repair at global
route stayed off at the top in runs M to S15, and its first trial since (S16)
stopped at EST-0104, which was not traced. No run combined trials O and P.
The cut counts of section 9 were taken on run J's and run M's guides, those
of section 14 on S12's. The static IR drop of S12's grid, with fewer straps
in the column, was not analysed, and the grid change was not reviewed
independently.

The global route without overflow, the trace of EST-0104 and the routing
of the top continue in munising_miu_spine_route.rst, from run S19 on.
