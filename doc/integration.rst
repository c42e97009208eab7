=================================
Munising-MIU integration notes
=================================

.. sectnum::
   :suffix: .

Macro
=====

Munising-MIU is delivered as one hard macro, ``munising_miu``, which the GPU
places 64 times, once per ray-tracing core. Its outline follows from the
measured cell areas of the tile and the hub and is fixed at RTL freeze. From
the present areas it is 439.128 x 338.310 um (1.30 : 1). The macro routes on
M1 to M7 and leaves M8 and M9 to the chip.

Twelve tiles stand in two rows, six north and six south of a hub strip that
runs across the middle of the macro. The four keyframe SRAMs form one stack
at the middle, from south to north across the strip, so the strip is split
into a west and an east half.

Pins
====

The pins are placed by edge as listed below.

=====  ==============================================  =====  ==========
Edge   Ports                                           Pins   Layer
=====  ==============================================  =====  ==========
North  clk, rst_n, scan_en, cfg_in_valid, cfg_in_sop,  133    M5
       cfg_in_data, scan_in and scan_out 192 to 223
North  scan_in and scan_out 0 to 191                   384    M7
South  cfg_out_valid, cfg_out_sop, cfg_out_data        66     M5
West   job_valid, job_ready, job_data                  386    M4 and M6
East   res_valid, res_ready, res_data                  258    M6
=====  ==============================================  =====  ==========

The M5 pins on the north and south edges lie over the SRAM stack, between
x = 198.96 and 240.19 um. Scan chains 16t to 16t + 15 belong to tile t, and
their 32 pins lie over tile column t (t below 6) or t - 6 (t from 6), clear
of the M7 supply straps. The job and result pins lie within the hub strip,
between y = 157.60 and 180.71 um on the west and east edges. The pin map
delivered with the views gives every pin's position.

Configuration chain
===================

The chain runs from cfg_out of one copy to cfg_in of the next. Each cfg_in pin
sits at the same x offset and on the same layer as its cfg_out pin, so copies
placed one below the other in the same orientation connect by straight M5
wires, or by abutment when the south edge of one meets the north edge of the
next. All copies of one chain are placed R0, or all MY. MX and R180 would
turn the chain input to the south edge.

cfg_out is driven from a flop and cfg_in goes to a flop. The budget on each
side is 390 ps of the 1.111 ns period outside the macro, counted from the
mean clock arrival at the chain registers. The path between two copies
(clock to output in one, the wire, and the input path in the next) must also
close with the clock arrival difference of the two copies. The macro's own
pin delays are not yet measured.

A packet for the copy k positions down the chain (the first copy is 0) carries
hop count k, and a broadcast packet reaches every copy. Each copy delays a
forwarded beat by 3 cycles from pin to pin. The last copy's cfg_out may be
left open.

Power
=====

The macro's supply pins are its vertical M7 straps, VDD and VSS, which run
the full height of the core, 0.53 um inside the south and north edges. Every
5.4 um carries one pair, as listed below, with x measured from the macro's
west edge.

=====  =====================  =========
Net    Strap centres          Width
=====  =====================  =========
VSS    x = 1.540 + 5.4 k um   0.544 um
VDD    x = 2.212 + 5.4 k um   0.544 um
=====  =====================  =========

The macro is fed only from above. The chip's horizontal M8 straps connect to
the macro's grid through V7 vias where they cross an M7 strap of the same
net, and each such crossing is a feed point. The feed points assumed inside
the macro come from the M8 straps listed below, with y measured from the
macro's south edge. Copies are placed at a y that is a multiple of 21.6 um,
so that a uniform chip grid meets every copy at the same points. A sparser
M8 grid raises the drop inside the macro.

=====  =====================  =========
Net    Strap centres          Width
=====  =====================  =========
VDD    y = 5.4 + 21.6 k um    1.6 um
VSS    y = 16.2 + 21.6 k um   1.6 um
=====  =====================  =========

Static IR drop inside the macro is at most 2% per rail, 0.6% in the tiles
and 1.4% in the top, counted from the feed points. The chip's own drop down
to the M8 straps is outside that figure. The power that the drop is analysed
with is listed below.

================================  ============================================
Load                              Power
================================  ============================================
SRAM, each of the four            2.5 mW, 10 mW in all
Standard cells, tiles and hub     sustained workload of the testbench, at TT
================================  ============================================

The SRAM figure is the specification's allowance for each SRAM and is an
estimate. The macro's power at sustained load and at idle, and its IR drop,
are not yet measured.

Clock, reset and scan
=====================

clk enters on the north edge. The insertion delay from the clk pin to any
flop is at most 600 ps and the skew at most 100 ps, so the GPU can balance its
copies against one figure. The insertion delay is not yet measured and will
be given with the Liberty models.

rst_n is synchronous to clk, active low, and registered once inside. A pulse
of one cycle is enough. If rst_n is low up to cycle b, the block accepts jobs
and chain beats again from cycle b + 10, as the interface specification,
section 9, gives.

The 224 scan chains have their inputs and outputs on the north edge and hold
at most 500 flops each. They shift at up to 100 MHz with scan_en high.

Hand-off views
==============

The views delivered to the GPU integrator are listed below. None is built
yet.

==========================  =================================================
View                        Content
==========================  =================================================
GDS                         layout of the macro, tiles and SRAMs included
LEF abstract                outline, pins, blockages on M1 to M7
Liberty, SS, TT and FF      timing models whose port arcs agree with routed
                            timing within 5 ps or 3%
Netlist                     flat Verilog netlist with scan stitched
SPEF                        parasitics of the routed macro
SDC                         constraints of modes func and shift
Pin map                     every pin's name, edge, layer and position
==========================  =================================================

The SRAM's timing model is typical only, so the Liberty arcs that pass
through it are estimates.
