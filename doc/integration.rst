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

The outline is 447.984 x 337.230 um (1.33 : 1), as the Munising-MIU
specification, section 5.4, derives it. The macro routes on M1 to M7 and
leaves M8 and M9 to the chip.

The supply straps and the pin map in these notes are those of the build that
the README names as the top, run K3. Measured figures of timing, the clock
tree, IR drop and power are not repeated here: the README's table of targets
gives each of them once, with the run and the commit that measured it.
Figures that rest on the SRAM's typical-only timing model or on the tile's
timing models are estimates.

Placement
=========

Outline and orientation
-----------------------

Each copy is placed by the rules below.

=========================  ====================================================
Item                       Rule
=========================  ====================================================
Outline                    447.984 x 337.230 um (specification, section 5.4)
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
latency of 0. The measured insertion delay and skew are those of the README's
row "Insertion delay / skew", measured at SS and FF by
scripts/clock_latency.py on routed parasitics. They are estimates, because
the SRAM clock pins load the tree through the SRAM's typical-only model.
TT is not measured.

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
runs from x = 190.89 to 222.278 um, the SRAM stack from there to 255.528 um,
and a 1.566 um channel from there to the east tiles' pin edge at 257.094 um.
The logic column has a narrower pair 2 um east of the west tiles' pin edge
and one at its middle. The straps are listed below, with x measured from the
macro's west edge, 78 of each net (scripts/pin_map.py on the routed top of
run K3).

=========================  ===========================  ===============  ========
Part                       Strap centres                k                Width
=========================  ===========================  ===============  ========
West tiles, VSS            x = 3.579 + 5.4 k um         0 to 34          0.544 um
West tiles, VDD            x = 4.251 + 5.4 k um         0 to 34          0.544 um
Logic column, VSS          x = 193.034 and 207.747 um                    0.288 um
Logic column, VDD          x = 193.450 and 208.163 um                    0.288 um
Stack and east tiles, VSS  x = 222.333 + 5.4 k um       0 to 5, 7 to 41  0.544 um
Stack and east tiles, VDD  x = 223.005 + 5.4 k um       0 to 5, 7 to 41  0.544 um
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
The measured drops of both levels are those of the README's row "Static IR
drop"; they are estimates, since the SRAMs have a typical model only.
Sign-off feeds each tile supply pin's current at the pin's middle, which is
why one M7 pair stands at the middle of each tile column.

===========================================  =====
Part                                         Limit
===========================================  =====
Tile, M6 supply pins to its cells            0.6%
Top, M7 supply pins to tiles, cells, SRAMs   1.4%
Sum                                          2.0%
===========================================  =====

Power at full load and idle
---------------------------

The drop is analysed with the power of the testbench's sustained workload at
TT. Each SRAM is counted at 2.5 mW on top of its model's own power, 10 mW for
the four. The whole macro's power at full load, which counts each tile at
the power of the tile's own sign-off run, and the standard cells' power idle
and at full load are those of the README's rows "Power at full load, TT" and
"Idle power against full load". All are estimates, because the SRAMs have a
typical model only. The idle figure is taken with no job in flight and is
limited to 15% of the full-load figure.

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
routed timing of the netlists and SPEF within 5 ps or 3%; the README's row
"Timing models against routed" gives the result.

Pin map
-------

The pin map lists one row per pin shape, with the name, direction, edge,
layer, centre x and y and the width along the edge in um. Supply straps are
listed with edge none. It is generated by scripts/pin_map.py from the routed
database of the top, whose name and die size it gives in its first line, and
the script fails on a pin with no shape or a signal pin off the die edge.

The summary below was generated by scripts/pin_map.py from the routed top of
run K3 (die 447.984 x 337.230 um).

=====  =====  =====
Edge   Layer  Pins
=====  =====  =====
North  M5       293
North  M7       224
South  M5        37
South  M7        29
West   M4       167
West   M6       219
East   M4       107
East   M6       151
=====  =====  =====

The same build has 78 VDD and 78 VSS straps on M7.
