==========================================
Sign-off pass 3: the routed tile and top
==========================================

Pass 3 ran ``signoff run`` with every check, ``--record``, on the builds of
flow 9642599 (RTL freeze 8863322): the tile of run 4 (``runs/miu_tile_route.rst``)
with six jobs, and then the first routed top (``runs/munising_miu_route.rst``)
with nine. Both wrote their figures to ``runs/signoff.csv``.

The tile
========

The tile's run took 21 minutes and ended SIGNOFF OPEN: 23 checks passed,
and slack, clocks and electrical stand open in ``signoff/pending``. Hold now
passes in func and shift at SS, TT and FF: the shift-mode hold repair of
scan_en at global route cleared the 24.4 ps miss of pass 2. DRC ran on 36
of the die's 119 windows with no violation outside the 14 rules that stock
blocks break too, and LVS, routing, power (15.13 mW at TT), IR drop,
gate-level simulation and mutants passed::

  fail slew/func/SS: 16 pins over; worst u_opfile/_17174_/A 0.3293 ns (at most 0.32)
  fail setup/func/SS: -0.020534 ns (at least 0), up_grant to u_tx/up_data_q[126]$_SDFF_PP0_/D; 41 of 10846 endpoints miss
  fail slew/func/TT: 73.96 ps (at most 60), u_seq/write_row_q[24]$_SDFF_PN0_/CLK; 20 of 5389 pins over

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
Setup WNS, func        -20.5 ps    met         met
Hold WNS, func         met         met         met
Hold WNS, shift        met         met         met
=====================  ==========  ==========  ==========

The recorded hold slack, the worst over both modes and every corner, is
+0.66 ps.

The top
=======

The top's run is the first on a routed top. Of the checks whose rows said
that no routed top existed, 14 pass and left the list: gatesim, equiv,
structure (once the reserved job_data bits were allowed, see below),
crossings, placement, grid, antenna, power, IR drop, corners, parasitics,
sdc, constrained and exceptions. The bench and coverage pass as before.
The run took 48 minutes, most of it in drc (2,892 s). Power at TT over the
bench's workload is 214.7 mW and the static IR drop 0.41% on VDD and 0.45%
on VSS against 1.4%, both estimates since the SRAMs have a typical model
only. The verdict was SIGNOFF FAIL only because 14 pending rows no longer
matched a failure and the record row was stale; those rows are removed.
A run with ``--only`` on the same build and the updated list (gatesim,
equiv, crossings, placement, grid, antenna, power, ir, corners, parasitics,
sdc, constrained, exceptions, structure and levels) then passed all but
levels, which stands open, and read SIGNOFF PARTIAL.
The checks that fail stand in ``signoff/pending`` with these figures::

  fail slew/func/SS: 722 pins over; worst _61271_/A 1.549 ns (at most 0.32)
  fail capacitance/func/SS: 15 pins over; worst u_dispatch.g_lane[1].fraction_q[13]$_DFFE_PP_/QN 82.31 fF (at most 46.08)
  fail setup/func/SS: -0.10835 ns (at least 0), scan_in[194] to u_job_in.head_q[29]$_DFFE_PP_/SI; 73 of 27644 endpoints miss
  fail output_setup/func/SS: -0.07206 ns (at least 0), u_dispatch.g_lane[0].ray_q[141]$_DFFE_PP_/QN to scan_out[202]
  fail hold/func/SS: -0.046524 ns (at least 0), scan_in[222] to u_collect.fifo_q[3][92]$_DFFE_PP_/SI; 202 of 27644 endpoints miss
  fail hold/func/FF: -0.011023 ns (at least 0), scan_in[222] to u_collect.fifo_q[3][92]$_DFFE_PP_/SI; 33 of 27644 endpoints miss
  fail lef/miu_tile: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, ... M1 and 5 more
  fail shorts: 284 shorts: VDD to VSS to _00038_ to _00265_, job_data[277] to net14345, ...
  fail port_skew/func/SS/clk: 0.069147 ns (at most 0.05555), u_dispatch.g_lane[0].record_0_q[237]$_DFFE_PP_/CLK
  fail slew/func/TT: 67.409 ps (at most 60), u_kf_store.odd_q[424]$_DFFE_PP_/CLK; 1 of 12348 pins over
  fail rules/Lef58EolKeepOut/M2: 936 in routing/violations.txt (37 of 41 rule items fail)
  fail registers: 6119 of 12258 registers' next states differ from the RTL
  fail macros: 256 of 2880 macro inputs differ from the RTL
  fail rule/M4.AUX.3: 709 of 'M4 may not bend' (15 of 18 drc items fail, on 336 of 1680 windows)
  fail levels/miu_tile: build/signoff/miu_tile/report.json says OPEN

