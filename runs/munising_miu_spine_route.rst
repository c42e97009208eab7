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
