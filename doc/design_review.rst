============================
Munising-MIU design review
============================

.. sectnum::
   :suffix: .

Review
======

The architecture was reviewed against the specification's requirements before
design work, and a fault was reported only when a concrete case showed it
failing. Faults DR-01 to DR-10 come from the review of the architecture, and
DR-11 to DR-14 from the review of the floorplan and of the tile's schedule and
control. Every fault changed the design. The sections named in the fixes are
those of the Munising-MIU specification unless the interface specification is
named.

Each fault, its severity, its fix, the runs that must show the fix and their
status are listed below. Bench runs are runs of the top-level testbench, made
by the sign-off bench and coverage checks of both levels (``make check``).
The credit assertion in miu_dispatch and the no-double-issue assertion in
miu_tile_seq are active in them, and a run marked passed ended with neither
assertion fired. The four-state reset simulation (``make reset-x``) starts the
top RTL in Icarus from unknown values in every flop, applies rst_n and fails
if job_ready, res_valid, cfg_out_valid, scan_out, the tile links, the
tile-enable mask or an SRAM strobe is unknown once reset has acted. The scan
shift simulation (``make scan-sim``) shifts a random pattern through every
chain of the stitched netlists and reports each chain's length and polarity.
A run marked to run has not been run yet, and the stage that will run it is
named.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 26 17 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - A tile's root gate closes on the edge at which its last result beat
       leaves. A dn_credit pulse set there then stays high, and the dispatcher
       counts a credit every cycle until a third job overwrites a slot, or the
       pulse never rises and the tile loses a slot for good. After a random
       power-up the gate enable can stay 0 through reset, so the gated flops
       are never reset and a stale up_valid sends a result nobody asked for.
     - high
     - The gate's enable flop, the slot state, dn_credit and the uplink
       handshake flops are on the tile's ungated clock. Reset sets the enable,
       and the enable stays high while a downlink beat arrives, a slot is busy
       or a result entry is reserved (section 6.2).
     - Bench run gaps with the credit assertion in miu_dispatch. Four-state
       reset simulation. Gate-level simulation from random and all-ones
       starts (signoff gatesim).
     - Passed. Bench run gaps passed. The four-state reset simulation
       passed, with every tile's up_valid and dn_credit known from the third
       reset cycle. Gate-level simulation (signoff gatesim) passed on the
       routed tile and on the first routed top (runs/signoff_pass3.rst).
   * - DR-02
     - A keyframe write cut by a reset, or an unknown opcode of unknown length,
       leaves the next copy out of frame. It takes the next header as data and
       a later data beat as a header, for example a broadcast tile enable with
       mask 0 that stops every copy after it.
     - high
     - cfg_in_sop and cfg_out_sop mark headers. A write is done only when its
       8 beats arrive before the next header, cut packets and unknown opcodes
       are discarded, and a data beat with no open packet is dropped
       (interface specification, section 5).
     - Bench run chain (write cut by reset, unknown opcode with data beats,
       gaps, broadcast, hop counts 0 and 63, then a write that must land).
       Bench run reset.
     - Passed. Bench runs chain and reset passed.
   * - DR-03
     - With scan_en held at 0 in func and at 1 in shift, its fall into capture
       reaches about 85,000 scan multiplexer pins, the clock gates' test pins
       and the SRAM write gating and is timed in neither mode.
     - high
     - In shift, scan_en is free with an input delay against the 100 MHz
       clock, and its tree is built and timed (section 8.1).
     - Sign-off timing in mode shift at SS and FF, scan_en paths reported.
       Scan shift simulation through every chain.
     - Partly passed. The scan shift simulation passed the tile's stitched
       netlist (16 chains of 336 to 337 flops) and the top's stitched netlist
       after its clock tree with twelve stitched tiles (224 chains of 336 to
       386 flops, 0afb815), and it fails on a cut chain; it passed again on
       both routed netlists (6a10b77). Shift timing at sign-off passes on
       the routed tile since scan_en is repaired in shift mode at global
       route (it had missed hold by 24.4 ps, runs/signoff_pass2.rst). On the
       first routed top, shift hold fails by 46.5 ps at SS at 202 endpoints,
       on paths from the top's scan inputs, which the top's flow does not
       repair yet (runs/signoff_pass3.rst).
   * - DR-04
     - A one-cycle rst_n pulse resets the hub at one edge and the tiles at the
       next. A tile still running raises dn_credit at the first edge, and the
       hub adds it to the two credits that reset restored, which gives a
       two-slot tile three credits.
     - medium
     - The hub's reset is stretched to 8 cycles after rst_n rises. The tiles
       enter reset one cycle after the hub and leave it two cycles before the
       hub (section 6.3, interface specification, section 9).
     - Bench run reset (pulses of one and more cycles in mid-traffic, a job
       and a chain beat in the first cycle after reset) with the credit
       assertion. Four-state reset simulation.
     - Passed. Bench run reset passed. The four-state reset simulation
       passed for one-cycle pulses at cycles 0 and 6 and a four-cycle pulse,
       each followed by a one-cycle pulse in traffic. Gate-level simulation
       (signoff gatesim) passed on the routed tile and the first routed top
       (runs/signoff_pass3.rst).
   * - DR-05
     - Two slots cannot carry three FMA pipes. A slot was held from its first
       beat through the uplink, about 111 cycles against 96 at 48-cycle
       frames, so a tile would take one job in about 56 cycles. With two pipes
       the same rule left about 12 cycles of refill margin.
     - high
     - Results move to a two-entry result buffer, and the slot is released
       early in the job (section 3.7, and DR-14). FMA_PIPES = 3 is chosen only
       if its generated schedule sustains 48-cycle frames (section 10).
     - Schedule generator report (model/schedule.py) of slot time and frame
       rate for both values. Bench run workload.
     - Passed. The report gives 187.5 jobs per 1000 cycles for two pipes and
       166.7 for three, whose jobs span three frames, so FMA_PIPES is 2. Bench
       run workload passed and sustains 187.5.
   * - DR-06
     - If a job starts whenever its slot is full, job B can start 6 cycles into
       job A's frame, and B's early operations then meet A's late ones on a
       pipe or read port that the modulo table never checked. Twelve tiles at
       one job per frame give exactly 3/16, so one missed frame already fails
       the rate.
     - high
     - A busy tile runs frames of exactly II cycles and starts a job only at a
       frame boundary, and an idle tile starts at once (section 3.6). An RTL
       assertion checks that no unit is issued twice in a cycle.
     - Bench run late (jobs delivered 1 and 6 cycles late against the frame).
       No-double-issue assertion in miu_tile_seq. Bench run workload.
     - Passed. Bench runs late and workload passed, and the assertion did
       not fire.
   * - DR-07
     - A job that waits for a lane reads its records late. An update that
       writes record 40 before the read and record 41 after it gives a blend
       of new 40 and old 41, which belongs to neither keyframe set, and the
       bench cannot predict it.
     - medium
     - A write whose last beat reaches cfg_in at least 16 cycles before the job
       is accepted is seen. For a later write it is free per record, and
       software does not rewrite records in use (interface specification,
       section 6).
     - Bench run kforder (writes on both sides of the 16-cycle boundary, the
       free case checked against the four allowed record combinations).
     - Passed. Bench run kforder passed.
   * - DR-08
     - With the collector at the east end, the uplinks of the western tiles
       and the downlinks crossed the SRAM cluster, which blocks M1 to M4:
       about 1,850 wires against about 1,400 horizontal tracks. The centre
       tiles faced the SRAMs across a 7 um gap in which their links had to
       turn.
     - high
     - The collector and the dispatcher are placed in the strip. The SRAMs
       stand in one stack at the east end of the die, so the strip keeps
       every layer and only the result bus crosses the stack, and the uplinks
       of each quadrant's tiles share one lane register in the collector
       (section 5.6).
     - Global route of the top with no overflow, and its congestion map.
     - Failed. The top's first global route, on the 25.11 um strip,
       overflowed by 552,272 gcell edges: 2,126 nets cross the strip's
       busiest cut, not 845, since the index unit, the lanes and the link
       registers spread along the strip. With a 62.1 um strip the overflow
       was 211,635 before the router's extra iterations and 93,474 after
       three, most of it over the tiles at their pins and at the north edge,
       and where the strip passes over the SRAM stack
       (runs/munising_miu_route.rst). The tiles' scan wires run on M7 over
       their own columns and stay out of the cut. With the stack in the
       middle, the eastern tiles' links crossed it on M6 and crowded the
       stack's column. With the stack at the east end, and the global router
       given M7 over the tiles and M5 over the SRAMs, the overflow was 2,345
       after 8 extra iterations (1ae7a5a), and 2,194 in the build of 9642599,
       1,837 of them on M6; the check stays failed until it is none.
   * - DR-09
     - The outline did not close. Six 65 um tiles and their channels needed
       416 um on a 412 um die, and 0.12 um2 per cell undercounted the SDFH scan
       flops, so the tile would sit at 55% and not 58%.
     - medium
     - The tile's outline is computed from its synthesized cell area with
       SDFH flops at 58%, and the die from the tile, the SRAM column and the
       strip. Both are recomputed from measured areas at RTL freeze (sections
       5.2 to 5.4).
     - Floorplan check script (tile utilization 58%). First synthesis records
       the tile's cell area.
     - Passed for the current build. The check script passes the placed tile
       at 59.1% in a 61.51 x 167.13 um outline. The outline derived at RTL
       freeze (section 5) is not built yet.
   * - DR-10
     - A band 90 um tall, set by the 84 um SRAMs, left the top at about 27%
       against 52% even if all its cells were flops. Four SRAMs placed R0 or
       MY could not share one pin channel, and their 50 ps input hold needs
       about 5,000 buffers that the estimate left out.
     - high
     - The four SRAMs stand in one stack centred on the strip, their pins
       facing one logic channel, so no SRAM column beyond them is left
       placeable. The SRAM hold buffers are repaired after the clock tree
       (section 5.3).
     - Floorplan check script (top utilization). Sign-off hold at FF after the
       clock tree.
     - Failed. The 62.1 um strip that the top's global route needs leaves
       the top at 24.2% of its free core at floorplan, against 52%, and the
       die at 1.04 : 1 (check script on the floorplan of 0afb815). After the
       top's clock tree, hold repair at SS and FF with placement parasitics
       inserted 1,999 buffers and left no hold violation, the SRAMs clocked
       60 ps ahead of their registers (runs/munising_miu_cts.rst). On the
       first routed top, sign-off hold at FF fails by 11.0 ps at 33
       endpoints, the worst from the top's scan inputs; no SRAM pin is among
       the worst paths that the report lists, and the rest were not read
       (runs/signoff_pass3.rst).
   * - DR-11
     - SRAM orientation. The fix of DR-08 and DR-10 placed the SRAMs R90 in one
       row. In a FinFET process the gates and fins of every cell and macro run
       in one direction, and the macro's M4 supply stripes are horizontal, so
       an R90 SRAM is illegal and the flow rejects it.
     - high
     - The SRAMs are placed only R0, MY, MX or R180, upright in the SRAM
       column with their pin edges facing the logic channels. The tiles are
       tall and narrow so that the die stays near 1.3 : 1 (section 5.1).
     - Floorplan check script (macro orientation). Global placement in CI,
       which fails on an illegal macro.
     - Passed. On the top's global placement the check script finds no SRAM
       outside R0, MY, MX and R180, every north tile R0 and every south tile
       MX. The top's global placement completed in all three placement runs.
   * - DR-12
     - Lane with all tiles disabled. A lane loaded while its three tiles are
       all disabled holds its job for good, because no other tile may take
       it. The job's result never returns, and once every lane holds such a
       job the block stops.
     - high
     - A lane is loaded only while it is empty and at least one of its tiles
       is enabled. It captures the enables at the load and sends the job to a
       captured tile even if the mask changes (section 3.3).
     - Bench run enables (mask changes in mid-traffic, one lane's tiles all
       disabled, all tiles disabled and enabled again).
     - Passed.
   * - DR-13
     - Result-buffer entry not reserved. A job starts while both result entries
       hold results that wait for res_ready. When it completes it has no
       entry, so the fixed schedule must either stall, which breaks the
       overlapping job, or overwrite a result that was not sent.
     - high
     - A job reserves an entry when it starts and starts only if one is
       unreserved. The tag is copied into the entry at the start, and the entry
       is released when its second uplink beat loads the tile's output
       register (section 3.8).
     - Bench run backpressure (res_ready low for long stretches). Bench run
       random.
     - Passed.
   * - DR-14
     - Slot hold and refill after a stall. With the slot held until the job's
       last input read, about 84 cycles, the slot must be refilled within about
       44 cycles. After a stall the three tiles of one lane restart together
       and need 33 beats, reloads and credit returns in that window, so one
       misses a frame, which at exactly 3/16 is never made up.
     - high
     - The schedule copies every input word needed late into the working
       registers, so each slot is released within SLOT_RELEASE cycles of the
       start. SLOT_RELEASE is 48, the earliest target that keeps JOB_LENGTH
       within the latency budget, which leaves an 80-cycle refill window
       (section 3.7).
     - Schedule generator report (SLOT_RELEASE). Bench run backpressure
       followed by bench run workload.
     - Passed. The report gives SLOT_RELEASE 48 and an 80-cycle window.