What the figures say
--------------------

- Slew, capacitance and the scan-input setup misses come from the top going
  from its tree to the router without repair (``munising_miu_GRT_REPAIR = 0``,
  ``munising_miu_ECO = 0``): the long wires from the top's scan ports at the
  east end of the north edge to the heads of chains at the west end are
  unbuffered.
- Shorts and the routing rules are the 9,504 violations that the router left
  after the two iterations of this first pass; the shorts were not traced
  one by one.
- The tile LEF that sign-off reads (routed) differs from the early LEF that
  the top was placed and routed with. The top's final stage has to take the
  routed views before the next run.
- The rtl check pairs 95 RTL registers and 80 netlist registers with no
  partner, among them u_kf_store.swap_q and the dn_valid registers; 6,119
  registers' next states differ. It has not been explained yet, and equiv
  (netlist against synthesis) passes.
- structure found job_data[383:363] unread. The interface specification
  (section 3.1) reserves and ignores those bits, so they are now allowed;
  ``signoff run --only structure`` on the same build then passed.

Project's own checks on the same builds
=======================================

- ``make scan-sim SCAN_STAGE=6_final``: the tile's 16 chains (336 to 337
  flops) and the top's 224 chains (336 to 386 flops, 77,016 flops) shift
  through the routed netlists: SCAN PASS at both levels.
- ``make reset-x``: RESET-X PASS, 3 runs.
- Flat timing (``scripts/sta_flat.py``, both netlists, each tile's SPEF,
  SS and FF, func and shift): FAIL, setup -102.76 ps and hold -77.84 ps at
  SS, hold -7.84 ps at FF; the worst path across a tile's edge has +12.90 ps
  of hold into the tile at FF.
- Floorplan checks on both routed databases (``scripts/check_floorplan.py``):
  the tile passes every item at 62.8%; the top fails its outline (1.04 : 1)
  and its utilization (28.1% of logic in the free core). The chain pin check
  (``scripts/chain_pins.py``) finds 0 differences between the tile LEF and
  the top's pins in all six columns.
- Clock tree over every flop (``scripts/clock_latency.py``, routed
  parasitics): FAIL, 764.8 to 930.8 ps at SS with 165.9 ps of skew, and
  469.1 to 560.8 ps at FF with 91.7 ps, against 600 ps and 100 ps.
- Utilization (``scripts/util_density.py``): the tile passes at 58.0% at the
  start (62.3% final); the top fails at 23.7% at the start against 52%.
- SLVT share (``scripts/vt_share.py``): 0.45% in the tile, 0.32% in the top,
  but 56 SLVT flops or clock gates in the tile and 3 in the top, against the
  rule that flops stay LVT: FAIL.
- Idle power (``scripts/power_idle.py``, TT, the bench's activity on both
  routed netlists): PASS, 9.688 mW idle against 193.710 mW at full load
  (5.0%, limit 15%); an estimate, since the SRAMs have a typical model only.
- Timing views against the routed tile (``scripts/sta_model.py``): PASS,
  worst difference 5.66 ps on the dn_credit clock arc at FF (limit 8.66 ps).

Recheck of the top on its routed tile views
===========================================

The views stage (afd87f3) gives the top's final database the routed tile's
LEF in place of the early one, by a DEF round trip after the routed
database. The top's views, final and GDS stages were run again on the same
routed top and tile, and ``signoff run --only
macros,placement,grid,structure,equiv,routing,lvs`` was run on that build
(build/signoff/top_views). The table compares the rechecked items with
pass 3.

============  ===================================  =====================
Check         Pass 3                               Recheck
============  ===================================  =====================
macros        open, 10 LEF items differ            pass (11 of 11 items)
placement     pass                                 pass
grid          pass                                 pass
structure     pass                                 pass
equiv         pass                                 pass
lvs           open, 284 shorts                     open, 284 shorts
routing       open, 37 of 41 rule items            open, 39 of 43 items
============  ===================================  =====================

The macro row leaves signoff/pending. The routing check lists 7,557
violations against 6,996, and 886 of them involve a tile instance against
325, among them two new rule items (corner spacing on M3 next to u_tile_5).
The top was routed on the early view, whose obstructions differ from the
routed tile's. The routed view blocks x = 0.025 to 61.043 um on every layer
up to M6, the early view 0.528 to 60.966 um, because fill reaches the row
ends only in the final stage. The top's wires in those two edge strips now
meet obstructions that its router did not see. An early view written after
a fill placement in the abstract session alone would block the same
extent, and is needed before the top is routed again. The other checks of the top
were not run again on this build.
