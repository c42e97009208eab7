=====================================
munising_miu: first global route
=====================================

The first clock-tree database of the top (RTL 8863322, flow be04c1a with the
legalization fallback of the next commit, on the routed tile's views) was
taken to global routing. It was the first global route of the top. Figures
are from ``build/flow/munising_miu/cts.log`` and a global route of the same
database without the stage's extra iterations (``global_route
-congestion_iterations 0 -allow_congestion``, the layer adjustments of
``flow/lib/route_global.tcl``).

Clock tree
==========

The tree is the placed trunk of ``flow/lib/clock_trunk.tcl``: 138 gate
copies over 16 taps, the builder below the copies only, and three rounds of
delay pads. At SS with placement parasitics::

  trunk: 12352 top registers 651.5 / 673.5 / 706.8 ps (min / median / max); tile pins 340.0 to 357.9 ps
  trunk: all registers, the tiles' by their view, 637.0 to 734.8 ps, skew 97.7 ps

The tile pins grew from 294.4 to 321.0 ps before the pads to 340.0 to
357.9 ps after them: a pad in front of a tile buffer was slower than the
24 ps allowed for it, and each round padded the others to the new latest
pin. The next run pads a tile buffer only where it is more than 8 ps plus a
whole pad early. Hold repair after the tree added 4,008 buffers for 1,529
endpoints, and the area north of the SRAM stack (12 um of rows) then had no
room: legalization failed with its default reach and moved cells up to
160 um with the wider one. After repair the stage read::

  wns                  -121.0 ps
  hold_wns             -201.6 ps
  hold_violations         283
  utilization            60.7 %

