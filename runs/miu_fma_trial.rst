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
SLVT allowed). The flow ran twice, once on an earlier version of the RTL and
once on the version present at the end of the trial. Both are shown.

The cell counts at synthesis and the placed figures at SS with ideal clocks
are listed below.

============================  ===============  ===============
Figure                        earlier RTL      current RTL
============================  ===============  ===============
cells at synthesis            11,320           10,705
flops                         472              472
clock gates                   0                0
LVT / SLVT / RVT              100 / 0 / 0 %    100 / 0 / 0 %
cell area with SDFH           1,220 um2        1,161 um2
WNS (setup), placed           +42.2 ps         +22.6 ps
TNS                           0 ps             0 ps
SLVT cells after repair       0                0
utilization, placed           60.6%            61.1%
run time, synthesis to place  58 s             59 s
============================  ===============  ===============

The worst path of the current RTL runs from the aligned addend through the
stage 2 carry-propagate adder::

    Startpoint: addend_q[35]$_DFF_P_
    Endpoint: coarse_q[53]$_SDFF_PP0_
         3    9.0   99.0   97.8   97.8 v addend_q[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        26   30.9   66.0   64.5  601.4 v place960/Y (BUFx5_ASAP7_75t_L)
        12   11.1   54.4   55.1  943.3 v place795/Y (BUFx2_ASAP7_75t_L)
                            1024.4   data arrival time
                            1047.0   data required time
                              22.6   slack (MET)

The worst slack of the current RTL for each pair of register groups follows,
in ps.

========  ==============================  ======================================
Slack     Start to end                    Worst start and end points
========  ==============================  ======================================
22.6      addend_q to coarse_q            addend_q[35] to coarse_q[53]
28.6      addend_q to leading_q           addend_q[35] to leading_q[3]
59.1      b_q to product_sum_q            b_q[23] to product_sum_q[22]
75.9      op_q to sticky_1_q              op_q[1] to sticky_1_q
76.5      b_q to product_carry_q          b_q[23] to product_carry_q[29]
81.4      op_q to carry_in_q              op_q[1] to carry_in_q
83.8      op_q to addend_q                op_q[1] to addend_q[52]
212.0     leading_q to result_q           leading_q[1] to result_q[28]
387.3     op to op_q (input)              op[2] to op_q[2]
637.0     result_q to result (output)     result_q[19] to result[19]
========  ==============================  ======================================

Assessment
==========

Every stage closes at SS with LVT alone, so the RTL needs no change for
timing. Stage 2 (the add of the product's sum and carry with the aligned
addend, into ``coarse_q`` and ``leading_q``) is the tightest, with 23 to 29 ps
left, and its start register ``addend_q`` drives a 9 fF load. Stage 1 (decode,
Wallace tree, alignment) has 59 ps, and stage 3 (normalise and round into
``result_q``) has 212 ps. If the tile's wires take more than this stand-alone
run shows, moving the leading-zero count from stage 2 into stage 3 would
balance the pipe.

Not checked
===========

The clock was ideal, so neither the tree nor hold was timed, and nothing was
routed. The figures rest on placement-based wire estimates. Inside the tile
the operand read network and the result write select take the port budgets
assumed here, which the tile run checks.
