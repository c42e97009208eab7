=================================
Munising-MIU integration notes
=================================

.. sectnum::
   :suffix: .

Macro
=====

Munising-MIU is delivered as one hard macro, ``munising_miu``, which the GPU
places 64 times, once per ray-tracing core. Twelve tiles stand in two columns
of six, west and east of a hub spine that runs from the north edge to the
south edge. The spine holds the hub logic and a stack of the four keyframe
SRAMs. Jobs enter on the west edge and results leave on the east edge. The
clock, reset, scan enable, chain input and all scan pins are on the north
edge over the spine, and the chain output is on the south edge.

The outline is 447.444 x 337.230 um (1.33 : 1), as the Munising-MIU
specification, section 5.4, derives it and spine run I built it. The macro
routes on M1 to M7 and leaves M8 and M9 to the chip.

The figures in these notes name the build that gave them. The last recorded
sign-off, pass 3, ran on the earlier band floorplan, in which the hub ran
across the middle of the die between two rows of six tiles, and its figures
are marked as such. Figures that rest on the SRAM's typical-only timing model
or on the tile's timing models are estimates.

Placement
=========

Outline and orientation
-----------------------

Each copy is placed by the rules below.

=========================  ====================================================
Item                       Rule
=========================  ====================================================
Outline                    447.444 x 337.230 um, spine run I
Orientation                R0 or MY, the same for all copies of one chain
Placement keep-out         2 um around the outline
Routing over the macro     M8 and M9 only, because the LEF blocks M1 to M7 over
                           the whole outline
Vertical pitch of copies   a multiple of 21.6 um, to meet the chip's M8 grid
                           (section 6.2)
=========================  ====================================================

MX and R180 are not used, because they would turn the chain input to the
south edge and move the feed points of section 6.2 off the chip's grid.

Chain between copies
--------------------

The copies of one chain are placed in a column, each one directly south of
the one before it and at the same x. Each cfg_out pin lies on the south edge
at the x and on the layer of its cfg_in pin on the north edge, so each of the
66 chain wires runs straight down from one copy to the next.

The copies are not abutted. The LEF blocks M1 to M7 over the whole outline, so
clk, rst_n, scan_en and the scan pins on the north edge can only be reached
from outside it. A routing channel is therefore left between the south edge of
one copy and the north edge of the next, as wide as the chip's wiring to those
pins needs, and the chain wires cross it straight.

A packet for the copy k positions down the chain (the first copy is 0) carries
hop count k, and a broadcast packet reaches all copies. The hop count has
6 bits, so a packet can address the first 64 copies of a chain. A forwarded beat is on cfg_out
3 cycles after it was on cfg_in, as the Munising-MIU interface specification,
section 5.1, gives. The last copy's cfg_out may be left open. The chain has no
back-pressure and the beats of a packet may have gaps, so a chain wire that
is too long for one cycle (from the foot of one column to the head of the
next, for example) can be registered on the chip.

Timing
======

Port budgets
------------

Every data port is registered inside the macro, and no path runs from an
input to an output. The delay outside the macro is counted from the mean clock
arrival at the macro's port registers. The GPU's logic and wiring must meet
the outside delays listed below. The macro's share is the period less the
outside delay and the 33 ps setup uncertainty (Munising-MIU specification,
section 8.2). Minimum delays are 0.

========================================  =========  =====  =========
Ports                                     Direction  Mode   Outside
========================================  =========  =====  =========
job_valid, job_data                       in         func   555 ps
job_ready                                 out        func   555 ps
res_ready                                 in         func   500 ps
res_valid, res_data                       out        func   500 ps
cfg_in_valid, cfg_in_sop, cfg_in_data     in         func   390 ps
cfg_out_valid, cfg_out_sop, cfg_out_data  out        func   390 ps
rst_n                                     in         func   555 ps
scan_in, scan_out                         in, out    func   hold only
scan_in, scan_out                         in, out    shift  3000 ps
scan_en                                   in         shift  2000 ps
========================================  =========  =====  =========

In shift, the job, result, chain and reset ports keep their functional
delays. Inputs are timed with a BUFx4_ASAP7_75t_L driver and outputs with a
10 fF load.

Between two copies, the path from the cfg_out register of one to the cfg_in
register of the next is the clock-to-output arc of the first, the channel
wire and the setup arc of the second. It must close within 1.111 ns less
33 ps, together with the difference between the clock arrivals of the two
copies, and hold must be met with 8 ps. The Liberty models give both arcs at
each corner.

Clock
-----

clk enters on the north edge over the spine. The insertion delay from the clk
pin to any flop, tiles included, is at most 600 ps and the skew over all flops
at most 100 ps, so the GPU can balance its copies against one figure. The
Liberty models include the insertion delay in their clock arcs, with a source
latency of 0. The measured figures are listed below. They rest on the routed
parasitics and are estimates, because the SRAM clock pins load the tree
through the SRAM's typical-only model.

