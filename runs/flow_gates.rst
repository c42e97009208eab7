================================
Stage gates and the CI flow
================================

Every level's floorplan, global placement and detailed placement stage now
ends in ``flow/lib/gate.tcl``. The gate prints one line per check and leaves
openroad with exit code 1 when any check fails, before the stage writes its
database. ``flow/lib/stage.py`` removes a stage's old outputs before it runs,
so a failed stage leaves nothing behind for the next one. ``make flow-ci``
takes miu_tile through global placement with the gates and then holds the
globally placed database to the floorplan and scan targets with
``scripts/check_floorplan.py``.

Gates
=====

The four gates are listed below.

===========  =====================  ==========================================================
Gate         Stages                 Fails on
===========  =====================  ==========================================================
constraints  floorplan, global,     any message that read_sdc prints, which is how a port,
             detailed placement     pin, cell, net or clock pattern that matches nothing shows
endpoints    floorplan, global,     any finding of ``check_setup -verbose`` (unconstrained
             detailed placement     endpoint, missing port delay, unclocked flop, loop) beyond
                                    the two exceptions below, and a count that does not match
                                    the listed pins
macros       floorplan, global,     a macro that is not fixed, leaves the core, overlaps
             detailed placement     another, is not R0, MY, MX or R180, has its origin off the
                                    manufacturing grid or a signal pin off its layer's tracks
supplies     global, detailed       a supply pin of any instance that is open or on a net of
             placement              the other kind, and ``check_power_grid`` on VDD or VSS
===========  =====================  ==========================================================

Supplies are connected at the power grid stage, so the floorplan stage
leaves them to the later gates. At global placement the cells sit between
rows, so ``check_power_grid`` runs with ``-floorplanning`` and judges the
grid, the macros and the fixed cells, while every cell's supply pins are
judged by their nets. After legalisation the full check runs.

Two kinds of unconstrained endpoint are let through, both because the scan
chains are stitched only after placement. The SI pin of a scan flop is
allowed while it is open, since an open input has no arrival to time. At the
top, a ``scan_out`` port is allowed while its driver, directly or through port
buffers, is a tile's ``scan_out`` pin without a timing arc. The tile's RTL
ties that pin low until stitching, so its model has no arc there. Both
exceptions end by themselves once the chains are connected. Every other
unconstrained pin, including a connected SI, fails.

Findings of the first gated runs
================================

The supply gate failed on the flow's own databases. Port buffers and the
buffers that timing-driven placement and repair insert were created without
supply connections, and no stage connected them::

    gate supplies: FAIL, 96324 supply pins, 4464 problems
      u_opfile/place3457/VDD is unconnected
      u_opfile/place3457/VSS is unconnected
    [WARNING PSM-0039] Unconnected instance u_rcp/_14278_/VDD at location (2.077um, 57.395um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The tile's placed database, from which its abstract and timing models were
written, had 4,620 open supply pins, and the top's globally placed database
16,346. ``global_connect`` now closes global placement, resizing and detailed
placement, using the rules that the power grid stage stores in the database.
The PSM-0039 lines came from unlegalised cells off the rails, which led to
``-floorplanning`` at global placement.

The databases also carried no routing layer setting (the maximum read back
as Pad), so routability-driven placement estimated congestion over all nine
metals. The floorplan stage now sets the layers from each level's
``config.mk``, and the database keeps them for the later stages.

==============  ==============  ==============
Level           Signal layers   Clock layers
==============  ==============  ==============
miu_fma         M2 to M6        M5 to M6
miu_tile        M2 to M6        M5 to M6
munising_miu    M2 to M7        M5 to M7
==============  ==============  ==============

At the top, the M7 limit upset routability-driven placement, as the record
*munising_miu placement without routability* describes with the placed
figures. Its estimate spreads each net's demand over the net's bounding box
(RUDY), so every net that spans tiles loads the tiles, where only M7 is left
to the top. It reported the same overflow in every routability iteration::

    [INFO GPL-0042] Number of overflowed tiles: 375003 (69.08%)

To tell the layer limit from the newer netlist, the same netlist was placed
once more in a scratch build with M8 and M9 allowed. The two runs are
compared below.

=============================  ================  ================
Figure                         M2 to M7          M2 to M9
=============================  ================  ================
overflowed gcells (GPL)        69%               0.45%
global placement time          927 s             554 s
WNS after repair               -506.2 ps         -0.3 ps
endpoints failing, repaired    388               5
=============================  ================  ================

The top is now placed timing-driven only (``munising_miu_ROUTABILITY := 0``)
until global routing judges its congestion. That run took 451 s in global
placement and repaired to -15.4 ps. The tile and miu_fma keep
routability-driven placement.

The tile's figures before and after these changes are compared below (the
netlist is unchanged, 46,049 cells).