Floorplan revision 2
====================

A second review round of the floorplan revision, which replaced the hub strip
with the hub spine, found faults DR-15 to DR-19 below. An independent review
of the wider logic column of run I found DR-20 to DR-29, which follow them in
the same table.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 26 17 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-15
     - If the gaps held only the buses, the top's cells would have to fit the
       logic column alone. 7,465 um2 of cells in a column of about
       31.95 x 341 um (10,895 um2) is 68.5% against 52%, and the busiest cut
       would be routed at that density.
     - high
     - The gaps are free core for the top's cells as well as a path for the
       buses, and the logic column's width is solved with the gaps counted,
       so the top's cells fill 52% of the free core (section 5.4). The
       floorplan is accepted only on a global route of the placed top with no
       overflow (section 5.6).
     - Floorplan check script (scripts/check_floorplan.py), rule utilization
       on the top. The top's global route record on the spine, with its
       congestion map.
     - Partly passed. The utilization rule passes on the spine floorplan
       build at 52.6% of the free core. The top's global route on the spine
       has not run yet.
   * - DR-16
     - A 10 um gap has 208 M4 and 156 M6 tracks, 364 in all, fewer than the
       386 job pins even at one pin per track. The result bus crosses the
       SRAM stack, where M6 is the only horizontal layer, on 156 tracks for
       258 wires.
     - high
     - Every tile keeps M4 and M6 free of its own routing, straps and via
       pads in a 6 um corridor along its south edge, and the tiles beside each
       gap face it with that edge (MX and R180 below the gap). The gap and the
       two corridors give each bus 21.952 um with 204 free M4 and 283 free M6
       tracks (sections 5.2 and 5.5).
     - Floorplan check script, rules corridor/obstruction and corridor/empty
       on the tile, and macros, channels, pins/bands and pins/spine on the
       top. The top's global route record, with no overflow at the gaps and
       over the stack. The tile's route with the corridor.
     - Partly passed. On the spine floorplan build, corridor/obstruction
       (6.000 um) and corridor/empty pass on the tile's power grid database,
       and macros passes on the top's. channels fails, because the rule counts
       the 0.016 um between the tiles of a quadrant as gaps and finds five
       per column where it expects one, so pins/bands fails with no gap to
       judge against and pins/spine is not judged. The job and result pins
       lie from 157.904 to 179.408 um, inside the band of 157.680 to
       179.632 um. The routes of both levels have not run yet.
   * - DR-17
     - The clock split assumed a tile tree of 330 ps with 50 ps of spread.
       With the measured tile (377 ps, 81 ps of spread), a 220 ps trunk gives
       597 ps and 96 ps of skew, with no margin, and the 189 um wide tile is
       longer from its clk pin. The top's registers would need about 277 ps
       of padding after their tap.
     - high
     - The tile's tree is built first on its new shape, and the trunk is set
       from the tile's measured latency and spread, so that trunk and tile
       stay within 570 ps and the skew within 90 ps at SS. The pads that bring
       the top's registers into the tiles' window are clock buffers of the
       kind that the tiles' own trees use, so that they scale with the corner
       as the tiles' branches do. Hold on the links is checked at FF with both
       ends' clocks propagated.
     - Clock-tree script over every flop (scripts/clock_latency.py) on routed
       parasitics at SS and FF. Flat timing with hold on the links at FF.
     - To run. Neither level of the spine build has been routed.
   * - DR-18
     - The east tiles (MY) abut the SRAM stack, which blocks M1 to M4, and the
       top has only M7 over a tile, so a tile pin on M4 in the east column
       cannot be reached, about 880 pins in all.
     - medium
     - Every tile signal pin, clk included, is on M6 on the edge that faces
       the spine, 295 pins on 589 free M6 tracks, and one abstract serves both
       columns (section 5.2).
     - Floorplan check script, rules pins/side, pins/layers and pins/clock on
       the tile. Global and detailed route of the top with no unconnected
       tile pin.
     - Partly passed. The three rules pass on the tile of the spine floorplan
       build: 295 pins on the east edge, all on M6, clk at y = 27.024 um
       against the edge's middle at 27.000 um. The top's routes have not run
       yet.
   * - DR-19
     - The fallback of two gaps per column does not fit. Six tiles and two
       gaps of 10 um need 6 x 54.000 + 2 x 10 = 344 um, more than the
       336.150 um core that the SRAM stack sets, so two gaps would share the
       12.1 um that one gap leaves and add no capacity.
     - medium
     - The fallback is dropped. Each column has exactly one gap, and the
       corridors of DR-16 give the ports their tracks (section 5.4).
     - Outline arithmetic in section 5.4, repeated by scripts/outline.py
       (rule channels). Floorplan check script, rule channels on the top.
     - Partly passed. scripts/outline.py passes on the databases of the
       spine floorplan build, with one 9.952 um gap per column and a tile
       column of 334.016 um in the 336.150 um core. The check script's
       channels rule fails as given under DR-16.
   * - DR-20
     - The logic column is solved for 44.4% of the free core, not the 52%
       that section 5.4 derives, DR-15's fix states and DR-10's check holds.
       On run I (run H with the column solved for 44.4%, die 447.444 x
       337.230 um, placement density 0.72) the floorplan check's utilization
       rule, at least 52%, fails at 45.1% at the grid stage and 47.8% after
       placement. floorplan.tcl, scripts/check_floorplan.py and
       scripts/outline.py each hold the target on their own.
     - high
     - Section 5.4 states the new target once, as the share of the free core
       that the global route needs, and derives the column, the die and the
       free core from it. floorplan.tcl and the TOP_UTILIZATION of both
       scripts take that figure. The check holds a band around it (for
       example 44 to 46% at floorplan), so that an oversized die still
       fails, and every changed rule is seen to fail once.
     - Floorplan check script, rule utilization on the top at the grid stage
       and after placement. scripts/outline.py on the same databases.
     - Failed. The rule fails on run I at both stages. Every other top rule
       of the check but keepout (DR-24) passes there, among them outline
       (1.33 : 1), channels, pins/bands and pins/spine.
   * - DR-21
     - scripts/outline.py derives the outline at the 52% it holds and never
       compares it with the database. On run I's databases it derives a
       25.664 um column and a 440.694 x 337.230 um die and passes aspect,
       area, channels and fit, although the database's die is 447.444 um
       wide. It would pass any built die.
     - medium
     - The script reads the top's target where floorplan.tcl reads it, and
       fails when the database's die width or logic column differs from the
       derived one by more than one site.
     - scripts/outline.py on the databases of each run, seen to fail once on
       run I's databases with the 52% target.
     - Failed. On run I's databases the script exits 0 with a derived die
       6.750 um narrower than the built one.
   * - DR-22
     - Run I's die of 447.444 x 337.230 um is 150,891 um2, 259 um2 under the
       goal of at most 151,150 um2 (arithmetic). With the column held at
       44.4%, the goal fails once the top's cells at floorplan grow by about
       115 um2 (1.7%) or the tile's by about 12 um2 (0.2%), since every site
       added to the tile's width adds 0.108 um to the die. The widest column
       that the goal allows is 33.170 um (core 8,280 sites, die 448.200 um
       wide, 151,146 um2, 43.7%), so "the largest width" and "44.4%" are two
       outlines, and the first keeps 3.5 um2 of margin.
     - high
     - The column is solved for a fixed target, and the floorplan stage stops
       with an error when the die exceeds 151,150 um2 instead of narrowing the
       column. The tile's outline stays at 190.350 x 54.000 um, and growth of
       the tile goes into its utilization, up to the check's 59.5%. Section
       5.4 lists the margin.
     - Floorplan stage (die area test). scripts/outline.py, rule area on the
       built die (DR-21). Sign-off goal die_area_um2.
     - Open. The margin is arithmetic on run I's floorplan log. Sign-off was
       not run on run I.
   * - DR-23
     - The area goal leaves no width to clear run I's 1,222 gcell edges of
       overflow (M6 1,000, M4 156). The column has 64.2 vertical tracks per
       um on M3, M5 and M7. With run I's straps (812 of 900 M3, 593 of 675 M5
       and 386 of 506 M7 tracks free across y = 230 um) and the router's
       adjustments (0.25 on M3, 0.15 above), 44.5 per um remain, 1,441 in
       32.414 um, and the stack adds 844 on M5 and M7. Run I's guides carry
       1,982 nets across the spine at y = 230 um, 1,354 of them in the column
       (94% of its tracks). The 0.756 um left under the goal adds about 34
       tracks. The overflow is horizontal, at the column's edges. Of the
       1,007 that the congestion report lists, 548 lie over the stack's west
       12 um and 347 in the west tiles' last 8 um before their pin edge.
       The nets that the report names most often are u_collect.up_data,
       scan_out, dn_data and scan_in.
     - high
     - Fewer nets turn at the column's edges. Each lane's collector register
       is fenced beside its own quadrant's tile rows, as section 5.6 assumes,
       so that a quadrant's 390 up_data wires end close to their pins.
       Further router iterations and layer adjustments are tried only after
       that.
     - The top's global route with no overflow, with its congestion map and
       the nets across the busiest cuts in the run record.
     - Failed. Run I ended at 1,222 after 8 extra iterations. Its track and
       net counts were taken from its grid database and guides, by a count
       that gives run E's 1,822, 1,764 and 1,753 nets again. Run H's grid
       gives 1,144 column tracks at 25.664 um, for 1,087 nets. Run K fenced
       each lane's tile drivers and collector register beside the middle
       tile of its quadrant for global placement and ended at 1,972 after
       30 extra iterations, against run J's 276 without fences, at the same
       two edges (runs/munising_miu_spine.rst, section 8).
   * - DR-24
     - Rows 0.81 um from the macros fail the floorplan check's keepout rule,
       which holds 2 um. On run I it finds 1,274 rows and 2,582 cells within
       2 um of a macro at the grid stage and 6,083 cells after placement.
       The integration notes still ask the chip for a 2 um keep-out "as the
       top keeps around its tiles and SRAMs".
     - medium
     - The rule takes its distance from munising_miu_MACRO_HALO in the top's
       config.mk and is seen to fail on a row nearer than that. The
       integration notes state the chip's keep-out on its own.
     - Floorplan check script, rule keepout.
     - Failed on run I at both stages.
   * - DR-25
     - Each SRAM has 523 signal pins on M4 along its 84 um west edge, one
       every 0.144 um. With rows 0.81 um from the stack, cells stand within
       0.81 um of those pins, which leaves about 16 M5 tracks in front of
       them instead of about 41, and 548 of run I's overflow already lies
       over the stack's west 12 um. The detailed router may leave SRAM pins
       unreached or shorted there.
     - medium
     - Rows keep 2 um from the stack's west edge and 0.81 um from every
       other macro edge. This costs about 400 um2 of rows, 3% of run I's
       12,885 um2 (arithmetic).
     - Detailed route of the top with no violation and no unconnected pin at
       the SRAMs. The global route's overflow over the stack's west 12 um.
     - Open. The top was not routed in detail on the spine. The rails do
       reach the straps. In run I's grid database every column row's M1 and
       M2 rails run to the row's ends (191.700 to 222.480 um) across the M5
       pairs from 192.480 to 219.792 um, and the grid stage's power-grid
       check raised no error.
   * - DR-26
     - Placement density 0.72 does not keep global placement converging. In
       run I the placer saw 8,602 um2 of padded cells on 12,885 um2 of rows
       (66.8%), diverged after its second timing-driven pass (GPL-0324,
       GPL-0998) and reverted to iteration 362 at overflow 0.193, where run H
       at 0.81 finished at 0.099. The detailed placer then moved cells by up
       to 116.7 um. Run I's global route rests on that placement.
     - medium
     - The place stage fails on a revert (GPL-0999) or a final overflow
       above 0.1. The density is chosen from runs on the new outline that end
       below that overflow with the timing-driven passes kept.
     - Global placement log of the top, with no divergence and a final
       overflow of at most 0.1. The global route that follows.
     - Failed in run I's global placement log. No log of the run at 0.80
       (GPL-0305) was found.
   * - DR-27
     - Run I's global route gives setup -156.9 ps at 58 endpoints and hold
       -15.6 ps at 33 before repair (SS, estimates). The worst paths end on
       clock-gate copy enables from u_kf_index.head_pointer_q[0], and on the
       rst_n pins of tiles 7 and 8 (-114.0 and -105.0 ps), which tile_reset_q
       reaches through a 450.5 ps wire with a 1,344.7 ps slew. None of run
       H's 104 setup violations was a tile reset.
     - medium
     - Repair at global route runs on the new outline. The tile reset net is
       buffered per tile row, beside the row's clock buffer.
     - The top's timing at global route after repair. Sign-off timing on the
       routed top.
     - Open. Repair on run I's placement has not reported.
   * - DR-28
     - The wider column moves the tile row buffers, which stand 2.5 um west
       of the stack, to 29.9 um from the west tiles' clk pins and 35.75 um
       from the east ones (23 and 36 um in run E). Run I's trunk brings the
       tile pins to 299.8 to 307.6 ps after trimming (run E 293.9 to
       312.7 ps) and all flops to 566.3 to 666.5 ps with 100.1 ps of skew
       (placement parasitics, SS, estimates). The insertion delay still
       misses 600 ps and the skew 90 ps.
     - low
     - The change needs no change to the trunk. The clock budget of section
       6.1 is measured again on the new outline under DR-17.
     - Clock-tree script over every flop on routed parasitics at SS and FF
       (DR-17).
     - Partly measured. Run I's clock tree on placement parasitics at SS.
       FF and routed parasitics were not measured.
   * - DR-29
     - The documents and a generated file keep the old outline. Section 5.3
       gives a 58.914 um spine, 13,257 um2 of free core and rows on
       9,419 um2 behind a 2 um keep-out, section 5.4 a 440.694 um die, and
       section 5.5 the north band at x = 190.890 to 249.804 um (190.890 to
       256.554 um in run I). The integration notes give about 443.2 x
       341.0 um. The feed points that scripts/power_sources.tcl generated
       for sign-off still reach x = 412.612 um and y = 351.000 um, from an
       earlier die, and miss the spine die's east end.
     - low
     - Once the outline is fixed, sections 5.3 to 5.5 and the integration
       notes are derived again from the build that fixes it, and the feed
       points are generated again from its grid stage. The chip's M8 grid
       needs no change, because the die height and the M7 strap positions
       from the west edge (VSS 1.540 + 5.4 k um, VDD 2.212 + 5.4 k um in run
       I) stay as they are.
     - Floorplan log and grid-stage database of the build that fixes the
       outline, against the documents. The feed point file's header naming
       that build.
     - Open.

