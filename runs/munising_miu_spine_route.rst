====================================================
munising_miu: global route without overflow, routing
====================================================

This record continues the spine record (``munising_miu_spine.rst``,
section 14) from run S17, whose global route ended at 130 gcell edges of
overflow after 30 extra iterations. Every run here is on four threads for
placement, the tree and global routing, from the top's netlist and the
tile's early views of tile run 10. Figures before detailed routing rest on
placement or global-route parasitics and on the SRAM's typical-only model,
so they are estimates.

1. Where S17's overflow lies
============================

S17's congestion report names six gcells, each with one net, all at
x = 188.1 to 189.2 um, inside the north-west tiles' pin edge (the tiles end
at x = 190.89 um). The guide file shows what the nets do there. net9219,
for example, leaves a column driver at y = 229.7 um westward on M6 and M4
into tile 1's corridor, rises to M7 at x = 188.1 um, runs north on M7 over
the tile to y = 266.2 um, and then turns east on M6 towards its load in the
column. M7 over the tiles belongs to the top, but M6 there is the tile's
own: the route view takes M6 away over the tile up to 1.2 um from its pin
edge (flow/lib/route_global.tcl), so the turn back lands in a gcell of no
M6 capacity and counts as overflow. The router takes this detour only
because the column's vertical layers are full in the north-west quadrant;
on S17's guides, 166 to 175 nets use M7 over the west tiles at y = 250 and
270 um.

The layer table counts more than the congestion report: M6 124 of S17's
130. The report lists the gcells of the two-dimensional route; the layer
table adds the overflow of each layer after layer assignment, which the
report does not place.

2. Trials S19 to S23
====================

Each trial changes one cause that section 1 names. S19, S22 and S23 start
from S17's tree (setup -5.4 ps at 4 endpoints after the tree, hold
+5.0 ps); S20 and S21 place and build the tree again.

- S19: the top's M7 without the 15% global-route derating (flow/munising_miu/
  route_global.tcl, ``set_global_routing_layer_adjustment M7 0.0``). M7
  holds no standard-cell pin; the derating keeps tracks free for pin
  access, which M7 at the top does not need.
- S20: the chains of tile 0, the north-west tile next to the gap, stand
  over the stack with the south-west tiles' chains, so that its 32 chain
  wires leave the column's north-west quadrant (floorplan.tcl,
  ``tile_chains {1 2}`` over the column, ``{0 6 7 8 ...}`` over the stack).
  Setup after the tree +1.4 ps.
- S21: S20 and S19 together.
- S22: S19, with the hold repair before the router at a margin of 25 ps in
  place of 5 ps, since S17's worst hold went from +4.9 ps on placement
  parasitics to -16.5 ps at global route.
- S23: S19, and M5 and M6 without the derating as well. M5 and M6 hold no
  standard-cell pin either; M6 holds the tiles' pins, whose gcells the route
  views already carve (section 1).

After 30 extra iterations at most (global-route timing before any repair at
that stage):

=====  ========  ======  =====================  ==========  =========  =========
Run    Overflow  Gcells  By layer               WNS grt     Hold grt   Router
=====  ========  ======  =====================  ==========  =========  =========
S17    130       6       M6 124, M5 3, M7 3     +2.5 ps     -16.5 ps   38 min
S19    119       1       M6 118, M5 1           -8.8 ps     -8.1 ps    17 min
S20    130       9       M6 124, M5 3, M7 2     +3.1 ps     -6.0 ps    34 min
S21    112       1       M6 106, M5 6           -85.1 ps    -4.4 ps    17 min
S22    n/m       n/m     n/m                    n/m         n/m        n/m
S23    0         0       none                   -0.4 ps     -8.5 ps    2 min
=====  ========  ======  =====================  ==========  =========  =========

(Gcells: entries in the router's congestion report. Router: the global
router's own runtime.)

- S19 and S21 leave one gcell each, again a single net turned into the
  north-west tiles' pin edge (net9637 at y = 245.1 um and net10400 at
  y = 251.4 um), and about 110 edges of M6 overflow that the report does
  not place. S21's chain wires over the stack cost 85 ps of setup at global
  route. Not kept.
- S20 alone changes little: the column's north-west quadrant stays full.
  Not kept.
- S22 stopped in the repair before the router: at 25 ps, 14,000 endpoints
  were within the margin, most of them scan inputs, and the repair inserted
  10,107 buffers before it stopped with ``[ERROR RSZ-0060] Max buffer count
  reached``. Not kept; hold needs repair on global-route parasitics instead
  (section 3).
- S23 ends without overflow after 11 extra iterations, in 2 minutes. Its
  one failing endpoint at global route misses setup by 0.4 ps, and 24
  endpoints miss hold by at most 8.5 ps, before any repair at that stage.
  S23 is kept.

S23's guides against S12's, nets with a guide box on each vertical layer
across a cut (scripts/guide_cuts.py, each net once per layer and stretch):

===================================  ======  ======  ======
Stretch and layer at y = 250 um      S12     S17     S23
===================================  ======  ======  ======
Column (x = 190.89 to 223.47), M3    637     656     580
Column, M5                           526     515     600
Column, M7                           343     335     411
Stack (x = 223.47 to 256.72), M5     345     320     376
Stack, M7                            90      84      104
West tiles (x = 140 to 190.89), M7   177     175     76
===================================  ======  ======  ======

