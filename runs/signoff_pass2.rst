==================================
Sign-off pass 2 on the routed tile
==================================

Pass 2 ran ``signoff run`` with every check on the routed tile of run 3
(``runs/miu_tile_route.rst``, final stage 94f473b) with eight jobs. The run
took about 22 minutes and recorded its figures in ``runs/signoff.csv``.

Every check on placement, grid, structure, macros, antennas, equivalence,
parasitics, corners, crossings, LVS, the SDC, constrained endpoints,
exceptions, coverage, size, design, the bench, mutants, gate-level
simulation, RTL, routing, DRC, power and IR drop passed. DRC ran on 36 of the
die's 119 windows and found no violation outside the 14 rules that stock
blocks break too. The power at TT over the bench's steady workload is
15.13 mW (leakage 0.06 mW, clock 1.85 mW), and the static IR drop is 0.21%
(1.47 mV). Each of these
reported only the pass-1 row that no longer applied, and the rows were
removed. Three checks fail on the routed tile and stand open in
``signoff/pending``, so the next run reads SIGNOFF OPEN unless something
else fails::

  fail slew/func/SS: 10 pins over; worst _05_/A 0.3304 ns (at most 0.32)
  fail setup/func/SS: -0.02002 ns (at least 0), up_grant to
       u_tx/up_data_q[116]$_SDFF_PP0_/D; 41 of 10846 endpoints miss
  fail hold/func/FF: -0.000319 ns (at least 0), g_pipe[0].g_fma.u_fma/c_q[28]
       to u_opfile/g_slot[1].g_word[10].stored[16]/SI; 1 of 10846 endpoints miss
  fail hold/shift/SS: -0.024387 ns (at least 0), scan_en to
       u_tx/up_data_q[122]$_SDFF_PP0_/SE; 41 of 16303 endpoints miss
  fail slew/func/TT: 71.119 ps (at most 60), u_seq/write_row_q[24]/CLK;
       20 of 5389 pins over

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
Setup WNS, func        -20.0 ps    met         met
Hold WNS, func         met         met         -0.3 ps
Hold WNS, shift        -24.4 ps    -24.0 ps    -23.0 ps
=====================  ==========  ==========  ==========

The setup misses are the up_grant path of run 3, 4 ps worse than the flow's
own figure. The shift hold misses come from scan_en, which the flow leaves
free during repair so that shift paths get hold buffers, but whose own path
to the u_tx output registers' scan enables was not repaired. The clock slew
at TT belongs to one leaf net of u_seq. All of these are for the ECO stage on
the routed database.
