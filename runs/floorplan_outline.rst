=====================================
Top outline against 52% utilization
=====================================

The top is placed today at 20.2% utilization at floorplan and 22.0% after
placement, against the specification's starting figure of 52%. Utilization
here is the flow's own measure: standard cells and taps over the core that
the tiles and SRAMs leave free. This record works out, from the measured
areas and the LEF sizes, which outline and arrangement would bring the top
near 52% while every tile touches the strip, the die stays about 1.3 : 1,
channels stay at most 10 um and the SRAMs keep to R0, MY, MX and R180. The
floorplan scripts are unchanged. The outline is fixed at RTL freeze from the
areas measured then.

Inputs
======

The figures below come from the run records *miu_tile first placement at
SS* and *munising_miu first placement at SS*, and from the LEF of
``fakeram7_256x256``.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
tile cell area (SDFH in place)      5,841.1 um2, so a 10,071 um2 core at 58%
tile core margin                    0.54 um on each side
top cell area at floorplan          7,891.4 um2
top cell area after placement       8,633.3 um2
taps and end caps of the top        0.69% of the free core (281.5 um2 today)
SRAM outline                        33.25 x 84.0 um, four of them
strip height                        26 um
==================================  ==========================================

The strip height is set by the job port. Its 386 pins share 24 um of the
west edge on M4 and M6, which is 44% of the 875 tracks there. A 20 um strip
would raise that to 59%.

At 52%, with the taps counted, the top's cells need a free core of
15,381 um2 at floorplan, or 16,827 um2 with the placed area. Today's free
core is 40,509 um2, made up as follows.

======================================  ==========  =======
Part of the free core                   um2         Share
======================================  ==========  =======
strip (26 um across the core)           12,413      31%
SRAM column above and below the pairs   17,703      44%
tile channels (four, 4 um)              5,357       13%
edges (4 um to the die edge)            5,036       12%
total                                   40,509      100%
======================================  ==========  =======

The SRAM column is as tall as the tile rows (167.4 um on each side), but a
facing pair is only 84 um tall, so 87 um of the 84.5 um wide column stays
empty on each side. Tiles as short as the SRAMs would put the die near
4 : 1. The strip alone takes 11,000 to 12,400 um2 at any width the twelve
tiles allow, which is more than 70% of the allowance at 52%, so the SRAM
column, channels and edges together must shrink to about 4,400 um2.

Cases
=====

Each case keeps six tiles north (R0) and six south (MX) on the strip, the
tile at 58%, the 10 um logic channel beside the SRAM pins and the 0.54 um core
margin. The tile outline is solved from the die's 1.3 : 1 target where the
SRAMs leave it free, and from the SRAM stack's height where they do not. The
cases are listed below, with utilization at floorplan and with the placed
area.

====  ===========================================  ==============  ==============  ======  =========  =========  =========
Case  Arrangement                                  Tile (um)       Die (um)        Aspect  Free um2   Floorplan  Placed
====  ===========================================  ==============  ==============  ======  =========  =========  =========
1     pairs facing, 4 um edges, channels, gaps     61.67 x 167.40  478.5 x 368.8   1.30    40,509     20.2%      22.0%
2     pairs facing, 2 um edges, tiles abutted      63.13 x 163.62  463.3 x 357.2   1.30    29,492     27.5%      30.0%
3     two stacked each side, 4 um spacing          62.64 x 164.54  451.1 x 363.1   1.24    28,050     28.8%      31.5%
4     two stacked each side, 2 um spacing          61.94 x 166.54  430.9 x 363.1   1.19    20,633     38.9%      42.5%
5     two stacked each side, tiles abutted         61.94 x 166.54  422.9 x 363.1   1.16    17,737     45.2%      49.4%
6     four stacked across the strip, 4 um          66.47 x 155.00  474.1 x 344.0   1.38    27,392     29.5%      32.2%
7     four stacked across the strip, abutted       66.47 x 155.00  450.1 x 340.0   1.32    17,366     46.1%      50.4%
8     case 7 with a 20 um strip                    65.23 x 158.00  442.6 x 340.0   1.30    14,802     54.0%      59.0%
====  ===========================================  ==============  ==============  ======  =========  =========  =========

Case 1 is the current plan. Case 2 keeps its arrangement and removes every
spacing that the rules allow to shrink, and still reaches only 27.5%, because
the empty column above and below the pairs remains.

In cases 3 to 5 the column is one SRAM wide. On each side two SRAMs are
stacked, the near one flush with the strip, and both pin edges face one logic
channel. The stack is 168 um tall, so the tiles cannot be shorter than about
166.5 um, and the narrower column pulls the die down to 1.16 to 1.24 : 1.

In cases 6 to 8 all four SRAMs form one stack of 336 um centred on the strip
(o1, o0, e0, e1 from south to north), every pin edge facing one channel (all
MY with the channel east of the stack, or all R0 with it west). The stack
sets the die height, the tiles become 155 to 158 um tall and 65 to 66.5 um
wide, and the die stays near 1.3 : 1. Abutted tiles and 2 um edges bring the
top to 46.1% with the 26 um strip and past 52% with a 20 um strip.

Recommendation
==============

Case 7 is the arrangement that comes nearest 52% while keeping the die at
about 1.3 : 1, and case 8 reaches it if the job port fits a 20 um strip. Its
cost is at the centre of the hub. The SRAM stack blocks M1 to M4 of the strip
over 33.25 um, so the west and east halves of the hub meet only through the
10 um logic channel and over the SRAMs on M5 to M7. Lanes 0 and 2 serve the
west tiles and lanes 1 and 3 the east tiles, which suits that split, but the
index unit's jobs to the east lanes and the west tiles' uplinks to the
collector all cross there, beside the keyframe read data. Abutted tiles also
need the tile's edge pins and M6 straps checked for spacing across the shared
edge. If the strip must stay whole, case 5 is the alternative at 45.2% and
1.16 : 1.

With the measured areas, no arrangement meets 52% and 1.3 : 1 with the
present 4 um spacing, so the outline at RTL freeze has to choose between the
arrangement of case 7 or 8 and the present one. The top's cell count (46,149)
is also above its limit of 38,000. If it falls to that limit with its area
in proportion (about 6,500 um2), 52% needs a free core of 12,665 um2, which
is less than any case above provides, and case 8 would give about 45%.

The figures count the tile channels, edges and SRAM halos as free core,
although the tap cell halo of 2 um leaves no rows in a 4 um channel. Over the
placement rows alone (27,078 um2 today) the current top is at 30.2%.

Not checked
===========

The cases are arithmetic from the outlines, not runs. Pin access for a
20 um strip, congestion across the SRAM stack, the tile's timing at 66.5 x
155 um and the chain, clock and scan pins over a 47.25 um column (517 pins,
55% of its M5 tracks) were not tried.