With the derating given back, M5 and M7 in the column carry 85 and 76 more
nets at y = 250 um, and the nets that ran down over the west tiles on M7
fall from 175 to 76. The column's M5 is then at about 95% of its tracks
(32.6 um at a 0.048 um pitch, less the top's M5 pairs), so the detailed
router has little room there; section 4 gives how it fared.

S23's files are those of the commit that adds this record, in which the
comment of the derating names the runs and the stage also removes an old
congestion report first: the router writes one only when overflow remains,
and S23's build still held S17's. The same files in the project's build
repeated S23's global route (0 overflow, setup -0.4 ps, hold -8.5 ps).

3. Repair at global route: EST-0104
===================================

The top repairs only before the router (FLOW_GRT_REPAIR = 0), since its one
trial of repair after the global route (S16) stopped at once with::

  [ERROR EST-0104] inconsistent parasitics state

Three probes, each a copy of the stage with no extra iterations (the
first global route takes 10 s), traced it:

- X1, the stage as it is: every repair after the global route stops with
  EST-0104, also after the macros' real masters return and the parasitics
  are estimated again.
- X2, without the top's own hook (flow/munising_miu/route_global.tcl),
  which repairs on placement parasitics before the router: repair_design
  after the global route runs.
- X3, without the hook but with one ``estimate_parasitics -placement``
  before the route views are swapped in: EST-0104 again.

So a master swapped after parasitics were estimated in the same session
leaves its nets marked stale, and the global-route parasitics never clear
them. The stage sources a level's hook before it swaps the route views. A
trial stage (F1) that sources the hook after the swap, on S23's settings
with repair after the global route, repaired on global-route parasitics
without error: setup from -0.4 to +3.3 ps, and hold from -8.5 ps (93
endpoints within the 5 ps margin in func, 49 in shift) to +5.1 ps with
98 buffers.

The order is in flow/lib/route_global.tcl, which is an input of the
signed-off tile's global-route stage. A copy of the tile's stage with the
new order (D1) and one with the old (D2), both in build folders other than
the project's, wrote the same database, byte for byte, and the same guides
and timing. Both differ from the tile database that the last rebuild left
in the project's build, in one table of the database file (eight bytes
shorter), with the guides, timing and cell counts equal; the stage run
again in the project's build with the new order wrote D2's database, byte
for byte. A rebuild of the tile from committed files therefore starts its
detailed route from that database whichever order stands, and the new
order is taken, and the top repairs at global route
(munising_miu_GRT_REPAIR = 1). The tile's detailed route then ran again
from that database (23 minutes on eight threads, 0 violations) and wrote
its routed database byte for byte as before, so the tile's ECO, final
stage, views and GDS stayed up to date. ``signoff run
signoff/miu_tile.toml`` on that build of commit 55156dd ended ``SIGNOFF PASS
miu_tile: 27 passed``, with tile run 10's figures (setup +10.9 ps, hold
+5.0 ps, 16.243 mW).

F1, the flow of this record's commit on S23's settings, ended its global
route without overflow (2 minutes) and its repair with setup +0.7 ps and
hold +5.1 ps at global route, with 98 hold buffers and 47,215 cells; the
incremental global route after the repair wrote no congestion report and
no congestion warning. The
antenna repair found no diode cell (``[WARNING GRT-0246] No diode with LEF
class CORE ANTENNACELL found``) and changed nothing, as at the tile.

4. Detailed route from F1
=========================

F1's global route went to the detailed router as the project's build, with
the router's own end (64 iterations at most) on seven threads, beside the
tile's route. It was stopped after its tenth iteration (iteration 9),
1 hour 37 minutes in, since the count no longer fell fast enough to end in
the session:

=========  ==========  ========
Iteration  Violations  Minutes
=========  ==========  ========
0          246,430     18.6
1          22,612      18.7
2          13,770      11.5
3          9,165       10.8
4          8,302       5.9
5          7,710       6.4
6          7,049       6.4
7          6,760       5.7
8          6,670       5.8
9          6,399       7.8
=========  ==========  ========

After iteration 9 the router's table read::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0     12      0     41      0    191      0    334      0
  EOL                 10      0      9      0     12      0     83      0     56      0     27
  Metal Spacing       52      0     11      0     56      0    149      0    158      0    304
  Short               94      2     98      0    126      1    257     15   1964     43   1180
  eolKeepOut          24      0     42      0     44      0    260      0    585      0    159

Shorts on M6 (1,964) and M7 (1,180) fell by less than half from iteration 1
(3,574 and 2,247), while every layer below M5 was nearly clean. The router
writes its violation report only at its end, so these counts have no
places; section 5 places those of a shorter run.

5. Where the router's violations lie
====================================

The same database routed again with the router stopped after its third
iteration (``make munising_miu-gds munising_miu_DRT_ITERATIONS=2
munising_miu_ROUTE_THREADS=14``; the counts of iterations 0 to 2 equal
those of section 4 on seven threads) wrote its 13,770 violations with
their places (5_2_route.drc.rpt). Binned by stretch, on the tile edges'
1.2 um strips (x = 189.69 to 190.89 um and 256.716 to 258.0 um) and
between them:

=====================================  ======  ======  ======
Stretch                                M6      M7      All
=====================================  ======  ======  ======
West tiles' pin edge, 1.2 um           1,058   1,547   3,338
Column                                 64      9       4,025
Stack                                  1,435   363     3,399
East tiles' pin edge, 1.284 um         1,133   570     2,007
=====================================  ======  ======  ======

(All: every layer, vias included; the other 1,001 lie over the tiles.)
By kind and place, the largest groups are:

- 949 M7 shorts between signal nets at the west tiles' pin edge, at
  x = 190.4 and 190.7 um, on both sides of the VSS strap of the column's
  west M7 pair (x = 190.396 to 190.684 um; its VDD strap stands at 190.812
  to 191.1 um), and 381 M7 spacings there between a signal and a strap;
