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

6. Not done
===========

The top was not routed in detail on the spine, so routing, DRC, LVS and
routed timing were not measured, and sign-off was not run on it. The clock
figures are on placement parasitics at SS only; FF was not reported. The
lanes and the collector's quadrant registers were not fenced, and the
placer's own placement was only compared with the plan by unit centres.