======  ===================  ==============  ===============================
Corner  Insertion delay      Skew            Build
======  ===================  ==============  ===============================
SS      597.7 to 770.0 ps    172.3 ps        run G1, spine, route unfinished
TT      not measured         not measured    none
FF      368.5 to 483.8 ps    115.3 ps        run G1, spine, route unfinished
======  ===================  ==============  ===============================

The figures are from scripts/clock_latency.py on run G1, whose router was
stopped after five iterations with 6,737 violations, so they will move once
the top routes clean. Run F1 read 575.6 to 766.7 ps (skew 191.1 ps) at SS. The tree misses both limits at SS and the skew
limit at FF: each tile's own flops spread over about 110 ps at SS, and the
tiles' mean arrival lies 72 to 83 ps after that of the top's registers.
Sign-off pass 3 on the band floorplan read 764.8 to 930.8 ps (skew
165.9 ps) at SS.

Reset
=====

rst_n is synchronous to clk and active low, and a pulse of one cycle is
enough. If rst_n is sampled low at the edges that end cycles a to b,
job_ready, res_valid and cfg_out_valid are low from cycle a + 1 to b + 9, and
the first job or chain beat is accepted in cycle b + 10 (Munising-MIU
interface specification, section 9).

The GPU offers its first job after reset when job_ready is high. The chain has
no ready signal, so the first chain beat is sent to the head of the chain in
cycle b + 10 or later. A beat that reaches a copy in reset is lost for that
copy and for the copies after it, and a packet cut this way is discarded at
its next header. The chip therefore sends no chain traffic while a copy of
the chain is in reset. The keyframe store keeps its contents
through reset, but its contents after power-up are undefined, so keyframes
are written over the chain before the first job that reads them.

Scan
====

The macro has 224 scan chains. Chain k runs from scan_in[k] to scan_out[k],
and all 448 scan pins are on the north edge. While scan_en is high, the
chains shift at up to 100 MHz, all clock gates are open and the SRAMs are not
written. scan_en is low in functional operation. The chains are listed
below. Their lengths are given in the Munising-MIU specification, section
6.4.

============  ==============================
Chains        Ports
============  ==============================
0 to 191      scan_in and scan_out [191:0],
              16t to 16t + 15 in tile t
192 to 223    scan_in and scan_out [223:192]
============  ==============================

No chain may hold more than 500 flops. The shift replaces the contents of all
flops, so rst_n must be low in the first cycle after scan_en falls, and the
keyframes are written again unless the last shifted data leaves the store's
write requests clear (Munising-MIU interface specification, section 10).

Power
=====

Supply pins
-----------

The macro's supply pins are its vertical M7 straps, VDD and VSS, which run
the full height of the core, 0.53 um inside the south and north edges. Over
the west tiles and over the SRAM stack and the east tiles the pairs stand
every 5.4 um, with one pair centred on each tile column's middle, and no
pair stands within 2 um of a tile's pin edge. The logic column between them
(x = 190.89 to 223.628 um) has a narrower pair 2 um east of the west tiles'
pin edge and one at its middle. The straps are listed below, with x
measured from the macro's west edge, 78 of each net.

=========================  ===========================  ===============  ========
Part                       Strap centres                k                Width
=========================  ===========================  ===============  ========
West tiles, VSS            x = 3.579 + 5.4 k um         0 to 34          0.544 um
West tiles, VDD            x = 4.251 + 5.4 k um         0 to 34          0.544 um
Logic column, VSS          x = 193.034 and 207.639 um                    0.288 um
Logic column, VDD          x = 193.450 and 208.055 um                    0.288 um
Stack and east tiles, VSS  x = 222.117 + 5.4 k um       0 to 5, 7 to 41  0.544 um
Stack and east tiles, VDD  x = 222.789 + 5.4 k um       0 to 5, 7 to 41  0.544 um
=========================  ===========================  ===============  ========

Chip grid
---------

The macro is fed only from above. The chip's horizontal M8 straps connect to
the macro's grid through V7 vias where they cross an M7 strap of the same
net, and each such crossing is a feed point. The feed points assumed inside
the macro come from the M8 straps listed below, with y measured from the
macro's south edge. Because the copies stand on a 21.6 um pitch (section
2.1), a uniform chip grid meets all copies at the same points. A sparser M8
grid raises the drop inside the macro.

=====  =====================  =========
Net    Strap centres          Width
=====  =====================  =========
VDD    y = 5.4 + 21.6 k um    1.6 um
VSS    y = 16.2 + 21.6 k um   1.6 um
=====  =====================  =========

IR drop
-------

Static IR drop is at most 2% per rail. The drops of the two levels add, so
the limit is shared between them as listed below, counted from the feed
points. The chip's own drop down to the M8 straps is outside these figures.
The measured drops are estimates, since the SRAMs have a typical model only.
The top's figure is from run I1, whose router was stopped after five
iterations. Its M7 pairs over the tiles are 0.544 um wide every 5.4 um, with
one pair at the middle of each tile column, where sign-off feeds each tile
supply pin's current. The narrower 0.288 um pairs of run F1 dropped 1.57%
and 1.72%.