- 666 M6 shorts and 514 M6 end-of-line keep-outs between signal nets over
  the stack: 458 and 318 of them within 1.5 um of its west edge (x < 225
  um), beside the SRAMs' pins and the column's east M7 pair (x = 222.796 to
  223.5 um), and 164 and 185 at its east end (x >= 255.5 um), beside the
  east tiles' edge;
- 505 M6 shorts between a signal net and a tile at the east tiles' edge
  (x = 256.8 to 257.0 um);
- 409 M6 shorts between a signal net and a tile at the west tiles' edge;
- in the column, 1,315 violations on M2 and 1,399 on M3, most of them
  end-of-line keep-outs on M2 (780) and spacings on M3 that name VDD or
  VSS (587).

Every tile pin is on M6 at the tile's column-side edge, 295 of them in
54 um, up to six in a gcell. The global router's view carves the tile's M6
obstruction 1.2 um back from that edge and, with M7 no longer derated,
counts the M7 tracks over the edge strip as free; so nets came down M7
over the strip to their pins, next to the west edge's supply pair, and
ran M6 inside the strip, where only the pins themselves are free in the
tile's real abstract. The M6 and M7 violations at the two pin edges
(4,308 of the 13,770) are of the kinds that fell slowest in section 4.


6. Sign-off on the route of section 5
=====================================

The route of section 5 went on through the ECO stage (which passes the top
through, munising_miu_ECO = 0), the views, the final stage and the GDS.
The final stage's macro gate first failed: the views stage writes the
routed top to DEF and reads it over the tiles' routed abstract, and DEF
has no core area, so read_def took the rows' box, whose south edge lies
0.81 um above the SRAM at the die's south edge. The views stage now carries
the routed core area through DEF (16a4798); the tile's views stage, which
does not go through DEF, wrote the same database again, so the tile's
later stages stayed up to date.

``signoff run signoff/munising_miu.toml --only layout,timing,logic`` on
that build (drc and lvs left out, since the router's violations stand):

.. image:: munising_miu_route_f1.png
   :width: 640

(scripts/layout_png.py on the final database: cells by unit, tiles and
SRAMs by their obstructions.)


============  ========  ===================================================
Check         Verdict   Figures
============  ========  ===================================================
placement     PASS      4 of 4 items
size          PASS      36,883 cells (at most 57,000), tiles not counted
grid          PASS      7 of 7 items
structure     PASS      7 of 7 items
macros        PASS      11 of 11 items
equiv         PASS      6 of 6 items
rtl           FAIL      the pending row's failure is gone: the comparison
                        passes, with 31 of 40,286 compare points on 20,000
                        random cycles; only the stale row fails
crossings     FAIL      192 scan_in ports to u_tile_*.scan_in pins with no
                        [[crossing]] entry in func
parasitics    PASS      3 of 3 items
corners       PASS      11 of 11 items
power         PASS      227.92 mW, 215.32 mW of it in the macros' views
ir            FAIL      VDD 1.568%, VSS 1.722% (at most 1.4%)
clocks        FAIL      the pending row's failures are gone: latency
                        564.6 ps at SS, skew 56.9 ps, port skew 30.4 ps,
                        clock slew 30.1 ps; only the stale row fails
slack         OPEN      setup func SS -12.7 ps at 12 endpoints; hold
                        -17.0 / -21.5 / -25.4 ps at SS / TT / FF
electrical    OPEN      slew over 0.32 ns at 52 pins at SS, 104 at FF
routing       OPEN      35 of 39 rule items fail
sdc           PASS      20 of 20 items
constrained   PASS      19 of 19 items
exceptions    PASS      3 of 3 items
antenna       N/A       the kit has no antenna rules
============  ========  ===================================================

The verdict was ``SIGNOFF FAIL munising_miu``. The pending rows of rtl,
clocks and levels (the last still named the tile's open run of pass 3; the
tile has since passed) are taken out, and the other rows of the top now
give this run's figures (signoff/pending).

- Setup: 12 of 27,499 endpoints fail at SS; the report's five worst start
  at input ports, four of them at res_ready (the enables of clock gates
  _62239_ and _62234_, -12.7 to -6.3 ps, and u_collect.out_data_q[197]) and
  one at job_data[101] (u_job_in.head_q[101], -6.7 ps).
- Hold: the worst paths run from a scan_in port straight to a tile's chain
  input (scan_in[32] to u_tile_2/scan_in[0], -25.4 ps at FF), where the
  port's budget and the tile's hold at its pin meet with no cell of the top
  between them; 28 endpoints at FF in func, 30 in shift.
- Crossings: the same 192 tile chain inputs. The top's constraints take
  setup off the scan inputs in func, so there the check takes each scan_in
  port as asynchronous, and the tile's timing view clocks the pin that it
  feeds. Inside the tile the pin reaches only the SI pin of the chain's
  first flop, which scan_en = 0 leaves unselected, and the top bench drives
  junk on scan_in in func. The top's sign-off configuration now lists them
  (a [[crossing]] of scheme "other" in func, with that reason), and
  ``signoff run ... --only crossings`` on the same build then passed every
  item but the stale pending row, which is taken out; the check prints such
  an entry as listed and not verified.
- Slew: worst at the scan enables of u_kf_store's odd-half registers
  (0.391 ns at SS, 0.410 ns at FF).
- IR drop: the grid of run S12 (M7 pairs 0.288 um wide, every 5.4 um over
  the tiles and none inside the logic column) drops 1.568% on VDD and
  1.722% on VSS, worst in the middle of the west tiles (x = 95.7 um). The
  band floorplan's wider straps read 0.41% and 0.45% at pass 3. The
  narrower straps were taken for the column's routing tracks; over the
  tiles, where the top's own M7 wires use 7 to 10% of the layer, wider
  straps would not cost the column any track.

The project's own checks on the same build (scripts/checks.mk, on four
threads):