Closure changes
===============

An independent review of four changes made while closing the top's global
route found faults DR-30 to DR-35. The changes were the SRAM stack by record
half (run M), setup on the scan ports timed in shift alone, repair with
margins before the top's global route (both run N), and a job input register
without a clock gate (trial O, not adopted). The stack order, the
shift-only setup on the scan ports and the repair before the router held up
against the cases tried.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 26 17 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-30
     - Without its clock gate, the job input register still misses setup.
       After the tree its worst path was -33.6 ps, against the 523 ps
       inside budget of job_valid, on one net that drives the enables of
       363 registers along the west gap, and the repair before the router
       aims 30 ps above zero.
     - high
     - The skid buffer's head register loads whenever it is free, from its
       own registered state, and job_valid is captured into a flag. The
       ports then reach only D pins, and any clock gate's enable comes from
       a flop.
     - Setup after the tree and at global route on the top, job port paths.
     - Partly measured. miu_job_in loads its head whenever it is free (run
       R): setup after the tree +8.0 ps with no failing endpoint, against
       -140.5 ps in run N. Its global route was not run.
   * - DR-31
     - Without its clock gate, the job input register adds about 147 um2 of
       cells. The specification's derivation then gives a 448.416 um die,
       151,219 um2 against the 151,150 um2 goal, so the floorplan stops. A
       column capped at the goal (33.170 um, 448.200 um die) differs from the
       derived one by four sites and leaves 3.5 um2 of area margin.
     - high
     - The fix of DR-30 needs no enable multiplexers. Any change to the
       derivation changes the floorplan stage, scripts/outline.py and the
       utilization limit of scripts/check_floorplan.py together and is
       reviewed again.
     - Floorplan stage, scripts/outline.py and scripts/check_floorplan.py on
       the build that adopts it.
     - Open. Trial O is not adopted.
   * - DR-32
     - The stack by record half lowers the overflow (188 after 30 extra
       iterations) but does not meet the floorplan's acceptance at zero, and
       the top has no repair after global route, so nets that detour round
       the overflow are not repaired.
     - medium
     - The floorplan stays unaccepted until a global route with no overflow
       is committed, on the build that carries every adopted change.
     - Global route of the top with its congestion report and map.
     - Open. Run N ended at 299.
   * - DR-33
     - The bench that drives junk on scan_in shows nothing about the scan
       multiplexers, since the RTL has no scan path. A stitching fault that
       lands scan_in[200] on a D pin is untimed in func and passes every RTL
       run.
     - medium
     - A check in func on the stitched netlist that every scan_in port
       reaches only SI pins and tile scan_in pins, and the junk bench run on
       the scanned netlist with one flop's SE tied to 1 as a bad input.
     - Gate-level bench (signoff gatesim) on the stitched netlist, and the
       fan-out check.
     - Partly measured. scripts/scan_ports.py (make scan-sim) holds the
       stitched top to scan_in reaching only SI and tile scan_in pins,
       scan_out driven only by a flop or a tile, and every SE pin following
       scan_en. It passes on run N's tree database and failed all three
       rules on a copy with one D pin, one scan_out and one SE pin moved.
       The junk bench was not run on the netlist.
   * - DR-34
     - The timing models are made per corner. If they are written in func,
       the setup exception removes the arcs of all 448 scan pins, and the
       integrator cannot time shift across the 64 copies.
     - medium
     - The models keep a setup arc on each scan_in pin and a delay arc on
       each scan_out pin, from the shift mode where func has none.
     - Arc count of each model at SS, TT and FF (scripts/sta_model.py).
     - Open. The tile's models carry 16 of 16 scan_in setup and scan_out
       delay arcs. The top's models of run I1 carry all 224 scan_out arcs
       but no scan_in setup arc at any corner, since they are written in
       func.
   * - DR-35
     - The port table still gives scan_in and scan_out 333 ps outside in
       func, which now bounds nothing, since setup is not timed there and
       every minimum is 0. The tile keeps 600 ps of func setup on its own
       scan ports.
     - low
     - The table states hold alone for the top's scan ports in func. The
       tile's constraint is aligned when the tile is built again.
     - Specification, port budget table.
     - Table fixed. The tile's constraint is unchanged, since the tile is
       signed off.
