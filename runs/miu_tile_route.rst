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
