==========================================
miu_tile: clock tree and scan chain order
==========================================

The tile's first clock-tree runs were made on the placed database of commit
ab0b12b, with repair at SS and FF together and scan_en left free so that
shift paths get hold repair. They decided two things: the port budgets are
read again once the tree exists, and the chains are stitched after the tree
in clock-leaf order.

1. Port budgets after the tree
==============================

The first run read the constraints before the tree and kept them. The port
delays then counted from an ideal clock at 0 ps while the registers were
clocked at 375 to 430 ps, and hold repair tried to delay every input by
about 400 ps::

  hold_wns             -400.1 ps
  hold_violations        1437
  [ERROR DPL-0036] Detailed placement failed.

The budgets count from the registers' mean clock arrival, which exists only
once the tree is built. The stage now reads the SDC again after the tree.

2. Chain order
==============

Chains stitched before the tree, in slices by location, put flops of
different clock-gate branches next to each other. Adjacent flops then saw up
to 55 ps of skew on a hop with no logic, and hold repair needed 5,705 buffers
(3,508 endpoints), which raised the utilization from 61.8% to 66.5% and cost
46 ps of setup. Stitching after the tree, with the flops of each leaf net in
sequence and the leaf groups in a serpentine over the tile, leaves skew only
at group boundaries.

The table compares the two orders, both with a 5 ps hold margin for the
second run and 10 ps for the first.

============================  ================  ====================
Figure                        slices, pre-tree  leaf order, post-tree
============================  ================  ====================
hold endpoints before repair  3,508             466
hold buffers inserted         5,705             1,121
utilization after repair      66.5%             63.1%
setup WNS after repair        -45.8 ps          +0.5 ps
hold WNS after repair         +9.6 ps           +5.1 ps
============================  ================  ====================

Global routing of the leaf-order database had no overflow (no congestion
report written) and, after repair on routed parasitics, gave +0.2 ps setup
and +4.7 ps hold at the worse of SS and FF.

3. Clock latency
================

Register clock arrival at SS after the tree spans 375.7 to 430.6 ps (5,389
flops). The ungated link registers are the latest: the builder delays their
branch with 17 buffers to match the deepest gated branch. That spread of
55 ps is most of the 100 ps skew budget once the top's own registers are
added, so the top's tree has to land near the tile's mean.
