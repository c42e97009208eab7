=====================================
munising_miu first placement at SS
=====================================

The first runs of the top on the tile's abstract. They set the die, placed
the twelve tiles and four SRAMs by query, and showed where the top's own
paths stand at SS before the clock tree.

Floorplan
=========

The die follows from the tile's outline (61.668 x 167.400 um in the latest
run): three tile columns, the 84.5 um SRAM column and three more tile columns
across, the south tile row, the 26 um strip and the north tile row down, with
4 um channels and edges. The die is 478.548 x 368.820 um (1.30 : 1), and the
strip runs from y = 171.40 to 197.40 um. North tiles are R0 and south tiles MX, so
every tile's pin edge lies on the strip. The even SRAMs sit north of the
strip and the odd SRAMs south, each pair MY and R0 with their pin edges facing
a 10 um channel. Jobs enter west and results leave east within the strip on
M4 and M6. The chain, clock, reset and scan pins are north over the SRAM
column on M5, and every cfg_out pin is south at its cfg_in pin's x.

Runs
====

The first complete run failed in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 114 instances:
    [INFO DPL-0035]  u_job_in.spare_q\[164\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

The job port's 386 pins share 26 um of the west edge with the strip, and the
skid buffer's 729 flops crowd them beyond the default search of the
legaliser. With ``detailed_placement -max_displacement 100`` every cell was
placed, but cells moved up to 147 um and the slack fell from +3.4 ps after
repair to -99.5 ps. A second setup repair after legalisation, with a 20 um
legalisation of its own changes, followed in ``flow/lib/place_detail.tcl``.
The tile's RTL then changed, and both levels ran again with that flow. A
third run followed on the tile's corrected outline.

The figures of the three runs are listed below.

=========================  ============  ============  ============
Figure                     run 1         run 2         run 3
=========================  ============  ============  ============
cells at synthesis         46,149        46,149        46,149
flops (SDFH)               13,594        13,594        13,594
clock gates                38            38            38
WNS after repair           +3.4 ps       +7.6 ps       +3.7 ps
WNS, placed                -99.5 ps      -4.3 ps       -7.1 ps
TNS, placed                -1,936.5 ps   -26.4 ps      -7.1 ps
failing endpoints          46            8             1
cells placed (no taps)     51,985        52,375        51,998
SLVT cells                 38 (0.1%)     67 (0.1%)     79 (0.2%)
=========================  ============  ============  ============

The stage times of the third run are listed below (4 threads).

==============  ========
Stage           Time
==============  ========
synthesis       29 s
floorplan       10 s
power grid      63 s
global place    500 s
repair          48 s
detailed place  208 s
==============  ========

In the second and third runs every failing endpoint is in the collector's
result select. The worst of the second run::

    Startpoint: u_collect.grant_2_q[0]$_SDFF_PP0_
    Endpoint: u_collect.out_data_q[223]$_DFFE_PP_
        37   44.4   90.6   56.6  389.8 ^ place19960/Y (BUFx6f_ASAP7_75t_SL)
        25   31.6   93.2   80.9  470.7 ^ place19959/Y (BUFx4f_ASAP7_75t_SL)
                              -4.3   slack (VIOLATED)

The third run leaves ``u_collect.out_data_q[209]`` at -7.1 ps, from the same
start point, and the next endpoints of the select within 0.2 ps of zero.

Assessment
==========

The select register ``grant_2_q`` steers 128 bits from twelve link registers
that sit beside their tiles across the die, so its tree spreads over about
400 um before the select itself. The top's RTL can close it with one-hot
select flops per quadrant, or one more register stage in the collector,
which the latency budget allows.

The top's own cells take 22.0% of the core that the macros leave free,
against the specification's 52%, because the SRAM column above and below the
SRAM pairs (about 84.5 x 82 um on each side) holds no logic that needs it.
With the macros counted the figure is 82.0%.

Not checked
===========

The clock was ideal, and the tiles were timed through their pre-tree models,
so nothing inside a tile, no tree and no hold was judged. Paths at the SRAMs
rest on the typical-only SRAM model with 10% derate and are estimates.
Nothing was routed.
