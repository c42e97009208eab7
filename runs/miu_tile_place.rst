=================================
miu_tile first placement at SS
=================================

The first runs of the tile from the RTL to a placed database and the abstract
that the top is placed on. They fixed the tile's outline for the first top
floorplan and showed that the tile closes at SS with LVT alone.

Run
===

``make miu_tile-abstract`` ran synthesis (hierarchical, LVT), the SDFH swap,
floorplan, power grid, timing-driven global placement with port buffers,
repair_design with scan_en released, repair_timing with LVT and SLVT allowed,
detailed placement and a second setup repair after legalisation. Timing is at
SS with ideal clocks, 33 ps of setup uncertainty, 5% derates on cells and nets,
and the link budgets of ``flow/sdc/miu_tile.sdc`` (600 ps on the links,
450 ps on rst_n).

The tile ran three times. The tile's RTL changed between the first and
second runs. Before the third run, the SRAM column in the outline's formula
was widened from 80 to 84.5 um to match the top's floorplan (two 33.25 um
SRAMs, a 10 um channel and two 4 um gaps). The third run is the one the top
uses. Its outline follows from the synthesized area (5,841 um2 with SDFH) at
58%: a core of 60.588 x 166.320 um and a die of 61.668 x 167.400 um, which
puts the die at 478.5 x 368.8 um (1.30 : 1). The first estimate of the tile
was 52 x 145 um, drawn for 28,000 cells.

The figures of the three runs are listed below.

=========================  ===============  ===============  ===============
Figure                     run 1            run 2            run 3
=========================  ===============  ===============  ===============
cells at synthesis         47,298           46,052           46,052
flops (SDFH)               5,645            5,389            5,389
clock gates                76               68               68
die (um)                   63.07 x 169.02   62.05 x 166.32   61.67 x 167.40
WNS (setup), placed        +31.0 ps         +27.8 ps         +19.0 ps
TNS                        0 ps             0 ps             0 ps
cells placed (no taps)     47,255           46,208           46,391
SLVT cells                 0                0                0
utilization, placed        59.0%            59.2%            59.4%
slew, cap, fanout misses   0                0                0
=========================  ===============  ===============  ===============

The second run was repeated from scratch with the same inputs and gave the
same WNS to 0.1 ps. The stage times of the third run are listed below
(4 threads).

==============  ========
Stage           Time
==============  ========
synthesis       36 s
floorplan       7 s
power grid      23 s
global place    152 s
repair          29 s
detailed place  34 s
abstract        26 s
==============  ========

The worst path of the third run is in stage 1 of the first FMA pipe, where
the registered opcode fans out through a buffer tree::

    Startpoint: g_pipe[0].g_fma.u_fma/op_q[2]$_DFF_P_
    Endpoint: g_pipe[0].g_fma.u_fma/product_sum_q[27]$_DFF_P_
        21   24.0   37.0   58.7  252.6 v g_pipe[0].g_fma.u_fma/place3492/Y (BUFx10_ASAP7_75t_L)
        18   14.6   28.4   55.7  308.3 v g_pipe[0].g_fma.u_fma/place3491/Y (BUFx6f_ASAP7_75t_L)
                              19.0   slack (MET)

The worst slack of some other path groups in the third run follows, in ps.

======  ============================================================
Slack   Paths
======  ============================================================
23.2    miu_rcp, x_q into the product array
95.9    up_grant into the uplink output register (u_tx/up_data_q)
303.1   rst_n into the transmitter (u_tx/second_entry_q)
316.9   operand select (u_seq/slot_q) into the FMA input register
340.9   up_data output register to its pin
357.4   dn_credit flop to its pin
======  ============================================================

The 8.8 ps between runs 2 and 3, with an unchanged netlist, comes from the
outline alone, so the FMA's stage 1 and 2 and the reciprocal's product array
carry about 20 ps each into the tree and routing.

Not checked
===========

The clock was ideal, so the tree, the root gate's insertion and hold were not
timed, and nothing was routed. The scan inputs (SI) are open until the chains
are stitched. The timing model written from this database is pre-tree, and it
times scan_en only as the case-analysis constant of func.