===========================================  =====  ======================  ===============================
Part                                         Limit  Measured                Build
===========================================  =====  ======================  ===============================
Tile, M6 supply pins to its cells            0.6%   0.24%                   sign-off, tile run 10 (3f1101c)
Top, M7 supply pins to tiles, cells, SRAMs   1.4%   1.03%, worst net        sign-off, run I1 (c353b9e)
Sum                                          2.0%
===========================================  =====  ======================  ===============================

Power at full load and idle
---------------------------

The drop is analysed with the power of the testbench's sustained workload at
TT. Each SRAM is counted at 2.5 mW on top of its model's own power, 10 mW for
the four. The power figures are listed below. All are estimates, because the
SRAMs have a typical model only.

==========================================  =============  ===============================
Load at TT                                  Power          Build
==========================================  =============  ===============================
Whole macro, full load                      228.1 mW       sign-off, run G1 (spine)
Standard cells of both levels, full load    193.7 mW       sign-off pass 3, band floorplan
Standard cells of both levels, idle         9.7 mW (5.0%)  sign-off pass 3, band floorplan
==========================================  =============  ===============================

The idle figure is taken with no job in flight and is limited to 15% of the
full-load figure. Run G1's whole-macro figure counts each tile at the
16.24 mW of the tile's own sign-off run and its router was stopped after
five iterations; the two lines of standard cells are from pass 3 and were
not measured again on the spine.

Hand-off views
==============

Views
-----

``make handoff`` builds the views into ``build/handoff/`` from the routed
databases of both levels. They are listed below.

===============================  ====================================================
File                             Content
===============================  ====================================================
munising_miu.gds                 layout of the macro with its tiles, SRAM cells empty
munising_miu.lef                 outline, pins, M7 supply pins, blockages on M1 to M7
munising_miu_SS.lib, _TT, _FF    timing models, one per corner
munising_miu.v, miu_tile.v       Verilog netlists of the top and the tile, scan
                                 stitched, without fill, decap and tap cells
munising_miu_SS.spef, _TT, _FF   parasitics of the top's nets
miu_tile_SS.spef, _TT, _FF       parasitics inside one tile
munising_miu_func.sdc, _shift    constraints of modes func and shift
munising_miu_pins.csv            pin map (section 7.3)
===============================  ====================================================

The SRAM cells in the GDS are empty, because the platform's SRAM has no
layout. The chip merges the SRAM's layout into them.

Corners and modes
-----------------

A Liberty model and a SPEF file are delivered for each corner listed below.
The SRAM has a typical timing model only, which is used at all three corners
with a derate of 10% both ways.

======  =======  ===========  ==========================
Corner  Supply   Temperature  Checked at sign-off
======  =======  ===========  ==========================
SS      0.63 V   100 C        setup and hold
TT      0.70 V   25 C         power and IR drop
FF      0.77 V   0 C          hold
======  =======  ===========  ==========================

The kit gives one extraction rule set, so the three SPEF files of a level
hold the same parasitics. Mode func runs at 1.111 ns with scan_en held at 0.
Mode shift runs at 10 ns with scan_en free. The SDC of each mode is written
by openroad from the project's constraints on the routed top, with
propagated clocks and times in ps. Each port delay is referred to the clock
pin of one register near the mean clock arrival, which the SDC names, so the
SDC applies to the netlist with its SPEF. The Liberty models are written in
mode func, one corner per openroad session, from the routed top and its
parasitics. The scan ports in shift are timed on the netlists with the shift
SDC.

The Liberty models are estimates. They time the tiles on the tile's
routed models and the SRAMs on their typical model. The GDS, LEF, netlists,
SPEF and pin map rest on neither. Each port arc of the models must agree with
routed timing of the netlists and SPEF within 5 ps or 3%. For the top's
models this is to be measured on the spine build.

Pin map
-------

The pin map lists one row per pin shape, with the name, direction, edge,
layer, centre x and y and the width along the edge in um. Supply straps are
listed with edge none. It is generated by scripts/pin_map.py from the routed
database of the top, whose name and die size it gives in its first line, and
the script fails on a pin with no shape or a signal pin off the die edge.

The summary below was generated by scripts/pin_map.py from the routed top of
sign-off pass 3 on the band floorplan (die 413.964 x 397.440 um). The spine
build places the same pins on the same edges, and its layers per edge are to
be measured on the spine build.

=====  =====  =====
Edge   Layer  Pins
=====  =====  =====
North  M5       133
North  M7       384
South  M5        66
West   M4       193
West   M6       193
East   M6       258
=====  =====  =====

The same build has 77 VDD and 77 VSS straps on M7.
