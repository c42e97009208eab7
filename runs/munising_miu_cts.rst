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

3. Next step
============

The top needs a tree that stays in the strip. The plan is a trunk of placed
buffers from the clock pin down the logic channel and east and west along
the strip, with taps about every 50 um. The tiles' clock pins join the trunk
taps, and the builder runs below the taps alone (clock_tree_synthesis
-clk_nets). The registers then arrive about one tile tree (331 ps mean) after
the tile pins, which the trunk delays set. Split gates and ICGx4 did not
lower the slowest branch, which the misplaced leaf buffers set, so neither is
in the flow yet. The tile's clock latency must come from its final timing
views, not from this development abstract.
