=====================================
First synthesis of the tile and top
=====================================

Both levels were synthesized with ``make miu_tile-synth`` and
``make munising_miu-synth``: LVT cells at SS, the delay-oriented ABC map
(target 850 ps), no full-adder map, clock gates inferred for enable groups of
8 flops or more, and flops mapped to DFFHQN. The counts below are the
synthesized netlists. Scan flops (SDFH) replace every DFFHQN at floorplan,
which adds area but no cells.

Tile
====

The tile was synthesized hierarchically, with each unit kept as a module.
The table lists each unit.

==========================  =======  =======  ===========  ==========
Unit                        Cells    Flops    Clock gates  Area (um2)
==========================  =======  =======  ===========  ==========
miu_opfile                  13,694   3,536    51           1,962
miu_fma (pipe 0)            10,775   472      0            1,132
miu_fma (pipe 1)            10,775   472      0            1,132
miu_rcp                     9,366    305      7            985
miu_tile_tx                 1,434    635      16           261
miu_tile_seq                904      84       0            92
miu_tile_rx                 331      141      1            52
miu_clock_gate              1        0        1            0.3
miu_tile (glue)             18       0        0            1.3
total                       47,298   5,645    76           5,617
==========================  =======  =======  ===========  ==========

Every cell is LVT (SLVT 0%, RVT 0%). With SDFH in place of DFFHQN the cell
area is 6,029 um2. The total is 85% of the specification's limit of 56,000
cells and 1.7 times the estimate of 28,000. The two FMA pipes and the operand
file make up 74% of the tile. A later version of the tile's RTL synthesized to
46,052 cells, 5,389 flops and 68 clock gates.

Top
===

The top was synthesized flat, with miu_tile as a black box. Before the tile's
RTL existed, a port-only stand-in took its place, which does not change the
top's own logic. The unit split below comes from a second run with the units
kept as modules (46,703 cells, against 47,497 flat).

==========================  =======  =======  ===========
Unit                        Cells    Flops    Clock gates
==========================  =======  =======  ===========
miu_dispatch                15,527   5,820    12
miu_kf_index                4,867    1,615    8
miu_fma (index, subtract)   10,748   472      0
miu_fma (index, multiply)   10,748   472      0
miu_collect                 6,875    3,024    6
miu_kf_store                3,928    1,056    1
miu_job_in                  1,915    729      2
miu_cfg_decoder             1,569    738      9
miu_reset_ctrl              25       7        0
glue                        45       0        0
total (kept units)          46,703   13,661   38
==========================  =======  =======  ===========

The flat netlist has 47,497 standard cells, 13,661 flops and 38 clock gates,
all LVT, with 6,969 um2 of cell area (7,965 um2 with SDFH), besides the 12
tiles and 4 SRAMs. A later version of the top's RTL synthesized to 46,149
cells, 13,594 flops and 38 clock gates.

Findings
========

The top's 47,497 cells exceed the specification's limit of 38,000 cells.
The two FMA pipes in the index unit account for 21,496 of them. Their opcode
and constant operands reach the FMA through its input register, so synthesis
keeps a full multiplier array in the subtracting pipe and a full alignment
path in the multiplying one. The dispatcher's four lanes hold 5,820 flops.