- Clock tree (scripts/clock_latency.py, every flop with every tile's SPEF):
  575.6 to 766.7 ps at SS (skew 191.1 ps) and 354.0 to 479.9 ps at FF
  (skew 125.9 ps), against 600 ps and 100 ps; FAIL. The top's 12,344
  registers span 575.6 to 637.6 ps at SS, and each tile's 5,389 flops about
  110 ps (651.8 to 762.3 ps in u_tile_0), so a tile's own spread alone is
  above the skew limit, and the tiles' mean arrivals lie 72 to 83 ps after
  the top registers' mean (603.6 ps).
- Flat timing (scripts/sta_flat.py, func and shift at SS and FF): setup
  -80.34 ps at SS (TNS -8,803 ps), res_ready to the enable of clock gate
  _62239_, and hold -4.69 ps at FF into u_tile_6 (u_dispatch's
  beat_data_q[66] to the tile's downlink_data_q[66]); FAIL. Across the tile
  edges the worst setup is +143.9 ps into a tile and +318.8 ps out of one.
  Sign-off, which times the tiles by their views, read -12.7 ps for the
  same path's endpoint.

7. Trial S24: no M7 over the pin edges at global route
======================================================

S24 tests section 5's reading. The top's hook takes M7 away from the global
router over each tile's pin edge, from 1.2 um inside the tile to 0.3 um
outside it (a region adjustment of 1.0 for each tile), so that nets reach
the pins along M6 from the column and the stack. Everything else is F1's.
Its global route ended without overflow, with setup +4.0 ps and hold
-8.4 ps before the repair at global route and +0.7 ps and +5.1 ps after it.
The detailed router, stopped after its third iteration as in section 5
(seven threads):

===================================  ========  ========
Violations                           F1        S24
===================================  ========  ========
After iteration 0                    246,430   236,853
After iteration 1                    22,612    19,819
After iteration 2                    13,770    11,365
West tiles' pin edge, all layers     3,338     2,355
West tiles' pin edge, M6             1,058     762
West tiles' pin edge, M7             1,547     1,140
Column, all layers                   4,025     4,063
Stack, all layers                    3,399     2,803
East tiles' pin edge, all layers     2,007     1,200
East tiles' pin edge, M6             1,133     768
East tiles' pin edge, M7             570       226
===================================  ========  ========

The east pin edge, which has no supply strap over it, lost 40% of its
violations; the west one lost 29%, and 620 M7 shorts remain there at
x = 190.4 and 190.7 um, the two edges of the VSS strap of the column's west
M7 pair (x = 190.396 to 190.684 um). That strap stands over the outer
0.24 um of the west tiles' pins (x = 190.65 to 190.89 um). The shorts'
places match that overlap, which suggests that the strap, not the global
route, is their cause; it was not traced further. The column's own violations (M2 and M3 beside the
rails) did not change. S24's hook was not committed; its figures stand as
a trial. The next changes this points to are the column's west M7 pair
moved off the pin edge together with S24's region adjustment, and the
rails' M2 and M3 spacings in the column.

8. Run G1: grid, routed tile views and pin edges
================================================

G1 changes four things against F1 at once, each from a cause found in
sections 5 to 7.

- The top is placed, routed and timed on the tile's routed views (run 10)
  from the floorplan on. On the early views F1 met hold at global route and
  missed it by 25.4 ps at sign-off, on ports that run straight to the tiles'
  chain inputs.
- Sign-off's drop analysis puts a macro's current into each of its supply
  pins at the pin's middle. In F1 the current of each tile M6 pin (up to
  3.1 mA in the solver's segment currents) ran 1 to 3 um along that 0.288 um pin to the next M7 strap and then
  along a 0.288 um strap to the chip's M8 straps, 21.6 um apart (M6 0.38 and
  M7 0.401 ohm a square in sign-off). The M7 pairs over the tiles are now
  0.544 um wide, with one pair centred on each tile column's middle. The
  column's east-edge cells, the worst outside the tiles (10.1 mV), sat 4.5
  to 6 um from the last M5 strap, since the SRAMs' 2 um grid halo removed
  the column's M5 pair at x = 222.24 um; the halo is now 0.81 um, the rows'
  own distance from the macros.
- The column's west M7 pair stood over the west tiles' pins. It now stands
  0.7 um east of the pin edge, with a third pair in the middle of the column.
- S24's hook (section 7) was meant to be kept, and M5 is taken from the
  global router over each SRAM's west edge, up to its first M5 strap, in
  the same way. The hook runs while the macros are on their route views,
  whose masters are named ``miu_tile_route`` and
  ``fakeram7_256x256_route``; G1's hook compared the tile's master name
  with ``miu_tile`` exactly, so only the SRAMs' M5 strips took effect, and
  G1 ran without S24's M7 strips. This was found after G1's sign-off
  (section 10).

To judge the grid before routing, F1's final database was given G1's grid
with its signal wires kept, and sign-off's ir check was run on it alone
(``--only ir``). That run found no sign-off of the tile beside it and so
counted the tiles at their Liberty power only (33.1 mW for the die against
228 mW), and scripts/power_sources.tcl found 37 of the 79 VDD straps in that
database, since pdngen worked around the kept wires. Its figures (VSS
0.421%) do not stand; section 9 gives G1's own.

G1's global route ended without overflow after 13 extra iterations (2 min
31 s), with setup at -13.3 ps and hold at +4.7 ps before its repair and
-1.7 ps (one endpoint) and +5.0 ps after it, on 47,412 cells. M7 is 8.0%
used. The detailed router, on 12 threads and without an iteration cap,
went as follows against F1's full route (section 4):

