=================================
Munising-MIU integration notes
=================================

.. sectnum::
   :suffix: .

Macro
=====

Munising-MIU is delivered as one hard macro, ``munising_miu``, which the GPU
places 64 times, once per ray-tracing core. The outline of the current
floorplan is 478.548 x 368.820 um (1.30 : 1). It follows from the tile's
measured area and is fixed from the measured areas at RTL freeze. The macro
routes on M1 to M7 and leaves M8 and M9 to the chip.

Pins
====

The pins are placed by edge as listed below.

=====  ==============================================  =====  ==========
Edge   Ports                                           Pins   Layer
=====  ==============================================  =====  ==========
North  clk, rst_n, scan_en, scan_in, scan_out,         517    M5
       cfg_in_valid, cfg_in_sop, cfg_in_data
South  cfg_out_valid, cfg_out_sop, cfg_out_data        66     M5
West   job_valid, job_ready, job_data                  386    M4 and M6
East   res_valid, res_ready, res_data                  258    M4 and M6
=====  ==============================================  =====  ==========

The north and south pins lie over the macro's SRAM column, between x = 198.0
and 280.5 um. The job and result pins lie within the hub strip, between
y = 172.4 and 196.4 um on the west and east edges. The pin map delivered with
the views gives every pin's position.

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

The macro's supply pins are its vertical M7 straps, VDD and VSS. The chip's
horizontal M8 straps join them over the whole macro. Static IR drop inside the
macro is at most 2% per rail (0.6% in the tiles and 1.4% in the top), so the
chip's own drop above the M7 straps is outside that figure. Each of the four
SRAMs is counted at 2.5 mW. The macro's power at sustained load and idle is
not yet measured.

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