============================  ===============  ===============
Figure                        before           after
============================  ===============  ===============
open supply pins, global      4,462            0
open supply pins, placed      4,620            0
max routing layer             unset (Pad)      M6
WNS, global placement         not recorded     +40.0 ps
WNS, placed                   +19.0 ps         +21.1 ps
utilization, placed           59.4%            59.4%
============================  ===============  ===============

CI flow
=======

``make flow-ci`` took miu_tile from an empty build folder through synthesis
(38 s), floorplan, power grid and global placement (137 s) and the check in
3 min 30 s with 4 threads. Every gate passed::

    gate constraints: pass, 0 messages from read_sdc miu_tile.sdc
    gate endpoints: pass, 5389 let through of 5389 open SI pins and 0 unstitched scan_out ports, 0 other findings
    gate macros: pass, 0 macros, 0 problems
    gate supplies: pass, 96344 supply pins, 0 problems

The top (13,786 endpoints let through, 16 macros) and miu_fma (472) pass
every gate at all three stages as well.

``scripts/check_floorplan.py`` tells a floorplan, a global placement and a
legalised placement apart by the database's name (``2_*``, ``3_1_*``, later).
A globally placed database is held to the same rules as a legalised one,
with two tolerances. The tile's utilization window is 57 to 61% (59.0%
measured), against 57 to 59.5% at floorplan, because port buffers and the
buffers that timing-driven placement keeps are already in. The keep-out is
judged on the rows, none of which may come within 2 um of a macro, because
global placement still leaves cells over macros (2,054 at the top) that
legalisation moves onto the rows. Scan chains are judged by their count and,
while every SI is open, by the flop count per chain (5,389 flops on 16
chains, so at least 337 on the longest against 500). Once the SI pins are
connected the script traces each chain from its ``scan_in`` pin instead. At
the top it also checks that chains 16t to 16t + 15 run from the top's pins
through tile t. The routing layers are read from the database. The tile's
globally placed database passed all 12 rules.

Gates seen to fail
==================

Each gate was run once on a bad input, made as a scratch copy under
``build/flow/gatetest/`` and run through the real stage with make (the
disconnected pin through gate.tcl alone). The cases and the gate's lines are
listed below.

===========  ==========================================  ===================================================
Gate         Bad input                                   Gate's lines
===========  ==========================================  ===================================================
constraints  tile SDC with an extra                      ``gate constraints: FAIL, 2 messages``,
             ``set_false_path -from [get_ports           ``[WARNING STA-0366] port 'dn_vaild' not found``,
             dn_vaild]``                                 ``[WARNING STA-0471] no valid objects specified
                                                         for -from``
endpoints    tile SDC without the two                    ``output port missing set_output_delay:
             ``set_output_delay`` lines of dn_credit     dn_credit``, ``unconstrained endpoint: dn_credit``
macros       top floorplan with SRAM e1 at R90, clear    ``u_kf_store.u_sram_e1.u_macro is R90 (R0, MY,
             of the other macros                         MX or R180 allowed)``, ``... has 523 signal pins
                                                         off the routing tracks``
macros       top floorplan with SRAM o1 moved onto o0    ``u_kf_store.u_sram_o0.u_macro overlaps
             after place_macro                           u_kf_store.u_sram_o1.u_macro``
supplies     tile power grid whose VDD rule leaves out   power grid stage passes (PSM-0040), then
             ``u_rcp/``                                  ``gate supplies: FAIL, 96344 supply pins, 9524
                                                         problems``
supplies     tile global placement with                  ``gate supplies: FAIL, 96344 supply pins, 1
             ``u_rcp/_14278_/VDD`` disconnected          problems``, ``u_rcp/_14278_/VDD is unconnected``
===========  ==========================================  ===================================================

Every make run stopped with ``failed after ... (exit 1)`` from stage.py and
``Error 1`` from make, and the last case left openroad with exit code 1.
Note that ``place_macro`` refuses an overlap itself (MPL-0041), so the overlap
case moved the SRAM through the database afterwards.

``scripts/check_floorplan.py`` was run on three scratch copies of the tile's
globally placed database. One had SE of a scan flop disconnected, the
maximum routing layer set to M7 and clk moved to the north edge, and failed
``scan/enable``, ``routing/layers`` and ``pins/side`` (exit 1). One had its
flops stitched into 16 chains of 336 or 337 and passed with ``16 chains
traced, longest 337 flops``. One had a first chain of 600 flops and failed
``scan/chains`` (exit 1).

Not checked
===========

The gates read the functional SDC only, so a pattern that matches nothing in
the shift mode alone is not caught at these stages. The macro gate's grid
check covers signal pins, not supply pins. The top was not part of the CI
run, and its own check still fails on utilization, as the record *Top outline
against 52% utilization* works out. Its congestion with M7 as the top layer
has not been judged by the global router.