===================  ========  ========
After iteration      F1        G1
===================  ========  ========
0                    246,430   226,964
1                    22,612    17,719
2                    13,770    11,223
3                    9,165     6,503
5                    7,710     5,669
7                    6,760     5,264
===================  ========  ========

G1 was stopped in its eighth iteration. After iteration 7 its violations
were 1,977 shorts on M6, 1,038 on M7, 575 end-of-line keep-outs on M6 and
291 cut spacings on V6, against F1's 2,038, 1,212, 679 and 331 at the same
point. The shorts on M6 and M7 had stood at about 3,000 since iteration 2
in both runs, so they are not a matter of more iterations. Section 5 placed
them at the tiles' pin edges and the SRAMs' west edges. The tile's pins lie
on every free M6 track or every other one along its edge (295 pins at a
step of 1.5 to 2 tracks, flow/miu_tile/floorplan.tcl), so a net leaving a
pin along M6 has a neighbour on the next track or the one after it, and the
vias that take the nets to M5 and M7 must be staggered within a few microns
of the edge.

9. Sign-off of G1 after five router iterations
==============================================

The route of G1 was run again with the router stopped after five
iterations (make override ``munising_miu_DRT_ITERATIONS=4``, 12 threads,
44 min), with the same 5,987 violations as the uncapped run at that point.
The ECO stage then stopped in its setup repair:

.. code-block:: text

   eco: func before            hold     -1.5 ps at 3 endpoints
   eco: 9 signal nets with loads over the slew limit on extracted parasitics
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 311 GRT-0703

The top's ECO is therefore off again (``munising_miu_ECO = 0``), and the
final stage took the routed database as it was. Sign-off ran with
``--only layout,timing,logic`` (drc and lvs not run), with the tile's own
sign-off in place for its power:

===========================  ==========================  ==========================
Item                         F1, 3 iterations            G1, 5 iterations
===========================  ==========================  ==========================
Router violations (signoff)  13,770 (router)             6,737
Setup, func SS               -12.7 ps, 12 endpoints      -34.5 ps, 20 endpoints
Hold, worst corner           -25.4 ps FF, 28 endpoints   -1.5 ps FF, 3 endpoints
Slew pins over 0.32 ns, SS   52                          80
IR drop VDD / VSS            1.568% / 1.722%             0.950% / 1.028%
Power                        227.9 mW                    228.1 mW
Clock latency / skew         564.6 ps / 56.9 ps          598.3 ps / 70.2 ps
Port skew                    30.4 ps                     37.6 ps
===========================  ==========================  ==========================

IR drop now passes on both nets, and the pending row goes; the worst points
are the tiles' middle pins (6.65 mV at u_tile_7, 7.2 mV at u_tile_5). The
hold misses on the tiles' chain inputs are gone with the routed tile views;
the three left are 1.5 ps at FF on u_cfg_decoder.record_q[4][5] to the
write data of SRAM e1. Setup misses on res_ready to the clock gates' copies
at the trunk taps (_62234__E3 and others), which the repair at global route
had brought to -1.7 ps; the routed wires cost them 33 ps. The slew misses
are the scan enables of u_kf_store's flops (0.387 ns at SS, 0.409 ns at FF)
and one placement buffer (place9896, 0.395 ns). The ECO stage was written
for exactly these three classes, so its GRT-0703 stop is the next fix after
routing. Placement, size, grid, structure, crossings, equiv, parasitics,
corners, macros, rtl, power, exceptions, constrained, clocks and sdc pass.
The project's own scripts on G1 read a clock tree of 597.7 to 770.0 ps at
SS over every flop (skew 172.3 ps; FF 368.5 to 483.8 ps, 115.3 ps) and flat
timing of -73.07 ps setup (func SS) and -1.47 ps hold (FF).

10. Run G3: S24's strips restored, M7 blocked over the pins
===========================================================

G1's hook compared the tile master's name with ``miu_tile``, while the
tiles are on their route views (``miu_tile_route``) when the hook runs, so
S24's M7 strips over the tiles' pin edges were never set (section 8). A
rerun of G1 with only M7 routing obstructions added (run G2) wrote the
same global route and the same 226,964 violations after the router's first
iteration, since the obstructions were skipped by the same comparison. G2
was stopped, and G3 matches the tile's master name by pattern.

G3 keeps G1's grid and views and adds, at the global-route stage:

- S24's M7 region adjustment of 1.0 over each tile's pin edge, from 1.2 um
  inside the tile to 0.3 um outside it, now in effect.
- An M7 routing obstruction over each tile's pin strip, from 0.6 um inside
  the tile to 0.1 um outside it. In G1 the detailed router still reached the
  pins through V6 from M7 above them, where the pads of neighbouring pin
  tracks short (526 M7 shorts within the west tiles' strip after five
  iterations), and jogged on M6 into the tiles' obstruction (478 shorts with
  the tile instances at the west edge, 506 at the east edge). With M7
  blocked there, each pin is reached along M6 from outside the tile.

Its global route ended without overflow after 12 extra iterations, with
setup +6.6 ps and hold +5.0 ps after the repair at global route.

The detailed router, on 12 threads, against G1:

===================  ========  ========
After iteration      G1        G3
===================  ========  ========
0                    226,964   200,101
1                    17,719    22,521
2                    11,223    11,809
3                    6,503     6,935
4                    5,987     6,070
M6 shorts, it. 4     2,054     1,162
M7 shorts, it. 4     1,116     434
M2 to M5 shorts      482       1,770
===================  ========  ========