Of the 864 hold endpoints before repair (SS, placement parasitics), 217 were
SRAM data inputs (to -80.1 ps, the SRAM's own 50 ps hold) and 647 were port
registers (u_job_in spare_q and head_q, u_cfg_decoder in_data_q, to
-61.1 ps). The next run clocks each SRAM 60 ps ahead of the registers.

Global route
============

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              354262        293705           82.91%            16 /  1 / 90729
  M3              517799        360512           69.62%             2 / 17 / 89785
  M4              460816        460366           99.90%            58 /  2 / 169900
  M5              551847        343278           62.21%             2 / 16 / 88766
  M6              498159        357929           71.85%             8 /  1 / 87591
  M7              436373        209725           48.06%             0 /  9 / 25501
  Total          2819256       2025515           71.85%            86 / 46 / 552272

The stage's own run (50 extra iterations) had not converged after 12
iterations and 40 minutes and was stopped. Of the first 20,000 entries of
the congestion report, 35,091 overflow units lie over the tiles on gcells of
zero capacity: nets that the router took straight across a tile, where the
top has only M7, which runs vertically. The top has no horizontal layer over
the tiles, so every wire between a tile and the hub runs along the strip.

Nets whose pins span a vertical cut through the strip, counted on the same
database:

=========  ===========
cut x, um  nets across
=========  ===========
30         864
92         1,228
150        1,558
182        1,612
240        2,126
270        2,087
330        1,373
390        474
=========  ===========

The strip of 25.11 um has about 49 horizontal tracks per um on M2, M4 and
M6 after the layer adjustments, 1,230 in all, so its busiest cut needs 1.7
times its tracks before the strip's own logic is wired. The strip height
that scripts/outline.py derives for 52% of the free core (25.11 um in this
floorplan, 27.27 um in the outline of the specification) is therefore not
routable: the strip height is set by the tile links, not by the hub's cells.

Change
======

The strip is 62.1 um tall (``flow/munising_miu/floorplan.tcl``), where the
busiest cut uses about 70% of the horizontal tracks. This lowers the top's
utilization and its aspect ratio below the specification's 52% and 1.3:1,
and the outline recorded at RTL freeze no longer holds; both stay open in
signoff/pending.

Second build: the 62.1 um strip
================================

The placed database of the 62.1 um strip (flow 0afb815) was routed the same
way without extra iterations::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              748381        204684           27.35%            16 /  1 / 25586
  M3             1022883        304322           29.75%             1 / 11 / 15248
  M4              903599        433795           48.01%            68 /  1 / 128823
  M5              958564        248579           25.93%             2 / 15 / 20467
  M6              781082        205452           26.30%            11 /  1 / 17694
  M7              686369        136983           19.96%             1 /  5 / 3817
  Total          5100878       1533815           30.07%            99 / 34 / 211635

Of the first 20,000 entries of its congestion report, the strip holds 65
overflow units west and east of the stack, 4,432 where it passes the stack,
4,253 in the channel and 48,032 over the tiles, 47,072 of them on gcells of
zero capacity. Of those over the tiles, 28,790 lie within 10 um of the tile
edges that face the strip (y = 160 to 167.67 um and 229.77 to 240 um),
where the tiles' pins sit inside their bloated obstructions, and 7,915 at
the north edge over the tile columns (y = 370 to 397 um), where the tiles'
M7 scan pins enter. The nets named most often there are the downlinks (dn_data), the
tiles' scan pins and the SRAM data.

The stage's own route of the clock-tree database ran 15 extra iterations and
began a second round with the clock rules dropped, in 45 minutes, without
converging, and was stopped. The top now stops global routing after 3 extra
iterations (``munising_miu_GRT_ITERATIONS``) and leaves pin access to the
detailed router, which is stopped after 24 iterations
(``munising_miu_DRT_ITERATIONS``).

The route stage on the 62.1 um strip
=====================================

The stage (flow 12beb21) took the clock rules off 254 nets, which had made
the router restart its iterations nine times in 36 minutes as it dropped a
few at a time, and stopped after 3 extra iterations::

  M2              748290        235550           31.48%            8 /  0 / 27282
  M3             1022883        343144           33.55%            1 /  9 / 13890
  M4              903599        401014           44.38%            9 /  1 / 24222
  M5              958564        297682           31.05%            1 / 12 / 10188
  M6              781082        300664           38.49%            6 /  1 / 14292
  M7              686369        165380           24.09%            1 /  6 / 3600
  Total          5100787       1743434           34.18%           26 / 29 / 93474

Of the first 20,000 entries of its report, 11,534 overflow units lie over
the tiles away from their edges, 6,354 at the north edge over the tile
columns, 3,834 in the gcell rows at the tile edges that face the strip,
3,660 where the strip passes over the SRAM stack, 3,108 over the stack
elsewhere and 2,161 in the channel; the strip west and east of the stack
holds 53. With global-route parasitics the stage read, before repair::

  wns                  -162.0 ps
  hold_wns              -33.9 ps
  hold_violations         72

The worst path runs from a tile's scan_out pin to the top's scan_out port
over 167 um of M7, against the port's 0.333 ns budget in func. Repair then
placed wire buffers on long nets over the tiles, where no row is free, and
legalization moved seven of them up to 169.6 um. The incremental global
route after repair had run for more than 40 minutes when this record was
written.

The placement picture (``runs/munising_miu_place.png``) shows the hub's
cells gathered west of the stack and at the east end, with most of the
62.1 um strip empty. Timing-driven placement at a density of 0.8 packs the
index unit, the dispatcher and the store beside the SRAM pins, so the nets
between the eastern tiles and that cluster cross over the stack on M6, the
only horizontal layer there.

Placement density
=================

The top was placed again with a target density of 0.5 in place of 0.8 (same
flow as 0afb815, ``munising_miu_PLACE_DENSITY=0.5`` on make's command line,
in a build folder of its own). The hub's cells then spread over more of the
strip on both sides of the stack, placed slack was -0.4 ps (one endpoint)
against -23.6 ps, and the global route without extra iterations read a total
overflow of 212,980 against 211,635 (M4 134,880 against 128,823). Density
does not lower the overflow, which the gcells at the tile pins and the north
edge dominate, so the flow keeps 0.8.

Layers that the global router took away
=======================================

The capacities that the global router stores after a route without extra
iterations (``dbGCellGrid``, clock-tree database of 0afb815) show every gcell
over the tiles full on every layer, M7 included, although the tile's
abstract obstructs only M1 to M6 and the top may route M7 over the tiles::

  tile 0 (x 5 to 55, y 240 to 390 um)   M6 cap 206,096  use 206,096  full 23,144 of 23,144
                                        M7 cap 206,192  use 206,192  full 23,144 of 23,144
  strip west of the stack              M7 cap 183,600  use  72,726  full    816 of 20,604

The router takes away the layer above a macro's highest obstruction as
well. With a copy of the tile's abstract that leaves out the M6 obstruction,
and a region adjustment of 1.0 on M6 over each tile in its place, the
router's M7 resources rose from 885,775 to 3,486,960; with a copy of the
SRAM's view without its M4 obstruction, M5 rose from 1,165,475 to
1,370,795. Without M7 over the tiles, each of the 384 tile scan wires from
the north edge, and every SRAM wire that spilled over a tile, counted
overflow on every gcell it crossed.

=========================================  ===========  ===========
Global route of the same database          0 extra      3 extra
=========================================  ===========  ===========
Stock views                                211,635      93,474
Tile view without its M6 obstruction       188,348      67,617
=========================================  ===========  ===========

After 3 iterations with the tile's view, the overflow left lay on the
horizontal edges over the north tiles (scan wires that turned before they
reached the strip, and SRAM wires north of the channel), M4 26,010 and M6
39,068, with M7 at 815.

``flow/lib/route_global.tcl`` now writes such a view of each macro (without
its highest obstruction layer, with a copy of its Liberty under the view's
name, which the timing engine needs to swap masters), routes on the views
with a region adjustment of 1.0 on that layer over each instance, and swaps
the real masters back before the guides and the database are written. The
top runs 20 extra iterations. The repair at global route, and the antenna
repair after it, are skipped on the top (``munising_miu_GRT_REPAIR``),
because the incremental global route that each ends with had not finished
after two hours on the stock views.

The stage on the route views
============================

The stage (flow 8779e4f, 20 extra iterations, no repair) ended with more
overflow than 3 iterations had left, almost all of it on M6::

  M2              748290        272554           36.42%            5 /  1 / 667
  M3             1022883        397076           38.82%            0 / 13 / 4696
  M4              904316        399488           44.18%           11 /  1 / 4121
  M5             1129098        452187           40.05%            2 / 11 / 6060
  M6              798931        351452           43.99%           20 /  1 / 91480
  M7             2699088        351745           13.03%            2 /  7 / 4728
  Total          7302606       2224502           30.46%           40 / 34 / 111752

A run of the same setup outside the flow gave 113,245. Its congestion report
puts the overflow in the column of the SRAM stack, in the strip and above
and below it (x = 160 to 240 um, y = 120 to 280 um), and on horizontal runs
over the tiles beside the column. The column carries both the SRAMs' wires
and every link of the eastern tiles, which crosses the stack on M6, the only
horizontal layer over the SRAMs. The detailed route of that guide read
11,190 violations at 10% of its first iteration after 4 minutes and was
stopped.

SRAM stack at the east end
==========================

The floorplan was built again with the six tile columns abutted from the
west edge and the channel and the stack at the east end, so that only the
result bus crosses the stack, on M6 (same netlist, experiment build).
Placed and through the tree, its global route on the route views read::

  iterations          0 extra    3 extra    6 extra    10 extra
  total overflow      n/a        27,576     24,044     24,238

After 3 iterations M3, M5 and M7 held 337 units between them and the strip
616 of the report's entries. The rest lay on horizontal runs at the north
edge over tile columns 3 to 5: the buffers of the tiles' scan ports, which
stand on M7 over the tiles, had been placed at the nearest rows, the north
end of the channel, so each port's wire ran along the north edge over the
tiles::

  scan_out[48]: output1134/Y at (372.384, 387.45), port at (202.752, 397.2)
  scan_in[150]: input540/A at (372.384, 394.2), port at (221.44, 397.2)

``flow/munising_miu/place.tcl`` now moves each of those 384 buffers into
the strip straight below its port after global placement, and the flow
places the stack at the east end (``flow/munising_miu/floorplan.tcl``).
The result pins are on M6 alone, which crosses the SRAMs. The top stops
global routing after 8 extra iterations.

At the tree, the experiment build read -375.9 ps of setup slack, on the
top's own scan input ports at the east end of the north edge into the first
flops of their chains at the west end of the strip, against -44.2 ps with
the stack in the middle.

The stage with the stack at the east end
========================================

The route stage of 1ae7a5a (8 extra iterations, no repair) left 2,345 gcell
edges of overflow, 1,996 of them on M6, and before repair read -728.2 ps of
setup slack at 7 endpoints, all of them the top's scan inputs into the heads
of their chains, and -74.9 ps of hold at 127 endpoints::

  M2              742274        268347           36.15%            4 /  0 / 30
  M3             1018285        316713           31.10%            0 /  8 / 59
  M4              899311        416213           46.28%            3 /  0 / 178
  M5             1124989        320154           28.46%            1 /  4 / 39
  M6              801837        301268           37.57%            4 /  1 / 1996
  M7             2699784        178806            6.62%            0 /  4 / 43
  Total          7286480       1801501           24.72%           12 / 17 / 2345

Of the report's 1,737 entries, 1,547 horizontal units lie over the tiles on
gcells of zero capacity, and 552 in the strip. The detailed route took
46 minutes on 12 threads for its first pass and left 40,708 violations::

  [INFO DRT-0199]   Number of violations = 40708.
  [INFO DRT-0267] cpu time = 08:30:42, elapsed time = 00:46:26, memory = 14392.12 (MB), peak = 17938.61 (MB)

Its later passes, the final stage, the GDS and the sign-off run of the top
had not run when this record was written.

First detailed route, on the tile's early views (9642599)
=========================================================

The top is now placed, routed and timed on the tile's early views, written
after the tile's tree with placement parasitics (``miu_tile-abstract_early``),
so that it is built while the tile routes; the GDS takes the tile's routed
layout and sign-off times the top on the tile's routed views. The early views
gave a tile tree path of 297.8 to 364.4 ps at SS; the routed views give 296.2
to 377.5 ps (``runs/miu_tile_route.rst``, run 4).

The tree stage placed the trunk as before::

  trunk: 12348 top registers 721.0 / 765.9 / 827.2 ps (min / median / max); tile pins 409.6 to 432.5 ps
  trunk: all registers, the tiles' by their view, 707.4 to 827.2 ps, skew 119.9 ps; SRAM clock pins 754.7, 690.1, 697.4, 694.3 ps

Global route (8 extra iterations, no repair) left 2,194 gcell edges of
overflow, 1,837 of them on M6, and read -110.7 ps of setup at 5 endpoints
(scan_out[195], [199] and [197], the scan input of u_job_in.head_q[347] and
one clock-gate enable) and -48.7 ps of hold at 125 endpoints::

  M2              775865        264595           34.10%             5 /  1 / 27
  M3             1060405        321024           30.27%             0 /  9 / 70
  M4              931102        419695           45.08%             3 /  0 / 206
  M5             1155439        330455           28.60%             1 /  3 / 34
  M6              821794        300847           36.61%             5 /  0 / 1837
  M7             2699784        160477            5.94%             0 /  2 / 20
  Total          7444389       1797093           24.14%            14 / 15 / 2194

The router ran beside the tile's on five threads and stopped after two
iterations, as set for this first pass: 41,136 violations after the first
(42 min) and 9,504 after the second (45 min), in 1 h 48 min with the
database written, and no antenna violation in its own check. The ECO stage
is off for the top (``munising_miu_ECO = 0``). The final stage's timing at SS
and FF on the early tile views read -108.9 ps of setup at 36 endpoints and
-80.7 ps of hold at 267 endpoints. The GDS merges the routed tile.
