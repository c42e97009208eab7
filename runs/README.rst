====
Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with ideal clocks, 33 ps setup uncertainty, 5% derates on
cells and nets and SDFH scan flops. Hold, overflow and DRC are not measured
before the clock tree and routing. Each record below gives the tool lines,
the diagnosis and the fix.

===============================  ===========  ==============  ===========  ====  ========  ===  ============  ==============================
Run                              Commit       Stage reached   WNS          TNS   Hold      Ovf  DRC           Area (cell / die um2)
===============================  ===========  ==============  ===========  ====  ========  ===  ============  ==============================
miu_fma trial, current RTL       4c3f3aa      placement       +22.6 ps     0     n/m       n/m  n/m           1,161 / 2,116
miu_tile first placement, run 3  4db0cd7      placement       +19.0 ps     0     n/m       n/m  n/m           6,029 (synth) / 10,323
munising_miu placement, run 2    4db0cd7      placement       -7.1 ps      -7.1  n/m       n/m  n/m           n/m / 176,484
===============================  ===========  ==============  ===========  ====  ========  ===  ============  ==============================

n/m: not measured at that stage.

Records
=======

- ``miu_fma_trial.rst``: the FMA pipe alone, synthesized and placed before
  the tile was built.
- ``first_synthesis.rst``: cell, flop and clock-gate counts of both levels.
- ``fma_pipes.rst``: the FMA_PIPES choice from synthesis and the schedule.
- ``miu_tile_place.rst``: the tile's outline and placement.
- ``munising_miu_place.rst``: the top's die plan, the legaliser failure at
  the job port and the collector select path.
- ``flow_gates.rst``: the stage gates and what the first gated runs found.
- ``floorplan_outline.rst``: arrangements that would bring the top nearer
  52% utilization, by arithmetic from the measured areas.