The shorts on M6 and M7, which had not moved with iterations in F1 and G1,
fell by half, and the lower layers took about as many more, so the total
stayed where it was. In G3's report 5,260 of the 6,070 violations lie within
1.3 um of a tile's pin edge, 2,005 of them at x = 256 to 257 um, between
the stack's east edge and the east tiles' pins. There the first M7 pair of
the east tiles' grid stands 1.3 um west of the blocked strip (x = 254.08 to
255.30 um) and the SRAMs' own M5 straps run at 2.7 um, so the nets that
leave the east tiles' pins along M6 have little room to change layer before
they cross the stack. The obstructions stay in the top's database and so
in its abstract view as well; that was not yet reviewed.

G3 went through the final stage with its ECO off and was signed off as G1
(``--only layout,timing,logic``, drc and lvs not run):

===========================  ==========================  ==========================
Item                         G1                          G3
===========================  ==========================  ==========================
Router violations (signoff)  6,737                       6,291
Shorts in sign-off's trace   2,130                       1,433
Setup, func SS               -34.5 ps, 20 endpoints      -37.5 ps, 15 endpoints
Hold, worst corner           -1.5 ps FF, 3 endpoints     +0.8 ps
Slew pins over 0.32 ns       80 SS, 31 TT, 38 FF         73 SS, 46 TT, 56 FF
IR drop VDD / VSS            0.950% / 1.028%             passes, worst 1.028%
Clock latency / skew         598.3 ps / 70.2 ps          581.8 ps / 67.0 ps
===========================  ==========================  ==========================

Sixteen checks pass; routing, slack and electrical stay open. The setup
misses are the same res_ready paths to the trunk's gate copies (_62240__E3
worst), and the slew misses the same placement buffers and u_kf_store scan
enables, which wait for the ECO. The project's own clock and flat timing
scripts were run on G1 only (section 9 and the pending list).

ECO stage on the top
--------------------

The ECO's stop in section 9 was traced on G1's routed database in a session
of its own. Setup repair's first move removed the repeater wire14837
between the input buffer of res_ready and its first gate. Removing a buffer
merges its two nets, and the incremental global router then joins their
global routes at the buffer's pins; the ECO session holds no global routes,
since ``global_route -start_incremental`` on a database read from disk does
not load the guides stored in it, so the join stops with GRT-0703. The
tile's three ECO rounds removed no buffer, which is why they never met it.
With ``-skip_buffer_removal`` on the setup repair, the ECO ran through its
repairs and the incremental global route (setup -34.2 to -24.8 ps, hold
-1.5 ps to +5.0 ps on estimates for the touched nets); its detailed route
was stopped in its first pass by a 12 GB memory guard and was not judged.
That run showed a second fault: the clock-leaf split takes the tiles' clock
pins for register clock pins and put u_tile_1 and u_tile_4 behind a
BUFx12f placed at the middle of the tile's outline, which took hold to
-82.1 ps at 126 endpoints before repair. Both changes are in the shared
ECO script, which the signed-off tile runs as well, so they were not made
in this pass.

Tile clock tree
---------------

A trial at the tile's tree stage looked at the tile's 110 ps spread. The
stage loads SS and FF together, so its latency report pairs the FF minimum
with the SS maximum (170.3 to 390.5 ps); at SS alone the tree stage spans
337.6 to 392.1 ps (54.5 ps). The tree builder balances the clock gates'
branches a delay buffer at a time: branches under the 128-flop gates reach
345 ps on average, those under 32-flop gates with three delay buffers
391 ps. It also moves the root gate 93 um from the clock pin to the tile's
middle and pads the ungated and receive branches with 14 and 11 delay
buffers on short nets. Routing then adds 37 to 47 ps to every gated branch
and about 5 ps to the delay chains, and the tile's ECO delays 35 flops'
clocks by up to 44 ps. Rebalancing after the tree by timing (the last delay
buffer off each late chain, pads before the highest early cells) took the
tree stage to 350.7 to 377.6 ps (26.9 ps) and 51.5 ps on global-route
parasitics, with 28 more clock buffers and 458 fewer hold buffers. Since
routing's share stays, that alone does not bring the routed tile under the
100 ps over every flop, and it was not taken into a build.

11. Runs E1, H1 and E2: supply pairs off the pin edges, dispatcher RTL
======================================================================

H1 is the first top built from an empty build folder on this commit's
files: the dispatcher that prefers a tile holding no job (miu_dispatch),
the SRAM's setup and hold checks derated by 10%, the ECO's two fixes of
section 10 (which the rebuilt tile ran through with run 10's sign-off
figures), and one rule for the M7 supply pairs: every pair keeps 2 um from
a tile's pin edge. That rule takes out the east group's pair 1.4 um short
of the east tiles' pins (x = 254.08 to 255.30 um) and moves the column's
west pair from 0.7 to 2 um east of the west tiles' pins, which leaves 78
straps a net. The router now stops after five iterations in the committed
configuration (``munising_miu_DRT_ITERATIONS = 4``), so that make rebuilds
the database that sign-off judges.

E1 ran the same files on the tile's early views while the tile routed, on
six router threads. Both global routes ended without overflow, E1 after 11
extra iterations (+7.2 ps, +4.6 ps after repair) and H1 after 12 (+12.2 ps,
+5.0 ps). The detailed router against G1 and G3 (section 10):

===================  ========  ========  ========  ========
After iteration      G1        G3        E1        H1
===================  ========  ========  ========  ========
0                    226,964   200,101   159,502   149,242
1                    17,719    22,521    21,169    21,542
2                    11,223    11,809    11,940    11,618
3                    6,503     6,935     7,150     6,781
4                    5,987     6,070     5,884     5,730
===================  ========  ========  ========  ========

