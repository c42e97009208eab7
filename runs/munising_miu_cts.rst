===================================
munising_miu: first clock-tree runs
===================================

The top's first clock trees were built on a development placement of the top
(RTL 8863322, flow c1e1299) whose tile abstract was written from the tile's
global-route database with propagated clocks and placement parasitics. The
tile's clock-tree path in that view is 297.8 ps (min) to 364.5 ps (max) at
SS. That placement met setup at SS by +32.6 ps with ideal clocks, at 54.7%
of the core that the macros leave free. All clock figures below are at SS
with placement parasitics. None of these trees
meets the insertion delay of 600 ps or the skew of 100 ps, and the top was
not taken further.

1. Gates at the clock pin
=========================

The tile's rule of moving every clock gate that clk drives to the clock pin
moved all 62 of the top's gates to the north edge. After the tree::

  1122.6 source latency u_kf_store.lane_q[0][7]$_DFFE_PP_/CLK ^
  -378.3 target latency _61231_/CLK ^
   732.7 setup skew
  wns                  -479.1 ps
  hold_violations        4132

The stage now keeps the top's gates where placement put them
(munising_miu_CTS_GATES = placed). The next tree was no better (WNS
-478.6 ps, 3,975 hold endpoints, registers 391.9 to 1146.1 ps), so the gate
position was not the main cause.

2. Tree-only experiments
========================

Each experiment below built the tree alone, with the tiles' and SRAMs' clock
pins held off, and read the clock arrival at every top register (12,348).
Split gates are gates whose registers span more than 60 um, copied once for
each 48 um bin of their registers (34 gates, 144 copies).

======================================================  =====  =====  =====  ============
Variant                                                 Min    Mean   Max    Delay bufs
======================================================  =====  =====  =====  ============
split gates, latency balancing on                       675.7  746.9  837.8  171
split gates, -no_insertion_delay                        275.3  506.6  723.5  0
split, ICGx4, clusters of 12 in 30 um, balancing on     592.7  667.2  749.7  141
split, ICGx4, clusters of 12 in 30 um, no balancing     322.1  527.4  756.6  0
======================================================  =====  =====  =====  ============

With balancing on, the builder pads every branch to its slowest one, so the
slowest branch sets the whole tree. The slowest register in the last run
(u_dispatch.g_lane[2].record_0_q[295]) sits at x = 290 um, and its leaf
buffer was legalized at x = 413.3 um, y = 200.2 um, at the die's east edge::

  19   33.4   36.0   39.8 ^ clkbuf_4_4_0__34855__split3/Y (BUFx8_ASAP7_75t_L)
                233.5   68.7 ^ u_dispatch.g_lane[2].record_0_q[295]$_DFFE_PP_/CLK

The builder placed that buffer over the north tile row, where no row is free,
and legalization moved it 120 um. It reports only three obstructions
(CTS-0201) for twelve tiles and four SRAMs, and the strip is 25 um tall, so
many branch points of its H-tree fall over the tiles.

3. Placed trunk
===============

The top's tree is now built by ``flow/lib/clock_trunk.tcl`` (cts stage,
``munising_miu_CTS_TRUNK = 1``):

- A root buffer at the clk pin and repeaters down the channel to the strip
  centre, then one chain of the same length to a node in each of the four
  regions (west and east strip, channel north and south). No trunk buffer
  drives more than about 140 um of wire, since M5 is estimated at 19 ohm/um.
- From the west and east nodes, a buffer on the strip centre line at each
  tile column drives the clk pins of its north and south tile.
- Taps about every 46 um along the strip and the channel. Every register
  goes to its nearest tap, and every clock gate is copied once for each tap
  that holds some of its registers; a copy has the original's enable and
  test inputs. Registers on the ungated clock and each SRAM get a buffer of
  their own on the tap.
- The tree builder runs below the gate copies and those buffers only
  (``-clk_nets``), without its obstruction handling, which had moved its
  buffers out of the strip.
- Three rounds of delay pads (BUFx2, spread along the wire they delay) put
  the tile pins within a pad of the latest one, each tap's registers at the
  tile pins' latest arrival plus the middle of the tile's clock-tree path
  less 10 ps, and each SRAM 60 ps ahead of them for its 50 ps input hold.

On the first placed build with the 62.1 um strip (flow 0afb815, RTL 8863322,
SS, placement parasitics, from ``build/flow/munising_miu/cts.log``)::

  trunk: 60 gate copies over 16 taps
  trunk: 12348 top registers 641.2 / 682.1 / 719.0 ps (min / median / max); tile pins 321.0 to 346.1 ps
  trunk: all registers, the tiles' by their view, 618.1 to 723.0 ps, skew 104.9 ps; SRAM clock pins 620.8, 597.3, 603.7, 614.2 ps

The tile's own clock-tree path (297.1 to 376.9 ps at SS) and the trunk to
its pins (321.0 to 346.1 ps) together put the latest tile register at about
723 ps, against 600 ps. The specification's split gives the top 300 ps to
the tile pins and the tile 250 ps to its flops: the trunk misses its share by
46 ps and the tile by 127 ps. The pads kept the skew near the limit (104.9 ps
estimated), most of it the tile's own 79.8 ps spread. The stage then read
WNS -44.2 ps (one endpoint) and no hold violation after 1,999 hold buffers
(``4_1_cts.timing.txt``). Both figures are measured again on the routed
layout by the flat clock-tree script.

Tree with the SRAM stack at the east end
========================================

With the stack, the channel and the north column pins at the east end
(flow 1ae7a5a), clk enters about 370 um from the westernmost tiles, and the
trunk's taps reach them late. At SS with placement parasitics the stage
printed::

  trunk: 12348 top registers 702.1 / 764.0 / 824.5 ps (min / median / max); tile pins 395.0 to 417.9 ps
  trunk: all registers, the tiles' by their view, 692.1 to 824.5 ps, skew 132.4 ps; SRAM clock pins 750.2, 689.8, 678.8, 676.0 ps

=======================  ====================  ====================
Figure                   stack in the middle   stack at east end
=======================  ====================  ====================
All registers, SS        618.1 to 723.0 ps     692.1 to 824.5 ps
Skew                     104.9 ps              132.4 ps
Tile clock pins          321 to 346 ps         395.0 to 417.9 ps
Stage WNS after repair   -44.2 ps              -359.5 ps
Hold buffers             1,999                 4,235
=======================  ====================  ====================

The stage's four setup misses are the top's own scan inputs at the east end
of the north edge into the heads of their chains at the west end of the
strip. Moving clk to the middle of the north edge, where the trunk of the
first build started, is the next change to the tree; it was not run.
