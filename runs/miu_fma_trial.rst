=========================================
miu_fma trial synthesis and placement
=========================================

The FP32 FMA pipe (``rtl/miu_fma.sv``) was synthesized and placed on its own
at SS (0.63 V, 100 C) to check that its stages close at 1.111 ns before the
tile exists. Constraints are ``flow/sdc/miu_fma.sdc``: clk at 1111 ps, 33 ps
setup uncertainty, 5% early and late derates on cells and nets, operands
arriving 600 ps and the result leaving 300 ps before the edge.

Run
===

The run used ``make miu_fma-place`` with LVT synthesis, the delay-oriented
ABC map (target 850 ps) and no full-adder map. Every flop was swapped to
SDFH at floorplan. The FMA has no scan_en port, so SE was tied low in this
trial only. The core was square at 58% starting utilization (about 46 x 46 um),
and placement was timing-driven with repair_design and repair_timing (LVT and
SLVT allowed), with a second repair after legalisation in the third run. The
RTL changed twice while the trial ran, and each version is shown.

The cell counts at synthesis and the placed figures at SS with ideal clocks
are listed below.

============================  ===========  ===========  ===========
Figure                        version 1    version 2    version 3
============================  ===========  ===========  ===========
cells at synthesis            11,320       10,705       10,571
flops                         472          472          472
clock gates                   0            0            0
LVT / SLVT / RVT (%)          100 / 0 / 0  100 / 0 / 0  100 / 0 / 0
cell area with SDFH (um2)     1,220        1,161        1,149
WNS (setup), placed           +42.2 ps     +22.6 ps     +31.6 ps
TNS                           0 ps         0 ps         0 ps
SLVT cells after repair       0            0            0
utilization, placed           60.6%        61.1%        60.8%
run time, synthesis to place  58 s         59 s         59 s
============================  ===========  ===========  ===========

The worst path of version 3 runs from the product's sum through the stage 2
carry-propagate adder::

    Startpoint: product_sum_q[13]$_DFF_P_
    Endpoint: coarse_q[70]$_DFF_P_
         4    3.5   55.0   74.1   74.1 ^ product_sum_q[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        25   24.9   57.9   55.1  645.2 ^ place915/Y (BUFx6f_ASAP7_75t_L)
        13   12.1   76.8   59.1  866.0 ^ place803/Y (BUFx2_ASAP7_75t_L)
                            1022.2   data arrival time
                              31.6   slack (MET)

The worst slack of version 3 for each pair of register groups follows, in ps.

========  ==============================  ======================================
Slack     Start to end                    Worst start and end points
========  ==============================  ======================================
31.6      product_sum_q to coarse_q       product_sum_q[13] to coarse_q[70]
38.3      product_sum_q to leading_q      product_sum_q[13] to leading_q[3]
69.5      op_q to product_sum_q           op_q[2] to product_sum_q[33]
73.2      op_q to product_carry_q         op_q[2] to product_carry_q[33]
74.8      op_q to addend_q                op_q[0] to addend_q[35]
120.5     op_q to carry_in_q              op_q[2] to carry_in_q
131.1     op_q to sticky_1_q              op_q[2] to sticky_1_q
145.0     product_sum_q to exact_zero_q   product_sum_q[13] to exact_zero_q
167.0     leading_q to result_q           leading_q[0] to result_q[3]
========  ==============================  ======================================

Assessment
==========

Every stage closes at SS with LVT alone, so the RTL needs no change for
timing. Stage 2 (the add of the product's sum and carry with the aligned
addend, into ``coarse_q`` and ``leading_q``) is the tightest in every version,
with 23 to 42 ps left. Stage 1 (decode, Wallace tree, alignment) has about
70 ps, and stage 3 (normalise and round into ``result_q``) 167 ps. Inside
the tile the worst path of the latest run is in stage 1 instead (+19.0 ps),
from ``op_q[2]`` through the opcode decode's buffer tree (fanout 21, 18, 11)
into ``product_sum_q``. Logic moved from stage 2 into stage 3, and a
registered copy of the decoded opcode in place of ``op_q`` in stage 1, would
buy the most.

Not checked
===========

The clock was ideal, so neither the tree nor hold was timed, and nothing was
routed. The figures rest on placement-based wire estimates.