H1's route took 46 min 45 s on 12 threads with a peak of 22.6 GB. Its
5,730 violations lie as follows (router's report, 1.3 um each side of a
tile pin edge, 1.5 um at the stack's west edge):

=====================================  ======  ======
Stretch                                E1      H1
=====================================  ======  ======
East tiles' pin edge (x = 256.878)     3,672   3,447
West tiles' pin edge (x = 190.89)      1,434   1,355
Stack's west edge (x = 223.628)        479     673
Over the stack                         179     154
Over the tiles                         94      71
Column                                 26      30
=====================================  ======  ======

Keeping the pairs off the pins moved the count little, and the east edge
still holds 60% of it. There the SRAMs, whose obstruction covers M1 to M4 over
the whole macro, abut the tiles, so the nets to the east tiles' pins can
change layer only on M5 to M7 over the SRAMs, and the router leaves wires
and vias inside the tiles' outline: shorts with the tile instances on M2 to
M6 at x = 256.9 to 257.6 um (1,062 in H1) and end-of-line keep-outs on M5
and M6 between neighbouring pin tracks (615). At the west edge the rows
end 0.81 um from the tiles, so every layer is free in that strip, and the
count is a third of the east edge's.

H1 went through the ECO stage (off), the final stage and the abstracts,
and sign-off ran in full on it, drc and lvs included, with the tile's own
sign-off in place for its power (first run 47 min on eight jobs):

.. code-block:: text

   SIGNOFF FAIL munising_miu (not signed off): 23 passed; failed: gatesim, record;
   open: routing, drc, lvs, slack, electrical

===========================  ==========================  ==========================
Item                         G3, 5 iterations            H1, 5 iterations
===========================  ==========================  ==========================
Router violations (signoff)  6,291                       5,912
Setup, func SS               -37.5 ps, 15 endpoints      -11.4 ps, 3 endpoints
Setup to outputs, func SS    n/r                         -7.6 ps (res_valid)
Hold, worst corner           +0.8 ps                     -0.7 ps FF, 2 endpoints
Slew pins over 0.32 ns       73 SS, 46 TT, 56 FF         68 SS, 44 TT, 76 FF
IR drop, worst net           1.028%                      1.028%
Power                        228.08 mW                   228.05 mW
Clock latency / skew         581.8 ps / 67.0 ps          605.4 ps / 64.0 ps
DRC                          not run                     743 markers, 18 rules
LVS                          not run                     73 shorts
===========================  ==========================  ==========================

The res_ready paths to the trunk's gate copies, G3's worst, now meet; the
setup misses are three job_data bits into the skid buffer's head register
and the hub reset register to res_valid. The hold misses are 0.7 ps at FF
on two scan inputs of the head register. The SRAM checks are derated now
and show no miss. The gate-level simulation failed in the bench's scan run
only: the routed top's collector flops, shifting, pulsed up_grant to a tile
that the simulation takes from RTL, and the tile's protocol assertion
stopped the run in the second shift cycle. The bench now turns the
design's assertions off from the rise of scan_en until the hub leaves the
reset that follows, and all 48 gate-level runs pass on both netlists with
that bench. The record check failed on runs/signoff.csv, which still held
pass 3's figures of the band floorplan.

A second full sign-off on the same build with that bench and
``--record`` gave gatesim 24 of 24 and renewed runs/signoff.csv. The
project's own scripts on H1 read:

===========================  ===============================================
Check                        H1
===========================  ===============================================
Clock tree, every flop       614.5 to 782.4 ps at SS, skew 167.9 ps (FF 380.3
                             to 495.3 ps, 115.1 ps); each tile spreads about
                             110 ps, its mean 42 to 56 ps after the top's
Idle power                   5.2% of full load, 10.7 of 207.7 mW at TT
Scan shift                   224 chains of 336 to 387 flops, 77,048 flops
Chain and tile pins          no difference
Timing models, tile          pass, worst -2.16 ps of 8.20 ps at FF
Timing models, top           1,355 misses: no scan_in setup arc, the tiles'
                             own trees left out of the clock-tree arc,
                             res_data[126] 16.5 ps low at FF
===========================  ===============================================

Trial E2 tests the cause at the east edge. It is H1 with a routing channel
of 1.566 um between the SRAM stack and the east tiles, taken from the logic
column (32.738 to 31.172 um), so that the die and the rows stay as they are
and no row fits in the channel beside the macros' 0.81 um halos. Its global
route ended without overflow after 13 extra iterations (-9.2 ps and
-13.0 ps before repair). Its first detailed route was killed by the kernel
when memory ran out during a full sign-off of H1. The second, on six
threads beside the sign-off runs, took 1 h 17 min (peak 19.5 GB):

===================================  ========  ========
After iteration                      H1        E2
===================================  ========  ========
0                                    149,242   125,737
1                                    21,542    17,737
2                                    11,618    8,868
3                                    6,781     3,877
4                                    5,730     3,244
East tiles' pin edge, 1.3 um         3,447     1,567
West tiles' pin edge, 1.3 um         1,355     1,180
Stack's west edge, 1.5 um            673       122
===================================  ========  ========

The channel halves the east edge's count and takes the total after five
iterations from 5,730 to 3,244, the lowest of any run. E2 was neither timed
after its route nor signed off. The channel narrows the column, whose
vertical layers limited the global route before (section 2), and it is not
yet in the committed floorplan.

.. image:: munising_miu_route_h1.png
   :width: 480
   :alt: run H1 after its five router iterations, tiles in green, SRAMs in red and the hub's units in colour

12. Run I1: lane choice in the dispatcher
=========================================

I1 is H1's flow and floorplan on the dispatcher RTL of c353b9e, in which the
next job goes to an empty lane with an enabled tile that holds no job when
there is one. The tile is unchanged, and its routed views of run 10 stand.
The top was synthesized again and built from synthesis to GDS in the same
build folder, with the router stopped after five iterations and the ECO off
as in H1. The floorplan sizes the logic column from the synthesized cell
area (6,978.1 um2 against H1's 6,943.2 um2), so the column is 32.954 um, the
die 447.984 x 337.230 um (151,074 um2) and the east tiles' pin edge 0.216 um
further east than in H1.

Global route ended without overflow after 12 extra iterations, as in H1,
and read better timing: +26.0 ps and +4.7 ps before repair, +31.2 ps and
+5.0 ps after it (H1 +12.2 ps and +5.0 ps). The detailed router took 46 min
50 s on 12 threads (peak 22.3 GB) and ended higher than H1:

===================  ========  ========
After iteration      H1        I1
===================  ========  ========
0                    149,242   207,708
1                    21,542    27,021
2                    11,618    15,447
3                    6,781     9,693
4                    5,730     8,193
===================  ========  ========

The router's report places the violations as follows (1.3 um each side of
a tile pin edge, 1.5 um at the stack's west edge). The east edge lies at
x = 256.878 um in H1 and 257.094 um in I1, the stack's west edge at 223.628
and 223.844 um.

=====================================  ======  ======
Stretch                                H1      I1
=====================================  ======  ======
East tiles' pin edge                   3,447   5,928
West tiles' pin edge (x = 190.89)      1,355   1,468
Stack's west edge                      673     324
Over the stack                         154     211
Over the tiles                         71      245
Column                                 30      17
=====================================  ======  ======

The growth lies almost wholly at the east edge, where the SRAMs abut the
tiles (section 11): 1,447 shorts with the tile instances on M2 to M6 and
1,107 end-of-line keep-outs on M5 and M6 there. The floorplan did not
change in form, so the cause is the one found in H1, and the count at that edge
moves from run to run with the placement of the hub logic (G1 5,987, G3
6,070, H1 5,730 and I1 8,193 in all). The channel of trial E2 is the remedy
found so far and is not in the committed floorplan.

Sign-off ran in full on I1 (drc and lvs included). The first run failed the
levels check, because the tile's sign-off report predates the dispatcher
file that both levels list; the tile's sign-off was run again on the same
routed tile (SIGNOFF PASS miu_tile, 27 checks) and the top's again with
``--record``:

.. code-block:: text

   SIGNOFF OPEN munising_miu (not signed off): 24 passed; open: routing, drc, lvs,
   slack, electrical

===========================  ==========================  ==========================
Item                         H1, 5 iterations            I1, 5 iterations
===========================  ==========================  ==========================
Router violations (signoff)  5,912                       8,654
Setup, func SS               -11.4 ps, 3 endpoints       +16.3 ps
Setup to outputs, func SS    -7.6 ps (res_valid)         +57.1 ps (job_ready)
Hold, worst corner           -0.7 ps FF, 2 endpoints     -0.5 fs FF, 1 endpoint
Slew pins over 0.32 ns       68 SS, 44 TT, 76 FF         76 SS, 55 TT, 75 FF
IR drop, worst net           1.028%                      1.028%
Power                        228.05 mW                   228.22 mW
Clock latency / skew         605.4 ps / 64.0 ps          596.4 ps / 67.1 ps
DRC                          743 markers, 18 rules       1,090 markers, 18 rules
LVS                          73 shorts                   64 shorts
===========================  ==========================  ==========================

Setup now passes at every corner and mode, with job_data[97] into the skid
buffer's head register as the worst path. The one hold miss is job_data[354]
into u_job_in.spare_q[354] at FF, 0.5 fs short, in func and shift alike.
The slew misses are the scan enables of u_kf_store's data registers (worst
u_kf_store.odd_q[61] SE, 0.486 ns at SS), which the ECO stage would repair
on extracted parasitics. The LVS shorts include VDD to VSS through signal
nets at the west tiles' pin edge (_01194_ and _01286_ at x = 190.3 um).

The project's own scripts on I1 read:

===========================  ===============================================
Check                        I1
===========================  ===============================================
Clock tree, every flop       592.2 to 778.4 ps at SS, skew 186.2 ps (FF 366.6
                             to 489.9 ps, 123.3 ps); each tile spreads about
                             110 ps, its mean 42 to 61 ps after the top's
Flat timing                  setup -73.00 ps at SS (TNS -4,202.39 ps), hold
                             +1.29 ps at FF; the worst paths run from
                             u_reset_ctrl.tile_reset_q into u_tile_8
Idle power                   5.2% of full load, 10.9 of 207.9 mW at TT
Scan shift                   224 chains of 336 to 387 flops, 77,048 flops
Chain and tile pins          no difference
Timing models, tile          pass, worst -2.16 ps of 8.20 ps at FF
Timing models, top           1,355 misses: no scan_in setup arc, the tiles'
                             own trees left out of the clock-tree arc,
                             res_data[203] 14.1 ps low at FF
Utilization, top             44.4% at the start, 52.0% final
SLVT flops                   99 a tile, 1 in the top, 1,189 in the macro
Four-state reset             3 runs pass
===========================  ===============================================

Flat timing now misses where H1's paths into the tiles met. Its worst path
leaves u_reset_ctrl.tile_reset_q through place12093 (BUFx3, 75.9 fF, which
drives four tiles' rst_n pins) and reaches the output of u_tile_8's input
buffer (input306) 523.6 ps later, with a slew of 194 ps at the driver, then
fans out through the tile's reset buffers to u_tx's data registers (-73.00
ps at up_data_q[38]). Sign-off, which times the tiles through their Liberty
views, reads +16.3 ps on the same database. The two differ on that reset net;
it was not traced further in this run.

.. image:: munising_miu_route_i1.png
   :width: 480
   :alt: run I1 after its five router iterations, tiles in green, SRAMs in red and the hub's units in colour
